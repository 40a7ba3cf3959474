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
firebrat,cell_area_um2,1186.4
firebrat,core_area_um2,70865.8
firebrat,die_area_um2,72111.5
firebrat,excepted_endpoints,2684
firebrat,exceptions,18
firebrat,hold_slack_ns,0.013622
firebrat,max_delays_ns,2.576
firebrat,period_ns,0.909
firebrat,power_mw,66.3765
firebrat,setup_slack_ns,0.063293
firebrat,synth_cells,4675
firebrat,timed_endpoints,11039
firebrat,wire_length_um,173538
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
firebrat_tile,cell_area_um2,3362.85
firebrat_tile,core_area_um2,5393.43
firebrat_tile,die_area_um2,5715.36
firebrat_tile,excepted_endpoints,0
firebrat_tile,exceptions,1
firebrat_tile,hold_slack_ns,0.00616
firebrat_tile,period_ns,0.909
firebrat_tile,power_mw,5.82224
firebrat_tile,setup_slack_ns,0.026311
firebrat_tile,synth_cells,17436
firebrat_tile,tile_aspect,1
firebrat_tile,timed_endpoints,23982
firebrat_tile,wire_length_um,96438.1
