name,figure,value
ersa_fpe,bench_candidate_interval,1600
ersa_fpe,bench_lanes,4
ersa_fpe,bench_latency,2176
ersa_fpe,bench_max_latency,2176
ersa_fpe,bench_min_latency,2176
ersa_fpe,candidate_lane_cycles,6400
ersa_fpe,cell_area_um2,1.22762e+06
ersa_fpe,core_area_um2,5.85059e+06
ersa_fpe,die_area_um2,5.96007e+06
ersa_fpe,excepted_endpoints,996
ersa_fpe,exceptions,12
ersa_fpe,hold_slack_ns,0.049863
ersa_fpe,latency_spread,0
ersa_fpe,max_delays_ns,72.345
ersa_fpe,period_ns,12.345
ersa_fpe,power_mw,177.488
ersa_fpe,setup_slack_ns,0.2045
ersa_fpe,synth_cells,121452
ersa_fpe,timed_endpoints,53630
ersa_fpe,wire_length_um,6.75629e+06
ersa_fpe_eco,bench_candidate_interval,1600
ersa_fpe_eco,bench_lanes,4
ersa_fpe_eco,bench_latency,2176
ersa_fpe_eco,bench_max_latency,2176
ersa_fpe_eco,bench_min_latency,2176
ersa_fpe_eco,candidate_lane_cycles,6400
ersa_fpe_eco,cell_area_um2,1.20027e+06
ersa_fpe_eco,core_area_um2,5.85059e+06
ersa_fpe_eco,die_area_um2,5.96007e+06
ersa_fpe_eco,eco_touched_pct,0.310449
ersa_fpe_eco,excepted_endpoints,992
ersa_fpe_eco,exceptions,12
ersa_fpe_eco,hold_slack_ns,0.001944
ersa_fpe_eco,latency_spread,0
ersa_fpe_eco,max_delays_ns,71.851
ersa_fpe_eco,period_ns,11.851
ersa_fpe_eco,power_mw,175.947
ersa_fpe_eco,setup_slack_ns,0.022826
ersa_fpe_eco,synth_cells,121258
ersa_fpe_eco,timed_endpoints,53628
ersa_fpe_eco,wire_length_um,6.71719e+06
