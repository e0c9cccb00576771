Runs
====

One row for each run that decided something. Figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainties. WNS and
TNS at placement are with ideal clocks, and before timing repair up to place-2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - synth-1
     - 00f53b5
     - csf_port
     - synthesis
     - +7 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 142,868 cells, 20,639 um2
     - first_synthesis.rst
   * - synth-2
     - e02ed30
     - csf_port
     - synthesis
     - 0 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 119,370 cells
     - first_synthesis.rst
   * - synth-3
     - d6862ed
     - csf_port
     - synthesis
     - +4 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 124,389 cells
     - first_synthesis.rst
   * - place-1
     - 288433d
     - csf_port
     - global placement, scan stitched
     - -922 (scan hops), -42.75 without them
     - -4.86
     - not run
     - not run
     - not run
     - 324.9 x 144 um, 52.7% placed
     - placement.rst
   * - place-2
     - 873210d
     - csf_port
     - global placement, scan stitched
     - -194.03
     - -25.08
     - -6.69 (lane inputs, no tree)
     - not run
     - not run
     - 58.3% expected after tree and repair
     - placement.rst
   * - place-2
     - 873210d
     - naknek_csf
     - global placement, scan stitched
     - -273.95
     - -12.02
     - -6.36
     - not run
     - not run
     - 2,750 x 164 um, 16.7:1
     - placement.rst
   * - place-3
     - 623b351
     - csf_port
     - placement with timing repair, scan stitched
     - -45.86
     - -1.82
     - +20.35 (no tree)
     - not run
     - not run
     - 21,639 um2, 52.5% placed
     - placement.rst
   * - place-3
     - 623b351
     - naknek_csf
     - placement with timing repair, scan stitched
     - +79.55
     - 0
     - +48.29 (no tree)
     - not run
     - not run
     - 2,750 x 164 um, 16.7:1
     - placement.rst
   * - place-4
     - e90e583
     - csf_port
     - placement with timing repair, scan stitched
     - -32.32
     - -2.97
     - +9.06 (no tree)
     - not run
     - not run
     - 137.376 x 315.36 um, 52.6% placed
     - placement.rst
   * - place-4
     - e90e583
     - naknek_csf
     - placement with timing repair, scan stitched
     - +96.91
     - 0
     - +38.40 (no tree)
     - not run
     - not run
     - 1,249.92 x 335.616 um, 3.72:1
     - placement.rst
   * - route-4
     - e90e583
     - csf_port
     - routed, GDS, views
     - +8.81
     - 0
     - +2.19 (FF)
     - 5 edges at capacity, none over
     - 0
     - 23,210 um2, 55%
     - csf_port_route.rst
   * - route-1
     - e90e583
     - naknek_csf
     - routed, GDS
     - +76.89
     - 0
     - -153.90 (SS), -108.65 (FF)
     - 24 edges at capacity, none over
     - 0
     - 353,256 um2, 85% of the core
     - naknek_csf_route.rst
   * - signoff-1
     - e90e583
     - csf_port
     - whole sign-off, not finished (gatesim)
     - +6.0 (func SS)
     - 0
     - +4.8 (func FF)
     - see route-4
     - lvs passes; drc not finished
     - 124,890 cells (size fails)
     - signoff.rst
   * - signoff-1
     - e90e583
     - naknek_csf
     - whole sign-off, not finished
     - +107.1 (func SS)
     - 0
     - -150.5 (func SS)
     - see route-1
     - not finished
     - size passes
     - signoff.rst
   * - route-5
     - 8616e86
     - csf_port
     - routed, GDS, views
     - +6.67
     - 0
     - +3.38 (FF, lane inputs against the pin)
     - 6 edges at capacity after repair
     - 0
     - 23,474 um2, 55.4%
     - csf_port_route.rst
   * - route-2
     - 8616e86
     - naknek_csf
     - routed, GDS
     - +41.80
     - 0
     - -3.13 (FF, ring_clk)
     - not recorded
     - 0
     - not recorded
     - naknek_csf_route.rst
   * - route-3
     - bc72957
     - naknek_csf
     - routed, GDS, narrow sign-off
     - +44.25
     - 0
     - +0.92 (FF); sign-off -3.55
     - not recorded
     - 0
     - not recorded
     - naknek_csf_route.rst
   * - route-4
     - e25f30b
     - naknek_csf
     - routed, GDS, narrow sign-off
     - +13.90
     - 0
     - +4.70 (FF); sign-off -4.95
     - not recorded
     - 0
     - not recorded
     - naknek_csf_route.rst
   * - route-5
     - 4701b8e
     - naknek_csf
     - routed, GDS, narrow sign-off
     - +36.67; sign-off +53.7
     - 0
     - +5.36 (FF); sign-off +1.3
     - 22 edges at or over capacity after repair
     - 0
     - 352,639 um2, 84% of the core
     - naknek_csf_route.rst
   * - route-6
     - 1e6c74d
     - naknek_csf
     - routed, GDS
     - +45.66
     - 0
     - +2.86 (FF); -0.67 into a register file in the stage report
     - not recorded
     - 0
     - not recorded
     - naknek_csf_route.rst
   * - route-7
     - d8c4a10
     - naknek_csf
     - routed, GDS, narrow sign-off
     - +39.60; sign-off +52.6
     - 0
     - +16.54 (FF); sign-off +11.9
     - not recorded
     - 0
     - not recorded
     - naknek_csf_route.rst
   * - route-6
     - e775278
     - csf_port
     - routed, GDS, views, narrow sign-off
     - +43.04
     - 0
     - +5.79 (FF)
     - 5 edges over the adjusted capacity, all with free tracks
     - 0
     - 23,261 um2, 55%
     - csf_port_route.rst
   * - route-8
     - e775278
     - naknek_csf
     - routed, GDS, whole sign-off
     - +45.18
     - 0
     - +16.75 (FF)
     - 293 edges over the adjusted capacity, all with free tracks
     - 0
     - 354,060 um2, 85% of the core
     - naknek_csf_route.rst
   * - route-9
     - 9f77297
     - naknek_csf
     - routed, GDS, narrow sign-off, own flat checks in shift mode
     - +52.71
     - 0
     - +17.03 (FF); flat shift mode -37.2 (FF)
     - not recorded
     - 0
     - not recorded
     - naknek_csf_route.rst
   * - route-10
     - 8de6108
     - naknek_csf
     - routed, GDS, own flat checks, narrow sign-off (hold -0.8 ps at FF)
     - +43.79
     - 0
     - +18.53 (FF); flat shift mode -37.3 (FF)
     - not recorded
     - 0
     - not recorded
     - naknek_csf_route.rst
   * - route-11
     - 6f5983b
     - naknek_csf
     - routed, GDS, narrow sign-off
     - +53.25
     - 0
     - +29.38 (FF); sign-off +20.8 (FF)
     - not recorded
     - 0
     - 354,247 um2, 85% of the core
     - naknek_csf_route.rst
   * - route-7
     - 3d88fb9
     - csf_port
     - routed, GDS, narrow sign-off (18 checks pass, DRC and LVS among them)
     - +48.52; sign-off +61.4
     - 0
     - +5.50 (FF); sign-off +4.2 (FF)
     - 3 gcell edges at capacity after repair
     - 0
     - 23,394 um2, 55% of the core
     - csf_port_route.rst
   * - route-12
     - 3d88fb9
     - naknek_csf
     - routed, GDS, narrow sign-off (slack fails), own flat shift check
     - -5.28; sign-off +23.7
     - -0.005
     - +24.62 (FF); sign-off -5.6 (FF)
     - not recorded
     - 0
     - 354,358 um2, 85% of the core
     - naknek_csf_route.rst
   * - route-13
     - dbb8aa1
     - naknek_csf
     - ECO stage, GDS, narrow sign-off, own flat checks
     - +33.32; sign-off +46.7
     - 0
     - +39.99 (FF); sign-off +35.4 (FF)
     - not recorded
     - 0
     - 354,886 um2, 85% of the core
     - naknek_csf_route.rst
   * - route-8
     - 2acfba2
     - csf_port
     - routed, GDS, own floorplan check
     - +38.35
     - 0
     - +4.75 (FF)
     - not recorded
     - 0
     - 23,437 um2, 58.0% of the core
     - outline.rst
   * - route-14
     - 2acfba2
     - naknek_csf
     - ECO stage, GDS, own floorplan check (outline fails, 3.57:1)
     - +50.58
     - 0
     - +42.40 (FF)
     - not recorded
     - 0
     - 336,755 um2, 84% of the core
     - outline.rst
   * - route-9, route-15
     - a2101cb
     - both
     - routed, GDS, own floorplan checks
     - +34.62; top +24.10
     - 0
     - +7.24; top +43.10 (FF)
     - not recorded
     - 0
     - 23,345 um2, 57.9%; top 3.92:1
     - outline.rst
   * - route-10, route-16
     - ad935b3
     - both
     - routed, GDS, own floorplan checks
     - +46.46; top +54.98
     - 0
     - +4.65; top +40.42 (FF)
     - not recorded
     - 0
     - 23,843 um2, 58.1%; top 3.99:1
     - outline.rst
   * - route-11
     - e2dbb89
     - csf_port
     - routed, GDS, own floorplan check, narrow sign-off
     - +34.88
     - 0
     - +1.66 (FF)
     - not recorded
     - 0
     - 23,563 um2, 57.9% of the core
     - outline.rst, hold_buffers.rst, signoff.rst
   * - route-17
     - e2dbb89
     - naknek_csf
     - ECO stage, GDS, own floorplan check, sign-off DRC
     - +34.48
     - 0
     - +11.27 (FF)
     - not recorded
     - 0
     - 339,420 um2, 84% of the core
     - outline.rst, hold_buffers.rst, signoff.rst
   * - route-12
     - 2e6c5a9
     - csf_port
     - routed, GDS, narrow sign-off (signoff-7), whole sign-off PASS (signoff-9, signoff-10, signoff-11)
     - +57.21
     - 0
     - +6.35 (FF)
     - not recorded
     - 0
     - 23,654 um2, 58.0% of the core, 41,744 um2 die
     - csf_port_route.rst, signoff.rst
   * - route-18
     - fee8008
     - naknek_csf
     - ECO stage, GDS, narrow sign-off
     - +95.70
     - 0
     - +11.02 (FF); sign-off -7.7 (FF)
     - not recorded
     - 0
     - 340,408 um2, 84% of the core
     - naknek_csf_route.rst, signoff.rst
   * - route-19
     - 6361210
     - naknek_csf
     - ECO stage, GDS, narrow sign-off (stopped)
     - -23.74 (stage), sign-off passes
     - -0.024 (stage)
     - -89.77 (stage, shift); sign-off passes
     - not recorded
     - 0
     - 340,448 um2, 84% of the core
     - naknek_csf_route.rst, signoff.rst
   * - route-20
     - c619c73
     - naknek_csf
     - ECO stage, GDS, narrow sign-off (signoff-7)
     - +95.62
     - 0
     - +29.25 (FF)
     - not recorded
     - 0
     - 340,566 um2, 85% of the core
     - naknek_csf_route.rst, signoff.rst
   * - route-21
     - d3f38d1
     - naknek_csf
     - ECO stage, GDS, narrow sign-off (signoff-8), DRC (signoff-10)
     - +70.10 (stage); sign-off +79.7
     - 0
     - +28.95 (FF, stage); sign-off +7.6 (FF)
     - not recorded
     - 0
     - 340,587 um2, 85% of the core
     - naknek_csf_route.rst, signoff.rst

Generated files here: csf_port.report.json is the report that the sign-off
command wrote for csf_port's whole run of signoff-11 (``signoff run
signoff/csf_port.toml -j 4 --record`` on fcae88e), copied unchanged; the top's
configuration names it for its levels check. signoff.csv is written by the
same command's ``--record``.
