name,figure,value
csf_port,bench_port_words_per_frame,956
csf_port,cell_area_um2,23509.5
csf_port,core_area_um2,40800.7
csf_port,die_area_um2,41743.6
csf_port,excepted_endpoints,850
csf_port,exceptions,32
csf_port,hold_slack_ns,0.005001
csf_port,max_delays_ns,0.9
csf_port,period_ns,0.9771
csf_port,power_mw,37.3251
csf_port,setup_slack_ns,0.064307
csf_port,synth_cells,129700
csf_port,timed_endpoints,155742
csf_port,wire_length_um,1.31519e+06
naknek_csf,bench_port_words_per_frame,956
naknek_csf,cell_area_um2,3690.23
naknek_csf,core_area_um2,402912
naknek_csf,die_area_um2,404733
naknek_csf,excepted_endpoints,308
naknek_csf,exceptions,20
naknek_csf,hold_slack_ns,0.007589
naknek_csf,max_delays_ns,0.9
naknek_csf,period_ns,0.9771
naknek_csf,power_mw,87.3035
naknek_csf,setup_slack_ns,0.079663
naknek_csf,synth_cells,14983
naknek_csf,timed_endpoints,32357
naknek_csf,wire_length_um,577058
