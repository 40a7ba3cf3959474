name,figure,value
firebrat,bench_butterfly_rate,1
firebrat,bench_consume_rate,1
firebrat,bench_hop_latency,3
firebrat,bench_idle_from_ns,623
firebrat,bench_idle_to_ns,5623.9
firebrat,bench_lane_rate,1
firebrat,bench_partial_from_ns,4578.8
firebrat,bench_partial_lane_rate,1
firebrat,bench_partial_to_ns,4882.2
firebrat,bench_ring_rate,1
firebrat,bench_workload_from_ns,4828.9
firebrat,bench_workload_to_ns,5212.3
firebrat,cell_area_um2,1315.66
firebrat,core_area_um2,70972.5
firebrat,die_area_um2,72218.8
firebrat,excepted_endpoints,2617
firebrat,exceptions,18
firebrat,hold_slack_ns,0.009436
firebrat,max_delays_ns,2.576
firebrat,period_ns,0.909
firebrat,power_mw,66.2402
firebrat,setup_slack_ns,0.034057
firebrat,synth_cells,3790
firebrat,timed_endpoints,9526
firebrat,wire_length_um,158023
firebrat_tile,bench_butterfly_rate,1
firebrat_tile,bench_consume_rate,1
firebrat_tile,bench_hop_latency,3
firebrat_tile,bench_idle_from_ns,623
firebrat_tile,bench_idle_to_ns,5623.9
firebrat_tile,bench_lane_rate,1
firebrat_tile,bench_partial_from_ns,4578.8
firebrat_tile,bench_partial_lane_rate,1
firebrat_tile,bench_partial_to_ns,4882.2
firebrat_tile,bench_ring_rate,1
firebrat_tile,bench_workload_from_ns,4828.9
firebrat_tile,bench_workload_to_ns,5212.3
firebrat_tile,cell_area_um2,3472.02
firebrat_tile,core_area_um2,5393.43
firebrat_tile,die_area_um2,5728.67
firebrat_tile,excepted_endpoints,0
firebrat_tile,exceptions,1
firebrat_tile,hold_slack_ns,0.005692
firebrat_tile,period_ns,0.909
firebrat_tile,power_mw,5.83948
firebrat_tile,setup_slack_ns,0.015966
firebrat_tile,synth_cells,17473
firebrat_tile,timed_endpoints,23960
firebrat_tile,wire_length_um,90677.4
