name,figure,value
lmf,bench_anchor_latency_cycles,10
lmf,bench_bytes_per_kcycle,4000
lmf,bench_lanes,4
lmf,bytes_per_lane_kcycle,1000
lmf,cell_area_um2,21424.9
lmf,core_area_um2,46873.1
lmf,core_aspect,2
lmf,die_area_um2,47869.8
lmf,excepted_endpoints,0
lmf,exceptions,2
lmf,hold_slack_ns,0.012105
lmf,period_ns,0.714
lmf,power_mw,139.709
lmf,setup_slack_ns,0.017968
lmf,synth_cells,112047
lmf,timed_endpoints,122198
lmf,wire_length_um,1.1423e+06
lmf_6400,bench_anchor_latency_cycles,10
lmf_6400,bench_bytes_per_kcycle,4000
lmf_6400,bench_lanes,4
lmf_6400,bytes_per_lane_kcycle,1000
lmf_6400,cell_area_um2,21734.9
lmf_6400,core_area_um2,46873.1
lmf_6400,core_aspect,2
lmf_6400,die_area_um2,47869.8
lmf_6400,excepted_endpoints,0
lmf_6400,exceptions,2
lmf_6400,hold_slack_ns,0.009006
lmf_6400,period_ns,0.625
lmf_6400,power_mw,160.937
lmf_6400,setup_slack_ns,0.003826
lmf_6400,synth_cells,112047
lmf_6400,timed_endpoints,122198
lmf_6400,wire_length_um,1.10228e+06
