name,figure,value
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
