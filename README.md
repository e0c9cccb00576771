# Naknek-CSF

Naknek-CSF is the egress consequent-action and replacement-signal block for
eight ODU4 ports of an OTN switch chip. Each port takes its HO ODU4 from four
64B/66B fabric lanes, deskews them, finds the HO frame, tracks every LO ODUk
tributary and its GMP Cm, and replaces a failed, open or locked tributary with
ODUk-AIS, -OCI or -LCK, or a client-mapped one with local-fault blocks or NOS
ordered sets with CSF set, switching hitlessly on tributary multiframe
boundaries. A consequent-action engine at the top integrates every channel's
status in ten SRAMs and steers the eight port partitions. The block is built
in ASAP7 at 1.0234 GHz: eight hardened copies of `csf_port` and the top
`naknek_csf`.

![naknek_csf routed](runs/naknek_csf_routed.png)

naknek_csf routed (run route-1 of the top, commit e90e583): the eight csf_port
copies in a row, the top column with the ten register files between u_port3
and u_port4, and the south strip with the bus pipeline and the clock trunk.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review findings with
their covers are in [doc/design_review.rst](doc/design_review.rst). Runs are
recorded in [runs/](runs/README.rst).

## Targets and results

Figures come from the runs in [runs/](runs/README.rst); each names the commit
it ran on. Nothing is signed off: the whole sign-off runs of both levels
(signoff-1) were stopped before their verdicts, with the checks that had
ended and their failures in runs/signoff.rst, and the items below marked
open stand in `signoff/pending`.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| throughput per port | 956 words in every 1,195-cycle frame | 956 (bench run workload) | sign-off bench, e90e583 | met in simulation |
| core_clk setup, 977.1 ps, SS, 5% OCV | slack >= 0 | csf_port +8.81 ps, top +76.89 ps (routed, extracted, stage figures) | route-4, route-1, e90e583 | met at the flow; sign-off figures in runs/signoff.rst |
| hold, FF (and SS) | slack >= 0 | csf_port +2.19 ps; top -153.90 ps SS, -108.65 ps FF on the lane data into the partitions, -86.81 ps in shift mode | route-4, route-1, e90e583 | open (top lane budget) |
| csf_port size | about 26,000 cells; size bar 78,000 | 125,147 cells at synthesis, 124,890 by the sign-off count | synthesis and signoff-1, e90e583 | open |
| naknek_csf size | about 12,000 cells and 10 SRAMs | passes the size check | signoff-1, e90e583 | met |
| partition utilization | 58% | 55% routed (52.6% placed) | route-4, e90e583 | open |
| outline | about 4:1 | 1,249.92 x 335.616 um, 3.72:1 | place-4, e90e583 | met |
| channels between partitions | at most 12 um | 10.08 um | place-4, e90e583 | met |
| SLVT share | at most 25% | csf_port 5.8% at synthesis | synthesis, e90e583 | met at synthesis; routed figure not measured |
| core_clk skew in csf_port | 50 ps (of the block's 100 ps) | 24.8 ps SS, 22.1 ps FF | route-4, e90e583 | met in the partition; the block figure (flat) not measured |
| lane clock skew in csf_port | 80 ps | at most 8.8 ps | route-4, e90e583 | met |
| core_clk insertion from the block pin | at most 595 ps | about 563 ps at SS to the latest register (trunk 309 ps plus the partition's view) | route-1, e90e583 | met by the stage's own measure; flat figure not measured |
| Gray buses | 250 ps spread, 900 ps launch to capture | not measured on the routed layout | | open |
| latency, buffer read to output register | at most 10 cycles | 5 to 6 cycles on every port (monitor in the bench's workload run) | own check latency, RTL of e90e583 | met in simulation |
| deskew range | 4 blocks at +/-100 ppm | passes | switchover bench run deskew, e90e583 | met in simulation |
| hitless switchover, every action | into and out of AIS, OCI, LCK, LF, NOS | passes | switchover bench runs switch, e90e583 | met in simulation |
| coverage | 90% of lines and branches | sign-off runs: lines 91.0%, branches 84.0% at the top; 98.1% and 94.9% with the long bench, kept out of sign-off because it made the mutant check take 2.4 h | sign-off coverage, e90e583 | open |
| mutants | 26 of 30, 14 of 20 control | 15 of 30, 12 of 20 on the bench of 0c493cb; not measured on the current benches | mutant check, 0c493cb | open |
| equivalence, csf_port netlist to RTL | proved | proved (exit 0) | e90e583 | met |
| DRC, LVS, IR drop | no violation; 1.5% per level | csf_port LVS passes; DRC and IR in runs/signoff.rst | signoff-1, e90e583 | open |

## Using it

The test command, which CI runs from `.ci/run`:

    make test

It runs the sign-off command's lock, design, bench and coverage checks at
both levels, the mutant check of the top, the unit benches, the model's unit
tests, the switchover bench, csf_port from synthesis through placement with
its floorplan and scan check, the equivalence of that netlist with the RTL,
and the early sign-off of both levels. `make model` runs the two Murphi
models (outside CI; it needs the Debian package rumur).

`make signoff` rebuilds both levels from a clean checkout to GDS
(`make csf_port-finish`, then `make naknek_csf-finish`), runs the whole
sign-off of each level one after the other, and then the project's own
checks in `checks/` (`make own-checks`: flat timing, skew and insertion
delay, the Gray bus report, floorplan figures, latency, the scan shift and
four-state runs on the final netlists). A whole run of csf_port needs about
45 GB of memory. `make checks-faults` shows each own check failing on a bad
input.

The project needs the installed `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS counts as signed off. It also needs the
synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), with the versions and the step each
runs, OpenROAD (pictures), KLayout's Python module (GDS merge), Verilator 5
and Python 3.11. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## RTL freeze

The RTL is frozen at commit e90e583. A later change to `rtl/` needs a reason
from a sign-off report, a review finding or a failing test, named in its
commit message.

## Status

Closed: the specification, review table, reference and Murphi models, the RTL
of both levels at full size, the testbench, long bench and switchover bench
(all runs pass, coverage above 90% at both levels), synthesis and equivalence
of csf_port, and both levels placed, clock-tree built, routed with no router
violation and merged to GDS.

Open, with their figures above, in `signoff/pending` and in
[doc/design_review.rst](doc/design_review.rst): csf_port is about 4.8 times
its planned size (80 tributaries were kept, runs/first_synthesis.rst gives
why); the top misses hold on the lane data into the partitions, because the
top's lane budget does not include the partition's own lane tree; the
partition fills 55% of its core against 58%; the testbench catches too few
mutants; the whole sign-off runs are not clean (runs/signoff.rst); flat
timing, the flat skew figures and the Gray bus report have not been run on
the routed layouts.
