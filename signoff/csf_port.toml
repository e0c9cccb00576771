include = "signoff/csf_port.limits.toml"
design = "designs/csf_port.json"
# gate-level runs and decks on a routed netlist of 125,000 cells (or eight of them) outlast the default time-outs
patience = 3
# The power run has port 0 alone configured and checked, over ring_clk at its signed-off 10 ns, with a lead of five
# frames and one lane clock for all ports, so that it ends at 8.8 us. All eight copies of the partition are routed
# netlists in it, which simulate at about 60 ns a second in the gate-level check's build (runs/gate_level.rst), and the
# run's time-out is 40 minutes.
power.workload = "+test=workload +ring_ns=10 +port0_only +lead_frames=5 +shared_lane_clock +limit_us=12"

[files]
synth = "build/csf_port/synth/csf_port.v"
def = "build/csf_port/finish/csf_port.def"
gds = "build/csf_port/finish/csf_port.gds"

# The runs that carry actions across multiframe boundaries take 10 to 31 us each, too long to repeat at gate level,
# where all eight copies of the partition are netlists. They count for coverage and mutants only.
[[extra_bench]]
top = "naknek_csf_tb"
files = ["rtl/csf_clock_mux.sv", "rtl/csf_pipe.sv", "rtl/csf_sram_128x64.sv", "rtl/csf_engine_decide.sv",
         "rtl/csf_engine_phase.sv", "rtl/csf_engine.sv", "rtl/naknek_csf.sv", "tb/csf_bench_pkg.sv", "tb/naknek_csf_tb.sv"]
plusargs = ["+test=workload", "+test=ring_core", "+test=model +case=slots", "+test=short_multiframes",
            "+test=lo_frames", "+test=lane_faults", "+test=tributary_state", "+test=slot_actions", "+test=slot_order",
            "+test=reset_ends", "+test=client_psi", "+test=reset_overlap"]

[[mode]]
name = "func"
sdc = ["constraints/csf_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csf_port_shift.sdc"]

# port budgets, derived from the top's in doc/plan.rst
[[timing.port]]
name = ["param_*", "ring_in_*", "ring_rst_n"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["status_*", "ring_out_*"]
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = ["lane*_data*"]
modes = ["func"]
input_ns = [0.0, 1.15]

[[timing.port]]
name = ["tx_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["*write_gray*", "*read_gray*"]
reason = "Gray pointers of the elastic buffers, one bit changes a step"

[[crossing]]
scheme = "synchroniser"
from = ["*read_clearing*", "*clear_echo*", "*overflow_toggle*", "*u_rx*locked*"]
reason = "elastic buffer clear request, its echo and the overflow toggle, and each lane's lock flag, single bits"

[[crossing]]
scheme = "qualified"
from = ["*g_entry*entry*"]
reason = "elastic buffer entries, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["*ring_request*", "*core_acknowledge*", "*core_in_reset*"]
reason = "ring node handshake between ring_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["*request_write*", "*request_address*", "*request_data*", "*core_error*", "*core_rdata*"]
reason = "ring node words, held while the handshake that samples them is synchronized"

[[crossing]]
scheme = "reset"
from = ["lane*_rst_n"]
modes = ["func"]
reason = "asynchronous lane resets, each into its own reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the first placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[[coverage.exclude]]
module = "csf_trib_tracker"
text = ["assign rx_entry = (d_omfi < 7'(SLOTS))", "assign tx_entry = (b_omfi < 7'(SLOTS))"]
reason = "the flywheel's OMFI counts to MULTIFRAME - 1 and takes only a received OMFI below MULTIFRAME, at most 80 slots"

[[coverage.exclude]]
module = "csf_trib_tracker"
text = ["found_slot_count = (hunt_slot[take_hunter] < 7'(SLOTS))"]
reason = "a hunter's slot is its byte group (0 to 9) times 8 plus a lane of 0 to 7, so below 80"

[[coverage.exclude]]
module = "csf_trib_tracker"
text = ["if (reg_index < 7'(T)) begin"]
reason = "the register port loads a tributary index only below TRIBUTARIES, and an address above answers error"

[[coverage.exclude]]
module = "csf_slot_scan"
text = ["assign pointer_entry = (pointer < 7'(SLOTS))"]
reason = "the slot pointer wraps at SLOTS - 1"

[[coverage.exclude]]
module = "csf_ring_node"
text = ["default: begin"]
reason = "no input leads to the two unused codes of the ring side's state"
