First synthesis and the tributary count
=======================================

csf_port was synthesized at the slow corner (SS, 0.63 V, 100 C) with the
project's synthesis script, first at commit 00f53b5 (the first complete port
RTL) and again at e02ed30, after the area rework. Counts are the synthesis tool's, with
every flip-flop costing an inverter as well, since the kit's scan-capable
flops have only an inverted output.

.. list-table::
   :header-rows: 1

   * - RTL
     - TRIBUTARIES
     - cells
     - registers
     - area (um2)
     - estimated slack at 977.1 ps
   * - first port RTL
     - 80
     - 142,868
     - 30,678
     - 20,639
     - +7 ps
   * - first port RTL
     - 40
     - 115,920
     - not recorded
     - not recorded
     - met
   * - after the area rework
     - 80
     - 119,370
     - 30,599
     - not recorded
     - 0 ps
   * - after the area rework
     - 40
     - 99,568
     - not recorded
     - not recorded
     - +2 ps

The plan expected about 26,000 cells, and the locked size bar allows 78,000
logic cells (1.5 x 52,000). The largest parts at 80 tributaries after the
rework were the tributary tracker (43,295 cells), the 80 slot states (24,528),
the GMP sweep (9,782), the 16 lane tag units (12,078) and the four LO frame
hunters (7,268). Halving the tributaries shrinks only the per-tributary part,
because the slot and lane parts follow the 80 slots.

The cause is the state that the specification keeps per tributary: incoming
and output LO position and MFAS, four Cm values, a pending update with its
phase, two GMP accumulators, the status latch and the LO frame state, about
18,200 flip-flops at 80 tributaries, and about 6,200 more in the lane path.
At a flip-flop and an inverter each, that is about 49,000 cells before any
logic, so no rework of the logic alone reaches the plan.

Changes taken: register groups that are written together share a clock gate
instead of a hold multiplexer (64 clock gates became 401), data-only pipeline
registers lost their resets, and the per-slot phase check became one
registered compare. Each saved 3 to 10% of cells; together 16%.

Changes proposed for the specification, not taken yet: two LO frame hunters
instead of four (about 3,500 cells), landing on the partition's own running
phase and checking the update's phase at acceptance (about 4,000), and sharing
the status latch with the pending phase (about 4,000). Even with all three the
partition stays near 108,000 cells at 80 tributaries.

TRIBUTARIES stays 80 in this run. 40 is the value nearest the plan's size, but
it saves only 17% of the partition while halving the ODU0 count per port, and
it changes the SRAM count (three of each kind), the top floorplan and every
bench; the switch is an open item. The size bar and the plan's partition size
are open misses.

The bench ran about twice as slowly with the 401 clock gates of the rework,
because the simulator evaluates every gated clock on its own. At commit
d6862ed the per-tributary and per-slot pending-update gates became plain
enables and the static slot fields share ten gates (91 in all): 124,389 cells
(+4.2%), with the four bench runs taking about 40 s instead of about 99 s.
