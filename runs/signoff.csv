name,figure,value
firebrat,bench_butterfly_rate,1
firebrat,bench_consume_rate,1
firebrat,bench_hop_latency,3
firebrat,bench_idle_from_ns,623
firebrat,bench_idle_to_ns,5623.9
firebrat,bench_lane_rate,1
firebrat,bench_partial_from_ns,4167.1
firebrat,bench_partial_lane_rate,1
firebrat,bench_partial_to_ns,4470.5
firebrat,bench_ring_rate,1
firebrat,bench_ring_rate_odd1,0.5472
firebrat,bench_ring_rate_odd11,1
firebrat,bench_ring_rate_odd13,1
firebrat,bench_ring_rate_odd15,1
firebrat,bench_ring_rate_odd21,1
firebrat,bench_ring_rate_odd3,0.8194
firebrat,bench_ring_rate_odd31,1
firebrat,bench_ring_rate_odd5,0.9153
firebrat,bench_ring_rate_odd7,0.9569
firebrat,bench_ring_rate_odd9,0.9818
firebrat,bench_workload_from_ns,4438.8
firebrat,bench_workload_to_ns,4820.5
firebrat,cell_area_um2,1145.22
firebrat,core_area_um2,70865.8
firebrat,die_area_um2,72111.5
firebrat,excepted_endpoints,2684
firebrat,exceptions,18
firebrat,hold_slack_ns,0.003223
firebrat,max_delays_ns,2.576
firebrat,period_ns,0.909
firebrat,power_mw,64.75
firebrat,setup_slack_ns,0.079163
firebrat,synth_cells,4663
firebrat,timed_endpoints,11022
firebrat,wire_length_um,174520
firebrat-eco,bench_butterfly_rate,1
firebrat-eco,bench_consume_rate,1
firebrat-eco,bench_hop_latency,3
firebrat-eco,bench_idle_from_ns,623
firebrat-eco,bench_idle_to_ns,5623.9
firebrat-eco,bench_lane_rate,1
firebrat-eco,bench_partial_from_ns,4167.1
firebrat-eco,bench_partial_lane_rate,1
firebrat-eco,bench_partial_to_ns,4470.5
firebrat-eco,bench_ring_rate,1
firebrat-eco,bench_ring_rate_odd1,0.5472
firebrat-eco,bench_ring_rate_odd11,1
firebrat-eco,bench_ring_rate_odd13,1
firebrat-eco,bench_ring_rate_odd15,1
firebrat-eco,bench_ring_rate_odd21,1
firebrat-eco,bench_ring_rate_odd3,0.8194
firebrat-eco,bench_ring_rate_odd31,1
firebrat-eco,bench_ring_rate_odd5,0.9153
firebrat-eco,bench_ring_rate_odd7,0.9569
firebrat-eco,bench_ring_rate_odd9,0.9818
firebrat-eco,bench_workload_from_ns,4438.8
firebrat-eco,bench_workload_to_ns,4820.5
firebrat-eco,cell_area_um2,1145.22
firebrat-eco,core_area_um2,70865.8
firebrat-eco,die_area_um2,72111.5
firebrat-eco,excepted_endpoints,2690
firebrat-eco,exceptions,18
firebrat-eco,hold_slack_ns,0.004248
firebrat-eco,max_delays_ns,2.576
firebrat-eco,period_ns,0.909
firebrat-eco,power_mw,64.7538
firebrat-eco,setup_slack_ns,0.078089
firebrat-eco,synth_cells,4765
firebrat-eco,timed_endpoints,11032
firebrat-eco,wire_length_um,175271
firebrat_1g2,bench_butterfly_rate,1
firebrat_1g2,bench_consume_rate,1
firebrat_1g2,bench_hop_latency,3
firebrat_1g2,bench_idle_from_ns,621.4
firebrat_1g2,bench_idle_to_ns,5622.3
firebrat_1g2,bench_lane_rate,1
firebrat_1g2,bench_partial_from_ns,3965.4
firebrat_1g2,bench_partial_lane_rate,1
firebrat_1g2,bench_partial_to_ns,4248.7
firebrat_1g2,bench_ring_rate,1
firebrat_1g2,bench_ring_rate_even128,0.999
firebrat_1g2,bench_ring_rate_even2,0.999
firebrat_1g2,bench_ring_rate_odd1,0.4995
firebrat_1g2,bench_ring_rate_odd11,0.9237
firebrat_1g2,bench_ring_rate_odd13,0.9308
firebrat_1g2,bench_ring_rate_odd15,0.9394
firebrat_1g2,bench_ring_rate_odd21,0.9542
firebrat_1g2,bench_ring_rate_odd3,0.7546
firebrat_1g2,bench_ring_rate_odd31,0.9685
firebrat_1g2,bench_ring_rate_odd5,0.8347
firebrat_1g2,bench_ring_rate_odd7,0.8749
firebrat_1g2,bench_ring_rate_odd9,0.8991
firebrat_1g2,bench_workload_from_ns,4160.4
firebrat_1g2,bench_workload_to_ns,4523.8
firebrat_1g2,cell_area_um2,1186.61
firebrat_1g2,core_area_um2,70865.8
firebrat_1g2,die_area_um2,72111.5
firebrat_1g2,excepted_endpoints,2016
firebrat_1g2,exceptions,18
firebrat_1g2,hold_slack_ns,0.010093
firebrat_1g2,max_delays_ns,2.5
firebrat_1g2,period_ns,0.833
firebrat_1g2,power_mw,73.7293
firebrat_1g2,setup_slack_ns,0.065432
firebrat_1g2,synth_cells,4671
firebrat_1g2,timed_endpoints,11032
firebrat_1g2,wire_length_um,191442
firebrat_tile,bench_butterfly_rate,1
firebrat_tile,bench_consume_rate,1
firebrat_tile,bench_hop_latency,3
firebrat_tile,bench_idle_from_ns,623
firebrat_tile,bench_idle_to_ns,5623.9
firebrat_tile,bench_lane_rate,1
firebrat_tile,bench_partial_from_ns,4167.1
firebrat_tile,bench_partial_lane_rate,1
firebrat_tile,bench_partial_to_ns,4470.5
firebrat_tile,bench_ring_rate,1
firebrat_tile,bench_ring_rate_odd1,0.5472
firebrat_tile,bench_ring_rate_odd11,1
firebrat_tile,bench_ring_rate_odd13,1
firebrat_tile,bench_ring_rate_odd15,1
firebrat_tile,bench_ring_rate_odd21,1
firebrat_tile,bench_ring_rate_odd3,0.8194
firebrat_tile,bench_ring_rate_odd31,1
firebrat_tile,bench_ring_rate_odd5,0.9153
firebrat_tile,bench_ring_rate_odd7,0.9569
firebrat_tile,bench_ring_rate_odd9,0.9818
firebrat_tile,bench_workload_from_ns,4438.8
firebrat_tile,bench_workload_to_ns,4820.5
firebrat_tile,cell_area_um2,3317.55
firebrat_tile,core_area_um2,5393.43
firebrat_tile,die_area_um2,5715.36
firebrat_tile,excepted_endpoints,0
firebrat_tile,exceptions,1
firebrat_tile,hold_slack_ns,0.005442
firebrat_tile,period_ns,0.909
firebrat_tile,power_mw,5.63765
firebrat_tile,setup_slack_ns,0.042643
firebrat_tile,synth_cells,17359
firebrat_tile,tile_aspect,1
firebrat_tile,timed_endpoints,23922
firebrat_tile,wire_length_um,89686.3
firebrat_tile_1g2,bench_butterfly_rate,1
firebrat_tile_1g2,bench_consume_rate,1
firebrat_tile_1g2,bench_hop_latency,3
firebrat_tile_1g2,bench_idle_from_ns,621.4
firebrat_tile_1g2,bench_idle_to_ns,5622.3
firebrat_tile_1g2,bench_lane_rate,1
firebrat_tile_1g2,bench_partial_from_ns,3965.4
firebrat_tile_1g2,bench_partial_lane_rate,1
firebrat_tile_1g2,bench_partial_to_ns,4248.7
firebrat_tile_1g2,bench_ring_rate,1
firebrat_tile_1g2,bench_ring_rate_even128,0.999
firebrat_tile_1g2,bench_ring_rate_even2,0.999
firebrat_tile_1g2,bench_ring_rate_odd1,0.4995
firebrat_tile_1g2,bench_ring_rate_odd11,0.9237
firebrat_tile_1g2,bench_ring_rate_odd13,0.9308
firebrat_tile_1g2,bench_ring_rate_odd15,0.9394
firebrat_tile_1g2,bench_ring_rate_odd21,0.9542
firebrat_tile_1g2,bench_ring_rate_odd3,0.7546
firebrat_tile_1g2,bench_ring_rate_odd31,0.9685
firebrat_tile_1g2,bench_ring_rate_odd5,0.8347
firebrat_tile_1g2,bench_ring_rate_odd7,0.8749
firebrat_tile_1g2,bench_ring_rate_odd9,0.8991
firebrat_tile_1g2,bench_workload_from_ns,4160.4
firebrat_tile_1g2,bench_workload_to_ns,4523.8
firebrat_tile_1g2,cell_area_um2,3336.91
firebrat_tile_1g2,core_area_um2,5393.43
firebrat_tile_1g2,die_area_um2,5715.36
firebrat_tile_1g2,excepted_endpoints,0
firebrat_tile_1g2,exceptions,1
firebrat_tile_1g2,hold_slack_ns,0.007731
firebrat_tile_1g2,period_ns,0.833
firebrat_tile_1g2,power_mw,6.45202
firebrat_tile_1g2,setup_slack_ns,0.022284
firebrat_tile_1g2,synth_cells,17407
firebrat_tile_1g2,tile_aspect,1
firebrat_tile_1g2,timed_endpoints,23922
firebrat_tile_1g2,wire_length_um,89670.4
