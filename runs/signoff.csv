name,figure,value
mimo_bank,bench_capacity_mbaud,4500
mimo_bank,bench_sustained_mbaud,4000
mimo_bank,cell_area_um2,7738.66
mimo_bank,core_area_um2,67219.6
mimo_bank,die_area_um2,67417.9
mimo_bank,excepted_endpoints,11089
mimo_bank,exceptions,13
mimo_bank,hold_slack_ns,0.008067
mimo_bank,max_delays_ns,0.8888
mimo_bank,period_ns,0.8888
mimo_bank,power_mw,184.068
mimo_bank,setup_slack_ns,0.020022
mimo_bank,synth_cells,40718
mimo_bank,timed_endpoints,40501
mimo_bank,wire_length_um,629065
mimo_lane,bench_capacity_mbaud,4500
mimo_lane,bench_sustained_mbaud,4000
mimo_lane,cell_area_um2,2794.43
mimo_lane,core_area_um2,5110.12
mimo_lane,die_area_um2,5222.67
mimo_lane,excepted_endpoints,0
mimo_lane,exceptions,2
mimo_lane,hold_slack_ns,0.017801
mimo_lane,period_ns,0.8888
mimo_lane,power_mw,8.63988
mimo_lane,setup_slack_ns,0.020075
mimo_lane,synth_cells,20777
mimo_lane,timed_endpoints,4516
mimo_lane,wire_length_um,94908.7
