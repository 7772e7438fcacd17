name,figure,value
prs_engine,bench_cycles,5677
prs_engine,bench_idle_from_ns,3028
prs_engine,bench_idle_to_ns,5857
prs_engine,bench_mpps,606
prs_engine,bench_workload_from_ns,3229.8
prs_engine,bench_workload_to_ns,5210.1
prs_engine,cell_area_um2,3639.31
prs_engine,core_area_um2,29235.6
prs_engine,die_area_um2,30085.7
prs_engine,excepted_endpoints,0
prs_engine,exceptions,2
prs_engine,hold_slack_ns,0.008941
prs_engine,period_ns,0.943
prs_engine,power_mw,85.6569
prs_engine,setup_slack_ns,0.074828
prs_engine,synth_cells,17717
prs_engine,timed_endpoints,30232
prs_engine,wire_length_um,319053
