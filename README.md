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

naknek_csf routed (run route-8 of the top, commit e775278): the eight csf_port
copies in a row, the top column with the ten register files between u_port3
and u_port4, and the south strip with the bus pipeline and the clock trunk.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review findings with
their covers are in [doc/design_review.rst](doc/design_review.rst). Runs are
recorded in [runs/](runs/README.rst).

## Targets and results

Figures come from the runs in [runs/](runs/README.rst); each names the commit
it ran on. Nothing is signed off. The whole sign-off run of csf_port
(signoff-2) and the partial ones of the top are in runs/signoff.rst, and the
items below marked open stand in `signoff/pending`.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| throughput per port | 956 words in every 1,195-cycle frame | 956 (bench run workload) | sign-off bench, 5e445f8 | met in simulation |
| core_clk setup, 977.1 ps, SS, 5% OCV | slack >= 0 | csf_port -0.41 ps (core_rst_n into one lane buffer register, 1 of 61,809 endpoints); top +52.6 ps | signoff-2 (csf_port, route-5, 6c3d729); narrow run on route-7 | open at csf_port |
| hold, FF and SS, both modes | slack >= 0 | csf_port +3.5 ps; top +11.9 ps | signoff-2; narrow run on route-7 | met |
| csf_port size | about 26,000 cells; size bar 78,000 | 124,890 cells by the sign-off count | signoff-2 | open |
| naknek_csf size | about 12,000 cells and 10 SRAMs | passes the size check | signoff-2 (partial top run) | met |
| partition utilization | 58% | 55.4% | route-5, 8616e86 | open |
| outline | about 4:1 | 1,249.92 x 335.616 um, 3.72:1 | own floorplan check, route-5 | met |
| channels between partitions | at most 12 um | 10.08 um | own floorplan check, route-5 | met |
| SLVT share | at most 25% | csf_port 15.8%, top 7.6% | own floorplan check, route-5 | met |
| core_clk skew in csf_port | 50 ps (of the block's 100 ps) | 27.9 ps SS, 24.6 ps FF | own clocks check, route-5 | met in the partition; the block figure (flat) not measured |
| lane clock skew in csf_port | 80 ps | at most 11.8 ps | own clocks check, route-5 | met |
| core_clk insertion from the block pin | at most 595 ps | about 557 ps at SS to the latest register by the stage's measure | route-5 of the top | met by the stage's own measure; flat figure not measured |
| clock slew at registers | 60 ps at TT | csf_port 81.7 ps at two lockup latches; top passes | signoff-2; narrow run on route-7 | open at csf_port |
| Gray buses | 250 ps spread, 900 ps launch to capture | csf_port alone: spread at most 16.6 ps, delay at most 282.3 ps (SS) | own gray check, route-5 | met in the partition; the top's 64 buses flat not measured |
| latency, buffer read to output register | at most 10 cycles | 5 to 6 cycles on every port (monitor in the bench's workload run) | own check latency, RTL of e90e583 | met in simulation |
| deskew range | 4 blocks at +/-100 ppm | passes | switchover bench run deskew | met in simulation |
| hitless switchover, every action | into and out of AIS, OCI, LCK, LF, NOS | passes | switchover bench runs switch | met in simulation |
| coverage | 90% of lines and branches | top 95.8% lines, 91.7% branches; csf_port 97.5% and 93.7% | sign-off coverage check, 5e445f8 | met |
| mutants | 26 of 30, 14 of 20 control | 15 of 30, 12 of 20 on the bench of 0c493cb; not measured on the current bench | mutant check, 0c493cb | open |
| gate-level runs | every run passes from random and all-ones starts | top passes (8 of 8); csf_port: see runs/signoff.rst | narrow run on route-7; signoff-2 | open at csf_port |
| equivalence and RTL match | proved | csf_port equiv and lvs pass; top equiv and rtl pass | signoff-2 | met |
| DRC, LVS, IR drop | no violation; 1.5% per level | csf_port LVS passes, DRC in runs/signoff.rst; top not run; power and IR open at both levels | signoff-2 | open |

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
models (outside CI; it needs the Debian package rumur). `make misses` runs
the listed misses, runs that fail on the frozen RTL (doc/design_review.rst,
Weaknesses); it fails while they do.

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
of both levels at full size, the testbench (coverage above 90% of lines and
branches at both levels from the sign-off runs alone), long bench and
switchover bench, synthesis and equivalence of csf_port, and both levels
placed, clock-tree built, routed with no router violation and merged to GDS.
The lane hold budget between the levels is settled: csf_port pads its lane
inputs against its pin.

Open, with their figures above, in `signoff/pending` and in
[doc/design_review.rst](doc/design_review.rst): csf_port is about 4.8 times
its planned size (80 tributaries were kept, runs/first_synthesis.rst gives
why); csf_port misses setup by 0.41 ps on one port path and clock slew at two
lockup latches in its sign-off; the partition fills 55.4% of its core against
58%; the testbench catches too few mutants; power and IR drop have no figure
at either level; the top has no whole sign-off run that reached its verdict
(its DRC alone needs about three hours of the machine); flat timing over the
hierarchy and the top's Gray bus report have no figure.
