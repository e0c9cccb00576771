include = "signoff/naknek_csf.limits.toml"
design = "designs/naknek_csf.json"
# gate-level runs and decks on a routed netlist of 125,000 cells (or eight of them) outlast the default time-outs
patience = 3
# The power run configures the ports over ring_clk at its signed-off 10 ns, 201 ring writes in about 59 us, so its
# traffic starts 52 frames before the first multiframe boundary; the bench's own workload run keeps a 1 ns ring.
power.workload = "test=workload +ring_ns=10 +lead_frames=52 +limit_us=100"

[files]
synth = "build/naknek_csf/synth/naknek_csf.v"
def = "build/naknek_csf/finish/naknek_csf.def"
gds = "build/naknek_csf/finish/naknek_csf.gds"

# The reset overlap run (64 port-trials, about 54 s with coverage) counts for coverage and mutants only; the bench
# holds twelve runs at most.
[[extra_bench]]
top = "naknek_csf_tb"
files = ["tb/csf_bench_pkg.sv", "tb/naknek_csf_tb.sv"]
plusargs = ["+test=reset_overlap"]

# The long bench's landing run (about 320 us, two minutes at RTL) is the only one that reaches a port's near flag,
# which rises about 93 us after each multiframe boundary.
[[extra_bench]]
top = "naknek_csf_long_tb"
files = ["tb/csf_bench_pkg.sv", "tb/naknek_csf_long_tb.sv"]
plusargs = ["+test=landing"]

[[mode]]
name = "func"
sdc = ["constraints/naknek_csf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/naknek_csf_shift.sdc"]

# ports that the locked budgets leave out
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.49]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The layout reads a copy of the platform's LEF whose M4 supply stripes start clear of the signal pins
# (flow/naknek_csf/settings.tcl). The macro has no GDS.
[[macro]]
name = "fakeregfile_128x64"
lef = "build/naknek_csf/fakeregfile_128x64.lef"
model = ["tb/models/fakeregfile_128x64.sv"]

# the routed partition's abstract, timing views (one a corner) and GDS, which the top was laid out with
[[macro]]
name = "csf_port"
lef = "build/csf_port/finish/csf_port.lef"
gds = "build/csf_port/finish/csf_port.gds"
lib = { slow = "build/csf_port/finish/csf_port_slow.lib", typical = "build/csf_port/finish/csf_port_typical.lib", fast = "build/csf_port/finish/csf_port_fast.lib" }
# the report of csf_port's whole sign-off run on this GDS (runs/signoff.rst, signoff-11), which the levels check reads
report = "runs/csf_port.report.json"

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
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous core and ring resets, each into its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["p*_lane*_rst_n"]
modes = ["func"]
reason = "asynchronous lane resets, synchronized inside the partition that they enter"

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

[[coverage.exclude]]
module = "csf_engine_phase"
text = ["assign high_0 = top_wrap ? top_bits - BLOCKS[7:0] : top_bits;", "if (top_nine >= 2 * BLOCKS) begin"]
reason = "the output Cm is at most Pm (15,200) below the 15,296 that these reductions take off"
