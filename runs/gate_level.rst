Gate-level runs of csf_port
===========================

csf_port is tested where it stands, in the top bench (naknek_csf_tb, with
u_port0 as the named instance). The gate-level check compiles the flattened
netlist of csf_port ahead of the RTL, and the simulator keeps the first
definition of a module that is defined twice, so all eight copies that
naknek_csf instantiates become netlists, not u_port0 alone. A small case of
two definitions of one module confirmed this, and it is also how the check
states that every copy of a block is tested. The gate-level model of csf_port
is therefore eight routed netlists of 149,000 cells and 30,886 flip-flops each,
under the top's engine, SRAM models and bench.

The check's build, from its own command file (``gatesim/synth/build.log.cmd``)::

   verilator --timing --timescale 1ns/1ps -Wno-fatal ... -DFUNCTIONAL -DUNIT_DELAY=
     --cc --main --exe --prefix Vbench --top-module naknek_csf_tb -o bench
     --x-initial unique --x-assign unique --output-groups 1 --output-split-cfuncs 1000
     gatesim/synth/flat.sv gatesim/synth/models.sv rtl/... tb/csf_bench_pkg.sv tb/naknek_csf_tb.sv
   make -C obj -f Vbench.mk -j 1 OPT_FAST=-O1 OPT_GLOBAL=-O1

The number of output groups and the make jobs follow the check's ``-j``. The
flattening turns each cell into an expression from its Liberty function and
maps the 1,568 clock tree buffers of the routed netlist back onto the 97
clock nets that the synthesized netlist also has (4 lane clocks, core_clk,
ring_clk and the outputs of 91 clock gates).

Measurements
------------

Each model was built with the check's options from the sources of commit
1a0ac1f and the routed netlist that the layout wrote at 22:00 UTC on 22 December, with one,
two or all eight copies of csf_port as netlists and the other ports as RTL.
Speeds are CPU time for the first 3 us of ``+test=workload`` from a random
start (``+verilator+rand+reset+2``), one process on a shared machine, the
smallest of three runs where the build allowed it.

.. list-table::
   :header-rows: 1

   * - model
     - verilation
     - peak memory
     - C++ files
     - C++ compile, wall (CPU)
     - CPU s per simulated us
   * - RTL, eight ports
     - 
     - 
     - 
     - 
     - 0.51
   * - synthesized netlist, one copy
     - 200 s
     - 1.9 GB
     - 323
     - 6 min 30 s (489 s), one output group
     - 1.72
   * - routed netlist, one copy
     - 305 s
     - 2.2 GB
     - 398
     - 3 min 28 s (680 s), ungrouped, 4 jobs
     - 4.59
   * - routed netlist, two copies
     - 480 s
     - 3.2 GB
     - 469
     - 3 min 8 s (640 s), ungrouped, 4 jobs
     - 5.36
   * - routed netlist, eight copies, as the check at ``-j 4``
     - 20 min 33 s
     - 9.4 GB
     - 925
     - 5 min 9 s (1,111 s), four output groups
     - 28.0

Eight routed copies run at 36 ns a second, about 55 times slower than the
RTL. The 7 ns a second seen before came from several gate-level runs side by
side with other work. The nine runs of csf_port's former bench simulate
143 us, which is 67 minutes a start on the routed netlist, or 4.5 hours for
the four starts of one netlist, so gatesim could not end in a session. The
build itself takes 26 minutes and 9.4 GB. The 55 minutes, 14.3 GB and 2,390
files of signoff-5 belong to the power check's activity build, which also
records switching activity. One output group puts all of a group's files into one
compiler run, and the synthesized copy above spent most of its compile in
that one process, so the check builds fastest at ``-j 4`` or more where memory
allows.

A profile of the routed copy (``perf``) puts 66% of the time in the
simulator's trigger region (46% in its evaluation, 18% in its combinational
logic), against 13% in the combinational logic after the clock edges. In the
synthesized copy the trigger region's combinational logic takes 39%. That
region holds the enable logic of the clock gates, which must settle before
the simulator can tell whether a gated clock moved, and it is evaluated at
every time step in which a clock moves or the bench resumes after a delay.
The bench makes about 8.3 such steps a nanosecond: core_clk 2.0, ring_clk at
its 1 ns configuration period 2.0, the four lane clocks of port 0, each with
its own offset of up to 100 ppm and its own phase, 3.4, and the lane clock
that the other ports share 0.9.

.. list-table:: one routed copy, CPU s for the first 3 us
   :header-rows: 1

   * - change
     - workload
     - resets
   * - none
     - 12.1 to 13.8
     - 11.7
   * - one lane clock for all ports (``+shared_lane_clock``)
     - 8.4
     - 9.0
   * - ring_clk at 10 ns (``+ring_ns=10``)
     - 9.9
     - 
   * - scan_en tied to 0 inside the netlist
     - 12.5
     - 
   * - lockup latches as level latches
     - 12.5
     - 
   * - eight copies, none
     - 84.0
     - 
   * - eight copies, one lane clock for all ports
     - 48.7
     - 

One lane clock for all ports takes the steps to 4.9 a nanosecond and cuts
the routed copy's time by 31% in the workload and 23% in the resets run, and
that of eight copies by 42%, against 6% at RTL. The scan enable and the model of the five lockup latches
(written with the data input in the event list) are within the spread of the
measurements. The clock gate model in tb/models is not used by the check,
which models kit cells from Liberty.

Changes
-------

The sign-off lists now hold short runs that lock, deskew, find the frame,
and insert the lost-frame signal with ODUk-AIS on every tributary. The runs
that carry actions across multiframe boundaries moved to an
``[[extra_bench]]`` of the same bench in each configuration, which counts for
coverage and mutants. csf_port's runs use one lane clock for all ports
(``+shared_lane_clock``, in tb/csf_bench_harness.svh). Port 0 still takes its
lanes 0, 4, 1 and 3 blocks apart. The deskew at 100 ppm stays in the top's
list and in the extra bench. csf_port's power run takes a lead of five frames
and the shared lane clock, and ends at 8.8 us instead of 11.1 us.

.. list-table:: RTL runs, csf_port (CPU s, simulated us)
   :header-rows: 1

   * - list
     - runs
     - CPU
     - simulated
   * - sign-off, before
     - nine (workload, resets, ring_core, model, short_multiframes, lo_frames, lane_faults, tributary_state, slot_actions)
     - 71 s
     - 143 us
   * - sign-off, after
     - workload of port 0 with a lead of five frames (2.5 s, 6.5 us), resets (4.2 s, 11.4 us), both with one lane clock
     - 6.7 s
     - 17.9 us
   * - extra bench
     - workload, ring_core, model, short_multiframes, lo_frames, lane_faults, tributary_state, slot_actions
     - 66 s
     - 131 us

.. list-table:: RTL runs, naknek_csf (CPU s, simulated us)
   :header-rows: 1

   * - list
     - runs
     - CPU
     - simulated
   * - sign-off, before
     - eight (workload, resets, ring_core, model, short_multiframes, lo_frames, lane_faults, short_updates)
     - 48 s
     - 119 us
   * - sign-off, after
     - workload (4.9 to 5.7 s), resets (4.5 to 6.1 s), model (3.4 to 3.9 s)
     - 12.8 to 15.8 s
     - 32.8 us
   * - extra bench
     - ring_core, short_multiframes, lo_frames, lane_faults, short_updates
     - 35 s
     - 86 us

The CPU times are from sign-off runs on a loaded machine and vary by about
20%. With both benches, coverage at commit e2dbb89 is 99.1% of lines and
96.1% of branches in csf_port, and 98.4% and 96.1% in naknek_csf. The mutant
check runs the same runs as before at the top and 4% more CPU time at
csf_port. Both of csf_port's sign-off runs pass on eight routed copies from a
random start, in 162 s (workload) and 244 s (resets), so a start takes about
7 minutes, and the four starts on both netlists about an hour in one process,
besides the two builds.

Open
----

At a release the extra bench does not count. The sign-off lists alone reach
92.5% of lines and 86.4% of branches in csf_port and 95.9% and 90.8% in
naknek_csf, so csf_port's release coverage needs runs that land an action.
The gate-level check itself was not run on the new lists, the synthesized
netlist was not built with eight copies, and only one random start of each
new run was simulated at gate level. A port-level bench with
one copy of csf_port under a model of the engine would cut the gate-level
model, its build and its runs by about eight.

The top's list takes the extra runs back
----------------------------------------

The top's gate-level model holds its own netlist under csf_port's RTL, so
its runs cost about what they cost at RTL. Its sign-off list now holds
twelve runs, the most that the bench may have: the five above and ring_core,
short_multiframes, lo_frames, lane_faults, short_updates, slot_resync and
client_psi. Only reset_overlap (64 port-trials) stays in its extra bench.
``signoff run signoff/naknek_csf.toml --only design,bench,coverage,gatesim
-j 4`` on route-21 with that list, its own out folder::

   PASS  design       14 of 14 items passed, 23 s
   PASS  bench        49 of 49 items passed, 471 s
           note: the runs took 93 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     11 of 11 items passed, 509 s
           note: lines: 98.4% by the design's own bench alone, which is what binds at a release
           note: branches: 96.5% by the design's own bench alone, which is what binds at a release
   PASS  gatesim      24 of 24 items passed, 687 s

The runs took 3.9 to 14.5 CPU seconds each at RTL, while three other
sign-off runs shared the machine. csf_port's list is unchanged, since its
gate-level model holds eight routed copies.

