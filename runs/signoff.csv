name,figure,value
prs_cluster,bench_cycles,5797
prs_cluster,bench_idle_from_ns,3143
prs_cluster,bench_idle_to_ns,5972
prs_cluster,bench_mpps,606
prs_cluster,bench_workload_from_ns,3342.9
prs_cluster,bench_workload_to_ns,5323.2
prs_cluster,cell_area_um2,4505.83
prs_cluster,core_area_um2,173969
prs_cluster,die_area_um2,175882
prs_cluster,die_aspect,1.97521
prs_cluster,excepted_endpoints,0
prs_cluster,exceptions,2
prs_cluster,hold_slack_ns,0.001556
prs_cluster,period_ns,0.943
prs_cluster,power_mw,539.322
prs_cluster,setup_slack_ns,0.031171
prs_cluster,synth_cells,13576
prs_cluster,timed_endpoints,31718
prs_cluster,wire_length_um,1.30137e+06
prs_cluster_eco,bench_cycles,5797
prs_cluster_eco,bench_idle_from_ns,3143
prs_cluster_eco,bench_idle_to_ns,5972
prs_cluster_eco,bench_mpps,606
prs_cluster_eco,bench_workload_from_ns,3342.9
prs_cluster_eco,bench_workload_to_ns,5323.2
prs_cluster_eco,cell_area_um2,4767.38
prs_cluster_eco,core_area_um2,173969
prs_cluster_eco,die_area_um2,175882
prs_cluster_eco,die_aspect,1.97521
prs_cluster_eco,excepted_endpoints,0
prs_cluster_eco,exceptions,2
prs_cluster_eco,hold_slack_ns,0.007884
prs_cluster_eco,period_ns,0.943
prs_cluster_eco,power_mw,544.669
prs_cluster_eco,setup_slack_ns,0.005332
prs_cluster_eco,synth_cells,13576
prs_cluster_eco,timed_endpoints,31718
prs_cluster_eco,wire_length_um,1.30605e+06
prs_cluster_metal_eco,bench_cycles,5677
prs_cluster_metal_eco,bench_idle_from_ns,3028
prs_cluster_metal_eco,bench_idle_to_ns,5857
prs_cluster_metal_eco,bench_mpps,606
prs_cluster_metal_eco,bench_workload_from_ns,3229.8
prs_cluster_metal_eco,bench_workload_to_ns,5210.1
prs_cluster_metal_eco,cell_area_um2,4669.08
prs_cluster_metal_eco,core_area_um2,173969
prs_cluster_metal_eco,die_area_um2,175882
prs_cluster_metal_eco,die_aspect,1.97521
prs_cluster_metal_eco,excepted_endpoints,0
prs_cluster_metal_eco,exceptions,2
prs_cluster_metal_eco,hold_slack_ns,0.007918
prs_cluster_metal_eco,period_ns,0.943
prs_cluster_metal_eco,power_mw,548.343
prs_cluster_metal_eco,setup_slack_ns,0.033106
prs_cluster_metal_eco,synth_cells,13565
prs_cluster_metal_eco,timed_endpoints,31718
prs_cluster_metal_eco,wire_length_um,1.32825e+06
prs_engine,bench_cycles,5797
prs_engine,bench_idle_from_ns,3143
prs_engine,bench_idle_to_ns,5972
prs_engine,bench_mpps,606
prs_engine,bench_workload_from_ns,3342.9
prs_engine,bench_workload_to_ns,5323.2
prs_engine,cell_area_um2,3652.38
prs_engine,core_area_um2,29235.6
prs_engine,die_area_um2,30085.7
prs_engine,die_aspect,1.48936
prs_engine,excepted_endpoints,0
prs_engine,exceptions,2
prs_engine,hold_slack_ns,0.003027
prs_engine,period_ns,0.943
prs_engine,power_mw,85.4818
prs_engine,setup_slack_ns,0.065318
prs_engine,synth_cells,17588
prs_engine,timed_endpoints,30224
prs_engine,wire_length_um,321269
prs_engine_eco,bench_cycles,5797
prs_engine_eco,bench_idle_from_ns,3143
prs_engine_eco,bench_idle_to_ns,5972
prs_engine_eco,bench_mpps,606
prs_engine_eco,bench_workload_from_ns,3342.9
prs_engine_eco,bench_workload_to_ns,5323.2
prs_engine_eco,cell_area_um2,4142.62
prs_engine_eco,core_area_um2,29235.6
prs_engine_eco,die_area_um2,30085.7
prs_engine_eco,die_aspect,1.48936
prs_engine_eco,excepted_endpoints,0
prs_engine_eco,exceptions,2
prs_engine_eco,hold_slack_ns,0.008659
prs_engine_eco,period_ns,0.943
prs_engine_eco,power_mw,86.6995
prs_engine_eco,setup_slack_ns,0.046135
prs_engine_eco,synth_cells,17588
prs_engine_eco,timed_endpoints,30224
prs_engine_eco,wire_length_um,342309
prs_engine_metal_eco,bench_cycles,5677
prs_engine_metal_eco,bench_idle_from_ns,3028
prs_engine_metal_eco,bench_idle_to_ns,5857
prs_engine_metal_eco,bench_mpps,606
prs_engine_metal_eco,bench_workload_from_ns,3229.8
prs_engine_metal_eco,bench_workload_to_ns,5210.1
prs_engine_metal_eco,cell_area_um2,4126.83
prs_engine_metal_eco,core_area_um2,29235.6
prs_engine_metal_eco,die_area_um2,30085.7
prs_engine_metal_eco,die_aspect,1.48936
prs_engine_metal_eco,excepted_endpoints,0
prs_engine_metal_eco,exceptions,2
prs_engine_metal_eco,hold_slack_ns,0.003387
prs_engine_metal_eco,period_ns,0.943
prs_engine_metal_eco,power_mw,87.4931
prs_engine_metal_eco,setup_slack_ns,0.006626
prs_engine_metal_eco,synth_cells,17574
prs_engine_metal_eco,timed_endpoints,30224
prs_engine_metal_eco,wire_length_um,340863
