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

![csf_port placed](runs/csf_port_placed.png)

csf_port after global placement and scan stitching (run place-1, commit 288433d).
The grey mass is the standard cells, the magenta pins on the north edge the
four lanes, and the south edge holds the framer, bus and core_clk pins.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review findings with
their covers are in [doc/design_review.rst](doc/design_review.rst). Runs are
recorded in [runs/](runs/README.rst).

## Targets and results

Figures come from the runs in [runs/](runs/README.rst); each names the commit
it ran on. Nothing is signed off: there is no clock tree, routing or GDS yet,
and the whole sign-off has not been run.

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| throughput per port | 956 words in every 1,195-cycle frame | 956 (bench run workload) | sign-off bench, 0c493cb | met in simulation |
| core_clk, 977.1 ps, slow corner, 5% OCV | slack >= 0; at placement within 5% (-49 ps) | csf_port -45.86 ps, top +79.55 ps (placed and repaired, ideal clocks) | place-3, 623b351 | within 5% at placement; open for sign-off |
| csf_port size | about 26,000 cells; size bar 78,000 | 124,389 cells at 80 tributaries | synth-3, d6862ed | open |
| naknek_csf size | about 12,000 cells and 10 SRAMs | 8,317 cells and 10 SRAMs | synthesis, 873210d | met at synthesis |
| partition utilization | 58% | 52.7% placed; 58.3% expected after tree and repair | place-1, 288433d | open until routed |
| outline | about 4:1 | 2,750 x 164 um, 16.7:1 | place-2, 873210d | open (partition size) |
| channels between partitions | at most 12 um | 10.18 um | place-2, 873210d | met at placement |
| SLVT share | at most 25% | csf_port 6.5%, top 1.6% | synthesis, 873210d | met at synthesis |
| deskew range | 4 blocks at +/-100 ppm | passes | switchover bench run deskew, 90ee51c | met in simulation |
| hitless switchover, every action | into and out of AIS, OCI, LCK, LF, NOS | passes | switchover bench runs switch, 90ee51c | met in simulation |
| mutants | 85% of 30, 70% of 20 control | 15 of 30, 12 of 20 | mutant check, 0c493cb | open |
| equivalence, csf_port netlist to RTL | proved | proved (exit 0) | 873210d | met |
| latency, buffer read to output register | at most 10 cycles | 8 cycles by the RTL's register count | 00f53b5 | not measured |
| skew, insertion, Gray buses, IR drop, DRC, LVS | as the specification's limits | not built | | open |

## Using it

The test command, which CI runs from `.ci/run`:

    make test

It runs the sign-off command's lock, design and bench checks at both levels,
the unit benches, the model's unit tests, the switchover bench, csf_port from
synthesis through global placement with its floorplan and scan check, the
equivalence of that netlist with the RTL, and the early sign-off of both
levels. `make model` runs the two Murphi models (outside CI; it needs the
Debian package rumur). `make synth`, `make csf_port` and `make naknek_csf`
build the netlists and the placed databases under `build/`.

The project needs the installed `signoff` command, which is its sign-off:
only its verdict SIGNOFF PASS counts as signed off. It also needs the
synthesis, place-and-route, simulation and equivalence tools described in
[tools/README.rst](tools/README.rst), with the versions and the step each
runs, OpenROAD (pictures), Verilator 5 and Python 3.11. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7`.

## Status

Closed: the specification and review table, the reference model and Murphi
models, the RTL of both levels at full size, the testbench and switchover
bench (all runs pass), synthesis, equivalence of csf_port, and both levels
placed on their floorplans with scan chains stitched.

Open, with their figures above and in `signoff/pending` and
[doc/design_review.rst](doc/design_review.rst): the partition is about 4.6
times its planned size, which also stretches the top's outline to 16.7:1;
placed timing is within 5% of the core period but not met (csf_port -45.86
ps); the testbench catches too few mutants (its four runs now take 40 to 46 s in the
sign-off bench check); coverage, clock trees, routing, GDS and the whole sign-off are not run.
TRIBUTARIES stays 80 (see runs/first_synthesis.rst).
