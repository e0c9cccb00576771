Integration notes
=================

naknek_csf is delivered as one hard block with eight hardened csf_port
partitions inside. The chip instantiates it once for each group of eight line
ports, between the SerDes row (north) and the line framers (south).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - input
     - requirement
   * - core_clk
     - 1.0234 GHz from the system PLL, 977.1 ps, 30 ps setup uncertainty; the
       framers' core_clk is balanced to the block's mean register arrival
   * - p<P>_lane<L>_clk
     - the SerDes recovered clock of that lane, 426.14 MHz +/- 100 ppm,
       asynchronous to everything else
   * - ring_clk
     - 100 MHz, asynchronous
   * - scan_clk
     - 100 MHz, used only while scan_mode is 1
   * - core_rst_n, ring_rst_n, p<P>_lane<L>_rst_n
     - asynchronous, active low, synchronized inside the block; core_rst_n
       must stay low for at least four core cycles

scan_mode is static: it is 0 in functional operation and 1 during scan shift,
where it selects scan_clk at all 34 clock roots and holds every synchronized
reset inactive. The SRAMs are neither read nor written while scan_mode is 1.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers that the port
reaches.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget at the block pin
   * - p<P>_lane<L>_data
     - north, above partition P, lanes in order
     - p<P>_lane<L>_clk
     - input delay 1,050 ps
   * - p<P>_tx_data, p<P>_tx_valid, p<P>_tx_frame
     - south, below partition P
     - core_clk
     - output delay 490 ps
   * - ring_in_data, ring_in_frame
     - west
     - ring_clk
     - input delay 4 ns
   * - ring_out_data, ring_out_frame
     - east
     - ring_clk
     - output delay 4 ns

Register ring
-------------

The ring controller sends one transaction at a time (six words, see
``plan.rst``) and times it out if no answer returns from the east edge. It
addresses u_port0 to u_port3 with hop counts 0 to 3, the top with 4 and
u_port4 to u_port7 with 5 to 8. After a ring reset it ignores words until its
own request has been sent again. After a core reset it polls register 0x0800
of the top until the SRAM clear is done before writing channel state words.
Before traffic it writes each partition's slot map and each channel's state
word (type, M, nominal Cm with its fraction, enable).

Physical
--------

The block routes M1 to M7. One M7 track in three is left free over the whole
block for the chip's buses. Supplies enter on the M7 straps. The static IR
drop inside the block is held to 1.5% per rail in each level, so the chip
grid gets the rest of the 3% budget. The hand-off views are the GDS, the LEF,
a Liberty view for each corner, the netlist, SPEF, and the SDC of each mode
(``constraints/``), built by ``make`` under ``build/``; their state is listed in
the README.
