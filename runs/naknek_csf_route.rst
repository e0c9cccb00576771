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
