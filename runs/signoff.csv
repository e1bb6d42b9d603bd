name,figure,value
cfp_chip,bench_throughput_msps,100
cfp_chip,cell_area_um2,792089
cfp_chip,core_area_um2,4.60978e+06
cfp_chip,die_area_um2,8.22542e+06
cfp_chip,excepted_endpoints,5088
cfp_chip,exceptions,21
cfp_chip,hold_slack_ns,0.034699
cfp_chip,max_delays_ns,9.7
cfp_chip,period_ns,9.708
cfp_chip,power_mw,80.4226
cfp_chip,setup_slack_ns,0.072508
cfp_chip,synth_cells,40931
cfp_chip,timed_endpoints,24106
cfp_chip,wire_length_um,3.23505e+06
