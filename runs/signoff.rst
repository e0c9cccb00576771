signoff-1: the first whole sign-off runs
========================================

Both levels were run whole on the layouts of route-4 (csf_port) and route-1
(naknek_csf), commit e90e583, one after the other as ``make signoff`` does:
``signoff run signoff/csf_port.toml -j 4`` and
``signoff run signoff/naknek_csf.toml -j 2``. Neither run reached its verdict
within the session, so the lines below are the checks that had ended, copied
from each run's log, and the figures of the timing reports that the runs had
written. Nothing here is signed off.

An earlier start of the csf_port run was killed by the kernel for memory
after 26 minutes, while other work ran beside it. Its rtl check had failed
first::

   ERROR rtl   error run: read_slang: these cells are in no Liberty file and no
               [[macro]]: $mem_v2

The RTL reader had collected csf_gmp_sweep's accumulators, written on five
gated clocks, into one memory with write ports on several clocks, which it
cannot map (``Not mapping memory \u_trib.u_sweep.acc_out ... write clock 16
is incompatible with other clocks``). The accumulators are now packed
vectors (commit 1368e7d), with no change to the function (the netlist keeps
its 125,147 cells and 30,881 registers), and the partition was laid out again
from synthesis (route-4).

csf_port
--------

::

   FAIL  size         1 of 2 items passed, 98 s
           fail cells: 1.2489e+05 cells (at most 78000), buffers and ties aside; 52000 planned
   PASS  placement    4 of 4 items passed, 122 s
   PASS  design       14 of 14 items passed, 126 s
   PASS  structure    7 of 7 items passed, 162 s
   PASS  grid         7 of 7 items passed, 331 s
   PASS  crossings    10 of 10 items passed, 802 s
   PASS  lvs          7 of 7 items passed, 1712 s
   ERROR power        0 of 1 items passed, 2234 s
           error run: the bench does not build: %Error: Verilator threw signal 9.
   ERROR ir           0 of 1 items passed, 2234 s
   PASS  equiv        5 of 5 items passed, 3610 s
   PASS  bench        12 of 12 items passed, 3792 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow

power and ir failed because the kernel killed the build of the activity run
(the top bench with the routed netlist, about 9 GB) while the run's own
process held 21 GB. gatesim runs the top bench with the routed netlists: a
single workload run took over 15 minutes, and the check has 40 runs, so it
had not ended when the session stopped. The timing reports of the run
(timing/MODE/CORNER/setup.rpt and hold.rpt) gave:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup slack
     - worst hold slack
   * - func, SS
     - +6.0 ps
     - +24.4 ps
   * - func, TT
     - +122.4 ps
     - +14.9 ps
   * - func, FF
     - +166.7 ps
     - +4.8 ps
   * - shift, SS
     - +3,862 ps
     - +24.4 ps

The run was stopped after 93 minutes, with gatesim, drc, routing, mutants,
rtl and the timing verdicts unfinished. drc had read 15 of its 90 windows
(14,884 markers); its first 14 held 14,059, most of them V5.M6.AUX.2 (6,621), V4.M5.AUX.2
(2,338), M4.S.5 (1,812), V2.M3.AUX.2 (1,169), LIG.S.4-5 (580), M5.S.5 (516)
and GATE.S.1 (312). Whether these classes go beyond a stock ASAP7 block's is
the check's verdict, which was not reached; the via enclosure classes on M5
and M6 point at the power grid's vias and are the first to read.

naknek_csf
----------

Two starts were stopped by a watch on free memory, to leave the partition's
run alive. The second start gave, before it was stopped at 26 minutes::

   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  placement    4 of 4 items passed, 140 s
   PASS  grid         7 of 7 items passed, 240 s
   PASS  crossings    8 of 8 items passed, 458 s

Its functional timing at SS read +107.1 ps of setup and -150.5 ps of hold,
the lane data into the partitions (runs/naknek_csf_route.rst). A narrow run
of the rtl check on an earlier top layout had failed on a clock buffer and
its net with one name (``Cannot add cell `\core_clk_port' because a signal
with the same name was already created``); the trunk, port and SRAM clock
nets now have names of their own (``_net``).

A narrow run on the same top layout afterwards
(``--only rtl,routing,slack,clocks,electrical,sdc,constrained,exceptions``,
its own out folder) gave, before the session's end::

   PASS  rtl          6 of 6 items passed, 299 s
   PASS  electrical   13 of 13 items passed, 406 s
   PASS  routing      6 of 6 items passed, 488 s

so the renamed nets read, and the routed top has no marker, open or short.

Not judged in either whole run by the session's end: gatesim, rtl, drc, routing,
the timing checks' verdicts, power and ir (at the top), coverage, mutants and
levels.

signoff-2: whole runs on route-5 of both levels
===============================================

The layouts of csf_port route-5 and of the top route-5 were run whole:
``signoff run signoff/csf_port.toml -j 4`` from commit 6c3d729, and
``signoff run signoff/naknek_csf.toml -j 8`` from commit 86ff3b7 (the same
layout, with the bench's ring monitor fixed, see below), each from a clean
checkout of its commit that shared the build folder. The machine has 15 cores
and 48 GB. The partition's run holds 19 GB in its own process, and its gate
and activity builds take 8 to 14 GB each.

naknek_csf
----------

Three starts of the top's run were stopped, two by a watch on free memory
(09:03 and 09:52, while other work ran beside the partition's run) and the
last by hand after 50 minutes. By the DRC check's rule (a fifth of the die's
windows of 10 um) the top's deck would run on about 850 windows, and one
window of csf_port took 1 minute 21 seconds and 0.45 GB on its own core, so
the run would have needed about three hours with the machine to itself, which
the session did not have. The checks that had ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 72 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  placement    4 of 4 items passed, 81 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  grid         7 of 7 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 299 s
   PASS  parasitics   3 of 3 items passed, 325 s
   PASS  electrical   13 of 13 items passed, 326 s
   PASS  slack        36 of 36 items passed, 327 s
   PASS  corners      11 of 11 items passed, 332 s
   PASS  rtl          6 of 6 items passed, 348 s
   PASS  crossings    8 of 8 items passed, 357 s
   PASS  macros       11 of 11 items passed, 558 s
   PASS  bench        41 of 41 items passed, 1053 s
   PASS  gatesim      8 of 8 items passed, 1297 s
   PASS  routing      6 of 6 items passed, 1391 s
   OPEN  coverage     2 of 3 items passed, 1684 s
           fail branches: 83.951 % (at least 90), 612 of 729 covered
   ERROR ir           0 of 1 items passed, 1714 s
   FAIL  power        35 of 36 items passed, 1714 s
           fail period/ring_clk: the workload test=workload runs ring_clk at 2 ns, and the mode func signs it off at 10 ns
   FAIL  clocks       8 of 10 items passed, 1996 s
           fail slew/func/TT: 62.838 ps (at most 60), scan_lockup_33_1/CLK; 1 of 3814 pins over
   PASS  exceptions   3 of 3 items passed, 1997 s
   PASS  constrained  19 of 19 items passed, 1998 s
   PASS  sdc          56 of 56 items passed, 2042 s

Not reached: drc, lvs, mutants, levels, goals, faults. The first start (from
6c3d729) had failed gatesim on every run, from all ones and from random
starts::

   fail synth/test=ring_core: fails from ones: BENCH FAIL: ring answer cut short by a new frame bit

The bench's ring monitor read ring_out_frame before the ring's reset had
acted; it now clears its capture while ring_rst_n is low (commit 86ff3b7),
and the gate-level runs pass. The power check needs the workload to run
ring_clk at the signed-off 10 ns, while the workload configures its ports
over a 1 to 2 ns ring to stay short; run at 10 ns
(``+test=workload +ring_ns=10``) it misses its own schedule and stops at its
60 us watchdog, so power and IR drop of the top stay open. The slew at the
lockup latch was fixed in the layout (the latch now stands beside the flop
whose clock leaf it shares, route-6), and a hold miss of 0.67 ps at FF into a
register file's data pin that route-6 then showed was closed by a wider hold
margin (route-7).

csf_port
--------

The partition's run had gone 4 hours 15 minutes at ``-j 4`` when the
machine was replaced, which ended it before its verdict. The checks
that had ended, from its log::

   PASS  lock, design, placement, structure, grid, crossings, bench, equiv,
         lvs, electrical, parasitics, corners, sdc
   OPEN  size         124,890 cells (at most 78,000)
   OPEN  coverage     85.1% of branches, on the bench of 6c3d729
   ERROR power, ir    the activity build (14 GB) was killed for memory
   FAIL  slack        setup -0.41 ps, func SS, core_rst_n into
                      g_lane[3].u_buffer.read_count[0], 1 of 61,809 endpoints;
                      hold +3.5 ps at FF
   FAIL  clocks       slew 81.7 ps at TT (at most 60) at scan_lockup_3_2/CLK,
                      2 pins over

Not ended: gatesim (29 of its 32 runs started, 16 to 32 minutes each; the
runs of that bench would also have met the ring monitor's fault that
86ff3b7 fixed), drc (30 of 90 windows), mutants, rtl, routing. The route
stage had read +6.67 ps of setup at SS where the sign-off read -0.41 ps on
the core reset, which reaches every core register from the partition's pin
without a stage of its own. A layout that held that input 20 ps inside the
SDC's budget (commit 3808284) ended its route stage at -18.21 ps against the
tighter budget, on the same register: the reset runs through up to seven
gates of the elastic buffer's read-side control after its 488.6 ps input
budget. Since the top's last reset stage stands at the partition's pin
(doc/plan.rst, Floorplan), the partition's SDC now gives core_rst_n an input
budget of 250 ps (commit e775278), and the next layout also puts each
lockup latch beside its flop, as the top's route-6 does.

signoff-3: whole run of the top on route-8
==========================================

Both levels were laid out again from committed files on a new machine
(csf_port route-6, the top route-8, commit e775278 for the flow and the
constraints), and the top was run whole from a clean checkout of commit
9172bdc: ``signoff run signoff/naknek_csf.toml -j 8``, its own out folder.
Other work ran beside it: a narrow run of csf_port, the project's own checks
and a layout in a second checkout.

naknek_csf
----------

The checks, from the run's log::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  crossings    8 of 8 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        41 of 41 items passed
   PASS  gatesim      8 of 8 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage     11 of 11 items passed
   PASS  power        36 of 36 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          56 of 56 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  mutants      0 of 2 items passed
           fail all: 43.333 % (at least 85), 13 of 30 caught
           fail control: 50 % (at least 70), 10 of 20 caught
   PASS  drc          3 of 3 items passed, 11336 s
           note: the deck ran on 857 of the die's 4284 windows
           note: 365273 markers lie in 13 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 1 items passed
           fail csf_port: no run of its own has judged this GDS
   PASS  goals        2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for naknek_csf: run once with --record, and commit it
   N/A   rebuilt, frozen, antenna, faults
   figures: bench_port_words_per_frame=956 synth_cells=10704 die_area_um2=4.2052e+05
            core_area_um2=4.1879e+05 cell_area_um2=3433.1 wire_length_um=5.531e+05
            power_mw=86.207 period_ns=0.9771 setup_slack_ns=0.066495
            hold_slack_ns=0.011398 timed_endpoints=29179 exceptions=20
   SIGNOFF FAIL naknek_csf (not signed off): 27 passed; failed: record; open: mutants, levels

The run took about 3 hours 11 minutes; its DRC check, the last to end,
ran its deck on 857 windows for about 2 hours 20 minutes of that.
It is the first whole run of the top to reach its verdict. The verdict fails
on record alone, since the project had no runs/signoff.csv; open are mutants
(listed in signoff/pending) and levels, because csf_port has no whole run of
its current GDS. power_mw (86.2 mW at TT) leaves csf_port out, as said below.

The power run is the workload with ring_clk at its signed-off 10 ns (commit
77fff07), which the check now accepts; the drop is 1.15% on VSS and 1.11% on
VDD (static, fed over the 1,630 pin shapes of each net on M7). The check
counts csf_port at zero, since the partition has no power of its own whole
run, so power and drop cover the top's own cells and the register files only.
The mutant check's two synthesis steps were killed by the kernel for memory
(18 GB and 37 GB beside the run's own 9.5 GB), so survivors were not tried
for equivalence; the counts equal those of ``make mutants`` alone on commit
f1f5413. The LVS check traces the GDS's metal to the cells' pins; ASAP7 has
no LVS deck.

csf_port, route-6
-----------------

``signoff run signoff/csf_port.toml --only slack,electrical -j 2`` ran 47
minutes beside the top's run and was then ended by the kernel for memory in
its shift-mode sessions at TT and FF, so neither check reached its verdict::

   ERROR slack        error run: openroad exited with -9
   ERROR electrical   error run: openroad exited with -9

The timing reports that it had written (timing/MODE/CORNER/setup.rpt and
hold.rpt) give, worst first:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup slack, core_clk
     - worst hold slack
   * - func, SS
     - +51.8 ps
     - +24.2 ps
   * - func, FF
     - +206.3 ps
     - +4.9 ps
   * - shift, SS
     - +4,135.5 ps
     - +24.2 ps

so the core reset's miss of signoff-2 (-0.41 ps) is gone under the new
budget. A run of its clocks check was stopped at its start to leave memory to
the top's mutant check. csf_port has no whole run on route-6.

Own checks on route-6 and route-8
---------------------------------

``checks/`` on the finished layouts (the targets of ``make own-checks``, run
one by one at three threads): 621 items passed and 20 failed. The failures:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - limit
   * - flat_hold/shift/fast/scan_clk, and inside every partition
     - -91.6 ps (u_port6), -87.8 to -91.6 ps
     - >= 0
   * - flat_hold/shift/slow/scan_clk, and inside every partition
     - -126.3 ps (u_port6), -121.8 to -126.3 ps
     - >= 0
   * - insertion/slow/core_clk, flat
     - 596.6 ps
     - <= 595 ps
   * - utilization of csf_port
     - 54.8%
     - 57 to 59%

Flat in the functional mode every clock passes at both corners (core_clk
setup +41.3 ps at SS, hold +5.8 ps at FF, the same inside each partition as
alone). The shift-mode misses are diagnosed and halved in route-9
(runs/naknek_csf_route.rst): -37.2 ps at FF and -44.1 ps at SS. The Gray
bus report is runs/gray_buses.rst. The scan shift through every chain of both
netlists and the four-state run of the top pass; latency is 6 cycles on
every port.

Each own check seen to fail
---------------------------

``make checks-faults`` on the same layouts (route-6 and route-8, commit
867d537), each check given one bad input, caught all eleven::

   fault hold_margin: check flat_hold_inside/func/fast/u_port0 -486.2 >=0 FAIL
   fault slow_partition: check skew/slow/core_clk 274.6 <=100 FAIL
   fault late_bit: check gray_spread/slow/g_lane[0].u_buffer.write_gray 3416.1 <=250 FAIL
   fault late_output: check latency/u_port0 11 <=10 FAIL
   fault scan_enable: check scan/csf_port 1 <=0 FAIL
   fault unknown_output: check fourstate/naknek_csf 16 <=0 FAIL
   fault slvt: check slvt_share 42.7 <=25.0 FAIL
   fault utilization: check utilization 64.8 57.0..59.0 FAIL
   fault outline: check outline_ratio 1.87 3.6..4.4 FAIL
   fault channel: check partitions 13.03 <=12.0 FAIL
   fault m7_wire: check m7_tracks 1 <=0 FAIL

runs/signoff.csv
----------------

The record check compares a whole run's main figures with runs/signoff.csv,
which the sign-off command writes when run with ``--record``. The committed
file was written by ``signoff run signoff/naknek_csf.toml --only
size,routing,slack,power,sdc,bench,constrained,exceptions -j 6 --record`` on
the top's route-9 (commit 9f77297), which passed all eight checks: setup
+79.8 ps, hold +11.6 ps, 86.19 mW, 549,385 um of wire. csf_port has no row
yet; ``make signoff`` records both levels.

signoff-4: whole run of csf_port on route-6
===========================================

csf_port's routed layout of commit e775278 (route-6, rebuilt from committed
files on this machine) was run whole from commit 18d789d:
``signoff run signoff/csf_port.toml -j 4 --record``, its own out folder. It
took 4 hours 14 minutes and reached its verdict. Layouts of the top in a
second checkout, the project's own checks and testbench work ran beside it.

The checks, from the run's log::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   OPEN  size         1 of 2 items passed
           fail cells: 1.2508e+05 cells (at most 78000), buffers and ties aside; 52000 planned
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     9 of 9 items passed
   PASS  crossings    10 of 10 items passed
   PASS  equiv        5 of 5 items passed
   PASS  bench        12 of 12 items passed
   OPEN  gatesim      0 of 2 items passed
           error synth/build: the bench does not build: %Error: Verilator threw signal 15.
           error final/build: the bench does not build: %Error: Verilator threw signal 9.
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        30 of 30 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       25 of 25 items passed
   PASS  sdc          27 of 27 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed, 12888 s
           note: the deck ran on 90 of the die's 448 windows; --seed draws others
           note: 54288 markers lie in 11 rules that stock blocks break too, and are not judged
   OPEN  power        0 of 1 items passed
           error run: the workload test=workload +ring_ns=10 +lead_frames=50 +limit_us=150 fails
                      on the final netlist: no verdict after 40 minutes
   OPEN  ir           0 of 1 items passed (same)
   FAIL  mutants      0 of 2 items passed, 15220 s
           fail all: 40 % (at least 85), 12 of 30 caught (1 others proved equivalent)
           fail control: 50 % (at least 70), 10 of 20 caught (6 others proved equivalent)
   figures: synth_cells=1.2524e+05 die_area_um2=43459 core_area_um2=42485 cell_area_um2=23108
            wire_length_um=1.2906e+06 period_ns=0.9771 setup_slack_ns=0.051819
            hold_slack_ns=0.004861 timed_endpoints=1.5505e+05
   SIGNOFF FAIL csf_port (not signed off): 21 passed; failed: mutants; open: gatesim, size, power, ir

It is the first whole run of csf_port to reach its verdict, and the first to
judge route-6. Slack, clocks, DRC and LVS pass: setup +51.8 ps at SS and
hold +4.9 ps at FF, and the clock slew that signoff-2 failed at two lockup
latches is gone. The figures went to runs/signoff.csv.

Memory decided three checks. The run's own process held 19.5 GB, the
activity build 14.4 GB and the gate-level build of the synthesized netlist
7.9 GB, and the machine's 48 GB ran out. The gate-level build of the
synthesized netlist was stopped by hand (signal 15) so that the activity
build and the run could go on, and the kernel then killed the build of the
final netlist (signal 9). gatesim therefore ran no gate-level simulation.
The activity run, the top bench with the routed partition as u_port0 and
ring_clk at 10 ns, had not ended after the 40 minutes that patience = 3
allows, so power and ir measured nothing. A bench run of 50 lead frames at
gate level takes longer than that, and csf_port's power needs a shorter
workload or a longer time-out.

The mutant check draws from csf_port's RTL and runs csf_port's bench (the
top bench's four runs). Its 18 survivors lie mostly in the tributary
tracker's slot state, lane tags and LO hunters, the lane receiver's lock and
the deskew's flush; none has a better test yet. The top's bench gained two
runs after this run (short_multiframes and lo_frames), which csf_port's run
list does not carry.

Narrow runs on csf_port route-7 and the top's route-12 and route-13
===================================================================

Each ran from a checkout of its commit with its own out folder.

csf_port route-7 (commit 3d88fb9, ``--only`` every check but the bench,
coverage, mutants, gatesim, power and ir, -j 4, 1 hour 53 minutes)::

   OPEN  size         1 of 2 items passed, 98 s
   PASS  placement    4 of 4 items passed, 128 s
   PASS  structure    7 of 7 items passed, 139 s
   PASS  grid         7 of 7 items passed, 418 s
   PASS  equiv        5 of 5 items passed, 924 s
   PASS  crossings    10 of 10 items passed, 938 s
   PASS  lvs          7 of 7 items passed, 1359 s
   PASS  electrical   13 of 13 items passed, 2801 s
   PASS  parasitics   3 of 3 items passed, 2811 s
   PASS  slack        30 of 30 items passed, 2822 s
   PASS  corners      11 of 11 items passed, 2823 s
   PASS  rtl          6 of 6 items passed, 3866 s
   PASS  drc          3 of 3 items passed, 5953 s
   PASS  exceptions   3 of 3 items passed, 6075 s
   PASS  constrained  19 of 19 items passed, 6077 s
   PASS  clocks       25 of 25 items passed, 6078 s
   PASS  sdc          27 of 27 items passed, 6078 s
   PASS  routing      6 of 6 items passed, 6778 s
   figures: synth_cells=1.2524e+05 die_area_um2=43459 core_area_um2=42485 cell_area_um2=23242
            wire_length_um=1.2932e+06 period_ns=0.9771 setup_slack_ns=0.061393
            hold_slack_ns=0.004248 timed_endpoints=1.5505e+05
   SIGNOFF PARTIAL csf_port (not signed off): 18 passed; open: size

Setup is +61.4 ps at SS and hold +4.2 ps at FF in both modes; the shift
mode's 84 ps hold uncertainty on the crossings' capture registers is met.
The lock check read no ../shared/lock from that checkout (N/A); it passes in
the project's own checkout. runs/signoff.csv keeps signoff-4's figures until
a whole run of route-7 records its own.

The top's route-12 (commit 3d88fb9, ``--only slack,electrical``) failed
slack on one hold path at FF (-5.6 ps, runs/naknek_csf_route.rst). route-13
(commit dbb8aa1, ``--only slack,electrical,clocks``)::

   PASS  electrical   13 of 13 items passed, 398 s
   PASS  slack        36 of 36 items passed, 399 s
   PASS  clocks       10 of 10 items passed, 1704 s
   figures: period_ns=0.9771 setup_slack_ns=0.046686 hold_slack_ns=0.035423

.. list-table:: worst slack by mode and corner, sign-off narrow runs (ps)
   :header-rows: 1

   * - level, run
     - func SS setup
     - func FF hold
     - shift SS setup
     - shift FF hold
   * - csf_port route-7
     - +61.4
     - +4.2
     - +4,137.5
     - +4.2
   * - naknek_csf route-13
     - +46.7
     - +35.4
     - +2,673.5
     - +35.4

The top's mutant check on the bench of eight runs
=================================================

``make mutants`` from a clean checkout of commit fc43da2 (the top's bench
with lane_faults and short_updates, eight runs), 44 minutes::

   FAIL  mutants      2 of 3 items passed, 2648 s
         fail pending/*: nothing fails under the pending row naknek_csf:mutants: remove the row
         note: survivors were not tried for equivalence: yosys exited with -9 ...
         note: survivor 6 (all): rtl/csf_engine.sv:511: u_engine.last_near[3] stuck at 0
         note: survivor 12 (all): rtl/csf_slot_scan.sv:23: u_port6.u_trib.u_scan.pick_entry[4] stuck at 0 ...
         note: survivor 15 (all): rtl/csf_clock_gate.sv:8: ... test_enable stuck at 0 at pin SE ...
         note: survivor 29 (all): rtl/csf_trib_tracker.sv:1043: u_port3.u_trib.rephase stuck at 0 ...
         note: survivor 92 (control): rtl/csf_trib_tracker.sv:1043: bit 0 of a constant inverted ...
         note: survivor 102 (control): rtl/csf_trib_tracker.sv:928: u_port3.u_trib.tx_frame_d stuck at 1 ...
         note: survivor 104 (control): rtl/csf_ring_node.sv:86: the case match for 'RING_RECEIVE: begin' stuck at 0 ...
         note: survivor 109 (control): rtl/csf_trib_tracker.sv:1043: bit 0 of a constant inverted ...

Both bars pass: 26 of 30 and 16 of 20 caught. The one failing item is the
pending row, which the next commit removed. The check's equivalence proof
was killed by the kernel for memory (two proof processes of 23 GB each, with
layout runs beside them), so its survivors were not tried; a proof that
replaces a survivor can only raise the count. Six of the eight survivors are
argued equivalent in doc/design_review.rst; the other two are the engine's
near window and a clock gate's test pin.

csf_port's draw of signoff-4 against its bench of nine runs
============================================================

The mutated csf_port of signoff-4 (every drawn mutant in one netlist,
selected at run time) was built with the bench of commit 204e606 and each
mutant run through csf_port's nine runs until one failed, one mutant at a
time, outside the check. 29 of 30 and 18 of 20 were caught (signoff-4: 12
and 10): resets caught 16, slot_actions 12, lane_faults 5, tributary_state
4, workload 3, ring_core 2, short_multiframes and lo_frames one each. The
survivors are the status pick's rotation step, the flag of a generated JC
and the LO error flag's reset, discussed in doc/design_review.rst. Every run
passes with no mutant on.

csf_port's mutant check on its bench of nine runs
=================================================

``signoff run signoff/csf_port.toml --only mutants -j 8`` from commit
73df264, its own out folder, 43 minutes::

   FAIL  mutants      2 of 3 items passed, 2605 s
         fail pending/*: nothing fails under the pending row csf_port:mutants: remove the row
         note: survivor 20 (all): rtl/csf_trib_tracker.sv:559: 'stat_hit[4'(step) + turn]' stuck at 0 ...
         note: survivor 106 (control): rtl/csf_trib_tracker.sv:1002: ... 'generated[trib] <= 1'b0' ...
         note: survivor 110 (control): rtl/csf_trib_tracker.sv:1039: ... 'lo_bad[trib] <= 1'b0' ...

Both bars pass, 29 of 30 and 18 of 20, the same count as the one-at-a-time
runs above; the pending row was removed in the next commit.

The top's power and IR drop on route-13
=======================================

``signoff run signoff/naknek_csf.toml --only power,ir -j 2`` from commit
a348999 (the power run with a lead of 52 frames), its own out folder::

   PASS  power        36 of 36 items passed, 504 s
   PASS  ir           2 of 2 items passed, 1101 s
   figures: power_mw=86.507

86.51 mW at TT on the run test=workload +ring_ns=10 +lead_frames=52
+limit_us=100, 100% of 104,837 pins annotated. The static drop is 1.11% on
VDD and 1.15% on VSS (8.06 mV), both at a phase register file. As before,
csf_port counts only what its Liberty view states, so these figures leave
the partitions out. csf_port's own power check on route-7 was started and
stopped while its gate-level bench compiled (the verilation alone took 44
minutes and 14.3 GB).

The other layout checks of the top's route-13
=============================================

``signoff run signoff/naknek_csf.toml --only`` every check but the bench,
coverage, mutants, gatesim, power, ir, drc and the timing checks already
run, from commit d7e5f79 with its own out folder, -j 6, 29 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  placement    4 of 4 items passed, 74 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  grid         7 of 7 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  rtl          6 of 6 items passed, 303 s
   PASS  macros       11 of 11 items passed, 323 s
   PASS  crossings    8 of 8 items passed, 346 s
   PASS  parasitics   3 of 3 items passed, 427 s
   PASS  corners      11 of 11 items passed, 436 s
   PASS  routing      6 of 6 items passed, 954 s
   PASS  constrained  19 of 19 items passed, 1727 s
   PASS  exceptions   3 of 3 items passed, 1727 s
   PASS  sdc          56 of 56 items passed, 1733 s
   PASS  lvs          7 of 7 items passed, 1765 s
   figures: synth_cells=10704 die_area_um2=4.2052e+05 core_area_um2=4.1879e+05
            cell_area_um2=4258.7 wire_length_um=5.7098e+05
   SIGNOFF PARTIAL naknek_csf (not signed off): 17 passed; not applicable: antenna

With the slack, electrical, clocks, power and ir runs above, every check of
the top's route-13 has passed but DRC (about three hours on its 850
windows), gatesim, and the project checks that need whole runs (levels,
record, rebuilt, goals, faults, frozen). The ECO's 6,916 hold buffers pass
the structure, equiv, rtl and LVS checks.

signoff-5: every check of the top's route-13 but mutants and levels
===================================================================

Both levels were built again from commit eb209f3 on a new machine (csf_port
route-7 and the top's route-13; the stage figures equal the committed ones:
csf_port setup +48.52 ps at SS and hold +5.50 ps at FF, the top +33.32 ps).
``signoff run signoff/naknek_csf.toml --only`` every check but mutants and
levels, ``--record``, -j 4, its own out folder. mutants passes on its own
(``make mutants`` in CI); levels waits for a passing whole run of csf_port.
Lines as printed, in order of ending::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  placement    4 of 4 items passed, 56 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  crossings    8 of 8 items passed, 264 s
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  bench, parasitics, electrical, slack, corners, macros, rtl, routing, coverage
   PASS  power        36 of 36 items passed, 1396 s
   PASS  lvs          7 of 7 items passed, 1699 s
   PASS  gatesim      16 of 16 items passed, 2061 s
   PASS  clocks       10 of 10 items passed, 2213 s
   PASS  exceptions   3 of 3 items passed, 2213 s
   PASS  constrained  19 of 19 items passed, 2214 s
   PASS  sdc          56 of 56 items passed, 2221 s
   PASS  ir           2 of 2 items passed, 2282 s

Every check that ended passed, gatesim among them (eight runs on the
synthesized and the final netlist), which had not been run on route-13
before. The power check's instance table sums to 66.5 mW for the top's own
cells, which with the ten register files at 2 mW each is the 86.5 mW of the
earlier narrow run; the static drop is again 7.8 mV on VDD and 8.1 mV on VSS
(1.11% and 1.15%). DRC had read 546 of its 857 windows when the session
ended, about two hours after it started, and gave no verdict; goals, faults
and record wait for it, so runs/signoff.csv was not rewritten. The raw
marker counts in the read windows are not a verdict, since the check leaves
out rule classes that stock blocks break too, and were not judged here.

csf_port's power check on route-7 was started beside it (``--only
power,ir``, -j 2). Its gate-level activity bench verilated in 55 minutes
(3,304 s, 14.3 GB) into 2,390 C++ files in two output groups; their compile
had not ended after 1 hour 40 minutes, so power and IR of csf_port have no
figure again.

signoff-6: csf_port route-11, narrow, and the bench of both levels
==================================================================

csf_port's route-11 (commit e2dbb89: the function fixes of 3801823, the
299.16 um floorplan and the hold repair of runs/hold_buffers.rst), ``signoff
run signoff/csf_port.toml --only`` every layout and timing check, -j 4, its
own out folder, 49 minutes. Lines as printed, in order of ending::

   PASS  size         2 of 2 items passed, 33 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  grid         7 of 7 items passed, 129 s
   PASS  crossings    10 of 10 items passed, 221 s
   PASS  equiv        5 of 5 items passed, 314 s
   PASS  lvs          7 of 7 items passed, 604 s
   PASS  electrical   13 of 13 items passed, 1246 s
   PASS  parasitics   3 of 3 items passed, 1246 s
   PASS  slack        30 of 30 items passed, 1252 s
   PASS  corners      11 of 11 items passed, 1252 s
   PASS  rtl          6 of 6 items passed, 1560 s
   PASS  drc          3 of 3 items passed, 2298 s
   PASS  exceptions   3 of 3 items passed, 2612 s
   PASS  constrained  19 of 19 items passed, 2612 s
   PASS  clocks       25 of 25 items passed, 2613 s
   PASS  sdc          27 of 27 items passed, 2613 s
   PASS  routing      6 of 6 items passed, 2960 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   figures: synth_cells=1.2924e+05 die_area_um2=41614 core_area_um2=40672 cell_area_um2=23418
            setup_slack_ns=0.044595 hold_slack_ns=0.000837
   SIGNOFF PARTIAL csf_port (not signed off): 18 passed; not applicable: macros, antenna

Setup is +44.6 ps and hold +0.8 ps, against the stage's +34.88 and +1.66 ps.
The hold is the thinnest figure of the partition: the route stage repairs
to a 10 ps margin on global routes, and the detailed routes take up to 9 ps
of it.

The bench and coverage checks (``--only lock,design,bench,coverage``, -j 3,
commit 7c6b758) pass at both levels with the split benches: the top's five
sign-off runs and csf_port's two, with the long runs as [[extra_bench]].
Coverage with both benches is 98.4% of lines and 96.1% of branches at the
top and 99.1% and 96.1% at csf_port. By its own bench alone, which is what
binds at a release, csf_port reaches 92.5% of lines and 86.4% of branches.

The top's mutant check on the new RTL
-------------------------------------

``make mutants`` in a clean clone, with nothing else on the machine but
small bench builds. On 5dd5e7e it caught 25 of 30 in the whole draw (bar 26)
and 17 of 20 in control logic. Its equivalence proof and its analysis of
differences that no output uses run as two synthesis processes side by side,
which grew to about 21 GB each and then past the machine's 48 GB, so the
kernel ended one of them in each of the three runs; the proof that did end
replaced no survivor. The count therefore rests on simulation alone.

Survivor 25 wrote the hunting state of a restarted tributary into another
tributary's entry. The run slot_resync, added to the extra bench at 42cf5f1,
catches it. On 42cf5f1 (26 minutes, largest process 42.4 GB)::

   all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The whole draw passes with no margin. Its survivors: 6 (port 3's near-rise
register stuck at 0, which only a run of two whole multiframes on port 3
reaches), 12 and 29 (a comparator bit and a reset write address that no
output depends on, by reading the mutated netlist; the proof that would
replace them does not end in the memory), and 15 (a clock gate's test
enable, which only scan reaches).

signoff-7: the RTL of 2e6c5a9 at both levels
--------------------------------------------

csf_port route-12 (commit 2e6c5a9; the later commits rebuild the same DEF,
netlist and views), ``signoff run signoff/csf_port.toml --only`` every layout
and timing check, -j 4, its own out folder, 50 minutes::

   PASS  size         2 of 2 items passed, 38 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  placement    4 of 4 items passed, 56 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  grid         7 of 7 items passed, 155 s
   PASS  crossings    10 of 10 items passed, 231 s
   PASS  lvs          7 of 7 items passed, 502 s
   PASS  electrical   13 of 13 items passed, 1213 s
   PASS  parasitics   3 of 3 items passed, 1216 s
   PASS  slack        30 of 30 items passed, 1226 s
   PASS  corners      11 of 11 items passed, 1226 s
   PASS  equiv        5 of 5 items passed, 2185 s
   PASS  exceptions   3 of 3 items passed, 2819 s
   PASS  constrained  19 of 19 items passed, 2819 s
   PASS  clocks       25 of 25 items passed, 2819 s
   PASS  sdc          27 of 27 items passed, 2820 s
   PASS  routing      6 of 6 items passed, 2866 s
   PASS  rtl          6 of 6 items passed, 2956 s
   PASS  drc          3 of 3 items passed, 3016 s
   SIGNOFF PARTIAL csf_port (not signed off): 20 passed; not applicable: macros, antenna

Setup is +64.3 ps at SS and hold +5.0 ps at FF, against the stage's +57.21
and +6.35 ps. The echo synchronizer of the new clear handshake passed the
crossings check with the other single bits.

The top took three layouts on csf_port route-12:

- route-18 (fee8008): the same narrow run passed 15 checks, and slack failed
  hold at FF on five parameter-pipe endpoints, which the ECO stage had read at
  +11.0 ps::

     fail hold/func/FF: -0.007736 ns (at least 0), u_param_pipe_shared.stage[0][10]$_DFF_P_/QN to u_param_pipe_port4.stage[0][10]$_DFF_P_/D; 5 of 12830 endpoints miss, by 0.02593 ns in all

  The capture clock runs the length of the trunk (about 95 ps after the
  launch). Giving the cuts ASAP7's via resistances before the stages'
  extraction (813f771) changed none of the stage's figures, since the
  router's extraction ignores them.
- route-19 (6361210): the stages read the SPEF once for each corner. Slack
  then passed (36 of 36) with electrical, lvs, rtl and routing, but the
  stage's own report disagreed with sign-off in the other direction (shift
  hold -89.8 ps, func setup -23.7 ps), the ECO put 515 hold buffers on paths
  that needed none, and the own flat check read the same -23.7 ps of setup.
  The run was stopped and the change taken back.
- route-20 (c619c73): one SPEF read again, and the ECO's hold margin raised
  from 10 to 30 ps to cover the 18.7 ps that route-18 showed. The ECO found
  3,835 endpoints under the margin and inserted 2,660 hold buffers; the stage
  reads setup +95.62 ps at SS and hold +29.25 ps at FF.

route-20, ``signoff run signoff/naknek_csf.toml --only`` every layout and
timing check but drc, -j 4, its own out folder, 39 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  design       14 of 14 items passed, 52 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  macros       11 of 11 items passed, 287 s
   PASS  parasitics   3 of 3 items passed, 684 s
   PASS  routing      6 of 6 items passed, 717 s
   PASS  electrical   13 of 13 items passed, 742 s
   PASS  slack        36 of 36 items passed, 742 s
   PASS  crossings    8 of 8 items passed, 750 s
   PASS  corners      11 of 11 items passed, 751 s
   PASS  rtl          7 of 7 items passed, 961 s
   PASS  lvs          7 of 7 items passed, 1052 s
   PASS  exceptions   3 of 3 items passed, 2316 s
   PASS  clocks       10 of 10 items passed, 2316 s
   PASS  constrained  19 of 19 items passed, 2316 s
   FAIL  sdc          55 of 56 items passed, 2320 s
           fail input_delay/func: ring_in_data[0], ring_in_data[10], ring_in_data[11] and 14 more: [-0.2256, 3.774] ns against the mean clock arrival at SS (min at most 0, max at least 4)
   SIGNOFF FAIL naknek_csf (not signed off): 19 passed; failed: sdc; not applicable: antenna; not run: bench, coverage, mutants, gatesim, frozen, power, ir, drc, rebuilt, levels, goals, faults, record

Setup is +108.8 ps at SS and hold +7.0 ps at FF, against the stage's +95.62
and +29.25 ps: the ECO's 30 ps margin left 7 ps at sign-off. The sdc check
failed because both of ring_in's limits counted from u_port0's ring_clk pin,
about 225 ps before the mean register arrival, so the maximum read 3.774 ns
against the 4 ns budget. Commit 8c59c49 counts the budget from the mean
arrival again and adds a second minimum from the pin; the layout rebuilt with
it is the same as route-20 at every stage of both levels, so the other
figures here stand for it. ``signoff run signoff/naknek_csf.toml --only sdc`` on 8c59c49 (28 minutes)
failed the same way::

   FAIL  sdc          55 of 56 items passed, 1660 s
           fail input_delay/func: ring_in_data[0], ring_in_data[10], ring_in_data[11] and 14 more: [-0.2256, 3.774] ns against the mean clock arrival at SS (min at most 0, max at least 4)

The sign-off's effective SDC of that run (timing/func/SS/effective.sdc in its
out folder) shows the cause: the timer keeps one input delay reference for each
clock edge of a port, so the minimum added with ``-add_delay -reference_pin``
moved the reference of the 4.0 ns maximum to u_port0's ring_clk pin as well::

   set_input_delay 0.000000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_port0/ring_clk}] [get_ports {ring_in_data[0]}]
   set_input_delay 4.000000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_port0/ring_clk}] [get_ports {ring_in_data[0]}]

signoff-8 below mends it.

The top's DRC on route-20 (``--only drc -j 9``, its own out folder): PASS, 3 of 3 items, 4,339 s, on 813 of the die's 4,064 windows as the
check draws them::

   PASS  drc          3 of 3 items passed, 4339 s
           note: the deck ran on 813 of the die's 4064 windows; --seed draws others
           note: 362858 markers lie in 13 rules that stock blocks break too, and are not judged

The test command's parts in a clean clone of fee8008, one after another:
bench-checks 378 s, unit 105 s, model-unit 21 s, switchover 261 s, ci 162 s,
equivalence-csf_port-placed 56 s, sign-early 308 s, all passing, and
``make mutants`` 48 minutes::

   PASS  mutants      2 of 2 items passed, 2894 s

with the same survivors as on 42cf5f1 (6, 12, 15 and 29 of the whole draw,
93, 103 and 105 of the control draw): 26 of 30 and 17 of 20. The kernel again
ended one of the two synthesis processes of the proofs (22.7 GB), so the count
rests on simulation. runs/signoff.csv is not rewritten: no whole run was made.


signoff-8: the top's route-21 with ring_in counted from u_port0's pin
---------------------------------------------------------------------

d3f38d1 counts ring_in's whole window from u_port0's ring_clk pin once the
tree stands: 4,300 ps maximum, which is at least the 4,000 ps budget from the
mean ring register arrival while the tree from that pin to the mean stays
under 300 ps, and 0 ps minimum. The top was laid out again on it (route-21,
runs/naknek_csf_route.rst; csf_port's layout is route-12's, byte for byte).

route-21, ``signoff run signoff/naknek_csf.toml --only`` every layout and
timing check but drc, -j 4, its own out folder, 34 minutes::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  placement    4 of 4 items passed, 33 s
   PASS  design       14 of 14 items passed, 37 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  crossings    8 of 8 items passed, 218 s
   PASS  parasitics   3 of 3 items passed, 527 s
   PASS  electrical   13 of 13 items passed, 546 s
   PASS  slack        36 of 36 items passed, 547 s
   PASS  routing      6 of 6 items passed, 547 s
   PASS  corners      11 of 11 items passed, 554 s
   PASS  macros       11 of 11 items passed, 554 s
   PASS  rtl          7 of 7 items passed, 693 s
   PASS  lvs          7 of 7 items passed, 774 s
   PASS  exceptions   3 of 3 items passed, 2015 s
   PASS  clocks       10 of 10 items passed, 2016 s
   PASS  constrained  19 of 19 items passed, 2016 s
   FAIL  sdc          56 of 57 items passed, 2018 s
           fail pending/*: nothing fails under the pending row naknek_csf:sdc: remove the row
   figures: ... setup_slack_ns=0.079663 hold_slack_ns=0.007589 ...

Every sdc item passed, ring_in's window among them; the one failure is the
pending row naknek_csf:sdc, which the run found nothing under and which is
removed with this record. Setup is +79.7 ps at SS and hold +7.6 ps at FF
(u_param_pipe_shared to u_param_pipe_port4, the path that failed on route-18;
route-20's worst was u_engine.slot_channel),
against the stage's +70.10 and +28.95 ps.

Gate-level, power and IR runs on route-12 and route-21, each with its own out
folder, from d3f38d1:

- ``signoff run signoff/csf_port.toml --only gatesim -j 4``, 1,837 s: both
  runs pass on the synthesized and the routed netlist (eight routed copies)
  from three random starts and from all ones, 4 of 4 items; the fifth item
  failed only because nothing failed under the pending row csf_port:gatesim,
  which is removed.
- ``signoff run signoff/naknek_csf.toml --only gatesim -j 4``, 287 s: the five
  runs of the list then pass on both netlists, 10 of 10. On the twelve-run
  list it passes 24 of 24 (runs/gate_level.rst).
- ``signoff run signoff/naknek_csf.toml --only power,ir -j 2``: power 36 of 36
  (338 s), 87.3 mW at TT on test=workload +ring_ns=10 +lead_frames=52
  +limit_us=100 (76.4 mW of it in the macros, as their Liberty views state);
  IR 2 of 2 (677 s), 1.15% on VDD (8.02 mV) and 1.11% on VSS, both at
  u_engine.u_state_ram2.
- ``signoff run signoff/csf_port.toml --only power,ir -j 2`` stopped before
  simulating: its power.workload named the run 'test=workload', which the
  csf_port list no longer has (its workload run carries four plusargs since
  7c6b758). 729f483 gives it as plusargs, and the run then passed every item
  but the pending rows, which it found nothing under and which are removed:
  power 8 of 9 (4,524 s, most of it the build of eight routed copies and
  530 s of simulation for 8.8 us), 37.33 mW at TT on +test=workload
  +ring_ns=10 +port0_only +lead_frames=5 +shared_lane_clock +limit_us=12
  (9.86 mW of it in the clock network, 0.28 mW leakage); IR 2 of 3 (4,864 s),
  0.285% on VDD (1.99 mV) and 0.275% on VSS, at core_clk tree buffers, fed
  over the 55 M6 pin shapes of each supply.
- One further run of csf_port's layout and timing checks with ``--record``
  was ended by the kernel for memory (a whole-run process of 10.7 GB) while
  three other sign-off runs and a gate-level build shared the machine; it was
  started again alone with the power run beside it.

The main figures in runs/signoff.csv
------------------------------------

runs/signoff.csv held csf_port's figures of route-6 and the top's of route-9.
It is written again by the sign-off command with ``--record``, each level's
layout and timing checks but drc, -j 4, its own out folder, from the commit
of 729f483's tree:

- the top, route-21: 20 checks pass, as in signoff-8 above (sdc 56 of 56, the
  pending row being gone), and ``--only power --record`` adds power_mw
  (87.30 mW);
- csf_port, route-12, 50 minutes::

     PASS  lock         2 of 2 items passed, 0 s
     PASS  size         2 of 2 items passed, 34 s
     PASS  design       14 of 14 items passed, 34 s
     PASS  placement    4 of 4 items passed, 54 s
     PASS  structure    7 of 7 items passed, 61 s
     PASS  grid         7 of 7 items passed, 153 s
     PASS  crossings    10 of 10 items passed, 222 s
     PASS  lvs          7 of 7 items passed, 372 s
     PASS  equiv        5 of 5 items passed, 838 s
     PASS  parasitics   3 of 3 items passed, 1070 s
     PASS  electrical   13 of 13 items passed, 1071 s
     PASS  slack        30 of 30 items passed, 1082 s
     PASS  corners      11 of 11 items passed, 1082 s
     PASS  rtl          6 of 6 items passed, 1842 s
     PASS  exceptions   3 of 3 items passed, 2793 s
     PASS  constrained  19 of 19 items passed, 2793 s
     PASS  clocks       25 of 25 items passed, 2794 s
     PASS  sdc          27 of 27 items passed, 2795 s
     PASS  routing      6 of 6 items passed, 2966 s
     N/A   record       12 figures were written to runs/signoff.csv, not compared
     figures: synth_cells=1.297e+05 die_area_um2=41744 core_area_um2=40801 cell_area_um2=23510
              setup_slack_ns=0.064307 hold_slack_ns=0.005001

  the same slack as signoff-7 (+64.3 and +5.0 ps). csf_port's power_mw is not
  recorded: its power run (75 minutes) ran without ``--record``.

