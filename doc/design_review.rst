Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it, and again later by reading the plan alone.
Each row gives the failing case that was shown, its severity, the fix taken
into the specification and the test or run that covers it. The status column
says whether that cover has been run and what it gave, on the RTL of commits
90ee51c to f655bb5, and of 2e6c5a9 for DR-18 to DR-21.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - The 80 slots are interleaved over pairs of rows (3,800 mod 80 = 40),
       so row 1 (from 0) starts with slot index 40. A tag table that assumes
       lane k only ever carries slots k, k+16, ... misses the bytes of an
       ODU0 on slot 41 in rows 1 and 3, and its LO frame drifts.
     - serious
     - The slot of byte lane k in word n is (16(n - 1) + k + 40 x odd row)
       mod 80, presented a cycle ahead. A word may hold two GMP words of one
       tributary.
     - bench run ``model`` with the case ``slots``; unit bench of the port path
     - passes: model case slots, 0 of 3,289 words differ; port unit bench
   * - DR-2
     - A decision taken a few cycles before boundary B reaches the partition
       after B and lands one multiframe late with the phase computed for B.
     - serious
     - Updates name their landing multiframe count and are dropped, flagged
       and resent when late. The engine sends nothing while status_near is
       set.
     - switchover bench run ``near``; Murphi model of the switchover messages
     - passes: switchover run near, 4 trials; Murphi model
   * - DR-3
     - LCK commanded on a healthy tributary uses a stale phase word, so the
       replacement frame starts at the wrong LO position.
     - serious
     - status returns the LO position and MFAS latched at each multiframe
       start and the output Cm in force. Type, M and nominal Cm are channel
       configuration in the state word.
     - switchover bench, every action from a non-zero LO position
     - passes: switchover runs switch, rounds 0 to 2
   * - DR-4
     - ODU2 in ODTU4.8 has a nominal Cm near 14,650.6, and no constant
       integer lies within 20 ppm of it.
     - serious
     - The nominal Cm has an 8-bit fraction and the engine alternates between
       the two integers by an accumulator, one step at a time.
     - model unit test and switchover bench, average over 16 multiframes for
       ODU0, ODU2, ODU3
     - passes: switchover bench, averages within 1/16 word at the shortened size; model unit tests at full size
   * - DR-5
     - With a lane in reset, the HO overhead would come from the dead data
       path, so OMFI and MSI are lost and no AIS tributary can be demapped.
     - serious
     - While the HO frame is lost, csf_insert writes the HO overhead from the
       flywheel and the slot map, with each used slot's JC from its inserted
       Cm.
     - bench run ``resets``
     - passes: bench run resets
   * - DR-6
     - At the end of an action the far end decodes the incoming Cm against the
       engine's last announcement, which can differ, and the LO frame slips.
     - serious
     - The incoming JC is passed through only in a multiframe whose output Cm
       equals the incoming Cm announced for it (see DR-14).
     - switchover bench, release of every action at -20, 0 and +20 ppm
     - passes: switchover runs switch at -20, 0 and +20 ppm
   * - DR-7
     - The SRAMs start unknown, so the sweep reads and writes X and shift mode
       writes random words.
     - serious
     - The wrapper blocks ren and wen in shift mode, and the engine clears
       every word after each core reset before its first sweep. Ring accesses
       to SRAM words answer error until the clear is done.
     - bench run ``resets``; four-state simulation; SRAM unit bench
     - passes: bench run resets; four-state run; SRAM unit bench
   * - DR-8
     - A ring write meets a core reset and is reported failed although the
       core side performs it after reset.
     - serious
     - The core side acts only on a request edge seen after its reset. The
       node answers error only with its request withdrawn and the acknowledge
       low. A core reset lasts at least four core cycles.
     - ring unit bench and bench run ``ring_core``
     - passes: ring unit bench, resets of 4 to 40 cycles at 245 offsets; bench run ring_core
   * - DR-9
     - Status of the swept channel arrives 3 to 7 cycles after the read, too
       late for the write-back.
     - serious
     - The status index leads the SRAM read by the fixed round trip
       STATUS_LATENCY, with equal pipeline depth to every partition.
     - engine unit bench assertion; Murphi model of the read-modify-write
       pipeline
     - passes: engine unit bench assertion on every visit; Murphi model; bench run workload (an action on every port)
   * - DR-10
     - csf_port's own 80 ps of core_clk skew leaves the trunk and the top's
       sinks 20 ps at both corners, so the block misses 100 ps.
     - serious
     - csf_port's core_clk tree is built to 50 ps and the trunk and the top's
       sinks share the other 50 ps.
     - skew script on csf_port and the flat block at both corners
     - passes: csf_port's core_clk skew 27.7 ps at SS and 24.4 ps at FF
       (checks/clocks.tcl on route-4); over the flat block (the top's
       route-13 with csf_port route-7) 41.4 ps at SS and 60.1 ps at FF, within
       the block's 100 ps (runs/naknek_csf_route.rst)
   * - DR-11
     - Sizing the partition from the scan netlist at 58% leaves it at 62 to
       72% once placed and routed.
     - serious
     - The partition is sized from the expected placed area (scan netlist
       area x 1.09, the growth measured on the routed partition).
     - floorplan check on the placed and the routed partition
     - passes: the routed partition fills 57.9% (route-11); route-7, sized
       with 16% growth, filled 55.1% (runs/outline.rst)
   * - DR-12
     - Three stacks of SRAMs do not fit the top column with halos.
     - minor
     - Two rows of five, state above phase, with a pin-access gap beside each
       macro.
     - top floorplan run with legal macros and global route
     - passes: macros legal, floorplan check passes, and the routed top has
       no router violation (route-1)
   * - DR-13
     - The platform's fakeregfile model has one address and ORs writes, so a
       count written from 3 to 2 reads 3 and an AIS never releases.
     - minor
     - csf_sram_128x64 has its own 1R1W model with the Liberty pin names and a
       masked overwrite.
     - SRAM model unit bench; release of every action
     - passes: SRAM unit bench; release of every action in the switchover runs
   * - DR-14
     - Switch back when the output Cm is 14,650 and the incoming 14,651: the
       passed JC announces a decrement against 14,651 and the far end, holding
       14,650, misreads the first traffic multiframe.
     - serious
     - JC is passed through only in a multiframe whose output Cm equals the
       incoming Cm announced for it. Until then the engine announces the
       incoming Cm in force of the multiframe in flight, which a constant or
       alternating incoming Cm takes again.
     - switchover bench, release with Cm one apart; Murphi model
     - passes: switchover runs switch (0 to 9 multiframes of waiting seen); Murphi model
   * - DR-15
     - While the HO frame is lost, zero JC bytes announce Cm = 0 and a zero
       payload type raises a mismatch, so the far end cannot extract the AIS.
     - serious
     - In this state PSI[0] is 0x21 and each used slot's JC carries its
       tributary's inserted Cm with correct coding and CRC. Only the other
       overhead bytes are zero.
     - bench run ``resets``
     - passes: bench run resets; port unit bench, two lost episodes
   * - DR-16
     - A switchover deferred past the next boundary needs the phase at B + 2,
       which depends on a Cm that status does not return yet, and lands 8
       bytes off.
     - serious
     - The engine sends no update while status_near is set, and decides on the
       first visit after the boundary from the newly latched values.
     - switchover bench run ``near``; Murphi model
     - passes: engine unit bench, visits 1 to 80 cycles before a boundary; switchover run near
   * - DR-17
     - A core reset of eight cycles between two ring_clk edges is never seen
       by the ring side, and both sides wait for ever.
     - serious
     - The core side keeps its in-reset indication after reset until it has
       seen the synchronized request low.
     - ring unit bench; bench run ``ring_core``
     - passes: ring unit bench, eight-cycle reset at 245 offsets; bench run ring_core
   * - DR-18
     - A lane reset overlapping a core reset of 4 or 5 cycles: the write side
       saw the read side's clear flag two lane cycles late and cleared its
       pointer after the read side had left reset, so the port locked but
       never deskewed and showed the lane's elastic-buffer alarm.
     - serious
     - The write side echoes the clear request through its own
       synchronizer, and the read side follows the write pointer until the
       echo has come and gone and it has stayed near the pointer for 15
       cycles (plan, Elastic buffer and deskew).
     - bench run ``reset_overlap``; lane path unit bench, overlap steps
     - passes on 2e6c5a9 (8 trials, 64 port-trials); fails before it in 61
       of 64
   * - DR-19
     - The read pointer loaded the synchronized write pointer on the first
       cycle of a core reset, several Gray bits in one edge, and the write
       side's first stage could resolve a pointer ahead of its own, so full
       was set and an overflow alarm followed a short core reset.
     - serious
     - In reset the read pointer steps one count a cycle toward the write
       pointer, or takes its bits one an edge when ahead of it, and the
       write pointer's clear takes its Gray code to zero one bit an edge.
     - lane path unit bench: at most one bit of write_gray and read_gray
       changes at any edge, through lane, core and overlapping resets
     - passes on 2e6c5a9; fails before it (read_gray 01001 to 10100)
   * - DR-20
     - STAT was read from the PM & TCM byte (row 2, column 3 of the ODU
       overhead counted from 1), not from the PM byte's third byte (row 3,
       column 12) that ITU-T G.709, ODU path monitoring overhead, gives.
     - serious
     - STAT is taken at LO position 7,659.
     - bench sources carry different values in the two bytes: runs
       ``workload`` and ``tributary_state``, port unit bench, model tests
     - passes on 2e6c5a9; fails before it
   * - DR-21
     - A client replacement set PSI[2] to 0x02, while CSF is bit 1 of
       PSI[2], its most significant bit (ITU-T G.709, OPU client signal
       fail).
     - serious
     - PSI[2] = 0x80 at replacement MFAS 2.
     - bench run ``client_psi``; port unit bench; model tests
     - passes on 2e6c5a9; fails before it (PSI[2] reads 02)

Reset cases
-----------

Each reset is tested alone in traffic and with an access in the first cycle
after it ends. Bench runs are the top bench's (``tb/run_bench.sh``), unit
benches those of ``tb/unit``. The run ``reset_ends`` was added for the cases
whose outcome no run pinned: the ring's first cycles after ring_rst_n at the
top and a csf_port register write in the first ring cycle after a core
reset. It drives the top's ports only. It simulates 9.6 us in about 3 s,
and fails when a read sent in the fourth ring cycle is expected lost. The
param port in and after a core reset is reached only from the engine, which
sends nothing in its own reset and clear, so the port unit bench drives it
on csf_port's pins.

.. list-table::
   :header-rows: 1
   :widths: 14 20 50 16

   * - reset
     - case
     - run and check
     - status
   * - core_rst_n
     - alone in traffic
     - ``resets``: 30 cycles with all eight ports in traffic, every port
       sends the lost-frame signal and the SRAMs are cleared. Engine unit
       bench: reset with channels inserting and a ring read outstanding,
       the clear checked. Lane path unit bench: no buffer alarm, no deskew
       error, realigned.
     - passes
   * - core_rst_n
     - at each cycle of a ring write
     - ``ring_core``: 12 offsets, each write done or answered error. Ring
       unit bench: resets of 4 to 40 cycles at 245 offsets.
     - passes
   * - core_rst_n
     - first cycle after
     - ``resets``: state word read in the first ring cycle answers error
       (clear running). ``reset_ends``: slot write to u_port0 in the first
       ring cycle is done, the rest of the map is cleared. ``ring_core``:
       five resets, the first word after each is a FAS word with tx_frame
       and the cadence holds. Engine unit bench:
       error in the first cycle, served in the first cycle after the clear.
       Lane path unit bench: no word in the first cycle. Ring unit bench:
       write in the first cycle done. Port unit bench: an update held on the
       param port in the reset is ignored, one held into the first cycle
       after is taken (alarm bit 11).
     - passes
   * - ring_rst_n
     - alone in traffic
     - ``resets``: a write to u_port3 cut with all ports in traffic, slot
       map and state word kept, output checked throughout.
       ``reset_ends``: four more ring resets in traffic. ``ring_core``:
       resets at 12 cycles of a read. Ring unit bench: resets at 40 offsets
       of a write.
     - passes
   * - ring_rst_n
     - first cycle after
     - ``reset_ends``: reads sent in ring cycles 1 to 3 after the rise time
       out, the one in cycle 4 is answered with the slot's value (the
       top's synchronizer and pipeline). Ring unit bench: write in the first
       cycle after the node's reset done.
     - passes
   * - p<P>_lane<L>_rst_n
     - alone in traffic
     - ``resets``: lanes 3, 0, 2, 1, 3 and 1 of ports 0, 1, 2, 3, 5 and 6,
       one per port, for two frames: lost-frame signal, ODUk-AIS on every
       tributary with the HO overhead from the flywheel, realigned on the
       next marker. Lane path unit bench: lane 1, lock and alignment
       dropped once, no buffer alarm.
     - passes; lanes 0 to 2 of u_port0 and the lanes of ports 4 and 7 are
       not reset at the top
   * - p<P>_lane<L>_rst_n with core_rst_n
     - lane reset overlapping a core reset of 4 or 5 cycles, the lane
       released 1 to 2 or 200 cycles after the core reset
     - ``reset_overlap``: every (lane, release) pair on some port in each of
       8 trials, phases moved by quarter blocks: locked within 68 blocks,
       deskewed within 16 blocks of the next marker, in frame within two
       frames, no elastic-buffer alarm, output matching the input. Lane
       path unit bench: the same 16 cases on one port, no multi-bit Gray
       step.
     - passes
   * - p<P>_lane<L>_rst_n
     - first cycle after
     - Lane path unit bench: the lane locks exactly 64 cycles after its
       reset ends, so the block of the first cycle counts. ``resets``: port
       0's state register read as the resets end.
     - passes at unit level only

Known weaknesses
----------------

The first landing after a port starts no longer uses LO position 0 or sets
the phase-mismatch alarm: status_next_seen stays low until a whole
multiframe has been tracked, and the long bench's run ``landing`` checks the
first landings of every action at their latched positions. The reference
model no longer lets a JC with a CRC error, or with II and DI both set, set
status_next_seen, and its unit tests (``JcAlarm``) check both.

These were found by running the testbenches and the models. All but the
two marked fixed are open.

- Fixed after the freeze: a channel could wait several multiframes to enter
  an action, because the engine acts only on a visit that falls between the
  tributary's JC and the NEAR_CYCLES window. With a highest slot of 79 that
  window is about 530 cycles at the default sizes, shorter than a 640-cycle
  sweep. The revisits held two waiting channels a port, so when the
  multiframe is an exact multiple of the sweep (a shortened bench with
  1,920-cycle multiframes) a port with more of them left the rest out in
  every multiframe. A visit is the only way the engine sees a JC, so the
  engine now holds every waiting channel by a flag of its own and starts
  the revisits one cycle earlier for each held channel (plan, "Revisits").
  The sweep's new phases made the switchover run ``near`` fail on port 5: a
  sweep visit two cycles after a boundary saw the new multiframe count with
  the action and status_next_seen of the multiframe before, and sent a
  second switch back that landed a multiframe of LCK after the return to
  traffic. csf_port now steps status_mf_count and clears status_near in the
  cycle in which the status first carries the newly latched position (plan,
  "Updates and landing"). The engine's unit bench, whose late-JC case runs in
  a multiframe of three sweeps, the switchover runs and the top's bench pass
  on the new RTL. The switchover bench's run ``entry``, on its build
  ``whole_sweeps`` with 1,920-cycle multiframes, commands 32 channels whose
  JC comes in frames 10 to 13, up to four waiting on a port, and fails
  naming each channel that lands after the first boundary allowed. On the
  frozen RTL three channels land a multiframe late. It also showed that the
  pick of revisits loses a cycle each time it moves to another port, which
  left one revisit 8 cycles after its port's status_near had risen, so the
  revisit point now allows a cycle for each port. On the new RTL every
  channel lands on the first boundary allowed.
- csf_port is far larger than planned (see runs/first_synthesis.rst), and
  TRIBUTARIES stays 80 against the architecture's sizing rule, which gives
  40; the plan's section "Tributary count" gives the reasons.
- Fixed after the freeze: each slot keeps its own copy of its tributary's
  LO position. A slot that joined a tributary whose Cm was already known
  started from a stale copy, and the LO correction moves every copy by the
  same offset, so the copies never agreed and the tributary's LO frame was
  not found. Written highest first, every port of the switchover bench
  failed with "LO frame not found on every port". The other slots of the
  tributary part as well, because the scan changes their slot count one
  group at a time. The tracker now restarts every slot of a tributary whose
  slot count changed to two or more from position 0 in one pass, once the
  scan has gone 128 cycles without a change, and searches its LO frame again
  (plan,
  "Tributaries and GMP"). The switchover bench's round 0 with
  ``+slots_highest_first``, now one of its default runs, passes with the
  same output as the lowest-first order. The top bench's run ``slot_order``
  writes a tributary's slots highest first once its Cm is in force, adds a
  slot to another running tributary, and checks that each LO frame is
  declared at the second LO FAS and that ODUk-AIS keeps the input's LO phase
  while the HO frame is lost. Both runs fail on the frozen RTL and pass on
  the new one, and ``slot_order`` with every slot written before the first
  boundary passes on both.
- csf_port pads each lane's data against the lane clock at its own pin, a
  bound that its layout adds to the SDC's (flow/csf_port/budgets.tcl), so
  that the top can count lane data from the partition's pin. This cost
  3,070 hold cells in each partition with the earlier repair and 1,264 once
  the repair padded only the ends that miss their margin
  (runs/hold_buffers.rst), and leaves the lane data a hold arc of about
  -140 ps at SS in the partition's view. A chip budget that counts from the
  lane registers would make them unnecessary. Lane trees that are not
  balanced to core_clk would shorten the arc, but move the pads onto the
  deskew registers, which shift mode times against the same scan clock.
- With G.709 multiframes the engine's landing, drop, stepping and phase
  paths are reached only after a port has tracked a whole multiframe, about
  93 us of simulation, which only the long bench's run ``landing`` spends.
  The short run ``short_updates`` reaches them through multiframes that
  OMFI jumps cut short, but the engine's near window still needs the long
  bench.
- After a core reset a port generates a tributary's JC (announcing Cm 0)
  while the HO frame is lost, and once it takes up the input's OMFI it
  passes that tributary's incoming JC (announcing, for example, 15,200) in
  the same multiframe. The RTL keeps Cm 0 in force at the boundary, as the
  plan says for a tributary whose JC was generated, but the last JC that
  downstream saw announced 15,200, so an ODUk-AIS in the next lost frame
  carries no data words where downstream expects them. The plan now states
  the RTL's rule (the generated JC wins) and that a downstream demapper
  expects other data words for that one multiframe; a fix that let the
  later JC win would change the tracker and was not made.
- The sign-off's runs take 109 s together at csf_port (nine runs) and 74 s
  at the top (eight runs), over the 40 s that the testbench was meant to
  keep to, which makes the gate-level and mutant checks slow. The runs
  added for the mutants (slot_actions, tributary_state, short_updates,
  lane_faults) simulate 15 to 31 us each, because landings need at least
  three multiframe boundaries even when OMFI jumps shorten them.
- The plan said that the engine sends every update only after
  status_next_seen. The RTL waits for it only to enter or leave an action,
  and sends the update that steps an inserted tributary's Cm toward nominal
  in every multiframe, which needs no incoming Cm. The run
  ``slot_actions`` showed it, and the plan now states the RTL's rule.
- The tributary tracker takes one STAT byte a word. When the STAT bytes of
  two tributaries share a word, one of them is not taken in that LO frame.
- The run ``lane_faults`` overflows lane 3 within a few blocks of a marker
  to reach the deskew's flush. The overflow comes only at points set by the
  read pace, so the ramp and marker offsets were tuned in simulation. The
  run fails with "lane 3 overflow not next to its marker" if a change moves
  them.
- The bench's checker takes any JC in a frame that matches the input as
  decoded, while the design does not decode the JC in the frame after an
  OMFI jump. In ``short_multiframes`` the checker's Cm in force is wrong
  between the second and third boundaries, so that run reads it only after
  the landing.
- A stripe slip without a prompt loss of frame fails the bench's check of
  unmarked FAS words on the RTL, because the flywheel rightly holds the
  frame for five missing FAS. The runs force a prompt loss with lane
  markers instead.
- The bench checker's own check of the Cm stepping toward nominal
  (check_toward_nominal) never runs, because no run marks a tributary for
  it. The stepping is checked only through the phase words in the long
  bench's run ``landing``.
- In the bench the HO frame is declared at the third FAS after the lane
  streams start, not at the second as the frame tracker's rule states,
  even with 2,048 bytes of lead ahead of the first. The cause was not
  traced. Runs place their first JC three frames after the start to allow
  for it.

Surviving mutants
-----------------

The sign-off's mutant draw of the top on the twelve-run list (50c3f94,
runs/signoff.rst) leaves seven survivors. Five change no output, by the
reasoning below. The check's own proof of them did not end in the machine's
memory.

- In csf_slot_scan (port 6), the compare of a map entry against
  TRIBUTARIES with one input bit stuck differs only for an entry naming
  tributary 80 to 95. For such an entry the stage's sum of used slots is
  already 0, and the compare feeds nothing else.
- In csf_trib_tracker (port 0), the reset write of the FAS error entries
  (e_trib) goes to entry 3 instead of entry 11. Entry 11 then keeps its old
  value during reset and for one cycle after. It is read only where
  e_fas_bad[11] or e_fas_end[11] is set, and both are cleared in the same
  reset cycles. From the second cycle after reset the entry is written in
  every cycle.
- In csf_trib_tracker (port 0), a rephase cycle enables the write of
  tributary 29's LO error flag with its old value or the word's error,
  which overrides the clear, so the flag can stay set. The same cycle puts
  the tributary in the hunt state, the flag is read only outside that
  state, and both ways out of it (a found FAS and a resync) clear the flag.
- In csf_trib_tracker (port 3), the JC output registers are loaded in
  every cycle instead of after tx_frame_c. Their inputs change only in that
  cycle, so reloading them from unchanged inputs gives the same values.
- In csf_ring_node (port 0), the receive state holds ring_out_frame instead
  of assigning 0. The state is entered only from the branch that writes 0
  in the same cycle.

Two survivors are real. One stops the engine's revisit after port 3's near
flag, which rises only within 66 cycles of a boundary that comes about 93 us
after the previous one. Only the long bench's run ``landing`` reaches it,
and it is listed as an extra bench of the top, which a release does not
count. The other holds a clock gate's test pin low, which shows only while
scan_en is high. The bench runs the RTL with scan_en low, as the gate-level
runs of the stitched netlists must.

The engine's landing, drop, stepping and phase mutants, the partitions'
pending-update, drop and status-latch mutants and the frame tracker's second
rephase were caught first by the long bench alone. The run
``short_updates`` now reaches them in a short run: OMFI jumps in the input
cut the multiframes to three and five frames, so the engine's first updates
land about 15 us into the run.

csf_port's draw (signoff-4) left 18 of 30 and 10 of 20 survivors, mostly in
per-slot and per-tributary state, the LO frame hunters, the lane receiver's
lock count and the deskew's flush. The runs ``lane_faults``,
``tributary_state`` and ``slot_actions``, and additions to
``short_multiframes``, catch all but three. csf_port's bench of nine runs
catches 29 of 30 and 18 of 20, in the sign-off's mutant check and run one
mutant at a time against that draw alike. The three:

- The status pick takes one STAT byte a word, rotating over 16 byte lanes.
  A mutant that drops one of the 16 rotation steps loses about one STAT
  byte in 16, and the short runs check two or three STAT captures, so they
  catch it only by chance.
- A tributary's flag that its JC was generated in this multiframe, never
  set, shows only when the port generated the JC in a lost frame and then
  passed the incoming JC of that tributary in the same multiframe, after
  the flywheel took up an OMFI behind its own count. Which of the two JCs
  sets the Cm in force at the boundary is an open question of the
  specification (Known weaknesses), so no run checks it.
- The LO error flag without its reset changes no output: it is read only
  outside the hunt state, and the only way out of that state is a found
  FAS, which clears the flag in the same assignment.
