Integration notes
=================

naknek_csf is delivered as one hard block with eight hardened csf_port
partitions inside. The chip instantiates it once for each group of eight line
ports, between the SerDes row (north) and the line framers (south). Its ports
and registers are specified in ``interface.rst``, its function in
``plan.rst``. The measured figures quoted here are collected in one table
under `Measured figures`_, each with the run it comes from.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - entry point and distribution
   * - core_clk
     - 1.0234 GHz (977.1 ps) from the system PLL
     - south edge, centre. A port buffer and the clock mux at the south
       centre feed a balanced trunk along the south strip to each
       partition's core_clk pin (middle of its south edge) and to the top's
       own trees, which are padded to the partitions' register arrival.
   * - p<P>_lane<L>_clk
     - 426.14 MHz +/- 100 ppm, SerDes recovered clock
     - north edge above partition P. Its mux stands in the north strip, and
       the clock goes straight down to the partition's lane pin.
   * - ring_clk
     - 100 MHz
     - west edge, in the south strip. It runs to the south centre and shares
       the core_clk trunk's route to every partition.
   * - scan_clk
     - 100 MHz, shift mode only
     - south edge, in the stretch below the top column. It runs up the column
       to a tree in the north strip with one leaf for each partition's lane
       clock muxes. The core_clk and ring_clk muxes take it through delay
       buffers that bring it to the partitions' trunk pins with their lane
       pins.

The lane clocks are asynchronous to core_clk and to each other, and ring_clk
is asynchronous to all. Each clock root passes a csf_clock_mux that selects
scan_clk while scan_mode is 1, 34 roots in all.

Insertion delay counts from the block pin to the clock pins of the
registers. It is bounded to 595 ps for core_clk and for each lane clock. The
core_clk skew is bounded to 100 ps over the whole block, at both corners. Of
that, 50 ps is left to each csf_port's own core_clk tree and 50 ps to the
trunk and the top's sinks (flops and SRAM clock pins). Each lane clock is
held to 80 ps within its partition.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers that the port
reaches, so the chip balances its framers' and its SerDes interface's clocks
to that arrival. The lane inputs and ring_in, which reach no register at the
top, count from the clock at the partition pin that they feed. ring_in's
maximum of 4,300 ps at u_port0's pin is at least 4,000 ps from the mean
arrival at the top's ring registers, which lies about 225 ps (SS) after that
pin. The budgets hold at SS (0.63 V, 100 C) with 5% OCV, with a setup
uncertainty of 30 ps on core_clk, ring_clk and scan_clk and 70 ps on the lane
clocks, and a hold uncertainty of 8 ps on every clock.

.. list-table:: Functional mode
   :header-rows: 1

   * - ports
     - edge
     - clock reference
     - budget at the block pin
   * - p<P>_lane<L>_data
     - north, above partition P
     - p<P>_lane<L>_clk at u_portP's lane<L>_clk pin
     - input delay 1,050 ps maximum, 0 ps minimum
   * - p<P>_tx_data, p<P>_tx_valid, p<P>_tx_frame, scan_out
     - south
     - core_clk, mean register arrival
     - output delay 490 ps maximum, 0 ps minimum
   * - ring_in_data, ring_in_frame
     - west
     - ring_clk at u_port0's ring_clk pin
     - input delay 4,300 ps maximum, 0 ps minimum
   * - ring_out_data, ring_out_frame
     - east
     - ring_clk, mean register arrival
     - output delay 4,000 ps maximum, 0 ps minimum
   * - core_rst_n, ring_rst_n, p<P>_lane<L>_rst_n
     - south, west, north
     - none
     - 900 ps to the first synchronizer stage, no hold check
   * - scan_mode, scan_en, scan_in
     - south
     - none
     - held at 0

The lane data must therefore reach the block pin at most 1,050 ps after the
lane clock edge that launched it has reached u_portP's lane pin, and must not
change before that edge has reached the pin (the 0 ps minimum). csf_port pads
its lane inputs against the clock at its own pin, so no further hold margin
is asked of the chip. The framer outputs leave 977.1 - 490 - 30 = 457 ps from
the output register's clock edge to the pin, and do not change before the
mean register arrival. The block's timing views give the resulting arcs at
the block pins.

.. list-table:: Shift mode
   :header-rows: 1

   * - ports
     - clock reference
     - budget at the block pin
   * - every input but scan_mode and the clocks
     - scan_clk, mean register arrival
     - input delay 4,000 ps maximum, 0 ps minimum
   * - every output
     - scan_clk, mean register arrival
     - output delay 4,000 ps maximum, 0 ps minimum

Resets
------

core_rst_n, ring_rst_n and every p<P>_lane<L>_rst_n are asynchronous and
active low, and each may be asserted alone. Their pins have no hold check,
so they may change at any time. The platform's scan flop has no asynchronous
clear, so every register resets synchronously, and each reset is brought into
its clock by a csf_reset_sync of two csf_sync stages that samples the reset
on its D input:

.. list-table::
   :header-rows: 1

   * - reset
     - synchronizer
     - reaches
   * - core_rst_n
     - one at the top, on core_clk
     - every partition and the engine through two-stage pipelines of equal
       depth, so all leave reset on the same edge, the fourth rising edge of
       core_clk after the rise; the last stage of each partition's pipeline
       stands at its core_rst_n pin
   * - ring_rst_n
     - one at the top, on ring_clk
     - every ring node through two-stage pipelines of equal depth, on the
       fourth rising edge of ring_clk after the rise
   * - p<P>_lane<L>_rst_n
     - one in partition P, on the lane's own clock
     - that lane's receiver and the write side of its elastic buffer

A reset is seen only if the first stage samples it, so it must stay low for
at least two cycles of its clock, and core_rst_n for at least four core
cycles. While scan_mode is 1 every synchronized reset is held inactive.
After a scan session every reset must be asserted again, since the registers
then hold scan data.

At power-up every reset is asserted while the clocks run, since the
synchronizers sample them, and released in any order. A ring header sampled
at the first four rising edges of ring_clk after ring_rst_n rises meets the
nodes in reset and is lost, and one sampled at the fifth is served. After a
core reset the engine clears its SRAMs for 128 cycles, and state and phase
words answer error until register 0x0800 of the top reads 1. What each reset does
at the ports is tabled in ``interface.rst`` (Resets at the ports).

Register ring
-------------

The ring controller sends one transaction at a time (six words, see
``interface.rst``) and times it out if no answer returns from the east edge.
The round trip is about 25 ring cycles at 100 MHz for any node. It addresses
u_port0 to u_port3 with hop counts 0 to 3, the top with 4 and u_port4 to
u_port7 with 5 to 8. A ring reset cuts any answer short, so the controller
ignores ring_out around its own ring reset, and reads back a register whose
write was in flight. Before traffic it writes each partition's slot map and
each channel's state word (type, M, nominal Cm with its fraction, enable).

Scan
----

The block has 34 scan chains, scan_in[n] to scan_out[n]. Chains 4P to 4P + 3
run in u_portP: chain 4P + L holds lane L's registers and then core_clk
registers, and chain 4P + 3 also holds the ring registers between the two.
Chain 32 holds the top's core_clk registers, and chain 33 its ring_clk and
then core_clk registers. A lockup latch (DLLx1) stands at every change of
clock domain along a chain, five in each partition and one at the top. Every
chain ends on a core_clk register, so scan_out is timed like the framer
outputs in functional mode, and no chain ends on a synchronizer's first
stage. The chains are stitched by location after the first placement, and
the scan check (``tests/scan``) traces each chain's length and polarity from
the stitched netlists, since a chain may shift its bits out inverted.

To shift, the functional clocks are held low and scan_mode is set to 1,
which selects scan_clk at all 34 roots, holds the synchronized resets
inactive and blocks the SRAMs' read and write enables. scan_clk runs at
100 MHz, and with scan_en at 1 every chain shifts on its rising edge. The
tester's timing is that of the shift-mode budgets under `Port budgets`_,
which count from the rising edge at the mean register arrival, that is, the
block's insertion delay after the edge at the scan_clk pin. scan_in and
scan_en may change from 0 ps to 4,000 ps after a rising edge, and each value
is then held until the next rising edge, which shifts it in. scan_out is
valid 4,000 ps before the next rising edge and holds until that edge, where
the tester samples it with 4,000 ps of setup and no hold time. The other
inputs and outputs have the same budgets. scan_mode is static and changes
only with the clocks stopped.

The shift-mode constraints (``constraints/naknek_csf_shift.sdc``) create
scan_clk at 10 ns with 30 ps setup and 8 ps hold uncertainty, set scan_mode
to 1 and the functional clock ports to 0, and time scan_en as data. Every
register path is timed under scan_clk, so capture cycles at 100 MHz are
timed as well, but the project makes no test patterns. The SRAMs are neither
read nor written in shift mode, so scan covers neither them nor their read
data. csf_port's shift constraints put one scan_clk on all its clock ports
and give the clock pins of its crossings' capture registers 84 ps of hold
uncertainty, for the skew between the top's separate clock roots, with the
clock's 30 ps of setup uncertainty set on the same pins.

Physical
--------

The block routes M1 to M7, and csf_port M1 to M6. M7 tracks run north to
south at a 0.064 um pitch from x = 0.016 um, measured from the die's west
edge. Every third track from the first
(x = 0.016 + 0.192 k um) is blocked over the whole height of the die and held
for the chip's buses. The top's supply straps and signals use the other two
tracks of each group of three (``flow/naknek_csf/floorplan.tcl``). The block
uses nothing above M7.

The supply pins are VDD and VSS on M7: straps 0.032 um wide on the two free
tracks of a group, a VDD and VSS pair every 0.768 um, over the whole die.
They connect down to the top's M6 and M5 straps and M1 and M2 rails, and to
each partition's M6 supply pins. The chip's grid connects to them from
above.

The static IR-drop limit of 3% per rail counts from these pins and is shared
as 1.5% to csf_port and 1.5% to the top, with each SRAM counted at 2 mW. The
chip's own drop down to the pins comes on top of it.

Power and drop are measured at each level on its own gate-level workload, at
TT:

- The top: its own cells and the ten SRAMs, on the testbench's sustained
  workload (run ``+test=workload +ring_ns=10 +lead_frames=52
  +limit_us=100``): all eight ports in traffic at the full output rate, with
  the ring configuring them at 100 MHz over 52 frames before the first
  multiframe boundary. Its channels are set for actions that do not land
  before the run ends, so no replacement signal is inserted. The partitions
  count as zero there, since their timing views carry no power, and the
  top's drop leaves their currents out.
- csf_port: the partition u_port0 on run ``+test=workload +ring_ns=10
  +port0_only +lead_frames=5 +shared_lane_clock +limit_us=12`` (8.8 us):
  every port's lanes carry traffic on one shared lane clock, and port 0
  alone is configured, with four action channels that stay in traffic, over
  one multiframe boundary. Its drop counts from the partition's M6 supply
  pins.

With all ports in traffic, the block's power is about the top's figure and
eight times the partition's, 87.3 + 8 x 37.3 = 386 mW at TT. That sum is an
estimate, not a measured figure: the partition's run is short and configures
one port. No run measures the drop of the partitions' currents through the
top's grid.

SRAMs
-----

The ten SRAMs are the platform's fakeregfile_128x64 (8.36 x 33.6 um) behind
the wrapper csf_sram_128x64, five for state and five for phase, in two rows
in the top column. The layout reads a copy of its LEF whose M4 supply stripes
and M4 obstruction start 0.2 um in from the pins, with pins and size
unchanged, because the original's stripes start 24 nm from the pins, too
close for any pin access. The
macro has a typical Liberty view only, derated by 10% at every corner, so
every figure that rests on it is an estimate, and it has no GDS. Simulation
uses the project's own model (``tb/models/fakeregfile_128x64.sv``).

A real memory must match that model and view:

- 128 words of 64 bits, one read port and one write port, both clocked by
  core_clk (pins rclk and wclk);
- read data in the cycle after the one in which ren_in is sampled high,
  from address raddr_in;
- a write that changes only the bits set in wmask_in;
- a read of a word written in the same cycle returns the old word;
- read access within about 240 ps, the typical view's access with the 10%
  derate, since the read data is registered before any logic;
- the pin names, the footprint and the pin edge of the LEF, which the
  column's 7 um pin-access gaps are laid out for;
- at most 2 mW each, as counted for IR drop.

The wrapper blocks ren_in and wen_in while scan_mode is 1, so the memory
needs no test mode of its own for scan.

Measured figures
----------------

Figures at SS (0.63 V, 100 C) with 5% OCV unless marked. The final layouts
are csf_port's route-12 and the top's route-21 (commit d3f38d1). They come
from the project's own checks or the sign-off command's narrow runs, as recorded
in ``runs/naknek_csf_route.rst``, ``runs/outline.rst`` and
``runs/signoff.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - core_clk insertion from the block pin
     - 595 ps
     - 581.5 ps (SS), 400.4 ps (FF)
     - top route-21, flat
   * - core_clk skew over the block
     - 100 ps
     - 47.4 ps (SS), 58.2 ps (FF)
     - top route-21, flat
   * - lane clock insertion from the block pin, worst
     - 595 ps
     - 351.9 ps (SS)
     - top route-21, flat
   * - ring_clk insertion from the block pin, longest
     - none
     - 745.0 ps (SS), 517.3 ps (FF); skew 38.9 ps (SS)
     - top route-21, flat
   * - core_clk skew in csf_port
     - 50 ps
     - 23.5 ps (SS), 17.7 ps (FF)
     - csf_port route-12, own clocks check
   * - lane clock skew in csf_port
     - 80 ps
     - at most 11.0 ps
     - csf_port route-12, own clocks check
   * - setup, functional, SS
     - 0 ps
     - csf_port +64.3 ps; top +79.7 ps; flat +57.2 ps
     - csf_port route-12 (signoff-7), top route-21 (signoff-8), flat top
       route-21 (own timing check)
   * - hold, both modes, FF
     - 0 ps
     - csf_port +5.0 ps; top +7.6 ps; flat +6.4 ps
     - as above
   * - Gray pointer buses, worst spread and delay
     - 250 ps, 900 ps
     - 60.1 ps, 526.8 ps (SS)
     - top route-21, flat, all 64 buses
   * - die
     - about 4:1
     - 1,266.82 x 319.49 um, 3.97:1
     - top route-21, own floorplan check
   * - csf_port scan chains
     - about equal
     - 7,755 (three chains) and 7,754 flops; the top's chains 32 and 33
       hold 2,226 and 2,225
     - csf_port route-12 and top route-21, own floorplan check
   * - power at TT
     - measured
     - top 87.3 mW (the partitions at zero); csf_port 37.3 mW (u_port0)
     - top route-21 and csf_port route-12, sign-off power runs
       (signoff-8)
   * - static IR drop
     - 1.5% per rail
     - top 1.15% VDD, 1.11% VSS; csf_port 0.29% VDD, 0.28% VSS
     - top route-21 and csf_port route-12, sign-off IR runs (signoff-8)
   * - gate-level runs
     - every run passes
     - top 24 of 24 (twelve runs); csf_port 4 of 4 (two runs, with eight
       routed copies); each on the synthesized and the routed netlist
     - top route-21 and csf_port route-12, sign-off gate-level runs
       (signoff-8)

Known weaknesses
----------------

The block is not signed off: csf_port passed its whole sign-off run on
route-12 with its current constraints (``runs/signoff.rst``, signoff-11), and the top's
whole run on route-21 has not been made. The design's known weaknesses stand
in ``design_review.rst``. Those that reach the chip:

- The block's power with all ports in traffic is an estimate from the two
  levels' own runs, and no run measures the partitions' currents in the
  top's grid (see Physical above).
- The SRAM timing rests on a typical view, and the macro has no GDS.
- Each partition pads its lane inputs against the lane clock at its own pin,
  with about 1,300 hold cells (runs/hold_buffers.rst). A chip budget counted from the lane
  registers would make them unnecessary.
- A core reset or a lost HO frame is not hitless: for one multiframe a
  downstream demapper can expect other data words than the port sends
  (``plan.rst``, HO frame lost).

Pin order
---------

The pins of each level are placed from its pin order file,
``flow/csf_port/pin_order.tsv`` and ``flow/naknek_csf/pin_order.tsv``. The
floorplan stage reads the file and places no pin any other way, so the layout
cannot differ from it. Each line holds one group of ports with its edge, its
order along that edge, its layer, its pitch and the stretch that it takes.
Orders count from the west end of the north and south edges and from the south
end of the west and east edges, and every bus runs from bit 0 at that end. A
group with an even pitch is spread evenly over its stretch on the layer's
tracks. A group with a pitch in um starts half a pitch past its position. A
group of the top that is placed in line lies straight out from the partition
pins that it connects to, so the top keeps the partition's own order. The
floorplan stage stops when a port stands on no line or on two, when a layer
cannot carry pins on its edge, when a port placed in line does not face its
partition pin, or when the placed pins do not follow the order column.

In csf_port the lanes enter on the north edge in lane order. The framer outputs
leave on the south edge west of core_clk, which is at its middle, and the
engine buses, the core and ring resets, ring_clk and the test pins lie east of
it. The ring enters on the west edge and leaves on the east edge bit for bit at
one height, so each hop crosses its channel straight. In the tables L is the
length of the edge.

.. list-table:: csf_port pins
   :header-rows: 1

   * - Edge
     - Order
     - Ports
     - Layer
     - Stretch (um)
     - Pitch (um)
   * - north
     - 1
     - lane0_clk, lane0_rst_n, lane0_data
     - M5
     - 1 to L/4-1
     - even
   * - north
     - 2
     - lane1_clk, lane1_rst_n, lane1_data
     - M5
     - L/4+1 to L/2-1
     - even
   * - north
     - 3
     - lane2_clk, lane2_rst_n, lane2_data
     - M5
     - L/2+1 to 3*L/4-1
     - even
   * - north
     - 4
     - lane3_clk, lane3_rst_n, lane3_data
     - M5
     - 3*L/4+1 to L-1
     - even
   * - south
     - 1
     - tx_data, tx_valid, tx_frame
     - M5
     - 1 to L/2-1
     - even
   * - south
     - 2
     - core_clk
     - M5
     - L/2-0.05 to L/2+0.05
     - even
   * - south
     - 3
     - core_rst_n, ring_clk, ring_rst_n, param_valid, param_tributary, param_action, param_jc_through, param_landing, param_cm, param_position, param_mfas, param_status_index, status_fail, status_stat, status_cm_in, status_cm_in_next, status_next_seen, status_cm_out, status_position, status_mfas, status_action, status_dropped, status_mf_count, status_near, scan_mode, scan_en, scan_in, scan_out
     - M5
     - L/2+1 to L-1
     - even
   * - west
     - 1
     - ring_in_data, ring_in_frame
     - M4
     - from 40
     - 1.0
   * - east
     - 1
     - ring_out_data, ring_out_frame
     - M4
     - from 40
     - 1.0

At the top the lanes of p0 to p7 lie above their partitions and the framer
outputs below them, in port order, each partition's four scan chain ends beside
its framer outputs. core_clk is at the middle of the south edge, with the core
reset and the top's own scan ports in the top column's stretch, between
column_west and column_east, its west and east sides. ring_clk and ring_rst_n
enter on the west edge within the south strip (south_strip, 15 um), below the
ring data.

.. list-table:: naknek_csf pins
   :header-rows: 1

   * - Edge
     - Order
     - Ports
     - Layer
     - Stretch (um)
     - Pitch (um)
   * - north
     - 1 to 4
     - p0_lane0_clk, p0_lane0_rst_n, p0_lane0_data, p0_lane1_clk, p0_lane1_rst_n, p0_lane1_data, p0_lane2_clk, p0_lane2_rst_n, p0_lane2_data, p0_lane3_clk, p0_lane3_rst_n, p0_lane3_data
     - M5
     - above u_port0
     - that of u_port0
   * - north
     - 5 to 8
     - p1_lane0_clk, p1_lane0_rst_n, p1_lane0_data, p1_lane1_clk, p1_lane1_rst_n, p1_lane1_data, p1_lane2_clk, p1_lane2_rst_n, p1_lane2_data, p1_lane3_clk, p1_lane3_rst_n, p1_lane3_data
     - M5
     - above u_port1
     - that of u_port1
   * - north
     - 9 to 12
     - p2_lane0_clk, p2_lane0_rst_n, p2_lane0_data, p2_lane1_clk, p2_lane1_rst_n, p2_lane1_data, p2_lane2_clk, p2_lane2_rst_n, p2_lane2_data, p2_lane3_clk, p2_lane3_rst_n, p2_lane3_data
     - M5
     - above u_port2
     - that of u_port2
   * - north
     - 13 to 16
     - p3_lane0_clk, p3_lane0_rst_n, p3_lane0_data, p3_lane1_clk, p3_lane1_rst_n, p3_lane1_data, p3_lane2_clk, p3_lane2_rst_n, p3_lane2_data, p3_lane3_clk, p3_lane3_rst_n, p3_lane3_data
     - M5
     - above u_port3
     - that of u_port3
   * - north
     - 17 to 20
     - p4_lane0_clk, p4_lane0_rst_n, p4_lane0_data, p4_lane1_clk, p4_lane1_rst_n, p4_lane1_data, p4_lane2_clk, p4_lane2_rst_n, p4_lane2_data, p4_lane3_clk, p4_lane3_rst_n, p4_lane3_data
     - M5
     - above u_port4
     - that of u_port4
   * - north
     - 21 to 24
     - p5_lane0_clk, p5_lane0_rst_n, p5_lane0_data, p5_lane1_clk, p5_lane1_rst_n, p5_lane1_data, p5_lane2_clk, p5_lane2_rst_n, p5_lane2_data, p5_lane3_clk, p5_lane3_rst_n, p5_lane3_data
     - M5
     - above u_port5
     - that of u_port5
   * - north
     - 25 to 28
     - p6_lane0_clk, p6_lane0_rst_n, p6_lane0_data, p6_lane1_clk, p6_lane1_rst_n, p6_lane1_data, p6_lane2_clk, p6_lane2_rst_n, p6_lane2_data, p6_lane3_clk, p6_lane3_rst_n, p6_lane3_data
     - M5
     - above u_port6
     - that of u_port6
   * - north
     - 29 to 32
     - p7_lane0_clk, p7_lane0_rst_n, p7_lane0_data, p7_lane1_clk, p7_lane1_rst_n, p7_lane1_data, p7_lane2_clk, p7_lane2_rst_n, p7_lane2_data, p7_lane3_clk, p7_lane3_rst_n, p7_lane3_data
     - M5
     - above u_port7
     - that of u_port7
   * - south
     - 1 to 2
     - p0_tx_data, p0_tx_valid, p0_tx_frame, scan_in[3:0], scan_out[3:0]
     - M5
     - below u_port0
     - that of u_port0
   * - south
     - 3 to 4
     - p1_tx_data, p1_tx_valid, p1_tx_frame, scan_in[7:4], scan_out[7:4]
     - M5
     - below u_port1
     - that of u_port1
   * - south
     - 5 to 6
     - p2_tx_data, p2_tx_valid, p2_tx_frame, scan_in[11:8], scan_out[11:8]
     - M5
     - below u_port2
     - that of u_port2
   * - south
     - 7 to 8
     - p3_tx_data, p3_tx_valid, p3_tx_frame, scan_in[15:12], scan_out[15:12]
     - M5
     - below u_port3
     - that of u_port3
   * - south
     - 9
     - core_rst_n, scan_clk, scan_en, scan_in[32]
     - M5
     - column_west+1 to L/2-1
     - even
   * - south
     - 10
     - core_clk
     - M5
     - L/2-0.05 to L/2+0.05
     - even
   * - south
     - 11
     - scan_in[33], scan_mode, scan_out[32], scan_out[33]
     - M5
     - L/2+1 to column_east-1
     - even
   * - south
     - 12 to 13
     - p4_tx_data, p4_tx_valid, p4_tx_frame, scan_in[19:16], scan_out[19:16]
     - M5
     - below u_port4
     - that of u_port4
   * - south
     - 14 to 15
     - p5_tx_data, p5_tx_valid, p5_tx_frame, scan_in[23:20], scan_out[23:20]
     - M5
     - below u_port5
     - that of u_port5
   * - south
     - 16 to 17
     - p6_tx_data, p6_tx_valid, p6_tx_frame, scan_in[27:24], scan_out[27:24]
     - M5
     - below u_port6
     - that of u_port6
   * - south
     - 18 to 19
     - p7_tx_data, p7_tx_valid, p7_tx_frame, scan_in[31:28], scan_out[31:28]
     - M5
     - below u_port7
     - that of u_port7
   * - west
     - 1
     - ring_clk, ring_rst_n
     - M4
     - 1 to south_strip-1
     - even
   * - west
     - 2
     - ring_in_data, ring_in_frame
     - M4
     - beside u_port0
     - that of u_port0
   * - east
     - 1
     - ring_out_data, ring_out_frame
     - M4
     - beside u_port7
     - that of u_port7

The tables are printed by ``python3 flow/handoff_pins.py FILE --table --title
TITLE``. ``make handoff`` fails when this section no longer holds them exactly,
or when the pins of a finished layout leave the file's edge, layer, tracks,
order or pitch. It writes the measured position and pitch of every group to
``build/handoff/LEVEL/pins.rst``.

Hand-off views
--------------

``make handoff`` collects the views of each level from its finished layout
(``build/LEVEL/finish``) into ``build/handoff/LEVEL``, and first brings the
layout up to date through the flow when its inputs have changed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written by
   * - LEVEL.gds
     - layout with the cells' own layouts; the top holds csf_port's GDS, and
       its register files are empty cells, since the kit has no layout for them
     - ``flow/gds.py``
   * - LEVEL.lef
     - abstract: outline, pins and obstructions
     - finish stage
   * - LEVEL_slow.lib, LEVEL_typical.lib, LEVEL_fast.lib
     - timing views at SS, TT and FF
     - ``flow/views.tcl`` (csf_port), ``flow/handoff_views.tcl`` (top)
   * - LEVEL.v
     - final netlist; the top instantiates csf_port as a cell
     - finish stage
   * - LEVEL_slow.spef, LEVEL_typical.spef, LEVEL_fast.spef
     - parasitics; the kit has one set of extraction rules, so the three
       files hold the same values
     - finish stage
   * - constraints/
     - SDC of the func and shift modes, with the files that they source
     - ``constraints/``
   * - pins.rst
     - measured position and pitch of every pin order group
     - ``flow/handoff_pins.py``
   * - manifest.tsv
     - size and SHA-256 of every file, the commit, the finish stage's
       inputs.sha, the checks below, and what else reads each file
     - ``flow/handoff_manifest.py``

Each timing view is written in a session of its own, because with several
corners loaded the fast view takes the slow corner's clock-to-output. The SDC
is read without its set_driving_cell lines, which would otherwise add the
driving cell's delay to every arc. The top's view reads csf_port's view of the
same corner and the register file's typical view, derated as the SDC says, so
its figures are estimates. The views are written in the func mode with the case
analysis on the scan pins lifted, so the top's scan_clk has no arc in them.

``make handoff`` fails when the finish stage's inputs.sha differs from the one
that the checkout gives, when the finished pins leave the pin order, when the
DEF, the LEF, the netlist and the views disagree on the outline or the pins,
when a view's nominal voltage and temperature are not those of its kit corner,
when the median clock-to-output of the views does not fall from slow to typical
to fast, or when the GDS has another top cell or outline than the DEF. The
top's timing and sign-off read csf_port's LEF and views. The flat timing check
times the partitions from their netlists and SPEF instead, so csf_port's views
are held to flat timing only in that both pass. No check of the project reads
the top's LEF or views. Path exceptions with -through or -to are left out of
every view, which can make it tighter than the layout. The SDC sources the
sign-off tool's helper ``/opt/signoff/sdc.tcl``, which the hand-off does not
carry.
