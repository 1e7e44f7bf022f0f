name,figure,value
fbc,bench_cycles,6784
fbc,bench_pixels_per_lane_cycle,1
fbc,bench_traffic_end_ns,6270
fbc,bench_traffic_start_ns,1151.2
fbc,cell_area_um2,11101.2
fbc,core_area_um2,29391.1
fbc,die_area_um2,30985.6
fbc,excepted_endpoints,3753
fbc,exceptions,19
fbc,hold_slack_ns,0.005648
fbc,max_delays_ns,6.25
fbc,period_ns,1.25
fbc,power_mw,30.8033
fbc,setup_slack_ns,0.050016
fbc,synth_cells,69354
fbc,timed_endpoints,56076
fbc,wire_length_um,501669
fbc_eco,bench_cycles,6784
fbc_eco,bench_pixels_per_lane_cycle,1
fbc_eco,bench_traffic_end_ns,6270
fbc_eco,bench_traffic_start_ns,1151.2
fbc_eco,cell_area_um2,10910.2
fbc_eco,core_area_um2,29391.1
fbc_eco,die_area_um2,30985.6
fbc_eco,excepted_endpoints,3703
fbc_eco,exceptions,19
fbc_eco,hold_slack_ns,0.005206
fbc_eco,max_delays_ns,6.25
fbc_eco,period_ns,1.25
fbc_eco,power_mw,30.8212
fbc_eco,setup_slack_ns,0.090084
fbc_eco,synth_cells,69412
fbc_eco,timed_endpoints,56020
fbc_eco,wire_length_um,504970
