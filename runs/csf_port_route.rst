csf_port from the stitched placement to GDS
===========================================

The partition of place-4 (125,147 cells from synthesis, 137.376 x 315.36 um)
was taken through the new stages cts, route and finish of ``flow/flow.mk``,
then to GDS and the three timing views. Figures are from each stage's report
(``build/csf_port/STAGE/STAGE.rpt``), with 5% OCV and the specification's
uncertainties, setup at SS and hold at FF. Clock arrival is the mean of early
and late at each register's clock pin, with the clock gates left out.

cts-1: the first trees
----------------------

clock_tree_synthesis with its own choice of buffers (RVT) built core_clk to
360 to 384 ps and 25 ps of skew, the lane clocks to 228 to 269 ps and
ring_clk to 182 ps. With LVT buffers and a skew limit of 30 ps, core_clk
came to 286 ps and the gates' enables read::

   u_trib.u_sweep.g_part[4].u_even_gate.u_icg/ENA   -114.78 (VIOLATED)
   u_trib.g_static[3].u_static_gate.u_icg/ENA       -101.45 (VIOLATED)

because the 91 clock gates sit 180 ps up the tree from their registers.
Repair on placement wires ended at -33.67 ps over 1,618 endpoints, where the
router's repair stopped with area to spare. SLVT tree buffers cut
the insertion to 251 ps, and a lower price of area for period (tools.mk)
let the repair go on: -9.43 ps over 121 endpoints, for 0.5% more area.

In shift mode all six trees carry the one scan clock, so the lane and ring
trees are brought to core_clk's insertion by two to four buffers at their
pins, measured one buffer at a time (flow/csf_port/clock_tree.tcl). Without
this the scan clock spread over 100 ps at SS.

route-1: the functional mode alone
----------------------------------

Global routing left 12 gcell edges at the capacity reduced by 15% and none
over the tracks. Setup read -60.99 ps on the global routes, mostly small
inverters that placement repair had sized for short wires::

   rebuffer5041/Y (INVx1_ASAP7_75t_SL)   fanout 13   slew 177.83 ps

Repair on the global routes took it to +4.55 ps, and the detailed route ended
with no violation after 4 iterations (43 s). On extracted wires setup was
+18.04 ps and hold +6.00 ps at FF. Timing the same layout in shift mode showed
143 hold misses at FF, down to -35.93 ps: scan_en into the flops' SE pins, the
lane resets into their synchronizers, and the Gray pointers between lanes and
core, all of which the functional mode holds constant or cuts.

route-2 to route-4: both modes
------------------------------

The cts, route and finish stages now load shift mode as scenes of its own at
both corners, so the hold repair covers it (3,168 hold cells at cts against
1,810). On route-2 the sign-off groups slack, electrical and clocks passed
slack, 30 of 30 items, and failed electrical on ``port_buffers:
scan_out[3]``: the stitcher connects each scan_out to its chain's last flop,
and repair had buffered only three of the four. The stitch stage now puts a
buffer of its own on every scan_out port (route-3). route-4 is the whole flow
from synthesis on the RTL with the packed accumulators of csf_gmp_sweep,
which reads -53.13 ps at the stitched placement against -2.60 ps for route-3.

.. list-table:: Figures of the routed partition
   :header-rows: 1

   * - figure
     - route-1
     - route-2
     - route-3
     - route-4
   * - setup WNS / TNS at SS
     - +18.04 ps / 0
     - +26.72 ps / 0
     - +14.13 ps / 0
     - +8.81 ps / 0
   * - hold at FF, func / shift
     - +6.00 / -35.93 ps
     - +5.58 / +5.89 ps
     - +5.88 / +5.88 ps
     - +2.19 / +5.71 ps
   * - global route, edges at capacity, before and after repair
     - 12, 9
     - 21, 10
     - 6, 2
     - 7, 5
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - cell area, utilization
     - 23,112 um2, 55%
     - 23,268 um2, 55%
     - 23,244 um2, 55%
     - 23,210 um2, 55%
   * - core_clk skew at SS / FF
     - 21.6 / 20.5 ps
     - 23.9 / 19.0 ps
     - 22.7 / 20.4 ps
     - 24.8 / 22.1 ps
   * - core_clk mean insertion at SS / FF
     - 244.8 / 164.8 ps
     - 244.8 / 164.6 ps
     - 236.3 / 159.6 ps
     - 242.3 / 163.1 ps
   * - largest core_clk insertion at SS / FF
     - 258.9 / 174.8 ps
     - 260.3 / 173.4 ps
     - 249.6 / 166.7 ps
     - 256.6 / 172.7 ps
   * - lane clock skew at SS / FF, worst lane
     - 6.2 / 7.8 ps
     - 5.8 / 8.1 ps
     - 5.9 / 7.6 ps
     - 7.9 / 8.8 ps
   * - scan clock spread over all trees at SS / FF
     - 21.6 / 39.2 ps
     - 23.9 / 37.3 ps
     - 24.8 / 34.6 ps
     - 42.3 / 46.7 ps

The +2.19 ps of route-4 is lane2_data[47] into its receiver at FF, an input
with no minimum delay against the mean arrival of lane2_clk::

   128.17  clock network delay (propagated)     lane2_data[47] (in)
   153.83  clock network delay (propagated)     g_lane[2].u_rx.payload[47]$_DFF_P_/CLK
     2.19  slack (MET)

Inside the partition hold is +5.71 ps or more. The scan clock spread of
route-4 comes from the balancing step: lane0_clk and lane1_clk came 12 and
15 ps short of core_clk with two buffers of about 31 ps each, and the routed
tree of core_clk grew by another 10 ps against them. Cells are 16.4% SLVT
(24,064 of 146,357 without fillers and taps), against 5.8% after synthesis.
No signal wire lies above M6.

.. list-table:: Wall time and peak memory of route-4, 6 threads
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - floorplan
     - 0:07
     - 0.9 GB
   * - pdn
     - 0:05
     - 0.3 GB
   * - place
     - 1:17
     - 1.9 GB
   * - stitch
     - 0:47
     - 1.5 GB
   * - cts
     - 13:16
     - 5.7 GB
   * - route
     - 9:11
     - 6.9 GB
   * - finish
     - 1:32
     - 4.2 GB
   * - GDS
     - 0:23
     - 0.6 GB
   * - three timing views
     - 0:45, 0:43, 0:42
     - 1.6 GB each

In cts, about 8.5 minutes are setup repair in four scenes; in route, 4
minutes are repair on the global routes and 1 minute the detailed route.

The sign-off groups slack, electrical and clocks, run on route-4 alone
(``--only slack,electrical,clocks -j 3``, 2 hours 8 minutes, mostly the
clocks check's port audits), passed all three::

   PASS  electrical   13 of 13 items passed, 1968 s
   PASS  slack        30 of 30 items passed, 1977 s
   PASS  clocks       25 of 25 items passed, 7655 s
   figures: setup_slack_ns=0.006048 hold_slack_ns=0.004766 clock_skew_ns=0.04974
            clock_slew_ps=37.052 port_skew_ns=0.034207

Its clock_skew_ns is the scan clock over all six trees in shift mode. Not run
or not checked here: the other sign-off groups (runs/signoff.rst has the
whole run), and flat timing with the top.

route-5: lane inputs padded against the pin, lockup latches on their leaves
---------------------------------------------------------------------------

The top of route-1 missed hold by 150 ps (SS) on every lane data bit into
the partitions. The top counts lane data from the lane clock at the
partition's pin, while csf_port's own SDC counts them from its lane registers,
which take that clock about 240 ps (SS) later through the lane tree and its
balance buffers. The partition's timing view therefore carried the whole tree
as a hold arc (+164 ps SS, +101 ps FF), which the top's channels could not pad
for 2,112 bits.

csf_port now pads these inputs itself. flow/csf_port/budgets.tcl, read behind
the tree in the cts and route stages, adds a second hold arrival for
lane*_data* at the lane clock's pin (``set_input_delay -min 0 -add_delay``
without a reference pin). The SDC, the partition's sign-off budgets and the
view scripts are unchanged. The cts stage's log shows the new arrival on
lane0_data[0] before repair::

   g_lane[0].u_rx.payload[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  259.79   30.72 -229.07 (VIOLATED)

The same stage moves each scan lockup latch onto the clock leaf of the flop
before it on the chain (``clock tree: 5 of 5 lockup latches moved``), which
the floorplan check's scan_chains item asks for. That item then still failed,
on 17,141 flops whose SE it could not trace to scan_en: the repair had put
CKINVDC inverters on the enable tree, which the check's cell pattern did not
accept. The pattern now takes them, and the item passes (four chains of 7,720
and 7,721 flops).

.. list-table:: route-4 against route-5 (stage figures, 8 threads)
   :header-rows: 1

   * - figure
     - route-4
     - route-5
   * - setup WNS, SS
     - +8.81 ps
     - +6.67 ps
   * - hold WNS, FF
     - +2.19 ps
     - +3.38 ps (with the pin arrival)
   * - lane data hold arc in the view, SS / FF
     - +164 / +101 ps
     - -139 / -47 ps
   * - hold buffers (cts, route)
     - not counted
     - 4,855 and 2,245
   * - cell area, placed utilization
     - 23,210 um2, 54.8%
     - 23,474 um2, 55.4%
   * - core_clk spread SS / FF
     - 24.8 / 22.1 ps
     - 25.1 / 22.3 ps
   * - lane clock spread, worst, SS / FF
     - not recorded
     - 10.4 / 11.1 ps
   * - router violations
     - 0
     - 0
   * - cts, route, finish wall time
     - 13:16, 9:11, 1:32 (6 threads)
     - 9:37, 6:40, 1:01 (8 threads)

The floorplan check on route-5 passes every item but utilization (55.4%
against 57 to 59%).

route-6: core reset budget of 250 ps, lockup latches beside their flop
----------------------------------------------------------------------

signoff-2 (route-5) failed two items of csf_port: setup -0.41 ps at SS on
core_rst_n into g_lane[3].u_buffer.read_count[0], and 81.7 ps of clock slew
at TT on two lockup latches. A first attempt held core_rst_n 20 ps inside
its SDC budget in the layout only (commit 3808284): the cts stage ended at
-59.14 ps over 2,851 endpoints and the route stage at -18.21 ps over 137,
the same register worst in both. Its path, timed on the route stage's
database::

   488.5  805.0 ^ input external delay
     7.6  812.6 ^ core_rst_n (in)
          ... an input buffer and six repair inverters and buffers ...
    32.7  984.7 v _09937_/Y (OR3x1_ASAP7_75t_SL)
    45.9 1061.5 v _10017_/Y (OA331x2_ASAP7_75t_SL)
    33.4 1095.0 v g_lane[3].u_buffer._0736_/Y (OR3x1_ASAP7_75t_SL)
    30.7 1125.8 v g_lane[3].u_buffer._0738_/Y (OR2x6_ASAP7_75t_SL)
    31.8 1173.8 ^ g_lane[3].u_buffer._0741_/Y (OR2x6_ASAP7_75t_SL)   fanout 19
    31.4 1205.7 ^ g_lane[3].u_buffer._0777_/Y (OA331x1_ASAP7_75t_SL)
    15.3 1221.0 ^ g_lane[3].u_buffer.read_count[0]$_DFFE_PP_/D
                -12.8   slack (VIOLATED, SDC budget, placement parasitics)

After half the period as input budget, the reset passes seven gates of the
read side's control. The top's reset pipeline ends in a stage at the
partition's core_rst_n pin (doc/plan.rst, Floorplan), so the partition's
SDC now gives core_rst_n 250 ps of input delay, and the sign-off's port
entry for it reads 0 to 0.25 ns (commit e775278). The
tree stage also moves each lockup latch beside the flop whose leaf clocks it
(``clock tree: 5 of 5 lockup latches moved``), as the top's route-6 does.

.. list-table:: route-5 against route-6 (stage figures, 8 threads)
   :header-rows: 1

   * - figure
     - route-5
     - route-6
   * - setup WNS, SS, after the tree
     - not recorded
     - +38.00 ps
   * - setup WNS, SS, routed
     - +6.67 ps
     - +43.04 ps
   * - hold WNS, FF, routed
     - +3.38 ps
     - +5.79 ps
   * - hold buffers (cts, route)
     - 4,855 and 2,245
     - 4,863 and 2,077
   * - design area, utilization
     - 23,474 um2, 55.4%
     - 23,261 um2, 55%
   * - core_clk spread SS / FF
     - 25.1 / 22.3 ps
     - 18.6 / 18.3 ps
   * - lane clock spread, worst, SS / FF
     - 10.4 / 11.1 ps
     - 9.3 / 8.7 ps
   * - gcell edges over the adjusted capacity, after repair
     - not recorded
     - 5, all with free tracks
   * - router violations
     - 0
     - 0
   * - cts, route, finish wall time (8 threads)
     - 9:37, 6:40, 1:01
     - 9:23, 4:32, 1:31

The sign-off's narrow run on route-6 (``--only slack,electrical``) is in
runs/signoff.rst.

route-7: hold allowance on the crossings in shift mode
------------------------------------------------------

The flat timing of the top in shift mode (route-10 of the top on route-6)
missed hold by up to 37.3 ps at FF on the crossings inside every partition:
the read Gray pointer and the clear flag into the lane clocks' synchronizers,
the lane reset inputs, and the ring request words. In shift mode every clock
pin of csf_port carries scan_clk, but at the top each root selects it through
its own mux and trunk, so the launch and capture clocks of a crossing part at
the scan port, and the 5% derate on those separate paths is not seen by the
partition's run with one ideal clock on all its pins. The partition's slack
on the same crossings was +21 to +29 ps, so the top's clock paths cost them
up to 66 ps.

The shift constraints (constraints/csf_port_shift.sdc) now give the clock
pins of every crossing's capture registers (the 59 synchronizer first stages
and the ring node's request words) 84 ps of hold uncertainty in place of the
clock's 8 ps, and the partition's hold repair pads their inputs. route-7 is
route-6 with that change, laid out again from the floorplan at commit
3d88fb9.

.. list-table:: route-6 against route-7 (stage figures, 8 threads)
   :header-rows: 1

   * - figure
     - route-6
     - route-7
   * - setup WNS, SS, routed
     - +43.04 ps
     - +48.52 ps
   * - hold WNS, FF, routed (both modes)
     - +5.79 ps
     - +5.50 ps
   * - hold buffers (cts, route)
     - 4,863 and 2,077
     - 5,696 and 1,942
   * - design area, utilization
     - 23,261 um2, 55%
     - 23,394 um2, 55%
   * - Gray bus bound (900 ps), worst slack, SS
     - +316.05 ps
     - +314.09 ps
   * - router violations
     - 0
     - 0
   * - cts, route, finish wall time (8 threads)
     - 9:23, 4:32, 1:31
     - 4:58, 3:29, 1:13

In the flat timing of the top (route-12 of the top on route-7), the crossings'
hold in shift mode became:

.. list-table:: worst hold slack on the crossings' D pins, flat, shift mode
   :header-rows: 1

   * - crossing inside each partition
     - route-6, FF / SS (ps)
     - route-7, FF / SS (ps)
   * - read Gray pointer, core_clk to lane clock
     - -37.2 / -44.1
     - +15.1 / +76.8
   * - clear flag, core_clk to lane clock
     - -36.2 / -43.8
     - +17.4 / +88.7
   * - write Gray pointer, lane clock to core_clk
     - +26.7 / +114.5
     - +101.8 / +269.9
   * - ring request and its words into core_clk (worst of the words)
     - -3.7 / +68.0
     - +47.1 / +112.5

The route-6 column is of the top's route-9, as listed in
runs/naknek_csf_route.rst. The whole flat shift-mode check passes on the
top's route-13 (the own check, +5.5 ps at FF and +18.0 ps at SS, both inside
the partitions). The sign-off's narrow run on route-7 is in runs/signoff.rst.
runs/csf_port_routed.png is route-7, drawn by flow/image.tcl.

route-12: the RTL of 2e6c5a9
----------------------------

The elastic buffer's reset handshake, the STAT byte and the CSF bit
(runs/function_fixes.rst) grew synthesis to 129,700 cells (129,245), and the
floorplan, sized from the scan netlist at 1.09 growth, to 139.536 x 299.16 um
(41,744 um2, within the 42,100 um2 goal). The flow was not changed for it.
The whole flow took 7 minutes 53 seconds on 8 threads, and later commits
that touch only the top's stages and SDC rebuilt an identical DEF, netlist
and views (c619c73).

.. list-table:: route-12
   :header-rows: 1

   * - figure
     - stage (finish)
     - sign-off (signoff-7)
   * - setup, SS
     - +57.21 ps
     - +64.3 ps
   * - hold, FF
     - +6.35 ps
     - +5.0 ps
   * - utilization
     - 58%
     - 57.97%
   * - router violations
     - 0
     - DRC passes (3 of 3)

The new echo synchronizer's crossing is bounded like the other single bits
(max_delay 344.7 ps of slack at SS on the buffers' synchronizers).
runs/csf_port_routed.png is route-12, drawn by flow/image.tcl.
