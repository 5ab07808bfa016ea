name,figure,value
lmf,bench_anchor_latency_cycles,10
lmf,bench_bytes_per_kcycle,4000
lmf,bench_lanes,4
lmf,bytes_per_lane_kcycle,1000
lmf,cell_area_um2,20237.7
lmf,core_area_um2,46873.1
lmf,core_aspect,2
lmf,die_area_um2,47869.8
lmf,excepted_endpoints,0
lmf,exceptions,2
lmf,hold_slack_ns,0.012123
lmf,period_ns,0.714
lmf,power_mw,139.903
lmf,setup_slack_ns,0.021401
lmf,synth_cells,108983
lmf,timed_endpoints,111148
lmf,wire_length_um,1.06594e+06
