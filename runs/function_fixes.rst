Function fixes after freeze
===========================

Three known weaknesses were errors, and commit 3801823 fixes them in the RTL
and the reference model. Each fix names the run that failed on the RTL of
e90e583.

Slots written highest first. Each slot kept its own copy of its tributary's
LO position, and a slot that joined a tributary whose Cm was known started
from a stale copy. The switchover run with highest-first slots failed::

    LO frame not found on every port

The tracker now restarts every slot of a multi-slot tributary whose slot
count changed, from position 0 in one pass, once the slot scan has been quiet
for 128 cycles, and hunts its LO frame again.

Entry on the first boundary. The engine acted only on a sweep visit between a
tributary's JC and the near window (about 530 cycles against a 640-cycle
sweep), with two watch entries per port for the rest. In the new switchover
run whole_sweeps entry (1,920-cycle multiframes, three sweeps), channels 417,
474 and 531, whose JC came in frame 12, landed one multiframe late. The engine
now holds a flag for each of the 640 channels and revisits the held channels
ahead of the near window, at 20 cycles plus one for each held channel. The
switchover run near then failed on port 5: the partition's status showed the
new multiframe count two cycles before its other fields, and a sweep visit
right after the boundary sent a second switch-back. status_mf_count and
status_near now change in the cycle of the latched position.

The model's JC with a CRC error. The reference model let such a JC set
next_seen, where the plan and the RTL leave it low. The model now leaves
next_seen and the announced Cm unchanged for a JC with a CRC error or with
II and DI both set.

.. list-table:: runs on the frozen RTL of e90e583 and on 3801823
   :header-rows: 1

   * - run
     - e90e583 (old model)
     - 3801823 (new model)
   * - switchover switch round 0, highest-first slots
     - fails: LO frame not found on every port
     - passes
   * - switchover whole_sweeps entry
     - fails: channels 417, 474, 531 land one multiframe late
     - passes
   * - bench slot_order
     - fails: LO frame not declared on ports 0 and 2
     - passes
   * - model unit tests (make model-unit)
     - the two JC tests with a spoiled JC fail
     - 71 pass
   * - switchover, all seven runs
     - not run
     - pass, 3 minutes 36 seconds
   * - sign-off bench, top and csf_port
     - not run
     - pass (top 39 of 39 items, csf_port 10 of 10)

The synthesis estimate grew from 125,240 to 129,245 cells in csf_port and from
10,722 to 15,001 in the top, whose engine holds the 640 flags and their pick
logic. Equivalence, mutants and coverage on the new RTL are in
runs/signoff.rst.

Not run: the Murphi models were not rerun on the new engine rule.

Elastic buffer resets, STAT and CSF (2e6c5a9)
---------------------------------------------

A lane reset that overlaps a short core reset. The read side raised its clear
flag only while in reset, and the write side saw it two lane cycles (about
five core cycles) later. After a core reset of four or five cycles the write
pointer was cleared once the read side had already left reset holding the old
pointer, so the write side's occupancy ran 32 - N entries above the read
side's. The new run reset_overlap on the RTL of 85e0f44::

    BENCH FAIL: trial 0, core reset of 4 cycles: port 0 lane 0 released 1 cycles after it: state 00f, alarms 0010, not deskewed 16 blocks after the marker, not in frame two frames after that

The write side now echoes the request through its own synchronizer, and the
read side follows the write pointer until the echo has come and gone and it
has kept within three entries of the pointer for 15 cycles.

Gray steps in reset. On the first cycle of a core reset the read pointer
loaded the synchronized write pointer, several bits in one edge, and the write
pointer's clear moved all its bits at once. The lane path unit bench's new
check on the old RTL::

    core reset: lane 0 read_gray moves from 01001 to 10100 in one edge

In reset the read pointer now steps one count a cycle (or, when found ahead
of the write pointer, takes its bits one an edge, lowest first), and the
clear takes the write pointer to zero one bit an edge.

STAT and PSI[2]. STAT was taken from LO position 3,826 (the PM & TCM byte)
and the client replacement's PSI[2] was 0x02. STAT now comes from position
7,659 (the PM byte's third byte) and PSI[2] is 0x80. The benches' LO sources
carry different values in the two bytes.

.. list-table:: runs on the RTL of 85e0f44 and of 2e6c5a9 (tests of ef21812)
   :header-rows: 1

   * - run
     - 85e0f44
     - 2e6c5a9
   * - bench reset_overlap (8 trials)
     - fails in 61 of 64 port-trials
     - passes, 81 us simulated, about 30 s
   * - bench client_psi
     - fails: PSI[2] reads 02 at LO MFAS 2
     - passes
   * - bench workload and tributary_state
     - fail: STAT 2 where 5 is expected
     - pass
   * - lane path unit bench (four variants)
     - fails: multi-bit Gray steps, no alignment after overlap steps
     - passes, 17 s
   * - port unit bench
     - fails: STAT in status, PSI[2] byte
     - passes
   * - sign-off bench list, extra list, long bench, switchover, unit benches, model tests
     - not run
     - pass

csf_port's synthesis estimate is 129,700 cells (129,245 before). The layout
and sign-off figures of the new RTL are in runs/csf_port_route.rst and
runs/signoff.rst.
