Outline and utilization
=======================

route-7 of csf_port filled 55.1% of its core against the 58% target, which
the own floorplan check fails (57 to 59%). The floorplan sized the core from
the scan netlist with 16% growth for the clock tree and timing repair, while
route-7 grew by about 10% (23,394 um2 placed from a scan netlist of
21,155 um2).

The fix sizes the core from the measured growth. With the growth at 1.10 and
the height kept at 315.36 um, route-8 came out at 58.0% but the narrower
partitions left the top at 3.57:1, below the check's 3.6 to 4.4::

    check outline_ratio          3.57 3.6..4.4 FAIL  die 1197.70 by 335.62 um

The partition was therefore lowered to 1,100 rows (299.16 um die), which
widens it and brings the top back to about 4:1 at the same area (route-9 and
route-15). The core_clk trunk runs the width of the south strip, so a die
much wider than route-13's would add insertion delay to a clock that had
37.6 ps to its limit there. The top column stays at 80 um, the width of a
row of five register files with their 7 um pin-access gaps (doc/plan.rst,
Sizes).

route-10 and route-16 added the function fixes of commit 3801823 (csf_port
+4,005 cells in synthesis) and the pin order files. route-11 and route-17
added the hold repair of runs/hold_buffers.rst, which pads fewer cells, so
the growth was set to 1.09 for it. Figures are the stages' own (setup at SS,
hold at FF, extracted wires) and the own floorplan check's.

.. list-table:: csf_port and the top, before and after
   :header-rows: 1

   * - figure
     - route-7 / route-13
     - route-8 / route-14
     - route-9 / route-15
     - route-11 / route-17
   * - commit
     - 3d88fb9 / dbb8aa1
     - 2acfba2
     - a2101cb
     - e2dbb89
   * - csf_port die
     - 137.376 x 315.36 um, 43,323 um2
     - 130.896 x 315.36 um, 41,279 um2
     - 137.808 x 299.16 um, 41,227 um2
     - 139.104 x 299.16 um, 41,614 um2
   * - csf_port utilization (routed)
     - 55.1%
     - 58.0%
     - 57.9%
     - 57.9%
   * - csf_port setup / hold
     - +48.52 / +5.50 ps
     - +38.35 / +4.75 ps
     - +34.62 / +7.24 ps
     - +34.88 / +1.66 ps
   * - top die
     - 1,252.99 x 335.62 um, 420,534 um2
     - 1,197.70 x 335.62 um, 401,963 um2
     - 1,252.99 x 319.49 um, 400,316 um2
     - 1,263.74 x 319.49 um, 403,751 um2
   * - outline
     - 3.73:1
     - 3.57:1
     - 3.92:1
     - 3.96:1
   * - top setup / hold
     - +33.32 / +39.99 ps
     - +50.58 / +42.40 ps
     - +24.10 / +43.10 ps
     - +34.48 / +11.27 ps

Both die-area goals hold on route-11 and route-17 (csf_port at most
42,100 um2, the top at most 409,000 um2). The own floorplan check passes
every item at both levels on them::

    check utilization            57.9 57.0..59.0 PASS  routed, set 58.0%, expected 58.3% (scan netlist 21637 um2 x 1.09), placed 57.9%, target 58.0%
    check outline_ratio          3.96 3.6..4.4 PASS  die 1263.74 by 319.49 um
    check partitions             10.08 <=12.0 PASS  8 in one row, west to east 01234567, channels 10.08 to 10.08 um with 0 cells, column 80.16 um

csf_port's hold at FF on route-11 is +1.66 ps in the stage's timing. The
sign-off read csf_port's hold 1.3 ps below the stage on route-7, so this is
the figure to watch.
