Placement of both levels
========================

place-1: csf_port at commit 288433d
-----------------------------------

The first netlist (142,868 cells) was placed on a partition sized from its
scan area: 324.9 x 144 um at 58% expected utilization, against the plan's
68 x 144 um. Timing after stitching read::

   WNS -922 ps, TNS -4.86 ns, all on scan hops
   WNS -42.75 ps, TNS -3.06 ns without them (u_trib.e_mfas_delta[*])

The kit's scan flop times SI whatever scan_en holds, and the functional SDC
set no exception on the hops, so the hops were timed between unrelated
clocks. The fix bounds every path through a lockup latch to 900 ps with hold
cut (constraints/scan_lockups.sdc), read again after stitching, and orders
each chain to end on a core_clk register, since scan_out is timed in
functional mode like the framer outputs.

place-2: both levels at commit 873210d
--------------------------------------

With the area rework (119,370 cells) and the scan exceptions, csf_port read::

   core_clk   WNS -194.03 ps  TNS -25,084 ps  955 endpoints
   lane0..3   WNS  +931.87 ps or more
   ring_clk   WNS +4,274.14 ps
   crossings  +446.87 ps against their 900 ps bound
   hold       -6.69 ps on the lane inputs (no clock tree yet)

The misses are in the elastic buffer's level adder (22 endpoints, -194 ps),
the GMP sweep (720, -81 ps), the slot state (118, -69 ps), the tributary
lanes (17, -93 ps), the rest of the tributary tracker (56, -73 ps), the LO
frame hunters (21, -37 ps) and the frame tracker (5, -19 ps). The target is
about -49 ps (5% of the period), so the level adder and the sweep need RTL
changes; the others are within reach of timing repair, which this stage does
not run yet.

The top, on its synthesized netlist with the partitions' slow view, read
-273.95 ps on core_clk (225 endpoints). The die is 2,750 x 164 um (16.7:1)
because the partitions are 4.8 times the planned width, so the first status
pipeline stages sit far from their partitions and their paths are chains of
about 30 buffers; the core reset into u_port0 misses by 225 ps. Both follow
from the partition's size; with the planned width, two stages per partition
would span the distance.

Not run: timing repair, clock trees, global routing (no overflow figure),
IR drop.

place-3: both levels with timing repair
---------------------------------------

The place stage now buffers the ports, runs repair_design and repair_timing
on placement parasitics with a 20 ps setup margin, and legalizes. The stitch
stage repairs timing once more after the chains are connected, because the
SI pins and lockup latches load flops that the first repair had just sized.
csf_port then read::

   core_clk   WNS -45.86 ps  TNS -1,821.62 ps  127 endpoints
   lane0..3   WNS +958.25 ps or more
   ring_clk   WNS +4,169.23 ps
   crossings  +391.51 ps against their 900 ps bound
   hold       +20.35 ps (no clock tree yet)

and the top, on the new slow view of the partition::

   core_clk   WNS +79.55 ps  TNS 0
   lanes      WNS +1,060.39 ps or more
   ring_clk   WNS +4,813.15 ps
   crossings  +399.62 ps against their 900 ps bound

The level adder needed an RTL change. The level was the Gray-decoded
synchronized write pointer less the read pointer, a chain of about fifteen
gates behind the synchronizer. It is now counted instead, up when the
synchronized Gray value differs from the cycle before and down on a read,
starting from the level register. This is exact because lane_clk is over
twice as slow as core_clk, so that pointer moves at most one step a core
cycle. Registering the decoded pointer once more was tried first and
overflowed the lane that leads by four blocks in the lane path testbench,
since the start level of 6 assumes the present crossing delay. The counted
level gives the same words and levels as before in every case of that
testbench.

At the top, the status, param and core reset pipeline registers are set down
in the south strip before global placement (flow/naknek_csf/pipes.tcl). Each
stage sits at its share of the distance between its partition's pins and the
top column, and the last reset stage sits at the partition's core_rst_n pin,
because the reset fans out inside the partition. The cells are free again for
the repair and legalization. PIPE_DEPTH and the reset depth stay 2. The held
reset stage beside u_port7 then became the end of scan chain 33 and missed
scan_out's 490 ps output delay by 340 ps, so the stitcher now runs the last
stripe of each chain towards its scan_out pin.

.. list-table:: Worst core_clk slack by unit
   :header-rows: 1

   * - unit
     - place-2 (ps)
     - place-3 (ps)
     - place-3 endpoints
   * - csf_port, elastic buffer level
     - -194
     - -2.0 (from core_rst_n)
     - 1
   * - csf_port, GMP sweep
     - -81
     - -14.2
     - 38
   * - csf_port, slot state
     - -69
     - -37.5
     - 79
   * - csf_port, tributary lanes
     - -93
     - met
     - 0
   * - csf_port, rest of the tributary tracker
     - -73
     - -45.9
     - 8
   * - csf_port, LO frame hunters
     - -37
     - met
     - 0
   * - csf_port, frame tracker
     - -19
     - met
     - 0
   * - csf_port, insertion
     - met
     - -1.4 (from core_rst_n)
     - 1
   * - naknek_csf, status pipeline
     - -274
     - +124.20
     - 0
   * - naknek_csf, core reset into u_port0
     - -225
     - +281.27
     - 0

The worst csf_port path now runs from u_trib.g_lane[0].u_lane.d_position_in
to u_trib.e_mfas_delta[6], and the slot state misses from u_trib.fix_stuff to
u_trib.g_slot[*].u_state.mismatch. Both are within 5% of the period. Cell
area after stitching is 21,639 um2, against 21,492 um2 in place-2, and
make -f flow/flow.mk ci took 5 min 11 s from an empty build folder, with the
same figures.

Not run: clock trees, hold repair, global routing, IR drop. The sign-off
slack check was not run on these layouts.

place-4: a taller partition for the 4:1 outline
-----------------------------------------------

place-3 kept the partition at the planned 144 um height, so the top came out
2,750 x 164 um (16.7:1) against the target of about 4:1. The partition's
height is now derived from the outline (doc/plan.rst, Sizes): 137.376 x
315.36 um, with the same core area at 58%, and the top becomes 1,249.92 x
335.616 um (3.72:1). The netlist includes the tracker change that holds
status_next_seen low until a whole multiframe has been tracked (125,147 cells,
21,155 um2 scan netlist).

.. list-table::
   :header-rows: 1

   * - figure
     - place-3 (144 um high)
     - place-4 (315.36 um high)
   * - csf_port core_clk WNS
     - -45.86 ps
     - -32.32 ps
   * - csf_port core_clk TNS
     - -1.82 ns
     - -2.97 ns
   * - csf_port hold, no tree
     - +20.35 ps
     - +9.06 ps
   * - csf_port placed utilization
     - 52.5%
     - 52.6%
   * - naknek_csf core_clk WNS
     - +79.55 ps
     - +96.91 ps
   * - die
     - 2,750 x 164 um
     - 1,249.92 x 335.616 um

The worst csf_port paths now end in the elastic buffers' fill level
(g_lane[3].u_buffer.level, -32.32 ps), the deskew's high word and a LO frame
hunter's history, all within 5% of the period. The top's worst path is the
framer output (p*_tx_data, +96.91 ps). Both floorplan checks pass (csf_port:
587 pins on their sides, four chains of 7,720 flops; naknek_csf: eight
partitions in a row with 10.08 um channels, 6,510 of 19,530 M7 tracks held).
