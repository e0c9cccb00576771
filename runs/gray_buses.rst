Gray pointer buses
==================

Every Gray pointer bus lies inside csf_port, between an elastic buffer's
pointer register and the first stage of its synchronizer, so the eight copies
at the top have the same buses and wires. The figures below are from the
routed partition of route-4 (commit e90e583) with its extracted parasitics,
one corner a session, by ``checks/gray.tcl`` (``make own-checks``). Spread is
the difference between the bits' arrivals at their first stages, counted from
each stage's own clock. Delay is launch to capture without clock latency, the
measure of the constraints' set_max_delay. Limits: 250 ps spread and 900 ps
delay at both corners. The flat run at the top (64 buses) was not made.

.. list-table:: Gray pointer buses, spread at the first synchronizer stage and launch to capture (ps)
   :header-rows: 1

   * - bus
     - from
     - to
     - bits
     - spread slow
     - delay slow
     - spread fast
     - delay fast
   * - g_lane[0].u_buffer.read_gray
     - core_clk
     - lane0_clk
     - 5
     - 2.4
     - 113.0
     - 1.5
     - 52.1
   * - g_lane[0].u_buffer.write_gray
     - lane0_clk
     - core_clk
     - 5
     - 18.0
     - 269.3
     - 7.9
     - 125.5
   * - g_lane[1].u_buffer.read_gray
     - core_clk
     - lane1_clk
     - 5
     - 3.6
     - 113.1
     - 1.6
     - 52.2
   * - g_lane[1].u_buffer.write_gray
     - lane1_clk
     - core_clk
     - 5
     - 10.1
     - 274.8
     - 4.8
     - 127.7
   * - g_lane[2].u_buffer.read_gray
     - core_clk
     - lane2_clk
     - 5
     - 12.5
     - 127.1
     - 5.8
     - 58.9
   * - g_lane[2].u_buffer.write_gray
     - lane2_clk
     - core_clk
     - 5
     - 15.1
     - 252.7
     - 6.8
     - 117.9
   * - g_lane[3].u_buffer.read_gray
     - core_clk
     - lane3_clk
     - 5
     - 8.8
     - 125.9
     - 4.1
     - 58.3
   * - g_lane[3].u_buffer.write_gray
     - lane3_clk
     - core_clk
     - 5
     - 7.8
     - 259.9
     - 2.6
     - 121.2
