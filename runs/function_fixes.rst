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
