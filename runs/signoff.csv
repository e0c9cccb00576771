name,figure,value
csf_port,bench_port_words_per_frame,956
csf_port,cell_area_um2,23108.4
csf_port,core_area_um2,42485
csf_port,die_area_um2,43459.1
csf_port,excepted_endpoints,840
csf_port,exceptions,30
csf_port,hold_slack_ns,0.004861
csf_port,max_delays_ns,0.9
csf_port,period_ns,0.9771
csf_port,setup_slack_ns,0.051819
csf_port,synth_cells,125240
csf_port,timed_endpoints,155052
csf_port,wire_length_um,1.29057e+06
naknek_csf,bench_port_words_per_frame,956
naknek_csf,excepted_endpoints,308
naknek_csf,exceptions,20
naknek_csf,hold_slack_ns,0.011551
naknek_csf,max_delays_ns,0.9
naknek_csf,period_ns,0.9771
naknek_csf,power_mw,86.1915
naknek_csf,setup_slack_ns,0.079806
naknek_csf,synth_cells,10704
naknek_csf,timed_endpoints,29179
naknek_csf,wire_length_um,549385
