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

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review findings with
their covers are in [doc/design_review.rst](doc/design_review.rst). Runs are
recorded in [runs/](runs/README.rst).

## Targets and results

STATUS_TABLE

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

STATUS_TEXT
