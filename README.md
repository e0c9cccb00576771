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

naknek_csf routed (run route-21 of the top, commit d3f38d1, drawn by flow/image.tcl): the eight csf_port
copies in a row, the top column with the ten register files between u_port3
and u_port4, and the south strip with the bus pipeline and the clock trunk.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review findings with
their covers are in [doc/design_review.rst](doc/design_review.rst). Runs are
recorded in [runs/](runs/README.rst).

## Targets and results

Figures come from the runs in [runs/](runs/README.rst); each names the commit
it ran on. csf_port is signed off at its level: its whole sign-off run on
its final layout (route-12, RTL of 2e6c5a9) ended SIGNOFF PASS with its
current constraints (signoff-11, runs/signoff.rst, on fcae88e).
The top is not signed off: its whole run on its final layout (route-21,
commit d3f38d1) has not been made. Its levels check reads csf_port's run
from runs/csf_port.report.json and passes in a run of its own
(signoff-11). signoff-7 and signoff-8 are the narrow runs of both levels on
those layouts. No sign-off item is listed as pending: every check of the
top that has been run on route-21 passes.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| throughput per port | 956 words in every 1,195-cycle frame | 956 (bench run workload) | bench check, fee8008 | met in simulation |
| core_clk setup, 977.1 ps, SS, 5% OCV | slack >= 0 | csf_port +64.3 ps; top +79.7 ps | signoff-7 (csf_port route-12), signoff-8 (top route-21) | met in the narrow sign-off runs of both levels |
| hold, FF and SS, both modes | slack >= 0 | csf_port +5.0 ps; top +7.6 ps | signoff-7, signoff-8 | met in the narrow sign-off runs of both levels |
| csf_port size | 125,000 cells; size bar 187,500 | 129,700 cells by the sign-off count | signoff-7 | met |
| naknek_csf size | 24,000 cells and 10 SRAMs | 14,983 cells by the sign-off count | signoff-8 | met |
| partition utilization | 58% | 57.97% | signoff-7 placement figures, route-12 | met |
| die area | csf_port at most 42,100 um2, top at most 409,000 um2 | 41,744 um2 (139.536 x 299.16 um); 404,733 um2 (1,266.82 x 319.49 um) | signoff-7, signoff-8 | met |
| outline | about 4:1 | 1,266.82 x 319.49 um, 3.97:1 | signoff-8, route-21 | met |
| channels between partitions | at most 12 um | 10.03 um | own floorplan check, route-21 | met |
| SLVT share | at most 25% | csf_port 9.8%, top 5.8% | own floorplan check, route-12 and route-21 | met |
| core_clk skew | 50 ps in csf_port, 100 ps over the block | csf_port 23.5 ps SS, 17.7 ps FF; block 47.4 ps SS, 58.2 ps FF (flat) | own clocks check, route-12 and route-21, d3f38d1 | met |
| lane clock skew in csf_port | 80 ps | at most 11.0 ps | own clocks check, route-12 and route-21, d3f38d1 | met |
| insertion from the block pin | at most 595 ps | core_clk 581.5 ps at SS, 400.4 ps at FF; lane clocks at most 351.9 ps | own clocks check, route-12 and route-21, d3f38d1 | met |
| clock slew, skew and pulse checks of sign-off | the locked limits | csf_port passes (25 of 25); top passes (10 of 10) | signoff-7, signoff-8 | met |
| Gray buses | 250 ps spread, 900 ps launch to capture | all 64 buses flat at both corners: spread at most 60.1 ps, delay at most 526.8 ps (SS) | own gray check, route-21, d3f38d1 | met |
| latency, buffer read to output register | at most 10 cycles | 6 cycles on every port | own latency check, d3f38d1 | met in simulation |
| deskew range | 4 blocks at +/-100 ppm | passes | switchover bench run deskew, fee8008 | met in simulation |
| hitless switchover, every action | into and out of AIS, OCI, LCK, LF, NOS | passes, with entry on the first boundary allowed | switchover bench runs switch and whole_sweeps entry, fee8008 | met in simulation |
| resets in any order | lock, deskew and frame after any overlap of lane and core resets | passes (bench run reset_overlap, 64 port-trials) | bench extra list, fee8008 | met in simulation |
| coverage | 90% of lines and branches | top 98.4% / 96.5% by its own bench alone (route-21 list); csf_port 99.1% / 96.5% with the extra benches, its own bench alone 92.5% / 86.5% | bench check: top on the twelve-run list (runs/gate_level.rst), csf_port on fee8008 | met; csf_port's own bench misses the branch bar that binds at a release |
| mutants | 26 of 30, 14 of 20 control | top 26 of 30, 17 of 20, by its own bench alone (twelve-run list); csf_port 28 of 30, 19 of 20 with its extra bench, 33.3% and 35.0% by its own bench alone | signoff run --only mutants on 50c3f94 (top) and 0f05fe3 (csf_port), runs/signoff.rst | met at the top, with no margin in the whole draw; met at csf_port with the extra bench, which a release does not count |
| gate-level runs | every run passes from random and all-ones starts | top 24 of 24 on route-21 (twelve runs, both netlists); csf_port 4 of 4 on route-12 | runs/gate_level.rst, runs/signoff.rst | met |
| equivalence, RTL match, LVS | proved, traced | csf_port and top: equiv, rtl and lvs pass | signoff-7, signoff-8 | met |
| power and IR drop | measured; drop at most 1.5% | top 87.3 mW at TT, 1.15% drop (VDD) on route-21, the partitions counted at zero, since their timing views carry no power; csf_port 37.3 mW at TT (u_port0, port 0 alone configured), 0.29% drop (VDD) on route-12; about 386 mW for the block with all ports in traffic, an estimate (doc/integration.rst) | signoff-8 | met |
| DRC | no violation | csf_port passes (route-12); the top passes on route-21 (813 windows) | signoff-11 (csf_port), signoff-10 (top) | met |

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
of both levels at full size and frozen at 2e6c5a9 after the fixes that failing
tests and review findings called for (slot order, entry on the first boundary,
the status timing at a boundary; the elastic buffer's reset handshake and
pointers, the STAT byte and the CSF bit, DR-18 to DR-21), the testbench with
sign-off runs (twelve at the top, two short ones at csf_port, whose gate-level
model holds eight routed partitions) and the longer runs as extra benches (coverage above 90% of
lines and branches at both levels with both), the switchover bench, the pin
order files, the hand-off views (`make handoff`, runs/handoff.rst), and both
levels laid out on the committed flow: csf_port route-12 (57.97% of its core,
41,744 um2) and the top's route-21 (3.97:1, 404,733 um2), both with no router
violation. The layouts have no ECO script or metal patch of their own: the
top's ECO stage is part of the flow and reruns with it.

signoff-7 and signoff-8 ran every layout and timing check of both levels.
csf_port route-12 passed all 20 (slack, clocks, electrical, DRC, LVS,
equivalence and rtl among them, setup +64.3 ps and hold +5.0 ps). The top's
route-21 passed 19 in one run (setup +79.7 ps and hold +7.6 ps) and DRC on 813
windows in another; its sdc check passed every item of the SDC, ring_in's
window among them, and failed only on the pending row naknek_csf:sdc, which
the run found nothing under and which is removed. The top's SDC now counts
ring_in from u_port0's ring_clk pin (d3f38d1), which mended route-20's sdc
failure. The own
checks (`make own-checks`) passed on route-21, 641 items: flat timing of both
modes at both corners (core_clk setup +57.2 ps at SS, hold +6.4 ps at FF, the
same inside every partition), clocks, Gray buses, floorplan, latency, the scan
shift of every chain and the four-state run on the final netlists. The test
command's parts passed in a clean clone of fee8008 (runs/signoff.rst), the
top's mutant check among them (26 of 30, 17 of 20, 48 minutes).

Open, with their figures above and in
[doc/design_review.rst](doc/design_review.rst):

- No whole sign-off run of the top has been made on route-21 (about three
  hours with the machine to itself), so the top is not signed off. Its goals,
  faults and rebuilt checks have not been run on route-21; its levels check
  passes in a run of its own, its gate-level, power, IR and DRC checks ran
  on their own (runs/signoff.rst, signoff-8 and signoff-10), and csf_port's
  whole run on route-12 passed (signoff-11). The top's power
  counts the partitions at zero until its whole run counts each copy with
  csf_port's own run.
- The top's mutant check rests on simulation alone: its equivalence proofs
  need more memory than the machine's 48 GB leaves them (runs/signoff.rst),
  and the whole draw passes with no margin.
- csf_port's own bench reaches 86.5% of branches and catches 10 of 30 and 7
  of 20 mutants, below the 90% and the 26 and 14 that bind at a release,
  where the extra benches do not count. Its two short runs are what the
  gate-level check can afford with eight routed partitions in the model.
- The top's mutant draw passes by its own bench alone (26 of 30, 17 of 20
  on the twelve-run list), but with no margin in the whole draw. Of the
  seven survivors, five change no output by the reasoning in
  doc/design_review.rst (Surviving mutants; the check's own proofs did not
  end in the machine's memory); the engine's near flag after port 3 fails
  only the long bench's landing run (a simulation of that run on the
  mutant), now an extra bench of the top, which a release does not count,
  and the mutant check has not been run with it; a
  clock gate's test enable shows only with scan_en high, which no bench
  run drives.
- The layout stages read one SPEF for all scenes and read the top's hold up
  to 18.7 ps above the sign-off on trunk-long paths (route-18); the ECO stage
  covers it with a 30 ps margin and 2,659 hold buffers rather than by matching
  the sign-off's timing (route-21: stage +28.95 ps, sign-off +7.6 ps).
