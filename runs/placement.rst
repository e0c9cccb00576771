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
