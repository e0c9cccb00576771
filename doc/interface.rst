Naknek-CSF interface
====================

naknek_csf is seen through five groups of ports: the fabric lanes on the
north edge, the framer outputs on the south edge, the register ring from the
west edge to the east edge, the clocks and resets, and the scan ports. Inside,
each csf_port partition adds the param and status buses to the engine. Every
port is synchronous to the clock named in its table, and bit 0 is the least
significant bit of every bus. The frame formats, the tributary tracking and
the replacement signals are specified in ``plan.rst``, and the timing budgets
at the pins in ``integration.rst``.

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
     - recovered clock of lane L of port P (P 0 to 7, L 0 to 3), 426.14 MHz
       +/- 100 ppm
   * - p<P>_lane<L>_rst_n
     - in
     - 1
     - async
     - lane reset, active low, synchronized in partition P
   * - p<P>_lane<L>_data
     - in
     - 66
     - p<P>_lane<L>_clk
     - one 64B/66B block a cycle, sync header in [65:64] read as a two-bit
       value (2'b01 data, 2'b10 control), payload byte 0 in [7:0]
   * - p<P>_tx_data
     - out
     - 128
     - core_clk
     - output word, byte 0 (the first byte) in [7:0]; meaningful only with
       p<P>_tx_valid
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
     - core clock, 1.0234 GHz
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low, synchronized at the top
   * - ring_clk
     - in
     - 1
     -
     - ring clock, 100 MHz
   * - ring_rst_n
     - in
     - 1
     - async
     - ring reset, active low, synchronized at the top
   * - ring_in_data, ring_in_frame
     - in
     - 16, 1
     - ring_clk
     - ring words from the west edge
   * - ring_out_data, ring_out_frame
     - out
     - 16, 1
     - ring_clk
     - ring words to the east edge
   * - scan_clk
     - in
     - 1
     -
     - scan clock, 100 MHz, used only while scan_mode is 1
   * - scan_mode
     - in
     - 1
     - static
     - 1 selects scan_clk at every clock root, holds every synchronized reset
       inactive and blocks the SRAM enables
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

The chains are stitched after placement, so scan_out is 0 in the RTL.

csf_port ports
--------------

csf_port has the lane, framer and ring ports of one port under the names
lane<L>_clk, lane<L>_rst_n, lane<L>_data, tx_data, tx_valid, tx_frame,
ring_clk, ring_rst_n, ring_in_data, ring_in_frame, ring_out_data and
ring_out_frame, and core_clk and core_rst_n. Its core_rst_n and ring_rst_n
are synchronous to their clocks, and its lane resets are asynchronous.
scan_mode and scan_en are as at the top, scan_in and scan_out are 4 bits
wide, and there is no scan_clk. The engine buses below are registered on both
sides of the boundary.

.. list-table:: param bus, top to csf_port, core_clk
   :header-rows: 1

   * - port
     - width
     - function
   * - param_valid
     - 1
     - an update for this port (one bit per port at the top, the other
       fields shared)
   * - param_tributary
     - 7
     - tributary index
   * - param_action
     - 3
     - 0 none, 1 ODUk-AIS, 2 ODUk-OCI, 3 ODUk-LCK, 4 local fault, 5 NOS;
       6 and 7 act as 5
   * - param_jc_through
     - 1
     - pass the incoming JC through in the landing multiframe and return to
       traffic at the next boundary
   * - param_landing
     - 4
     - multiframe count of the landing boundary
   * - param_cm
     - 14
     - Cm to announce in the landing multiframe, clamped to Pm
   * - param_position
     - 14
     - LO position at the landing boundary
   * - param_mfas
     - 8
     - LO MFAS at the landing boundary
   * - param_status_index
     - 7
     - tributary whose status is wanted, taken every cycle

.. list-table:: status bus, csf_port to top, core_clk
   :header-rows: 1

   * - port
     - width
     - function
   * - status_fail
     - 1
     - HO frame lost, or the tributary's LO frame lost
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
     - set from NEAR_CYCLES (64) cycles before the first cycle in which an
       update at the pins would be late for the next boundary, until that
       boundary

The status of the tributary named by param_status_index in cycle k appears
in cycle k + 3 at the csf_port pins, and its status_dropped reflects every
update presented up to cycle k - 1. For an index at or above TRIBUTARIES,
status_fail is 1 and the other tributary fields carry no meaning. While
core_rst_n is low, status_fail is 1 and every other status port is 0.

An update is accepted when param_landing equals the port's multiframe count
plus one, param_tributary is below TRIBUTARIES, and it is not late for that
boundary (status_near gives the warning). An accepted update replaces any
pending one of its tributary and takes effect at the next boundary. Any other
update is dropped, sets alarm bit 11, and, for a tributary below TRIBUTARIES,
sets that tributary's status_dropped until an update of it is accepted. An
update presented while core_rst_n is low is ignored and flags nothing. One
presented in the first cycle after core_rst_n rises is taken like any
other.

Output
------

tx_valid follows a fixed schedule from the end of the core reset: counting
from the first cycle after the partition leaves reset as cycle 0, cycle c of
each 1,195-cycle frame carries a word when c mod 5 is not 4, which gives 956
words. At the top the first word is on the pins in the cycle after the fifth
rising edge of core_clk that follows the rise of core_rst_n (one edge later
when the rise falls close to an edge). It is a FAS word with tx_frame set,
generated by the port, since the HO frame is lost after every core reset.
While the partition is in reset tx_valid, tx_frame and tx_data are 0.
tx_frame marks the valid word that holds the FAS. The path from the deskewed
elastic-buffer read to the output register is at most 10 core cycles.

Fabric lanes
------------

Each lane carries one block per lane_clk cycle. The block format, the
striping, the markers and the lock rule are in the plan (Fabric lanes). A
lane's blocks are ignored while its synchronized reset is low, which ends at
the second rising edge of its lane_clk after the rise of p<P>_lane<L>_rst_n.
The block on the pins at that edge is the first that block lock counts, so
the lane is locked after exactly 64 blocks of clean input. The
four lanes of a port may be skewed by up to four blocks (9.4 ns) and run
+/-100 ppm apart.

Register ring
-------------

The ring carries one 16-bit word and a frame bit per ring_clk cycle through
the nodes west edge, u_port0 to u_port3, top node, u_port4 to u_port7, east
edge. Every node registers every word once. A transaction is six words, the
frame bit set on the first: header, address, then data bits 63:48, 47:32,
31:16 and 15:0.

.. list-table:: Ring header
   :header-rows: 1

   * - bits
     - field
   * - 15:12
     - hop count: the node that receives 0 serves the request, and every
       other node passes it on decremented (u_port0 to u_port3 are 0 to 3,
       the top 4, u_port4 to u_port7 5 to 8)
   * - 11:10
     - 00 read, 01 write, 10 answer done, 11 answer error
   * - 9:0
     - tag, returned unchanged

The serving node holds the request, crosses to its core side by request and
acknowledge with held address and data, and sends the answer in place of the
request with hop count 0 and the request's tag and address. A read answers
with the read data, also on error (0 for an unlisted address). A write, and a request that finds the core
side in reset, echo the received data words. Answers and words with the frame
bit clear pass every node unchanged. A request whose hop count exceeds 8
leaves the east edge as a request with its hop count less 9, and the
controller takes it as unanswered. Every word passes each node's register
once, so the round trip is about 25 ring cycles at 100 MHz for any hop
count.

A node acts on a request edge at its core side only after its core reset has
ended and it has seen the request low. A write is either done and answered
done, or not done and answered error, whatever the timing of a core reset
against it.

Ring registers
--------------

A ring address is 16 bits and a data word 64 bits. Registers narrower than 64
bits read zero above their width and ignore those bits on a write. A request
to an address not listed, a write to a read-only register, and any request
while the node's core side is in reset answer error and change nothing. The
slot map and the alarms are cleared by the core reset of their node, and the
SRAM words by the clear that follows it. A ring reset keeps them all.

.. list-table:: csf_port registers (hop count 0 to 3 and 5 to 8)
   :header-rows: 1

   * - address
     - access
     - content
   * - 0x0000 + s, s < 80
     - read, write
     - MSI of slot s: [7] used, [6:0] tributary. A slot that names a
       tributary at or above TRIBUTARIES is unused. Reset value 0.
   * - 0x0100
     - read, write ones to clear
     - alarms, sticky: [3:0] lane lock lost, [7:4] elastic buffer overflow
       or underflow, [8] deskew error, [9] HO out of frame, [10] phase
       mismatch, [11] update dropped, [12] JC error
   * - 0x0101
     - read
     - state: [3:0] lanes locked, [4] deskewed, [5] HO in frame, [9:6]
       multiframe count
   * - 0x0200 + t, t < TRIBUTARIES
     - read
     - tributary t: [13:0] incoming Cm in force, [16:14] STAT, [17] LO in
       frame, [20:18] action in force

Each alarm bit is set by its event (for [9], the loss of the HO frame) and
stays clear after a clear while its condition lasts. A lane reset sets that
lane's lock-lost bit and [9], and no elastic-buffer bit. An alarm event and a
write that clears the same bit in the same cycle leave the bit set. The
tributary register is sampled within four core cycles of the core side taking
the request.

.. list-table:: naknek_csf registers (hop count 4)
   :header-rows: 1

   * - address
     - access
     - content
   * - 0x0000 + c, c < 8 x TRIBUTARIES
     - read, write
     - state word of channel c (channel = 8 x tributary + port); a write
       changes only the configuration fields [33:0]
   * - 0x0400 + c, c < 8 x TRIBUTARIES
     - read
     - phase word of channel c
   * - 0x0800
     - read
     - [0] SRAM clear done

After every core reset the engine writes zero to every state and phase word
(128 cycles, all instances at once). Until then an access to a state or phase
word answers error, a read with data 0, and 0x0800 reads 0.

.. list-table:: State word
   :header-rows: 1

   * - bits
     - field
     - written by
   * - 0
     - enable; a channel without it has no action
     - ring
   * - 2:1
     - type: 0 ODUk, 1 Ethernet client (local fault), 2 Fibre Channel
       client (NOS); 3 acts as 0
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
   * - 36:34
     - fail integration count
     - sweep
   * - 37
     - fail integrated
     - sweep
   * - 45:38
     - Cm fraction accumulator
     - sweep
   * - 63:46
     - 0
     - sweep

.. list-table:: Phase word, written by the sweep
   :header-rows: 1

   * - bits
     - field
   * - 13:0
     - Cm of the last update
   * - 27:14
     - LO position at its landing boundary
   * - 35:28
     - LO MFAS at its landing boundary
   * - 36
     - the record is current (its landing count is the port's multiframe
       count or the next); a stale record has this bit cleared and keeps its
       other fields
   * - 40:37
     - landing multiframe count
   * - 43:41
     - action
   * - 44
     - JC pass-through
   * - 63:45
     - 0

Bits [35:0] of the phase word are written only by a visit that sends an
update, and bits [63:36] by every visit.

Resets at the ports
-------------------

Each reset is sampled by the first stage of a synchronizer, so it must stay
low for at least two cycles of its clock, and core_rst_n for at least four
core cycles. What each reset alone clears is given in the plan (Reset of one
domain alone). At the ports:

.. list-table::
   :header-rows: 1

   * - reset
     - while low
     - first accepted access after it rises
   * - core_rst_n
     - tx_valid, tx_frame and tx_data are 0 from the fifth rising edge of
       core_clk after the fall; ring requests to every node's core side
       answer error; lane blocks are taken and dropped, and the buffers do
       not overflow
     - the partitions and the engine leave reset at the fourth rising edge of
       core_clk; a ring request in the first ring cycle after the rise is
       served (SRAM words answer error until the clear is done)
   * - ring_rst_n
     - ring_out words are 0; a transaction in flight is lost, and a write in
       it may or may not have been done
     - the nodes leave reset at the fourth rising edge of ring_clk; a header
       sampled at the first four rising edges of ring_clk after the rise is
       lost, one sampled at the fifth is served
   * - p<P>_lane<L>_rst_n
     - the lane's blocks are ignored, and the port loses the HO frame and
       keeps its output cadence with ODUk-AIS on every tributary
     - the lane receiver leaves reset at the second rising edge of its
       lane_clk and locks after 64 blocks
   * - csf_port core_rst_n, ring_rst_n
     - as above
     - the first cycle after the rise (synchronous inputs)

A ring controller therefore presents its first header for the fifth rising
edge of ring_clk after ring_rst_n rises or later, and ignores ring_out around
its own ring reset, since a reset cuts an answer short.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two ring transactions in flight
     - not allowed: the controller sends one at a time. A transaction that
       reaches a node while the node serves or answers another is discarded,
       and its controller times it out.
   * - ring request while the node's core side is in reset
     - answered error, nothing done
   * - core reset at any point of a ring write
     - the write is done and answered done, or not done and answered error.
       A write answered done and then followed by the reset is cleared by
       it.
   * - ring reset during a transaction
     - the transaction is lost. A write that its core side had started is
       finished, so the controller reads the register back.
   * - ring read of a state or phase word in the cycle in which the sweep
       writes it
     - the read returns the word before that write
   * - ring write of a state word between a visit's read and its write-back
     - the visit decides on the old configuration, both writes land (ring
       [33:0], sweep [63:34]), and the next visit sees the new configuration
   * - ring write and sweep write in one cycle
     - cannot occur: a ring access takes a slot that the sweep yields, and
       writes in that slot's own write cycle
   * - ring access to a state or phase word during the SRAM clear
     - answered error, a read with data 0
   * - revisit and sweep visit of one channel within three slots
     - the revisit is dropped; the sweep visit decides
   * - two updates of one tributary before its boundary
     - the later accepted one replaces the pending one; a dropped one leaves
       the pending one and sets status_dropped
   * - update in or after the boundary cycle, or with another landing count
     - dropped and flagged
   * - update while core_rst_n is low
     - ignored, not flagged
   * - alarm event and the write that clears it in one cycle
     - the bit stays set
   * - slot map write that changes a running tributary's slots
     - every slot of the tributary restarts from LO position 0 and its LO
       frame is searched again (plan, Tributaries and GMP)
   * - lane blocks during a core reset
     - taken by the lane and dropped by the read side; lock is kept
   * - param_status_index and an update of the same tributary in one cycle
     - the status shows the tributary before the update
   * - reads of different registers
     - each is sampled when its own request is served; no two are taken
       together
