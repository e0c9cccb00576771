Hand-off views
==============

``make handoff`` was run in a checkout of commit 5dd5e7e on a copy of the
build that holds csf_port route-11 and the top's route-17 (commit e2dbb89,
whose flow files are those of 5dd5e7e, so the finish stamps agree). It wrote
16 files a level into build/handoff/LEVEL and passed its 12 checks at each
level. The top's three views took about 25 s each and csf_port's about 40 s.
Both syntheses, the GDS merges and csf_port's views were run again because
the new checkout's files carry new dates; the netlists came out the same, so
no layout stage ran.

The head of each manifest, as written::

   # level	csf_port
   # commit	5dd5e7e98d0611e2a48defb6313da729b4c1d5f2
   # checkout	as the commit
   # finish inputs.sha	dc20b6ba3ea6d2c6be20121a636ab491dc9dd166b6662d00dc11d9db72a1c1ee
   # this checkout's finish inputs.sha	dc20b6ba3ea6d2c6be20121a636ab491dc9dd166b6662d00dc11d9db72a1c1ee
   # check run	PASS	finish inputs.sha dc20b6ba3ea6d2c6 equals this checkout's dc20b6ba3ea6d2c6
   # check pins	PASS	587 pins against flow/csf_port/pin_order.tsv
   # check pin order table	PASS	the table "csf_port pins" of flow/csf_port/pin_order.tsv in doc/integration.rst
   # check lef	PASS	macro csf_port (139.104, 299.16) um against the die (139.104, 299.16), 587 signal pins against the DEF's 587
   # check netlist	PASS	module csf_port with 587 ports, as the LEF's pins in name and direction
   # check slow view	PASS	library csf_port_slow, cells ['csf_port'], 587 pins against the LEF's 587, 0.63 V 100.0 C against the kit's 0.63 V 100.0 C, 0 pins wit
   # check typical view	PASS	library csf_port_typical, cells ['csf_port'], 587 pins against the LEF's 587, 0.7 V 25.0 C against the kit's 0.7 V 25.0 C, 0 pins w
   # check fast view	PASS	library csf_port_fast, cells ['csf_port'], 587 pins against the LEF's 587, 0.77 V 0.0 C against the kit's 0.77 V 0.0 C, 0 pins without
   # check view corners	PASS	median clock-to-output slow 453.8, typical 337.8, fast 269.9 ps, which must fall from slow to fast
   # check spef	PASS	design ['csf_port', 'csf_port', 'csf_port'] in the slow, typical and fast files
   # check gds	PASS	top cells ['csf_port'], outline (0,0;139.104,299.16) against the die, cells without layout: none
   # check sdc	PASS	6 files, and outside the hand-off: /opt/signoff/sdc.tcl

   # level	naknek_csf
   # commit	5dd5e7e98d0611e2a48defb6313da729b4c1d5f2
   # checkout	as the commit
   # finish inputs.sha	ca390e4e0dbc30a07e492c84dc66e35146a7a979eedf6332dfb3c8e65823a68c
   # this checkout's finish inputs.sha	ca390e4e0dbc30a07e492c84dc66e35146a7a979eedf6332dfb3c8e65823a68c
   # check run	PASS	finish inputs.sha ca390e4e0dbc30a0 equals this checkout's ca390e4e0dbc30a0
   # check pins	PASS	3325 pins against flow/naknek_csf/pin_order.tsv
   # check pin order table	PASS	the table "naknek_csf pins" of flow/naknek_csf/pin_order.tsv in doc/integration.rst
   # check lef	PASS	macro naknek_csf (1263.744, 319.488) um against the die (1263.744, 319.488), 3325 signal pins against the DEF's 3325
   # check netlist	PASS	module naknek_csf with 3325 ports, as the LEF's pins in name and direction; 8 instances of csf_port, whose netlist is its own hand-off's
   # check slow view	PASS	library naknek_csf_slow, cells ['naknek_csf'], 3325 pins against the LEF's 3325, 0.63 V 100.0 C against the kit's 0.63 V 100.0 C, 1 pi
   # check typical view	PASS	library naknek_csf_typical, cells ['naknek_csf'], 3325 pins against the LEF's 3325, 0.7 V 25.0 C against the kit's 0.7 V 25.0 C, 1 
   # check fast view	PASS	library naknek_csf_fast, cells ['naknek_csf'], 3325 pins against the LEF's 3325, 0.77 V 0.0 C against the kit's 0.77 V 0.0 C, 1 pins w
   # check view corners	PASS	median clock-to-output slow 749.2, typical 573.5, fast 477.2 ps, which must fall from slow to fast
   # check spef	PASS	design ['naknek_csf', 'naknek_csf', 'naknek_csf'] in the slow, typical and fast files
   # check gds	PASS	top cells ['naknek_csf'], outline (0,0;1263.744,319.488) against the die, cells without layout: none but fakeregfile_128x64
   # check sdc	PASS	6 files, and outside the hand-off: /opt/signoff/sdc.tcl

The lines are cut at 160 characters. Not checked by the hand-off: DRC and
LVS of the GDS (the sign-off's), the top's views against any other timing,
and the SDC helper that the constraints source from the sign-off's
installation, which the hand-off does not carry.
