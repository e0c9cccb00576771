naknek_csf from the stitched placement to GDS
=============================================

The top of place-4 (1,249.92 x 335.616 um, eight routed csf_port copies of
route-4 by their abstract and timing views, ten register files) was taken
through the stages cts, route and finish and merged into one GDS. Figures
are from build/naknek_csf/STAGE/STAGE.rpt, setup at SS and hold at FF, with
5% OCV.

Clock trees
-----------

core_clk and ring_clk share one balanced binary trunk along the south strip
to the eight partitions' pins. The top's own registers, in the strip and in
the column, hang on trees beside the trunk, padded with delay buffers to the
partitions' register arrival (the pin arrival plus the tree delay in the
partition's timing view), balanced between the slow and fast corners. The
SRAM clock pins were taken off the nets for the tree build and put back
through buffers of their own. scan_clk runs up the column to a tree in the
north strip with one leaf a partition; before that, the lane clocks reached
the partitions about 0.9 ns late in shift mode.

.. list-table:: core_clk arrival, from the stage's own measure on the routed SPEF
   :header-rows: 1

   * - sinks
     - SS
     - FF
   * - partition pins (trunk)
     - 304 to 309 ps
     - 204 to 209 ps
   * - partition registers (pin plus view)
     - 539 ps
     - 360 ps
   * - SRAM clock pins
     - 534 to 551 ps
     - 342 to 353 ps

The trunk takes about 306 ps rather than the planned 200, because the die is
1,250 um wide. The latest register is about 563 ps from the pin, inside the
595 ps budget.

Routing
-------

The platform's fakeregfile_128x64 LEF starts its M4 supply stripes 24 nm from
the signal pins, so every pin access broke M4 spacing (about 1,800 router
violations that did not converge). The flow writes a copy with the stripes
and the M4 obstruction starting 0.2 um in, with pins and size unchanged; the
layout and the sign-off configuration read that copy. The detailed route then
ended with no violation. Global routing left 24 gcell edges at the adjusted
capacity after repair, each with free tracks.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - route-1 (top)
   * - setup WNS, func, SS / FF
     - +76.89 / +188.57 ps
   * - hold, func, SS / FF
     - -153.90 / -108.65 ps (lane data into the partitions)
   * - hold, shift, SS / FF
     - -68.90 / -86.81 ps (scan inputs and top-level scan hops)
   * - router violations
     - 0
   * - area
     - 353,256 um2 of cells and macros, 85% of the core

Every functional hold miss is a p<P>_lane<L>_data bit into its partition.
The partition's view gives the lane data a hold arc of about 164 ps at SS and
101 ps at FF, almost all of it the partition's own lane clock tree (about
240 and 140 ps), which the top's reference for the lane budget, the clock at
the partition's lane pin, does not include. The top's hold repair spends its
whole buffer budget on these endpoints (about 10,500 buffers) and so never
reaches the smaller shift-mode misses. A trial with partition views without
the lane clock delay closed every slack in the stage figures (setup +43 ps,
hold +20 / +3.5 ps, shift hold +39 / +8 ps); it is not a sign-off run. The fix
belongs in the budgets between the levels and is open (doc/design_review.rst,
Known weaknesses).

route-2 to route-5: the hold misses closed
------------------------------------------

With the partition of route-5 (lane inputs padded inside csf_port, see
csf_port_route.rst) the top's hold repair no longer spends its buffers on the
lane data, and the stage figures of route-2 missed hold only on ring_clk.
Four top layouts followed, each a whole flow of about six minutes on four to
eight threads.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - hold after the global-route repair
     - stage figures, setup SS / hold FF
     - sign-off slack (narrow run)
   * - route-2
     - partition of route-5
     - +5.86 ps
     - +41.80 / -3.13 ps (ring_clk)
     - not run
   * - route-3
     - hold margin 5 to 15 ps
     - +19.01 ps
     - +44.25 / +0.92 ps
     - hold -3.55 ps, ring_in_data[1] into u_port0
   * - route-4
     - hold margin 30 ps
     - +30.94 ps
     - +13.90 / +4.70 ps
     - hold -4.95 ps, ring_in_frame into u_port0; slew 0.324 ns on three hold buffers
   * - route-5
     - ring_in_* held against u_port0/ring_clk, slew worked to 280 ps, margin 15 ps
     - +19.01 ps
     - +36.67 / +5.36 ps
     - setup +53.7 ps, hold +1.3 ps, slack and electrical pass

The path that the margin could not reach has no hold buffer at all::

   0.4322 ^ u_ring_node.request_data[51]$_DFFE_PP_/CLK   (reference of the input delay)
   0.4653 v u_port0/ring_in_frame (csf_port)              data arrival time
   0.4702   data required time (u_port0/ring_clk at 0.3665, hold arc 0.0957)
  -0.0050   slack (VIOLATED)

The SDC counts ring_in_* from the mean arrival of the top's ring registers,
which lie 162 ps apart at FF (319 to 481 ps). The stage and the sign-off each
pick the register nearest that mean as the reference, and their picks differ
by about 10 ps, so the stage's repair saw slack where the sign-off saw none.
flow/naknek_csf/budgets.tcl adds a hold arrival for ring_in_* against the clock
at u_port0/ring_clk, which is earlier than any of those registers. The three
hold buffers over the slew limit (0.3243 ns against 0.32 ns at SS) were placed
by the repair on global routes and drove longer wires after the detailed
route, so the repair in the top's cts and route stages works to 280 ps.

.. list-table:: route-5, stage figures
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func, SS / FF
     - +36.67 / +193.59 ps
   * - hold WNS, func, SS / FF
     - +54.14 / +5.36 ps
   * - shift mode, setup SS / hold FF
     - +2,661.50 / +5.36 ps
   * - hold buffers (cts, route)
     - 1,608 and 2,378 (about 10,500 in route-1)
   * - gcell edges at or over capacity, before and after repair
     - 41 and 22
   * - router violations
     - 0
   * - area
     - 352,639 um2 of cells and macros, 84% of the core
   * - wall time, floorplan to finish, 4 threads
     - 6 minutes (cts 2:34, route 2:02)

The sign-off's narrow run on route-5
(``--only slack,electrical -j 2``)::

   PASS  electrical   13 of 13 items passed, 468 s
   FAIL  slack        36 of 37 items passed, 469 s
           fail pending/*: nothing fails under the pending row naknek_csf:slack: remove the row
   figures: period_ns=0.9771 setup_slack_ns=0.053652 hold_slack_ns=0.001322

The row was removed. Hold at FF stands 1.3 ps inside the bar.

route-6 and route-7: lockup latches beside their flops, hold margin 30 ps
------------------------------------------------------------------------

signoff-2's clocks check read 62.8 ps of slew at TT (limit 60 ps) on
scan_lockup_33_1/CLK: the stitch had placed the latch between its two flops,
far from the small ring reset tree whose leaf clocks it since the tree stage
moved it there. flow/naknek_csf/clock_tree.tcl now also puts each latch
beside its flop (commit 1e6c74d, route-6). route-6 then missed hold by
0.67 ps at FF into a register file's data pin in its stage report with the
hold margin at 15 ps; the margin went back to 30 ps (commit d8c4a10, route-7).

.. list-table:: route-6 and route-7, stage figures
   :header-rows: 1

   * - figure
     - route-6
     - route-7
   * - setup WNS, func, SS
     - +45.66 ps
     - +39.60 ps
   * - hold WNS, func, FF
     - +2.86 ps (-0.67 ps in the stage's report into a register file)
     - +16.54 ps
   * - router violations
     - 0
     - 0

The sign-off's narrow run on route-7
(``--only slack,electrical,gatesim``, its own out folder) gave slack 36 of
36 items passed (setup +52.6 ps, hold +11.9 ps), electrical 13 of 13 and
gatesim 8 of 8. The clocks check was not run on route-7 before the
machine was replaced, and its build folder with it; the layouts were rebuilt
from the committed files afterwards (route-8, below).

route-8: the layouts rebuilt, with csf_port's route-6
-----------------------------------------------------

Both levels were rebuilt from committed files (commit e775278 for the flow
and constraints): csf_port to its route-6, then the top on that partition's
abstract and views. The top's scripts are those of route-7.

.. list-table:: route-8, stage figures (8 threads)
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, func, SS / FF
     - +45.18 / +226.33 ps
   * - hold WNS, func, SS / FF
     - +69.23 / +16.75 ps
   * - shift mode, setup SS / hold FF
     - +3,588.32 / +16.75 ps
   * - hold buffers (cts, route)
     - 3,076 and 4,444
   * - gcell edges over the adjusted capacity, after repair
     - 293, all with free tracks (22 in route-5)
   * - router violations
     - 0
   * - area
     - 354,060 um2 of cells and macros, 85% of the core
   * - core_clk arrival at the top's registers, SS
     - 281.4 to 557.0 ps (the SRAMs' and the strips' own trees)
   * - wall time, floorplan to finish
     - 5 minutes (cts 2:00, route 1:54)

The hold margin of 30 ps costs about twice route-5's hold buffers, and they
crowd the south strip's gcells, which routed without a violation. The whole
sign-off run of this layout is in runs/signoff.rst (signoff-3).

route-9: scan_clk balanced at the partitions' pins in shift mode
----------------------------------------------------------------

The project's flat timing of route-8 (runs/signoff.rst, own checks) failed
shift-mode hold inside every partition, -91.6 ps at FF and -126.3 ps at SS,
all on the Gray pointers and the clear flag into the lane-side
synchronizers, for example::

   197.5 ^ u_port6/clkbuf_0_core_clk/Y      scan_clk through the core_clk mux and trunk
   335.9 ^ u_port6/g_lane[3].u_buffer.read_gray[2]$_DFFE_PP_/CLK
   378.9 v u_port6/g_lane[3].u_buffer.u_read_sync.meta[2]$_DFF_P_/D
   308.6 ^ _3208_/Y                          scan_clk through the north run and lane mux
   463.1 ^ u_port6/g_lane[3].u_buffer.u_read_sync.meta[2]$_DFF_P_/CLK
   -91.6   slack (VIOLATED)

csf_port's shift SDC puts one scan_clk on all its clock pins, and its lane
trees are balanced to its core_clk tree, but the top fed the core_clk and
ring_clk muxes from the scan port's buffer and the lane muxes over the run to
the north strip. The top's tree stage now puts delay buffers ahead of the two
trunk muxes' scan inputs, which only shift mode uses, until the partitions'
trunk clock pins meet their lane pins (``clock tree: scan_clk at the
partitions' trunk clock pins -1.5 ps from their lane pins after 4 delay
buffers (-71.0 before)``, on placement wires). route-9 was built in a
checkout of its own from route-8's partition, and the functional mode is
unchanged.

.. list-table:: route-8 against route-9
   :header-rows: 1

   * - figure
     - route-8
     - route-9
   * - setup WNS, func, SS (stage)
     - +45.18 ps
     - +52.71 ps
   * - hold WNS, func, FF (stage)
     - +16.75 ps
     - +17.03 ps
   * - flat shift-mode hold, FF / SS (own check)
     - -91.6 / -126.3 ps
     - -37.2 / -44.1 ps
   * - router violations
     - 0
     - 0

At FF the partitions' lane pins still see scan_clk some 26 ps after their
core_clk pins (late 305.7 against 276.7 ps), and the two clock paths, which
part at the scan port's buffer, take the 5% derate apart, so the crossing
still misses hold by 37.2 ps. The functional mode's crossings are cut by the
constraints; in shift mode the flops take scan_in, so these D paths matter
only to a capture cycle, which the project does not time as a mode of its
own. No proof or constraint covers them, and the miss stays listed
(``flat_timing`` in signoff/pending).

The sign-off's narrow run on route-9
(``--only slack,electrical,clocks -j 3``, its own out folder)::

   PASS  electrical   13 of 13 items passed, 336 s
   PASS  slack        36 of 36 items passed, 336 s
   PASS  clocks       10 of 10 items passed, 2952 s
   figures: period_ns=0.9771 setup_slack_ns=0.079806 hold_slack_ns=0.011551

The other checks were not run on route-9; signoff-3 is of route-8.

route-9: shift-mode crossings by direction
------------------------------------------

To see whether the top alone can close the shift-mode miss, the flat session
of the own timing check (checks/design.tcl, route-9 with csf_port route-6)
was asked for the worst hold slack into the functional D pin of each
crossing's first register, in shift mode at both corners.

.. list-table:: worst hold slack on the D pins, flat, shift mode, route-9
   :header-rows: 1

   * - crossing inside each partition
     - FF (ps)
     - SS (ps)
   * - read Gray pointer, core_clk to lane clock
     - -37.2
     - -44.1
   * - clear flag, core_clk to lane clock
     - -36.2
     - -43.8
   * - write Gray pointer, lane clock to core_clk
     - +26.7
     - +114.5
   * - overflow toggle, lane clock to core_clk
     - +30.8
     - +128.0
   * - lock flag, lane clock to core_clk
     - +30.3
     - +124.5
   * - ring request and its words, ring_clk to core_clk
     - -3.7
     - +68.0
   * - acknowledge, in-reset flag and read data, core_clk to ring_clk
     - +10.8
     - +25.9
   * - lane reset input into its synchronizer (top port)
     - -32.5
     - -18.3

Moving scan_clk at the partitions' core_clk pins against their lane pins
shifts the two directions' slack by equal and opposite amounts. At FF the
worst pair sums to -10.5 ps (-37.2 and +26.7), so no balance at the top
passes both. The two clock paths part at the scan port's buffer and run
about 240 ps (core_clk mux and trunk) and 300 ps (north run and lane mux)
apart at FF, so the 5% derate alone takes some 27 ps from each direction,
which the partition's own run, with one ideal scan_clk on all its pins,
never sees. The fix needs a hold allowance on the partition's crossing
paths in shift mode, so that its hold repair pads them, or a common scan
clock point nearer the partitions. Both change csf_port or the top's clock
plan, and neither was made here. The ring request words (-3.7 ps at FF) and
the lane reset inputs (-32.5 ps at FF) were not named in the earlier
listing, and are now.

route-10: clock muxes in SLVT
-----------------------------

route-8's flat clocks check read core_clk at 596.6 ps from the block pin to
the latest register at SS, 1.6 ps over the 595 ps budget. Its path went
through the root clock mux, which synthesis had mapped to the first flavor::

   0.0801 ^ _2800_/Y (OA222x2_ASAP7_75t_R)      58.8 ps, late, SS

The tree stage now swaps every clock mux (core_clk, ring_clk and the 32 lane
clocks) to its SLVT twin, as the trunk buffers are. route-10 was laid out
from the tree stage on in a checkout of its own, from route-6 of csf_port,
and the own checks of the top were run on it flat.

.. list-table:: route-9 against route-10
   :header-rows: 1

   * - figure
     - route-9
     - route-10
   * - setup WNS, func, SS (stage)
     - +52.71 ps
     - +43.79 ps
   * - hold WNS, func, FF (stage)
     - +17.03 ps
     - +18.53 ps
   * - core_clk insertion, flat, SS / FF (own check)
     - 596.6 ps (route-8)
     - 563.1 / 384.0 ps
   * - core_clk skew over the block, SS / FF
     - 56.8 / 51.1 ps (route-8)
     - 49.9 / 53.4 ps
   * - flat func setup SS / hold FF
     - +41.3 / +5.8 ps (route-8)
     - +40.8 / +5.8 ps
   * - flat shift hold FF / SS
     - -37.2 / -44.1 ps
     - -37.3 / -40.5 ps
   * - router violations
     - 0
     - 0

The lane clocks now reach the partitions 20 to 25 ps sooner (at most
325.4 ps at SS). The Gray bus and floorplan checks of the top pass as
before. The shift-mode miss is unchanged in kind (see route-9 above). The
sign-off command was not run on route-10.

route-11: hold margin at the top
--------------------------------

The sign-off's narrow run on route-10 (``--only slack,electrical,clocks``,
its own out folder) failed slack on one endpoint::

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.000834 ns (at least 0), u_param_pipe_shared.stage[0][52]$_DFF_P_/QN
              to u_param_pipe_port4.stage[0][52]$_DFF_P_/D; 1 of 11560 endpoints miss

The stage's own report held that endpoint at +23.96 ps at FF. The data
arrival agrees (381.2 against 381.1 ps); the difference is the capture
clock, which reaches the strip tree behind the trunk's far leaf about 24 ps
later in the sign-off's extraction than in the stage's. The top's hold
margin went from 30 to 45 ps, and the top was laid out again from the
floorplan (route-11). The clock tree stage printed the same trees and delay
buffers as route-10.

.. list-table:: route-10 against route-11
   :header-rows: 1

   * - figure
     - route-10
     - route-11
   * - hold buffers, tree and route stages
     - not recorded (route-9: 3,047 and 4,128)
     - 4,639 and 5,240
   * - setup WNS, func, SS (stage)
     - +43.79 ps
     - +53.25 ps
   * - hold WNS, func, FF (stage)
     - +18.53 ps
     - +29.38 ps
   * - sign-off slack check
     - FAIL, hold -0.8 ps at FF
     - PASS, setup +83.7 ps, hold +20.8 ps
   * - sign-off electrical check
     - PASS
     - PASS
   * - cell area (stage)
     - 354,022 um2 (route-9)
     - 354,247 um2

The project's own flat checks were run again on route-11 for the two figures
that the margin could move: core_clk insertion 565.2 ps at SS with 49.9 ps of
skew (clocks check), and functional hold +5.8 ps at FF (timing check), both
passing. The other own checks stand on route-10.

The sign-off's clocks check on route-11 (``--only clocks -j 2``, its own out
folder)::

   PASS  clocks       10 of 10 items passed, 2852 s

route-12 and route-13: csf_port route-7, and an ECO stage at the top
-------------------------------------------------------------------

With csf_port's shift-mode hold allowance (its route-7, runs/csf_port_route.rst)
the top was laid out again from the floorplan (route-12, commit 3d88fb9),
since every stage reads the constraints. The flat shift-mode check passed
(+5.5 ps at FF, +18.0 ps at SS, both between registers inside one
partition), but the stage left -5.28 ps of setup at SS inside the engine's
phase unit, and the sign-off's narrow run (``--only slack,electrical``)
failed hold at FF::

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.005642 ns (at least 0), u_param_pipe_shared.stage[0][3]$_DFF_P_/QN
              to u_param_pipe_port4.stage[0][3]$_DFF_P_/D; 1 of 11560 endpoints miss

It is the path that route-10 missed by 0.8 ps, which the stage held at
+24.6 ps at FF: the capture clock reaches port 4's parameter pipe through the
trunk's far leaf, 97 ps after the shared stage's clock, and the sign-off's
extraction puts that leaf about 30 ps later than the stage's. The route
stage repairs on global routes, which can't see it.

The flow now has an ECO stage between route and finish at the top
(flow/eco.tcl). It extracts the routed layout, repairs setup with the
stage's 20 ps margin and hold with a 40 ps margin (the 30 ps seen, and 10 ps
more) on those parasitics in both modes, places the new cells, destroys the
wires of every net of a new, moved or resized cell, and routes them again
with the rest in place. A first version read the extracted parasitics into
the timer directly and saw hold down to -43 ps where the finish stage saw
+23 ps, because the timer then read the couplings differently. It now writes
and reads a SPEF, as the finish stage does, and the two agree.

.. list-table:: route-12 against route-13
   :header-rows: 1

   * - figure
     - route-12
     - route-13
   * - setup WNS, func, SS (stage)
     - -5.28 ps
     - +33.32 ps
   * - hold WNS, FF, both modes (stage)
     - +23.46 ps
     - +39.99 ps
   * - logic cells (fill and taps aside)
     - 29,706
     - 36,622 (6,916 ECO hold buffers)
   * - cell area, of the core
     - 354,358 um2, 85%
     - 354,886 um2, 85%
   * - router violations
     - 0
     - 0 (seven passes over 11,551 rerouted nets)
   * - sign-off slack check
     - FAIL, setup +23.7 ps, hold -5.6 ps
     - PASS, setup +46.7 ps (SS), hold +35.4 ps (FF)
   * - sign-off electrical check
     - PASS
     - PASS
   * - sign-off clocks check
     - not run
     - PASS, 10 of 10
   * - route, eco wall time (8 threads)
     - 4:04
     - 1:28

Most of the ECO's buffers went to scan and parameter-pipe hops whose
extracted hold lay between +23 and +40 ps. The own flat checks on route-13:

.. list-table:: own flat checks, route-13 with csf_port route-7
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - func setup, core_clk
     - +33.3 ps
     - +243.0 ps
   * - func hold, worst (between registers inside one partition)
     - +18.0 ps
     - +5.5 ps
   * - shift hold, worst (inside one partition)
     - +18.0 ps
     - +5.5 ps
   * - core_clk insertion from the block pin, skew over the block
     - 557.4 ps, 41.4 ps
     - 386.9 ps, 60.1 ps
   * - lane clock insertion, worst
     - 325.6 ps
     - not recorded
   * - Gray buses, worst spread and delay
     - 29.5 ps, 456.1 ps
     - 11.0 ps, 209.5 ps

Every own timing, clocks and Gray check passed on route-13. The shift-mode
miss of route-10 and the crossings' hold are closed by csf_port's allowance.
runs/naknek_csf_routed.png is route-13, drawn by flow/image.tcl.

route-18 to route-20: csf_port route-12, and the ECO stage's hold margin
-----------------------------------------------------------------------

On csf_port route-12 the top's flow ran unchanged (route-18, fee8008): stage
setup +95.70 ps at SS, hold +11.02 ps at FF, 5 hold buffers from the ECO.
The sign-off's slack check failed hold at FF by 7.7 ps on five parameter-pipe
endpoints (runs/signoff.rst), 18.7 ps below the stage's reading, on paths
whose capture clock runs the length of the trunk while the launch clock takes
a chain of delay buffers near the root.

Two changes were tried on the stages' timing. Via resistances set on the cut
layers before extraction (813f771) left every figure of the ECO stage as it
was. Reading the SPEF once for each corner (6361210, route-19) made the
stages disagree with the sign-off the other way: the ECO read hold down to
-92.5 ps on scan-enable pins in shift mode and inserted 515 hold buffers, and
the finish stage reported -89.8 ps of shift hold and -23.7 ps of func setup,
where the sign-off passed slack (36 of 36). Both were taken back. route-20
(c619c73) reads one SPEF as before and raises the ECO's hold margin from 10
to 30 ps.

.. list-table:: the top on csf_port route-12
   :header-rows: 1

   * - figure
     - route-18
     - route-19
     - route-20
   * - ECO hold buffers
     - 5
     - 515
     - 2,660
   * - stage setup, SS
     - +95.70 ps
     - -23.74 ps
     - +95.62 ps
   * - stage hold, FF
     - +11.02 ps
     - +14.40 ps (func), -75.87 ps (shift)
     - +29.25 ps
   * - cell area
     - 340,408 um2
     - 340,448 um2
     - 340,566 um2
   * - sign-off slack
     - fails, hold -7.7 ps at FF
     - passes (36 of 36)
     - passes (36 of 36)

route-21: ring_in counted from u_port0's pin
--------------------------------------------

d3f38d1 counts ring_in's whole window from u_port0's ring_clk pin once the
tree stands (4,300 ps maximum, 0 ps minimum), because the timer keeps one
reference for each clock edge of a port (runs/signoff.rst, signoff-8).
csf_port's layout came out the same as route-12 (its route and finish DEFs
are identical). The top's layout differs from the clock tree stage on, where
the SDC is read again behind the tree and the repair sees the new ring_in
window; the ECO inserted 2,659 hold buffers against 2,660 on route-20.

.. list-table:: route-20 and route-21
   :header-rows: 1

   * - figure
     - route-20
     - route-21
   * - ECO hold buffers
     - 2,660
     - 2,659
   * - stage setup, SS
     - +95.62 ps
     - +70.10 ps
   * - stage hold, FF
     - +29.25 ps
     - +28.95 ps
   * - cell area
     - 340,566 um2
     - 340,587 um2
   * - sign-off slack (narrow run)
     - +108.8 / +7.0 ps
     - +79.7 / +7.6 ps

The route-21 figures of the own checks are in the README's targets table.
runs/naknek_csf_routed.png is route-21, drawn by flow/image.tcl.
