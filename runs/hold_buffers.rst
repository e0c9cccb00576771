Hold cells in csf_port and the top
==================================

csf_port's route-7 carried about 7,600 hold cells, 61,000 over the eight
copies, and the top's ECO of route-13 added 6,916 more on paths that were
already at +23 to +40 ps. The runs below find where these cells sit and take
most of them out through the repair's settings and the top's margins. The
lane clock trees stay balanced to core_clk.

Every csf_port run here starts from one stitched placement of the reference
floorplan (315.36 um high, placed area growth 1.10) and runs the cts and
route stages with four threads. The reference, hold-0, is a layout of the
same netlist and settings made with eight threads before these changes. The
top's runs start from the stitched placement of top-0, the top laid out on
hold-0's partition. Figures are the stages' own, setup at SS and hold at FF
on the extracted wires of the routed layout, with 5% OCV. Hold cells are the
instances that the repair names ``hold*``.

Where the cells sit
-------------------

Each hold cell of hold-0 was followed to the register pin that its chain
feeds, or back to the port that feeds the chain:

.. list-table:: hold cells of hold-0, routed
   :header-rows: 1

   * - paths
     - cells
   * - lane data inputs (lane0_data to lane3_data)
     - 3,070
   * - scan hops between core_clk registers (SI pins)
     - 2,568
   * - paths into the deskew registers
     - 583
   * - synchronizer first stages
     - 581
   * - ring node
     - 390
   * - other D pins inside the partition
     - 328
   * - lane resets, fanout points and the rest
     - 143

The lane data inputs take about 12 cells a bit, because csf_port pads them
against the lane clock at its pin (flow/csf_port/budgets.tcl) by the whole
lane tree, 239 to 256 ps at SS with its balance buffers. The cells are
BUFx2 and BUFx4, since the dont_use pattern ``*xp*`` also bars the kit's
hold delay cells HB1xp67 to HB4xp67.

hold-1: lane trees at their own insertion
-----------------------------------------

Without the balance buffers the lane trees came to 137 to 153 ps at SS
(84 to 93 ps at FF), against 240 ps for core_clk, and the pads on the lane
inputs fell from 3,070 to 943 cells (with the kit's delay cells, see
hold-2). The difference moved to the elastic buffers' read side. Its
entries reach u_deskew.high_word and u_deskew.word_data through the read
mux without a synchronizer, and the shift mode times these 256 bits as
plain paths on scan_clk, with the lane registers now about 100 ps ahead of
the core registers::

    83.1   g_lane[2].u_buffer.g_entry[3].entry[42]$_DFF_P_/CLK   (shift, FF)
   159.1   u_deskew._4648_/Y (OAI21x1_ASAP7_75t_R)
   198.4   hold15560/Y (HB4xp67_ASAP7_75t_R)
   213.1   u_deskew.high_word[42]$_DFFE_PP_/D
   180.8   clock network delay at u_deskew.high_word[42]$_DFFE_PP_/CLK

The same D pins end the core reset's path, whose budget is tight, so the
tree stage left setup at +2.06 ps on u_deskew.high_word[68] and the route
stage's setup repair and hold repair worked against each other there.
The deskew's pads grew from 583 to 1,892 cells and the total did not fall:

.. list-table:: lane trees at their own insertion against balanced ones
   :header-rows: 1

   * - figure
     - hold-0
     - hold-1
     - hold-2
   * - lane trees
     - balanced
     - own insertion
     - balanced
   * - hold cells, lane data inputs
     - 3,070
     - 943
     - 1,434
   * - hold cells, deskew
     - 583
     - 1,892
     - 464
   * - hold cells in all, after cts / routed
     - 5,096 / 7,663
     - 3,019 / 7,679
     - 3,104 / 6,125

The lane trees therefore stay balanced. A lane tree that is early by any
amount moves the same pads from the lane inputs to the entries, less the
delay of the read mux (about 60 ps at FF), and the core reset shares their
D pins. hold-1 was taken no further, and the top was not laid out on it.

hold-2: the kit's delay cells
-----------------------------

The partition's settings name the four HB cells in ``hold_cells``, and the
cts, route and ECO stages take the cells that a level names out of dont_use
just before the hold repair, so no other repair uses them. HB4xp67 gives 45 ps at FF for the
area of a BUFx4, which gives 30 ps. Routed, hold-2 holds 6,125 cells in
424 um2 against 7,663 in 662 um2. The route stage added about as many as
before, mostly HB1xp67 on scan hops.

hold-3 and hold-4: padding to the margin only
---------------------------------------------

The repair by default also pads ends that meet the hold margin narrowly.
At the top, one ECO database with its extracted hold at +9.29 ps took 2,054
cells for a margin of 10 ps (top-1 below), and 2 cells when the repair
was given ``-hold_missed_only``. The cts, route and ECO stages now pad only
the ends that miss the margin.

On the partition this cut the hold cells to 3,425 (hold-3), but the
routed hold at FF came to +1.35 ps, since many more ends now sit at the
margin on the global routes. The sign-off read csf_port's route-7 1.3 ps
below the stage, so csf_port's margin goes from 5 to 10 ps (hold-4).

.. list-table:: csf_port, routed (stage figures on the extracted wires)
   :header-rows: 1

   * - figure
     - hold-0
     - hold-2
     - hold-3
     - hold-4
   * - HB cells, padding, hold margin
     - no, default, 5 ps
     - yes, default, 5 ps
     - yes, missed ends, 5 ps
     - yes, missed ends, 10 ps
   * - hold cells after cts
     - 5,096
     - 3,104
     - 2,085
     - 3,312
   * - hold cells, routed
     - 7,663
     - 6,125
     - 3,425
     - 4,932
   * - their area
     - 662 um2
     - 424 um2
     - 269 um2
     - 355 um2
   * - setup WNS, SS
     - +38.35 ps
     - +42.06 ps
     - +40.53 ps
     - +39.55 ps
   * - hold WNS, FF, both modes
     - +4.75 ps
     - +6.34 ps
     - +1.35 ps
     - +4.99 ps
   * - hold WNS, SS
     - +17.00 ps
     - +15.55 ps
     - +14.82 ps
     - +24.73 ps
   * - design area
     - 23,437 um2
     - 23,226 um2
     - 23,059 um2
     - 23,193 um2

hold-4 keeps hold-0's hold slack with 36% fewer cells and 46% less of their
area, or about 21,800 cells fewer over the eight copies. Its trees are
hold-0's (core_clk 230 to 252 ps at SS with 22 ps of skew, the lane clocks
within 12.4 ps). The largest share of its hold cells is now on the scan
hops between core_clk registers (2,347), whose chains are ordered by place
rather than by clock leaf, then the lane data inputs (1,264) and the
deskew (476).

The top's margins
-----------------

The top's ECO stage repairs hold on a SPEF of the routed layout, read back
as the finish stage reads it. On route-13 the stage held hold at +39.99 ps
at FF and the sign-off read +35.4 ps, so the two differ by 4.6 ps, and
``eco_hold_margin`` goes from 40 to 10 ps. The route stage's margin of
45 ps covered the 25 to 30 ps by which the global routes overstated hold on
the parameter pipes (route-10, route-12), which the ECO stage now repairs
on extracted wires, so ``hold_margin`` goes back to route-5's 15 ps.

.. list-table:: the top's hold cells (stage figures, cells in the ECO's database)
   :header-rows: 1

   * - figure
     - top-0
     - top-1
     - top-4
     - top-5
   * - partition
     - hold-0
     - hold-0
     - hold-3
     - hold-4
   * - hold margin, ECO margin
     - 45, 40 ps
     - 15, 10 ps
     - 15, 10 ps
     - 15, 10 ps
   * - padding
     - default
     - default
     - missed ends
     - missed ends
   * - cells added at cts, route, ECO
     - 4,702, 5,236, 6,686
     - 1,243, 3,763, 2,054
     - 1,058, 594, 7
     - 1,051, 574, 10
   * - extracted hold ahead of the ECO, FF
     - +23.30 ps
     - +9.29 ps
     - -3.91 ps
     - -2.66 ps
   * - hold cells in all
     - 16,466
     - 6,955
     - 1,553
     - 1,533
   * - setup WNS SS, hold WNS FF
     - +50.58, +42.40 ps
     - +35.01, +15.62 ps
     - +36.11, +10.60 ps
     - +67.67, +10.58 ps
   * - nets routed again in the ECO
     - 11,230
     - 3,406
     - 13
     - 21
   * - cell and macro area
     - 337,264 um2
     - 336,564 um2
     - 336,138 um2
     - 336,110 um2

With the lower margins the route stage leaves hold 3 to 4 ps short on the
extracted wires, and the ECO mends the few ends below its margin. Every ECO
ended with no router violation.

Flat timing
-----------

The project's flat check (checks/flat_timing.tcl) was run on top-4 with
hold-3's netlist and SPEF in all eight partitions, and in shift mode also
on top-5 with hold-4's. Both clock structures are those of route-13, so the
shift-mode crossings keep the 84 ps allowance of csf_port's shift
constraints and the top's balance of scan_clk at the partitions' pins.

.. list-table:: own flat check (worst slack, ps)
   :header-rows: 1

   * - layout, mode, corner
     - setup
     - hold, flat
     - hold inside a partition, flat and alone
   * - top-4, shift, FF
     - +4,573.9
     - +1.3
     - +1.3, +1.3
   * - top-4, shift, SS
     - +3,398.7
     - +14.8
     - +14.8, +14.8
   * - top-4, func, FF
     - +239.8 (core_clk)
     - +1.3 (core_clk), +5.4 (lane clocks)
     - +1.3, +1.3
   * - top-5, shift, FF
     - +4,527.2
     - +5.0
     - +5.0, +5.0
   * - top-5, shift, SS
     - +3,312.1
     - +24.7
     - +24.7, +24.7

Every item passed. The worst hold is a path between registers of one
partition, the same as in the partition alone, so no crossing and no path
between the levels is worse. The functional mode at SS was stopped after
ten minutes without a result and is not in the table.

Power
-----

A vectorless estimate at TT (report_power on the route stage's SPEF, with
an activity of 0.1 at the inputs) gives hold-0 155 mW, of which 2.20 mW is
in its hold cells, and hold-4 154 mW, with 0.74 mW in its hold cells. Over
the eight copies the hold cells fall from about 17.6 to 5.9 mW. These are
estimates only. The sign-off's power check, which runs the workload, was
not run.

Checks
------

On hold-4 alone the Gray bus check (checks/gray.tcl) passed at both
corners, with at most 41.1 ps of spread and 532.9 ps of delay at SS, and
the route stage's SPEF showed no slew, capacitance or fanout violator at
SS with the HB cells in place (report_check_types).

Not run: the sign-off command on any of these layouts, so the sign-off's
reading of hold-4 is inferred from route-7, where it read 1.3 ps below the
stage. csf_port's finish stage and views were run only for hold-3 and
hold-4. The layouts use the 315.36 um floorplan, and the 299.16 um
floorplan of commit a2101cb was not laid out with these changes. The top's
settings name no hold cells, so its repair still uses BUFx2 and BUFx4; a
``hold_cells`` line like csf_port's was not tried there. The own clock,
scan and floorplan checks were not run, since the trees and chains are
those of hold-0.

On the committed flow
---------------------

route-11 and route-17 (commit e2dbb89) are the committed flow with these
settings, on the 299.16 um floorplan and the function fixes of 3801823,
and with the kit's hold cells named at the top as well. route-10 and
route-16 (commit ad935b3) are the same netlists and floorplans with the
earlier repair. Figures are the stages' own.

.. list-table:: hold cells on the committed flow
   :header-rows: 1

   * - figure
     - route-10 / route-16
     - route-11 / route-17
   * - csf_port hold cells (cts, route)
     - 5,309 and 2,279 (7,588)
     - 3,993 and 1,543 (5,536)
   * - top hold cells (cts, route, ECO)
     - 5,694, 4,361 and 2,519 (12,574)
     - 563, 348 and 4 (915)
   * - hold cells over the block (eight copies and the top)
     - 73,278
     - 45,203
   * - csf_port design area
     - 23,843 um2
     - 23,563 um2
   * - csf_port setup SS / hold FF
     - +46.46 / +4.65 ps
     - +34.88 / +1.66 ps
   * - top setup SS / hold FF
     - +54.98 / +40.42 ps
     - +34.48 / +11.27 ps
