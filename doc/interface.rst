Naknek-CSF interface
====================

All ports are synchronous to the clock named in the table. Bit 0 is the least
significant bit of every bus. Timing budgets are in ``plan.rst``.

naknek_csf ports
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - p<P>_lane<L>_clk
     - in
     - 1
     - own
     - recovered clock of lane L of port P (P 0 to 7, L 0 to 3)
   * - p<P>_lane<L>_rst_n
     - in
     - 1
     - async
     - lane reset, active low
   * - p<P>_lane<L>_data
     - in
     - 66
     - p<P>_lane<L>_clk
     - one 64B/66B block, sync header in [65:64]
   * - p<P>_tx_data
     - out
     - 128
     - core_clk
     - output word, byte 0 in [7:0] is the first byte
   * - p<P>_tx_valid
     - out
     - 1
     - core_clk
     - tx_data holds a word
   * - p<P>_tx_frame
     - out
     - 1
     - core_clk
     - tx_data holds the FAS word (word 0 of the frame)
   * - core_clk
     - in
     - 1
     -
     - core clock
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - ring_clk
     - in
     - 1
     -
     - ring clock
   * - ring_rst_n
     - in
     - 1
     - async
     - ring reset, active low
   * - ring_in_data, ring_in_frame
     - in
     - 16, 1
     - ring_clk
     - ring from the west edge
   * - ring_out_data, ring_out_frame
     - out
     - 16, 1
     - ring_clk
     - ring to the east edge
   * - scan_clk
     - in
     - 1
     -
     - scan clock, shift mode
   * - scan_mode
     - in
     - 1
     - static
     - selects scan_clk at every clock root and holds resets inactive
   * - scan_en
     - in
     - 1
     - scan_clk
     - shift enable
   * - scan_in, scan_out
     - in, out
     - 34
     - scan_clk
     - chains 4P to 4P + 3 in u_portP, chains 32 and 33 at the top

csf_port ports
--------------

csf_port has the lane, framer and ring ports of one port under the names
lane<L>_clk, lane<L>_rst_n, lane<L>_data, tx_data, tx_valid, tx_frame,
ring_clk, ring_in_data, ring_in_frame, ring_out_data, ring_out_frame, and
core_clk. core_rst_n and ring_rst_n are synchronous to their clocks here, and
scan_in and scan_out are 4 bits wide. It has no scan_clk. The engine buses are
below. Each is registered on both sides of the boundary.

.. list-table:: param bus, top to csf_port, core_clk
   :header-rows: 1

   * - port
     - width
     - function
   * - param_valid
     - 1
     - an update for this port (one bit per port at the top)
   * - param_tributary
     - 7
     - tributary index
   * - param_action
     - 3
     - 0 none, 1 ODUk-AIS, 2 ODUk-OCI, 3 ODUk-LCK, 4 local fault, 5 NOS
   * - param_jc_through
     - 1
     - pass the incoming JC through in the landing multiframe and return to traffic at the next boundary
   * - param_landing
     - 4
     - multiframe count of the landing boundary
   * - param_cm
     - 14
     - Cm to announce in the landing multiframe
   * - param_position
     - 14
     - LO position at the landing boundary
   * - param_mfas
     - 8
     - LO MFAS at the landing boundary
   * - param_status_index
     - 7
     - tributary whose status is wanted, every cycle

.. list-table:: status bus, csf_port to top, core_clk, 3 cycles after param_status_index at the csf_port pins
   :header-rows: 1

   * - port
     - width
     - function
   * - status_fail
     - 1
     - HO frame lost or LO frame lost
   * - status_stat
     - 3
     - STAT of the incoming LO ODUk
   * - status_cm_in
     - 14
     - incoming Cm in force
   * - status_cm_in_next
     - 14
     - incoming Cm announced for the next multiframe
   * - status_next_seen
     - 1
     - status_cm_in_next was received in this multiframe, and the tributary
       was tracked over the whole multiframe before it
   * - status_cm_out
     - 14
     - output Cm in force
   * - status_position
     - 14
     - output LO position latched at the start of this multiframe
   * - status_mfas
     - 8
     - output LO MFAS latched at the start of this multiframe
   * - status_action
     - 3
     - action in force
   * - status_dropped
     - 1
     - the last update of this tributary was dropped
   * - status_mf_count
     - 4
     - the port's multiframe count
   * - status_near
     - 1
     - at most NEAR_CYCLES cycles remain to the next multiframe boundary

Ring registers
--------------

A ring address is 16 bits and a ring data word 64 bits. Registers narrower
than 64 bits read zero above their width and ignore those bits on a write. A
request to an address not listed below, a write to a read-only register, and
any request while the node's core side is in reset answer error.

.. list-table:: csf_port registers (hop count 0 to 3 and 5 to 8)
   :header-rows: 1

   * - address
     - access
     - content
   * - 0x0000 + s, s < 80
     - read, write
     - MSI of slot s: [7] used, [6:0] tributary. Reset value 0.
   * - 0x0100
     - read, write ones to clear
     - alarms, sticky: [3:0] lane lock lost, [7:4] elastic buffer overflow or underflow, [8] deskew error, [9] HO out of frame, [10] phase mismatch, [11] update dropped, [12] JC error
   * - 0x0101
     - read
     - state: [3:0] lanes locked, [4] deskewed, [5] HO in frame, [9:6] multiframe count
   * - 0x0200 + t, t < TRIBUTARIES
     - read
     - tributary t: [13:0] incoming Cm in force, [16:14] STAT, [17] LO in frame, [20:18] action in force

.. list-table:: naknek_csf registers (hop count 4)
   :header-rows: 1

   * - address
     - access
     - content
   * - 0x0000 + c, c < 8 x TRIBUTARIES
     - read, write
     - state word of channel c; a write changes only the configuration fields [33:0]
   * - 0x0400 + c
     - read
     - phase word of channel c
   * - 0x0800
     - read
     - [0] SRAM clear done

.. list-table:: State word
   :header-rows: 1

   * - bits
     - field
     - written by
   * - 0
     - enable
     - ring
   * - 2:1
     - type: 0 ODUk, 1 Ethernet client (local fault), 2 Fibre Channel client (NOS)
     - ring
   * - 3
     - lock
     - ring
   * - 4
     - open
     - ring
   * - 11:5
     - M, tributary slots of the tributary
     - ring
   * - 25:12
     - nominal Cm, integer part
     - ring
   * - 33:26
     - nominal Cm, fraction in 1/256
     - ring
   * - 63:34
     - engine fields (accumulator, integration counts, action, switch-back state)
     - sweep

.. list-table:: Phase word
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - Cm announced for the multiframe after the landing boundary
   * - 27:14
     - LO position at the landing boundary
   * - 35:28
     - LO MFAS at the landing boundary
   * - 63:36
     - engine fields
