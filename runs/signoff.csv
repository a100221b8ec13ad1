name,figure,value
mimo_lane,bench_capacity_mbaud,4500
mimo_lane,bench_sustained_mbaud,4000
mimo_lane,cell_area_um2,2990.49
mimo_lane,core_area_um2,5189.55
mimo_lane,die_area_um2,5303.85
mimo_lane,excepted_endpoints,0
mimo_lane,exceptions,2
mimo_lane,hold_slack_ns,0.018456
mimo_lane,period_ns,0.8888
mimo_lane,power_mw,11.6073
mimo_lane,setup_slack_ns,0.054823
mimo_lane,synth_cells,22188
mimo_lane,timed_endpoints,4820
mimo_lane,wire_length_um,95390.5
