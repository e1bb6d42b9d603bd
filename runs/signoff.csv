name,figure,value
cfp_chip,bench_peak_end_ns,556245
cfp_chip,bench_peak_start_ns,436245
cfp_chip,bench_throughput_msps,100
cfp_chip,cell_area_um2,829609
cfp_chip,core_area_um2,4.60978e+06
cfp_chip,die_area_um2,8.22542e+06
cfp_chip,excepted_endpoints,5122
cfp_chip,exceptions,21
cfp_chip,hold_slack_ns,-0.110525
cfp_chip,max_delays_ns,9.7
cfp_chip,period_ns,9.708
cfp_chip,power_mw,166.25
cfp_chip,setup_slack_ns,0.14027
cfp_chip,synth_cells,40981
cfp_chip,timed_endpoints,24153
cfp_chip,wire_length_um,3.32384e+06
