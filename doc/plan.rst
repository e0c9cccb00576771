Naknek-CSF design plan
======================

Naknek-CSF is the egress consequent-action and replacement-signal block for
eight ODU4 ports of the switch chip. Each port takes its HO ODU4 from four
fabric lanes, tracks every LO ODUk tributary inside it, and replaces a failed,
open or locked tributary with ODUk-AIS, ODUk-OCI or ODUk-LCK, or a
client-mapped one with local-fault blocks or NOS ordered sets with CSF set.
Each port hands its line framer one 128-bit word per core cycle, 956 data
words in every 1,195-cycle frame. The block is built in ASAP7 at 1.0234 GHz.

This document is the specification. The ports and registers are tabled in
``interface.rst``, and the findings of the plan review in
``design_review.rst``.

Levels and parameters
---------------------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - contents
   * - naknek_csf
     - top
     - consequent-action engine, ten SRAMs, top ring node, clock muxes,
       reset synchronizers, param and status pipelines
   * - csf_port
     - u_port0 to u_port7
     - one port, hardened once and placed eight times

.. list-table:: Parameters of naknek_csf and csf_port
   :header-rows: 1

   * - name
     - default
     - meaning
   * - TRIBUTARIES
     - 80
     - tributaries tracked per port (40 to 80), and the tributary index range
   * - ROW_WORDS
     - 239
     - 128-bit words in one row of the HO frame (3,824 bytes)
   * - MULTIFRAME
     - 80
     - HO frames in one tributary multiframe (OMFI 0 to MULTIFRAME - 1)
   * - AM_PERIOD
     - 4096
     - blocks between alignment markers on each fabric lane

Only the switchover testbench overrides ROW_WORDS, MULTIFRAME and AM_PERIOD.
ROW_WORDS must be 4 modulo 5, so that a row holds 16 (ROW_WORDS - 1) - 8
payload bytes, 40 modulo 80, and a frame takes 5 x ROW_WORDS core cycles. A
multiframe then holds Pm = MULTIFRAME x (16 (ROW_WORDS - 1) - 8) / 20 GMP
words (15,200 at the defaults). The LO frame stays 15,296 bytes.
The channel count is 8 x TRIBUTARIES and a channel is numbered
8 x tributary + port. Each SRAM kind has ceil(channels / 128) instances.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - core_clk
     - 977.1 ps
     - everything after the elastic buffers, the engine, both SRAM ports
   * - lane<L>_clk (p<P>_lane<L>_clk at the top)
     - 2,346.4 ps
     - lane receiver and elastic-buffer write side
   * - ring_clk
     - 10 ns
     - ring nodes
   * - scan_clk
     - 10 ns, shift mode
     - every register, through csf_clock_mux at the top

Every register has a synchronous reset or none. core_rst_n and ring_rst_n are
synchronized once at the top (csf_sync, two stages) and reach every partition
through register pipelines of equal depth, so all partitions leave reset in
the same cycle. Each lane reset is synchronized inside its partition. While
scan_mode is 1, every synchronized reset is held inactive.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

Core reset
   Clears the deskew, frame and tributary trackers, the output register, the
   engine and the core side of every ring node. The output holds tx_valid and
   tx_frame low during reset. After reset the output cadence starts at cycle 0
   of a frame and every tributary is replaced with ODUk-AIS until the HO frame
   is found (see `HO frame lost`_). The engine clears all SRAM words
   (128 cycles, all instances in parallel) before its first sweep. A ring
   access to an SRAM word during the clear answers error. The ring side of each
   node answers error for a request that finds its core side in reset.

Ring reset
   Clears the ring side of every node. A transaction in flight is lost and
   the ring controller times it out. The core side of a node that was in a
   handshake sees the request fall and completes the handshake. Core state
   (slot map, SRAM contents, alarms) is kept.

Lane reset
   Clears the lane receiver and stops the writes to that lane's elastic buffer.
   The read side sees the buffer empty, the deskew drops alignment, the HO
   frame is lost and the port flywheels (see `HO frame lost`_). When the lane
   leaves reset it locks, the deskew realigns on the next common marker, and
   the frame tracker finds the frame again.

No port accepts a transfer while the logic behind it is in reset: lane data
is ignored while the lane is in reset, a param update is ignored while
core_rst_n is low, and a ring request gets an error answer.

A core reset must last at least four core cycles. The core side of a ring
node keeps its in-reset indication set after reset until it has seen the
synchronized request low, so a reset shorter than a ring_clk period is still
seen by the ring side (`Ring`_).

Fabric lanes
------------

Each lane carries 64B/66B blocks, one block per lane_clk cycle, already
block-aligned by the SerDes. lane<L>_data[65:64] is the sync header, read as
the two-bit value [65:64] (2'b01 data, 2'b10 control), and lane<L>_data[63:0]
the payload, bit 0 first on the line and byte 0 in bits [7:0].

.. list-table:: Block kinds
   :header-rows: 1

   * - sync header
     - descrambled payload
     - kind
   * - 01
     - any
     - data block: 8 bytes of the ODU4 stream
   * - 10
     - byte 0 = 0x1E
     - idle, deleted
   * - 10
     - byte 0 = 0x4B, byte 1 = lane number, bytes 2 to 7 = 0
     - alignment marker
   * - 10
     - other
     - errored control block, deleted and counted
   * - 00, 11
     - any
     - invalid header

The payload is scrambled with the self-synchronizing scrambler
x^58 + x^39 + 1 on every block, markers and idles included. Block lock is
declared after 64 consecutive valid headers and lost after 16 invalid headers
in a window of 64, windows running back to back from lock. Blocks are written
to the elastic buffer only while the lane is locked. A block with an invalid
header is dropped silently; an errored control block or a marker with the
wrong lane number is dropped and counted while locked.

The ODU4 stream is striped over the lanes in 8-byte blocks: stream block i goes
to lane i mod 4. The sender places a marker on all four lanes after the same
stripe, every AM_PERIOD blocks per lane, and inserts idles on all four lanes
in the same block period. It sends the ODU4 stream at the system reference
rate, so data enters each lane at exactly the rate at which the output
schedule takes it, and in any 64 consecutive blocks of one lane at most 4 are
idles or markers. Lanes of one port may be skewed by up to four blocks
(9.4 ns) and run at +/-100 ppm from nominal. Each lane adds or drops its own
idles to hold the reference data rate, and the markers follow the same stripe
on every lane, so a lane's marker spacing can be AM_PERIOD +/- 1 blocks.
Marker block periods count toward the data rate.

Elastic buffer and deskew
~~~~~~~~~~~~~~~~~~~~~~~~~

Each elastic buffer holds 16 entries of 64 data bits and a marker flag in
flip-flops, written on lane_clk and read on core_clk. Both pointers are 5-bit
Gray counts passed through two-stage csf_sync synchronizers. Overflow and
underflow set the lane's alarm bit and make the deskew realign.

The deskew starts once all four lanes are locked. It discards entries of each
buffer up to a marker at its head, then waits until all four heads are
markers and every buffer holds at least 6 entries, pops the four markers
together and from then reads the four buffers together. A marker that is not
at all four heads in the same read is a deskew error, and the deskew starts
over. Every later common marker is popped without giving data. The write side
sees reads about three entries late, so a start level of 8 overflowed the
lane that leads by four blocks, and 6 is used. The deskew gives up waiting at
its markers to avoid overflow: at 10 entries while not all lanes show a
marker, and at 14 while all do but some hold fewer than 6. After any full
buffer it empties every buffer once before looking for markers again, because
the lost block may sit behind a marker still held. Loss of lock, underflow
and overflow drop alignment without a deskew error; deskew_error marks only a
marker at some heads and data at others while aligned.

A lane reset holds the write pointer, so the core side drains what is held
and then sees the buffer empty. During a core reset the read side drains the
buffer without reading. Its pointer steps one count a cycle toward the
synchronized write pointer, so every pointer that crosses changes one bit an
edge and nothing overflows. The write pointer is cleared only while its lane
is in reset and the read side asks for it, and the clear takes the Gray
pointer to zero one bit an edge, lowest set bit first. The read side asks
from the start of its reset and goes on following until the write side has
echoed the request back through its own synchronizer and then dropped the
echo. It starts reading only once its pointer has stayed within three entries
of the write pointer for 15 core cycles and equals it. A clear therefore
never lands on a read side that is reading, whatever the order and length of
the resets. A read pointer found ahead of the write pointer (after a clear,
or from an unknown start) moves to it one bit an edge, lowest bit first.

The depth covers four blocks of skew, a marker and a run of idles on each
side, and the read cadence (256 bits every 2.5 cycles on average).

The read side counts the buffer's level: up when the synchronized Gray write
pointer changes, down on a read. The count is exact because lane_clk's period
is more than twice core_clk's, so the synchronized pointer moves at most one
step a core cycle.

A 256-to-128-bit gearbox follows, and the read pace comes from the output
schedule: a 256-bit read is made whenever the gearbox holds fewer than 128
bits for the next valid output cycle.

HO frame
--------

The HO ODU4 frame has 4 rows of ROW_WORDS words. Word 0 of each row holds
columns 1 to 16 (overhead). Columns 17 to 3816 are the 80 interleaved
tributary slots and columns 3817 to 3824 (bytes 8 to 15 of the last word of
each row) are fixed stuff. Byte lane k of word n (n >= 1) of row r (0 to 3)
carries slot index

    s = (16 (n - 1) + k + 40 x (r mod 2)) mod 80

so rows 1 and 3 (counted from 0) start with slot index 40 (TS41). Slot index
s is tributary slot TS(s+1).

.. list-table:: HO overhead used
   :header-rows: 1

   * - place
     - content
   * - row 0, columns 1 to 6
     - FAS: F6 F6 F6 28 28 28
   * - row 0, column 7
     - MFAS
   * - row 3, column 16
     - OMFI, 0 to MULTIFRAME - 1
   * - row 3, column 15
     - PSI: PSI[0] = 0x21 (payload type), PSI[1] reserved, PSI[2 + s] the MSI of slot s, indexed by MFAS
   * - rows 0 to 2, columns 15 and 16
     - tributary slot overhead of the slot whose index equals OMFI

The tributary slot overhead of slot s in the frame with OMFI = s (with a
shortened multiframe, only slots below MULTIFRAME have one) is JC4, JC1
(row 0, columns 15 and 16), JC5, JC2 (row 1) and JC6, JC3 (row 2). A
tributary's justification control is carried in the overhead of its
highest-numbered slot. The MSI byte of a slot is {used, tributary[6:0]}.

The frame tracker searches FAS at all 16 byte offsets of the 128-bit stream.
All six FAS bytes must match, in the search and in frame.
Two FAS at the same offset one frame apart declare in-frame; five missing FAS
in a row declare out-of-frame. In frame, the stream is rotated so that the
FAS starts in byte lane 0 of word 0, and a flywheel keeps the row, word,
MFAS and OMFI counts. The flywheel takes a received MFAS (row 0) or OMFI
(row 3, column 16) of an in-frame frame only when it differs from its own
count and follows on from the value received one frame before. A single
corrupted byte therefore never moves it, and a jump is taken up in the
second frame of the new sequence. Otherwise the flywheel counts on. The first frame after the frame is found has
no boundary and no JC decode, while GMP tracking and insertion run on the
flywheel's OMFI. The flywheel starts at MFAS 0 and OMFI 0 after a core reset,
so the first frame after reset is a multiframe boundary. The multiframe boundary is word 0 of the frame
with OMFI = 0, and the port's multiframe count (4 bits) steps there.

HO frame lost
~~~~~~~~~~~~~

While a lane is in reset or unlocked, the deskew is not aligned, or the frame
tracker is out of frame, the port keeps the output cadence and its flywheel,
and csf_insert writes the whole HO overhead itself: FAS, MFAS and OMFI from
the flywheel, PSI[0] = 0x21, PSI[2 + s] from the slot map, and in the slot
overhead of each tributary's highest slot the JC bytes of its inserted Cm
with their CRC. Every other overhead byte is zero. Every tributary that has no
action of its own is replaced with ODUk-AIS, its position counting on with the
Cm in force held. Slots not in use and the fixed stuff are zero. A tributary
whose JC was generated keeps its Cm in force at the next boundary. This holds
also when the HO frame is found later in that multiframe and the tributary's
incoming JC is passed after the generated one: the generated JC decides the
next boundary's Cm. A downstream demapper that takes the later JC then
expects other data words for one multiframe; a core reset or a lost HO frame
is not hitless. After a core reset the first output word is a generated FAS
word.

When the HO frame is found at a new phase, the first find after a core reset
included, the words in flight go out as generated words, the declaring FAS
word among them. The output then continues with word 3 or 4 of the declaring
frame without tx_frame, and tx_frame next marks the following FAS. Every LO
position restarts at 0, and every tributary's LO frame is searched again.

Tributaries and GMP
-------------------

A tributary t occupies the M slots whose MSI names it (M from 1 to 80). A
slot whose MSI names a tributary at or above TRIBUTARIES is treated as
unused. Its
GMP word is M bytes, one from each of its slots, in slot-index order within
one pass of the 80 slot indices. A multiframe holds Pm GMP words (15,200).
Word j (1 to Pm) of a multiframe carries data when (j x Cm) mod Pm < Cm, and
stuff otherwise. Cm, from 0 to Pm, is the number of data words in the
multiframe. The multiframe starts at the first payload byte of the frame
with OMFI = 0. Stuff bytes are zero.

A multiframe that an OMFI jump cuts short ends at the flywheel's next
boundary. Its words are numbered from 1 at its own start, whatever OMFI the
input carries, so it holds fewer than Pm words and the rule above picks its
data words among those. The engine's landing phase assumes whole
multiframes, so an update that lands after a short multiframe moves the
replacement's phase, and the port sets its phase mismatch alarm. The
partition's boundary countdown also starts from a whole multiframe, so
status_near does not rise ahead of a boundary that an OMFI jump brings
early.

The JC bytes of a tributary in multiframe i announce Cm for multiframe i + 1.
JC1 holds C1 to C8 (C1 most significant), JC2 holds C9 to C14, II and DI, JC3
the CRC-8 (x^8 + x^3 + x^2 + 1, initial value 0) of JC1 and JC2. JC4 to JC6
carry zero while inserting and are passed through otherwise. II = DI = 0
carries the new Cm in full. II = 1 announces Cm + 1 and sends the old Cm with
C1, C3, ..., C13 inverted. DI = 1 announces Cm - 1 and sends the old Cm with
C2, C4, ..., C14 inverted. The announced value is decoded from the old Cm
carried in the C bits (the bits restored, plus or minus one), so a tracker
that has not yet seen a Cm can decode it. II = DI = 1, or a CRC error, keeps
the Cm in force and sets the JC alarm, as does a decoded Cm above Pm. A
param_cm above Pm is clamped to Pm. The CRC runs over JC1 then JC2, most
significant bit first. The inserted JC uses the increment or decrement coding
for a change of one, and the full coding otherwise.

The tributary tracker keeps, for each tributary, the LO frame position (the
byte of the 15,296-byte LO frame that the next data byte fills), the LO MFAS,
the incoming Cm in force and announced, the output Cm in force and announced,
the GMP word count, and the FAS check of the LO frame (loss of frame after
five missing FAS, in frame after two). A tributary's position advances by the
number of its data bytes in each word. Its count for word n is formed in the
cycle before, so the loop on the position register holds only the add and the
wrap. Each slot keeps its own copy of the position and steps it by the
tributary's slot count, which the slot scan updates slot by slot. When a
tributary gains or loses a slot and keeps two or more, every slot of it
therefore restarts from position 0 in the first pass that starts with a word
after the scan has gone 128 cycles without a change of count, and its LO
frame is searched again, so a slot that joins takes the same position as the
others. After a core reset every tributary's position, MFAS and Cm values are
0. They are latched only at boundaries, so a tributary in traffic has output
Cm 0 until the first boundary after the frame is found. A found LO FAS sets
the position to 6 and counts as the first of the two that declare the LO
frame. The LO MFAS is taken at position 6 and steps at the wrap.

Each port has four LO FAS hunters. Hunter h takes the tributaries t with
t mod 4 = h one at a time, each until its FAS is found or for at most 2^18
cycles (about 256 us). After the HO frame is found, every tributary's LO
frame is found within about 2 ms with 80 tributaries hunting at once. The
2 ms holds for tributaries that carry their LO FAS, and each one without it
delays the others of its hunter by up to 256 us a turn.

The STAT field is kept for status. It is bits 6 to 8 of the third PM byte
(ITU-T G.709, ODU path monitoring overhead), bits 2 to 0 as this document
numbers a byte, at LO row 2, column 12 (position 2 x 3,824 + 11 = 7,659).

Replacement signals
-------------------

While a tributary has an action, csf_insert replaces every byte of its slots.
Data bytes take the replacement byte of the LO position p (row p / 3,824,
column p mod 3,824 + 1) and the replacement MFAS, stuff bytes take zero, and
the JC bytes in the overhead of its highest slot take the inserted JC. The
slot overhead of its other slots passes unchanged.

.. list-table:: Replacement byte at LO row 0 to 3, column 1 to 3,824
   :header-rows: 1

   * - place
     - ODUk-AIS, -OCI, -LCK
     - local fault, NOS
   * - row 0, columns 1 to 6
     - FAS
     - FAS
   * - row 0, column 7
     - replacement MFAS
     - replacement MFAS
   * - row 0, columns 8 to 14
     - 0x00
     - 0x00
   * - rows 1 to 3, columns 1 to 14
     - pattern
     - 0x00
   * - columns 15 and 16, rows 0 to 2
     - pattern
     - 0x00
   * - row 3, column 15 (PSI)
     - pattern
     - PSI[0] = client payload type, PSI[2] = 0x80 (CSF), else 0
   * - row 3, column 16
     - pattern
     - 0x00
   * - columns 17 to 3,824
     - pattern
     - client pattern byte (b mod period), b = 3,808 r + column - 17

The ODUk patterns are 0xFF (AIS), 0x66 (OCI) and 0x55 (LCK). The local-fault
pattern repeats 0x4B 0x00 0x00 0x01 0x00 0x00 0x00 0x00 (period 8); NOS
repeats 0xBC 0x55 0xBF 0x45 (period 4). The client pattern is aligned to the
OPU payload of each row, so its phase follows from the LO position, and the
phase word needs only the position and MFAS. The replacement MFAS steps when
the position wraps from 15,295 to 0. The client payload type is 0x07 for a
local-fault tributary and 0x05 for a NOS tributary. CSF is bit 1 of PSI[2],
its most significant bit (ITU-T G.709, OPU client signal fail).

Consequent-action engine
------------------------

The engine sweeps all channels in order, one per core cycle, so a channel is
visited every 640 cycles at TRIBUTARIES = 80, plus one cycle for each ring
access and each revisit (see `Revisits`_), since the sweep yields one cycle to
each. For the channel of cycle r it
sends the status index ahead, reads the state and phase words at r,
registers both words in cycle r + 1, decides in cycle r + 2, and writes both
words at r + 3 with masks that cover only the sweep's own fields. No channel is
visited twice within a sweep, so the sweep needs no bypass.

Actions are, in priority: LCK (lock set), OCI (open set), the failure action
(fail integrated), none. The failure action is ODUk-AIS for an ODUk tributary,
local fault for an Ethernet client and NOS for a Fibre Channel client. Fail
is the status fail bit (HO frame lost, or loss of the LO frame). It is
integrated when seen on 3 sweep visits in a row and cleared after 8 clean
sweep visits in a row. A revisit leaves the counts unchanged. A channel whose enable bit is clear has no action.
Fail integration runs on every channel, enabled or not, so a channel enabled
while its fail is integrated starts entering its failure action at its next
visit.

Updates and landing
~~~~~~~~~~~~~~~~~~~

An update carries the tributary, the action, the landing multiframe count, the
Cm to announce in the landing multiframe, the phase at the landing boundary
(LO position and MFAS) and the JC pass-through flag. The partition keeps one
pending update per tributary. An update is accepted when its landing count is
the port's multiframe count + 1, and replaces any pending one; otherwise it is
dropped and the tributary's dropped flag is set in status until an update of
that tributary is accepted. At the boundary a pending update takes effect:
the action, the position and MFAS (a mismatch with the running position sets
the phase alarm), and the Cm to announce.

status_near is set from 64 cycles before the first cycle in which an update
at the csf_port pins would be late. It clears, and status_mf_count steps, in
the cycle in which the status first carries the position latched at the
boundary, so that no status shows the new count with fields of the
multiframe before. The engine names the next boundary only while status_near
is clear. Otherwise it sends no update and decides again on the first visit
after the boundary, from the newly latched values. The phase at the landing
boundary B is

    position(B) = (p + M x Cm) mod 15,296, MFAS(B) = m + floor((p + M x Cm) / 15,296)

with p, m the LO position and MFAS latched at the start of the multiframe in
flight and Cm the output Cm in force in it. A tributary without a landed
update keeps its action and announces the Cm in force again.

Entering an action. The engine waits until status shows the incoming Cm
announced for the landing multiframe, honours it, and asks the partition to
announce a Cm one step from it toward the nominal Cm.

Inserting. Once per multiframe the engine sends the next Cm. It steps by one
while the Cm is outside [integer, integer + 1] of the nominal Cm (or away
from the integer when the fraction is 0). Inside that range the carry of an
8-bit accumulator of the nominal fraction chooses the integer above, and no
carry the integer below. The same rule applies when entering. A landing with
JC pass-through passes all six JC bytes.

Switch back. When the action ends, the engine keeps inserting. It sends the
update that passes the incoming JC through only in a multiframe B whose
output Cm equals the incoming Cm announced for B. The partition then inserts
through B with the incoming JC passed and returns the tributary to traffic at
B + 1 by itself. Until then the engine announces the incoming Cm in force of
the multiframe in flight, which a constant and an alternating incoming Cm
take again; a change of more than one uses the full coding. While the JC is
passed, the engine sends nothing for the tributary, even if the action
returns; it decides again after the tributary is back in traffic.

A JC with a CRC error, or with II and DI both set, leaves status_next_seen
low and the announced Cm as it was, so the engine sends no update for that
tributary in that multiframe. status_next_seen also stays low until the
tributary has been tracked over a whole multiframe with no jump of its
position (HO frame lost, rephase, hold, LO frame found, MFAS loaded or a
restart after a change of its slots), so that the position and MFAS latched
at the boundary are real. After a port
starts, the first landing therefore comes one multiframe later, at the
latched position. The
fraction accumulator steps on each update sent whose Cm its carry chooses,
and is not wound back when the update is dropped.

The engine sends at most one update per tributary per multiframe. An update
that enters or leaves an action is sent only after status_next_seen, since
the landing multiframe's incoming Cm must be known. While the tributary stays
in an action, the update that steps its Cm toward nominal needs no incoming
Cm and is sent in every multiframe. While the HO frame is lost no JC arrives, so the engine does not enter
an action, and the partition's own ODUk-AIS covers the tributary. After a
dropped update the engine takes the base Cm from status_cm_out and sends
again for a later boundary. The phase word keeps the last update (Cm,
position, MFAS, landing count, action, pass-through flag); a record whose
landing count is neither the current nor the next multiframe is stale. A
stale record has its current bit [36] cleared and keeps its other fields, so
the 4-bit count cannot match an old record.

Revisits
~~~~~~~~

Entering and the switch back with the JC passed through need the incoming JC
of the multiframe in flight, so they can be sent only between the JC and the
NEAR_CYCLES window. For a tributary whose JC comes in one of the last frames
that span is shorter than a sweep (about 530 cycles for a JC in the last
frame at the default sizes), and the sweep alone would miss it in some
multiframes, or in every multiframe when the multiframe is a whole number of
sweeps. The engine therefore visits such a channel once more, just before the
NEAR_CYCLES window.

The engine follows each port's multiframe from the status it receives every
cycle: the cycles since status_mf_count last stepped, and the offset at
which status_near last rose on any port. A sweep visit that would enter or
switch back but finds status_next_seen clear (and no pending update and no
near boundary) holds the channel by a flag of its own, if it comes within
5 x CHANNELS / 4 cycles ahead of the revisit point. A later sweep visit that
no longer waits clears the flag, and the port's boundary clears the flags of
all its channels. A port's revisit point is STATUS_LATENCY + 13 + n cycles
before that offset, n being the number of channels held on all ports (20 + n
at the defaults). It allows a cycle for each port, which the revisits can
lose as they pass from one port to the next. From the revisit point each
held channel of the port is visited once, one per cycle, lowest port and
channel first, in a slot that the sweep yields, and the revisit decides like
a sweep visit. A revisit is dropped when the sweep visits the channel within
three slots of it, because the sweep's own visit is as late and the two
would overlap in the read-modify-write pipeline.

The last revisit takes its status just before the NEAR_CYCLES window, so a
held channel gets its update whenever its JC arrives more than n + 12 cycles
before that window. Every waiting channel is held, however many share a
port, so a multiframe that is a whole number of sweeps leaves out none whose
JC comes in time. At the default sizes only the tributary with its JC in the
last frame can need a revisit. With ROW_WORDS 24 the JC of the last frame
arrives inside the NEAR_CYCLES window, so a tributary whose highest slot
index is MULTIFRAME - 1 gets no update and takes no action. Until a port has passed
its first boundary after reset and status_near has risen once, there are no
revisits.

Pipeline
~~~~~~~~

The status index leads the SRAM read by STATUS_LATENCY + 3 cycles, and ring
slots and revisits are planned at the same time, so the decision in cycle r + 2 sees the
words and status of one channel. A ring read in the cycle of the sweep's
write to the same word returns the old word. A ring write that lands between
a visit's read and its write leaves that visit deciding on the old
configuration, and the write masks keep both writes. Type 3 is treated as
ODUk.

SRAMs
~~~~~

csf_sram_128x64 wraps fakeregfile_128x64: one read port and one write port,
both on core_clk, read data in the cycle after ren, a write masked bit by bit,
a read of a word written in the same cycle giving the old word. ren and wen
are blocked while scan_mode is 1.

Ring
----

The ring carries 16 data bits and a frame bit per ring_clk cycle, west edge,
u_port0 to u_port3, top node, u_port4 to u_port7, east edge. Each node
registers every word once. A transaction is six words (frame bit set on the
first): header, address, and data bits 63:48, 47:32, 31:16, 15:0.

.. list-table:: Ring header
   :header-rows: 1

   * - bits
     - field
   * - 15:12
     - hop count: the node that receives 0 serves the request; every other
       node decrements it
   * - 11:10
     - 00 read, 01 write, 10 answer done, 11 answer error
   * - 9:0
     - tag, returned unchanged

The node serving a request holds it, crosses to its core side by request and
acknowledge with held address and data, and sends the answer in place of the
request with the same hop count, address and tag, and the read data or the
write data. Answers pass every node unchanged. The ring carries one
transaction at a time, and a node discards words that arrive while it serves.

Crossing rules. The core side acts only on a request edge that it sees after
its reset ends, and keeps its in-reset indication set after its reset until
it has seen the synchronized request low. The ring side answers error when it
sees the indication while it waits, once its request is withdrawn and the
acknowledge is low. A write is therefore either done and answered done, or not
done and answered error. The ring side ignores the in-reset indication for its
first two wait cycles, since those samples predate the core side's view of the
request. A new request is raised only once the synchronized acknowledge is
low, which also covers a handshake cut by a ring reset. If the request falls
during an access, the core side finishes the access without acknowledging it
and then serves the next request edge. When the acknowledge and the in-reset
indication are both seen, the acknowledge wins; a write answered done and then
followed by a core reset is cleared by that reset.

An answer carries hop count 0 and the request's tag and address. A read
answers with the read data, also on error; a write, and an error from a core
side in reset, echo the received data. A ring reset during an answer cuts it
short, so the ring controller ignores answers around its own ring reset.

Output
------

tx_valid follows a fixed schedule from the end of core reset: in each
1,195-cycle frame, cycle c carries a word when c mod 5 is not 4, which gives
956 words. tx_frame marks the valid word that holds the FAS. The path from
the deskewed elastic-buffer read to the output register is at most 10 core
cycles.

Budgets
-------

At 977.1 ps, 30 ps of setup uncertainty and 5% OCV leave about 880 ps a stage
for clock-to-output, logic, wire and setup. The SRAMs have a typical view
only, so they are derated by 10% at every corner, and every figure that rests
on them is an estimate. Their read takes about 240 ps after derating, so the
read data is registered before any decision logic.

Port budgets count from the mean clock arrival at the registers that the
port reaches, as the chip balances the framer's and the SerDes's clocks to the
same arrival. A framer output therefore has 977.1 - 490 - 30 = 457 ps from
the output register's clock edge to the pin, which holds clock-to-output, the
output buffer and the wire, so the output register sits within 20 um of its
pin. The insertion delay from the block pin is bounded on its own, at 595 ps
for core_clk and each lane clock. Lane inputs have 1,050 ps of input delay
against 2,346 ps.

csf_port is timed alone with port budgets derived from the top's. Each bus
between the top and a partition is registered on both sides, so the
partition's SDC gives each side half the period. The core reset is the
exception: its last stage at the top stands at the partition's pin, while
inside the partition it steers the elastic buffers' read side through up to
seven gates, so the partition takes all but 250 ps of the period (runs of
csf_port, route-6). The lane inputs and the framer outputs have no register
at the top, and 100 ps of their top budget
is left to the port buffer and the wire in the top's strip. Minimum delays are
0 ps at every port.

The top has no register on the lane data and counts them from the lane clock
at the partition's pin, while the partition's SDC counts them from its lane
registers, about 240 ps (SS) further down its own tree. The partition's layout
therefore also holds each lane's data against the clock at its pin, and pads
the inputs by that tree's delay. At the top, ring_in_* reach only u_port0, and
the top's SDC counts them from the clock at u_port0's ring_clk pin.

.. list-table:: csf_port port budgets
   :header-rows: 1

   * - ports
     - clock
     - csf_port budget
     - derived from
   * - param_*
     - core_clk
     - input 488.6 ps
     - half of 977.1 ps
   * - core_rst_n
     - core_clk
     - input 250 ps
     - the top's last reset stage stands at the pin; inside, the reset steers
       the elastic buffers' read side through up to seven gates
   * - status_*
     - core_clk
     - output 488.6 ps
     - half of 977.1 ps
   * - tx_data, tx_valid, tx_frame, scan_out
     - core_clk
     - output 590 ps
     - 490 ps at the top's pin, plus 100 ps
   * - lane<L>_data
     - lane<L>_clk
     - input 1,150 ps
     - 1,050 ps at the top's pin, plus 100 ps
   * - ring_in_data, ring_in_frame, ring_rst_n
     - ring_clk
     - input 5,000 ps
     - half of 10 ns (4,000 ps at the west pin leaves 1,000 ps to u_port0)
   * - ring_out_data, ring_out_frame
     - ring_clk
     - output 5,000 ps
     - half of 10 ns (4,000 ps at the east pin leaves 1,000 ps from u_port7)
   * - lane<L>_rst_n
     - none
     - 900 ps to its synchronizer
     - the crossing bound

Every scan chain ends on a core_clk register, so in functional mode scan_out
is timed like the framer outputs, 490 ps at the top's pins, while the scan
inputs are held low. In shift mode every input and output of csf_port has
half the scan period (5,000 ps) against scan_clk, and every port of the top
4,000 ps.

In shift mode both clocks of every crossing inside csf_port are scan_clk, but
at the top they reach the partition through different roots (the core_clk
mux and trunk, the lane or ring clock mux), which part at the scan port. The
5% derate on those separate paths took up to 66 ps of hold from the
crossings at FF in the flat timing of route-10, which the partition's own
run, with one ideal scan_clk on all its clock pins, did not see. The
partition's shift constraints therefore give the capture registers of every
crossing (the synchronizers' first stages and the ring node's request words)
84 ps of hold uncertainty, that margin plus 10 ps over the clock's own 8 ps,
so that the partition's hold repair pads their inputs. An uncertainty set on
a pin replaces the clock's there for setup as well as hold, so the same pins
also get the clock's 30 ps of setup uncertainty.

Floorplan
---------

::

   north edge: lanes of p0 ... p7 in port order; 5 um strip with lane clock muxes
   +----+--+----+--+----+--+----+------------+----+--+----+--+----+--+----+
   | p0 |ch| p1 |ch| p2 |ch| p3 | top column | p4 |ch| p5 |ch| p6 |ch| p7 |
   +----+--+----+--+----+--+----+------------+----+--+----+--+----+--+----+
   south strip, 15 um: param and status pipeline, core_clk and ring_clk trunks
   south edge: framer outputs of p0 ... p7, core_clk, core_rst_n, scan

All eight partitions are placed R0 in one row and span from the north strip
to the south strip. The channels between neighbours are 10 um wide (12 um at
most) and hold the ring hops and the top's supply straps. The status, param
and core reset pipeline stages of each partition stand in the south strip,
each at an equal share of the distance from the partition's pins to the top
column, and the last reset stage at the partition's core_rst_n pin. The top column
between u_port3 and u_port4 holds the engine and the ten SRAMs in two rows of
five, state above phase, with a pin-access gap of about 7 um beside each
macro's pin edge. Inside a partition the lane receivers lie along the north
edge, the trackers in the middle, and the insertion stage and the output
register along the south edge next to the framer and bus pins. Ring pins are
on the west and east edges at the same height, so each hop crosses its channel
straight.

csf_port routes M1 to M6 with its supply pins on M6. The top routes M1 to M7,
and one M7 track in three is blocked over the whole die for the chip buses
above. The static IR-drop limit of 3% is shared as 1.5% to csf_port and 1.5%
to the top, with each SRAM counted at 2 mW.

Sizes
~~~~~

The partition is sized from its scan netlist, with 9% growth for the clock
tree and timing repair. route-7 grew 10% with the earlier repair (55.1%
against 58% with a 16% allowance, DR-11), and the hold repair now pads only
the ends that miss their margin. At 80 tributaries the scan netlist of
csf_port holds 21,637 um2 of cells, so the placed cells are expected at
23,584 um2 and need a core of 40,662 um2 at 58%. The core is 1,100 rows
(297.0 um) high, which sets the partition to 139.104 x 299.16 um
(41,614 um2) with its 1.08 um margins, the width rounded up to the 0.432 um
step. route-11 placed 23,563 um2, 57.9% of its core.

Eight partitions, six 10 um channels and the 80 um top column in a row, with
the 5 um north strip and the 15 um south strip, give a die of
1,263.744 x 319.488 um (403,751 um2), or 3.96:1 (route-17). The height was
chosen for that outline: at the earlier 315.36 um the narrower partitions
left the die at 1,197.7 x 335.6 um, or 3.57:1 (route-8 of csf_port). A lower
partition widens the die further, and the core_clk trunk, which runs the
width of the south strip, then adds insertion delay, which was within 40 ps
of its 595 ps limit on route-13, a die of about the same width.

The top column is as wide as one row of five register files with the 7 um
pin-access gap west of each (5 x 15.36 um = 76.8 um), two rows high. The
engine and the register files fill about a quarter of it: five rows of two
would fit in about 40 um, but they would narrow the die further from 4:1 and
lengthen the engine's longest wires to the upper rows, so the column stays
at 80 um.

The planned 26,000-cell partition was 68 x 144 um. The larger partition comes
from the per-tributary state that the tributary tracker keeps, which
runs/first_synthesis.rst breaks down.

Tributary count
~~~~~~~~~~~~~~~

TRIBUTARIES is 80, and the planned size of csf_port was corrected after
trial synthesis to 125,000 cells (size bar 187,500). The architecture's first
rule took the value in 40 to 80 that brings the partition nearest 26,000
cells, which was 40: after the area rework the partition synthesized to
99,568 cells at 40 and 119,370 at 80 (runs/first_synthesis.rst). The count
and the size were settled the other way for these reasons:

- Neither value comes near 26,000 cells. The slot, lane and frame parts
  follow the 80 tributary slots of the ODU4, not the tributary count, so
  halving the count saves only 17% of the partition.
- At 40 a port carries at most 40 LO ODUk, so an ODU4 of 80 ODU0 (or of
  ODUflex of one slot each) can no longer be switched whole.
- At 40 the channel count falls to 320 and each SRAM kind to three
  instances, so the top, its floorplan and every bench configuration (which
  use tributary indices up to 79) would change with it.

The size check passes at 129,245 cells (narrow run on the synthesized
netlist of route-11).

Clock structure
---------------

core_clk enters at the south centre and runs along the south strip as a
balanced trunk to each partition's core_clk pin, at the middle of its south
edge, and to the top column. The insertion delay from the block pin is at most
595 ps. csf_port's core_clk tree is built to 50 ps of skew, and the trunk and
the top's own sinks (flops and SRAM clock pins, on the register tree) share
the other 50 ps of the block's 100 ps at both corners. Each lane clock enters
above its partition and goes straight down into it, with 80 ps of skew within
the partition. ring_clk runs along the south strip to each partition.

On the 1,250 um die the trunk from the core_clk pin to the partitions' pins
takes about 306 ps at the slow corner, and csf_port's own tree about 245 ps,
so the partitions' registers are clocked about 550 ps after the block pin.
The top's own registers and the SRAM clock pins hang on trees beside the
trunk, padded with delay buffers to the partitions' register arrival, which
the partition's timing view gives. ring_clk shares the trunk's route. The
scan clock runs up the top column to a tree in the north strip with one leaf
for each partition's lane clock muxes. Each clock port has a buffer of its
own.

RTL freeze
----------

The RTL is frozen at commit 2e6c5a9. It was first frozen at e90e583, after
the changes that the first routed runs called for (the tracker holds
status_next_seen low until a whole multiframe has been tracked, and
csf_gmp_sweep keeps its accumulators packed). Commit 3801823 fixed three
errors that failing tests showed: slots written highest first or added to a
running tributary (switchover run with highest-first slots, bench run
slot_order), channels that entered an action late or never when the
multiframe is a whole number of sweeps (switchover run whole_sweeps entry),
and the status timing at a boundary that the engine's new revisits exposed
(switchover run near). Commit 2e6c5a9 fixed four review findings in csf_port
(DR-18 to DR-21): the elastic buffer's clear and pointers in reset, the STAT
byte and the CSF bit of PSI[2]. A later change needs a reason from a sign-off report,
a review finding or a failing test. The die outline at 58% partition
utilization is derived under Sizes.
