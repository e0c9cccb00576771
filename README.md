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
it ran on. Nothing is signed off yet: neither level has had a whole sign-off
run on its final layout (csf_port route-11 and the top's route-17, commit
e2dbb89, with the RTL frozen at 3801823). signoff-6 is the narrow run of
csf_port route-11 and the top's DRC on route-17; the items marked open stand
in `signoff/pending`.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| throughput per port | 956 words in every 1,195-cycle frame | 956 (bench run workload) | bench check, 7c6b758 | met in simulation |
| core_clk setup, 977.1 ps, SS, 5% OCV | slack >= 0 | csf_port +44.6 ps (sign-off); top +34.48 ps (layout stage) | signoff-6 on csf_port route-11; route-17, e2dbb89 | met at csf_port; the top's sign-off timing not run on route-17 |
| hold, FF and SS, both modes | slack >= 0 | csf_port +0.8 ps (sign-off); top +11.27 ps (layout stage) | as above | met at csf_port; the top's sign-off timing not run on route-17 |
| csf_port size | 125,000 cells; size bar 187,500 | 129,240 cells by the sign-off count | signoff-6 | met |
| naknek_csf size | 24,000 cells and 10 SRAMs | 14,983 cells by the sign-off count | narrow size check on route-17's netlist, e2dbb89 | met |
| partition utilization | 58% | 57.9% | own floorplan check, route-11 | met |
| die area | csf_port at most 42,100 um2, top at most 409,000 um2 | 41,614 um2 (139.104 x 299.16 um); 403,751 um2 | route-11 and route-17; runs/outline.rst | met |
| outline | about 4:1 | 1,263.74 x 319.49 um, 3.96:1 | own floorplan check, route-17 | met |
| channels between partitions | at most 12 um | 10.08 um | own floorplan check, route-17 | met |
| SLVT share | at most 25% | csf_port 8.1%, top 18.4% | own floorplan check, route-11 and route-17 | met |
| core_clk skew | 50 ps in csf_port, 100 ps over the block | csf_port 31.0 ps SS, 23.5 ps FF (route-11); block 48.7 ps SS, 55.9 ps FF (route-17 flat) | own clocks check, e2dbb89 | met |
| lane clock skew in csf_port | 80 ps | at most 8.6 ps | own clocks check, route-11 | met |
| insertion from the block pin | at most 595 ps | core_clk 564.0 ps at SS, 381.2 ps at FF; lane clocks at most 327.3 ps | own clocks check, route-17 flat, e2dbb89 | met |
| clock slew, skew and pulse checks of sign-off | the locked limits | csf_port passes (25 of 25) | signoff-6 | met at csf_port |
| Gray buses | 250 ps spread, 900 ps launch to capture | all 64 buses flat at both corners: spread at most 56.0 ps, delay at most 480.9 ps (SS) | own gray check, route-17, e2dbb89 | met |
| latency, buffer read to output register | at most 10 cycles | 6 cycles on every port | own latency check, RTL of e90e583 | met in simulation |
| deskew range | 4 blocks at +/-100 ppm | passes | switchover bench run deskew, 5dd5e7e | met in simulation |
| hitless switchover, every action | into and out of AIS, OCI, LCK, LF, NOS | passes, with entry on the first boundary allowed | switchover bench runs switch and whole_sweeps entry, 5dd5e7e | met in simulation |
| coverage | 90% of lines and branches | top 98.4% / 96.1%, csf_port 99.1% / 96.1% with the extra benches; csf_port's own bench alone 92.5% / 86.4% | bench check, 7c6b758 | met; csf_port's own bench misses the branch bar that binds at a release |
| mutants | 26 of 30, 14 of 20 control | top 26 of 30, 17 of 20; csf_port not run on 3801823 | make mutants on 42cf5f1; runs/signoff.rst | met at the top, with no margin; open at csf_port |
| gate-level runs | every run passes from random and all-ones starts | top 16 of 16 on route-13; csf_port none on a final netlist | signoff-5 (top, route-13) | open at csf_port |
| equivalence, RTL match, LVS | proved, traced | csf_port equiv, rtl and lvs pass | signoff-6 | met at csf_port; not run on the top's route-17 |
| power and IR drop | measured; drop at most 1.5% | top 86.5 mW at TT, 1.15% drop on route-13, without the partitions; csf_port not measured | signoff-5 | open |
| DRC | no violation | csf_port passes (route-11); the top, see runs/signoff.rst | signoff-6 | met at csf_port |

## Using it

The test command, which CI runs from `.ci/run`:

    make test

It runs the sign-off command's lock, design, bench and coverage checks at
both levels, the mutant check of the top, the unit benches, the model's unit
tests, the switchover bench, csf_port from synthesis through placement with
its floorplan and scan check, the equivalence of its placed and stitched
netlist with the RTL, and the early sign-off of both levels. In a clean clone
of fee8008 the parts took 70 minutes, 48 of them the mutant check. The mutant check of the top runs two
synthesis processes of over 21 GB each side by side, so the test command
needs a machine of 48 GB with nothing large beside it; on such a machine the
kernel ends one of them and the check's count rests on simulation
(runs/signoff.rst). `make model` runs the two Murphi
models (outside CI; it needs the Debian package rumur).

`make handoff` collects the GDS, LEF, netlist, timing views, SPEF and SDC
of both levels from the finished layouts, with a manifest
(doc/integration.rst, Hand-off views).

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

The RTL is frozen at commit 2e6c5a9 (first frozen at e90e583; the later
fixes, 3801823 and 2e6c5a9, are listed in doc/plan.rst, RTL freeze). A later change to `rtl/` needs a reason
from a sign-off report, a review finding or a failing test, named in its
commit message.

## Status

Closed: the specification, review table, reference and Murphi models, the RTL
of both levels at full size and frozen at 3801823 after three fixes that
failing tests called for (slot order, entry on the first boundary, the status
timing at a boundary), the testbench with short sign-off runs and the long runs
as extra benches (coverage above 90% of lines and branches at both levels with
both), the switchover bench, the pin order files, the hand-off views
(`make handoff`, runs/handoff.rst), and both levels laid out on the committed
flow: csf_port route-11 (57.9% of its core, 41,614 um2) and the top's route-17
(3.96:1, 403,751 um2), both with no router violation, and with 45,203 hold
cells over the block where the earlier repair placed 73,278
(runs/hold_buffers.rst).

csf_port route-11 passed every layout and timing check of the sign-off in a
narrow run (signoff-6): slack, clocks, electrical, DRC, LVS, equivalence and
rtl among them, with setup +44.6 ps and hold +0.8 ps.

Open, with their figures above, in `signoff/pending` and in
[doc/design_review.rst](doc/design_review.rst):

- No whole sign-off run has been made on route-11 or route-17, so levels,
  record, goals and the top's sign-off timing, DRC and LVS on route-17 are
  open. The top's DRC on route-17 was started twice and ended for memory
  beside other runs.
- csf_port has no gate-level, power or IR figure. Its gate-level runs are now
  short enough (runs/gate_level.rst: two runs, about 7 minutes a start with
  eight routed copies) but were not run on route-11.
- The flat timing check was not run on route-17 (its clocks and Gray checks
  pass).
- The top's mutant check rests on simulation alone: its equivalence proofs
  need more memory than the machine's 48 GB leaves them (see runs/signoff.rst).
- csf_port's own bench reaches 86.4% of branches, below the 90% that binds at
  a release, where the extra benches do not count.
