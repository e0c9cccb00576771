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

naknek_csf routed (run route-13 of the top, commit dbb8aa1, drawn by flow/image.tcl): the eight csf_port
copies in a row, the top column with the ten register files between u_port3
and u_port4, and the south strip with the bus pipeline and the clock trunk.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review findings with
their covers are in [doc/design_review.rst](doc/design_review.rst). Runs are
recorded in [runs/](runs/README.rst).

## Targets and results

Figures come from the runs in [runs/](runs/README.rst); each names the commit
it ran on. Nothing is signed off. The whole sign-off runs of the top
(signoff-3) and of csf_port (signoff-4), the narrow ones and the project's
own checks are in runs/signoff.rst and the route records, and the items
below marked open stand in `signoff/pending`.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| throughput per port | 956 words in every 1,195-cycle frame | 956 (bench run workload) | signoff-3 goals and bench, 9172bdc | met in simulation |
| core_clk setup, 977.1 ps, SS, 5% OCV | slack >= 0 | csf_port +61.4 ps; top +46.7 ps (slack check, partitions by their views); flat over both levels +33.3 ps | narrow runs on csf_port route-7 (3d88fb9) and the top's route-13 (dbb8aa1); own flat check on route-13 | met |
| hold, FF and SS, functional mode | slack >= 0 | csf_port +4.2 ps at FF; top +35.4 ps; flat +5.5 ps at FF | as above | met |
| hold, shift mode, flat | slack >= 0 | +5.5 ps at FF, +18.0 ps at SS (-37.3 and -40.5 ps on route-10, before csf_port's crossing allowance) | own flat check on route-13, dbb8aa1 | met |
| csf_port size | about 26,000 cells; size bar 78,000 | 125,080 cells by the sign-off count | signoff-4; narrow run on route-7 | open |
| naknek_csf size | about 12,000 cells and 10 SRAMs | passes the size check | signoff-3 | met |
| partition utilization | 58% | 55.1% | own floorplan check, route-7, 3d88fb9 | open |
| outline | about 4:1 | 1,252.99 x 335.62 um, 3.73:1 | own floorplan check, route-13 | met |
| channels between partitions | at most 12 um | 10.03 um | own floorplan check, route-13 | met |
| SLVT share | at most 25% | csf_port 6.7%, top 4.1% | own floorplan check, route-7 and route-13 | met |
| core_clk skew | 50 ps in csf_port, 100 ps over the block | csf_port 22.0 ps SS, 20.4 ps FF (route-6); block 41.4 ps SS, 60.1 ps FF (route-13) | own clocks check, route-6 alone and route-13 flat | met |
| lane clock skew in csf_port | 80 ps | at most 9.3 ps | own clocks check, route-6 | met |
| insertion from the block pin | at most 595 ps | core_clk 557.4 ps at SS, lane clocks at most 325.6 ps | own clocks check, route-13 flat, dbb8aa1 | met |
| clock slew, skew and pulse checks of sign-off | the locked limits | csf_port passes (25 of 25); top passes (10 of 10) | narrow runs on csf_port route-7 and the top's route-13 | met |
| Gray buses | 250 ps spread, 900 ps launch to capture | all 64 buses flat: spread at most 29.5 ps, delay at most 456.1 ps (SS) | own gray check, route-13 flat; runs/gray_buses.rst | met |
| latency, buffer read to output register | at most 10 cycles | 6 cycles on every port | own latency check, RTL of e90e583 | met in simulation |
| deskew range | 4 blocks at +/-100 ppm | passes | switchover bench run deskew | met in simulation |
| hitless switchover, every action | into and out of AIS, OCI, LCK, LF, NOS | passes | switchover bench runs switch | met in simulation |
| coverage | 90% of lines and branches | both levels pass the coverage check (csf_port 9 of 9 items, top 11 of 11) | make bench-checks on 1c6bd58; signoff-3 | met |
| mutants | 26 of 30, 14 of 20 control | top 26 of 30, 16 of 20; csf_port 29 of 30, 18 of 20 (12 and 10 in signoff-4) | make mutants on fc43da2; csf_port's mutant check on 73df264; runs/signoff.rst | met |
| gate-level runs | every run passes from random and all-ones starts | top 16 of 16 on route-13 (8 of 8 on route-8); csf_port none ran (its nine runs take about 5.8 hours a start at gate level) | signoff-5 (top, route-13, eb209f3); signoff-3; signoff-4 | open at csf_port |
| equivalence, RTL match, LVS | proved, traced | equiv, rtl and lvs pass at both levels | narrow runs on csf_port route-7 and the top's route-13 | met |
| power and IR drop | measured; drop at most 1.5% | top 86.5 mW at TT, 1.15% drop (static); csf_port not measured, so the top's figures leave the partitions out | narrow run on the top's route-13, a348999, and signoff-5 (eb209f3) | met at the top without the partitions; open at csf_port |
| DRC | no violation | top passes (857 windows; 13 rule classes that stock blocks break too are not judged); csf_port passes (90 windows) | signoff-3 (top, route-8); signoff-5 read 546 of the 857 windows of route-13 with no verdict when the session ended; narrow run on csf_port route-7 | met at csf_port; the top's route-13 not judged |

## Using it

The test command, which CI runs from `.ci/run`:

    make test

It runs the sign-off command's lock, design, bench and coverage checks at
both levels, the mutant check of the top, the unit benches, the model's unit
tests, the switchover bench, csf_port from synthesis through placement with
its floorplan and scan check, the equivalence of that netlist with the RTL,
and the early sign-off of both levels. The mutant check's synthesis of the
top holds about 39 GB for a few minutes, so the test command needs a machine
of 48 GB with nothing large beside it. `make model` runs the two Murphi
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

The RTL is frozen at commit 3801823 (first frozen at e90e583; the later
fixes are listed in doc/plan.rst, RTL freeze). A later change to `rtl/` needs a reason
from a sign-off report, a review finding or a failing test, named in its
commit message.

## Status

Closed: the specification, review table, reference and Murphi models, the RTL
of both levels at full size, the testbench (coverage above 90% of lines and
branches at both levels from the sign-off runs alone), long bench and
switchover bench, synthesis and equivalence of csf_port, and both levels
placed, clock-tree built, routed with no router violation and merged to GDS.
The top's whole sign-off run (signoff-3, route-8) reached its verdict,
SIGNOFF FAIL: 27 checks pass, DRC and LVS among them; record failed for want
of runs/signoff.csv (now committed), and mutants and levels are open.
csf_port's first whole run to a verdict (signoff-4, route-6) ended SIGNOFF
FAIL: 21 checks pass, slack, clocks, DRC and LVS among them; mutants fails,
and gatesim, size, power and IR are open.

The committed flow builds csf_port route-7 and the top's route-13. csf_port's
shift constraints give every crossing's capture registers a hold allowance
for the top's separate clock roots, which closes the shift-mode hold flat
over both levels, and the top has an ECO stage that repairs setup and hold
again on the extracted routes. A narrow sign-off run of csf_port route-7
passed 18 checks, slack, clocks, DRC and LVS among them (size is open); the
top's route-13 passed every sign-off check that was run on it (all but DRC,
gatesim and those that need whole runs), and every own flat timing, clocks
and Gray check. Neither layout has had a
whole run yet. The mutant checks pass at both levels with the bench's new
runs (top 26 of 30 and 16 of 20, csf_port 29 of 30 and 18 of 20).

Open, with their figures above, in `signoff/pending` and in
[doc/design_review.rst](doc/design_review.rst): csf_port is about 4.8 times
its planned size (80 tributaries were kept, runs/first_synthesis.rst gives
why, although the sizing rule asks for 40); its gate-level runs, power and
IR drop have no figure (the gate-level runs take hours at this size), so the
top's power leaves the partitions out; the partition fills 55.1% of its
core against 58%; the bench's runs take 109 s together at csf_port and 74 s at
the top, against the 40 s meant; and a slot written into a running tributary
highest first is not tracked (`make misses`).
