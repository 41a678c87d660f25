name,figure,value
jilin_bsp,bench_ctx_rate_pct,86.8
jilin_bsp,bench_cycles,32513
jilin_bsp,bench_idle_end_ns,41559.5
jilin_bsp,bench_idle_start_ns,38619.5
jilin_bsp,bench_workload_end_ns,38529.9
jilin_bsp,bench_workload_start_ns,294.588
jilin_bsp,cell_area_um2,11257
jilin_bsp,core_area_um2,32148.9
jilin_bsp,die_area_um2,32148.9
jilin_bsp,excepted_endpoints,0
jilin_bsp,exceptions,1
jilin_bsp,hold_slack_ns,0.004505
jilin_bsp,period_ns,1.176
jilin_bsp,power_mw,44.9421
jilin_bsp,setup_slack_ns,0.016033
jilin_bsp,synth_cells,87875
jilin_bsp,timed_endpoints,47713
jilin_bsp,wire_length_um,458745
jilin_bsp8,bench_ctx_rate_pct,84.6
jilin_bsp8,bench_cycles,33423
jilin_bsp8,bench_dma_write_wait_max,8
jilin_bsp8,bench_idle_end_ns,42688.5
jilin_bsp8,bench_idle_start_ns,39748.5
jilin_bsp8,bench_workload_end_ns,39647.1
jilin_bsp8,bench_workload_start_ns,341.628
jilin_bsp8,cell_area_um2,14345.2
jilin_bsp8,core_area_um2,41154.8
jilin_bsp8,die_area_um2,41154.8
jilin_bsp8,excepted_endpoints,0
jilin_bsp8,exceptions,1
jilin_bsp8,hold_slack_ns,0.008926
jilin_bsp8,period_ns,1.176
jilin_bsp8,power_mw,56.6734
jilin_bsp8,setup_slack_ns,0.016102
jilin_bsp8,synth_cells,113292
jilin_bsp8,timed_endpoints,60231
jilin_bsp8,wire_length_um,581147
jilin_bsp8_eco1,bench_ctx_rate_pct,84.6
jilin_bsp8_eco1,bench_cycles,33423
jilin_bsp8_eco1,bench_dma_write_wait_max,8
jilin_bsp8_eco1,bench_idle_end_ns,42688.5
jilin_bsp8_eco1,bench_idle_start_ns,39748.5
jilin_bsp8_eco1,bench_workload_end_ns,39647.1
jilin_bsp8_eco1,bench_workload_start_ns,341.628
jilin_bsp8_eco1,cell_area_um2,14362.5
jilin_bsp8_eco1,core_area_um2,41154.8
jilin_bsp8_eco1,die_area_um2,41154.8
jilin_bsp8_eco1,eco_instances,191
jilin_bsp8_eco1,excepted_endpoints,0
jilin_bsp8_eco1,exceptions,1
jilin_bsp8_eco1,hold_slack_ns,0.007733
jilin_bsp8_eco1,period_ns,1.176
jilin_bsp8_eco1,power_mw,56.6866
jilin_bsp8_eco1,setup_slack_ns,0.016041
jilin_bsp8_eco1,synth_cells,114541
jilin_bsp8_eco1,timed_endpoints,60236
jilin_bsp8_eco1,wire_length_um,583198
jilin_bsp8_eco2,bench_ctx_rate_pct,84.6
jilin_bsp8_eco2,bench_cycles,33423
jilin_bsp8_eco2,bench_dma_write_wait_max,4
jilin_bsp8_eco2,bench_idle_end_ns,42688.5
jilin_bsp8_eco2,bench_idle_start_ns,39748.5
jilin_bsp8_eco2,bench_workload_end_ns,39647.1
jilin_bsp8_eco2,bench_workload_start_ns,341.628
jilin_bsp8_eco2,cell_area_um2,14349.9
jilin_bsp8_eco2,core_area_um2,41154.8
jilin_bsp8_eco2,die_area_um2,41154.8
jilin_bsp8_eco2,eco_instances,32
jilin_bsp8_eco2,excepted_endpoints,0
jilin_bsp8_eco2,exceptions,1
jilin_bsp8_eco2,hold_slack_ns,0.007783
jilin_bsp8_eco2,period_ns,1.176
jilin_bsp8_eco2,power_mw,56.6831
jilin_bsp8_eco2,setup_slack_ns,0.0161
jilin_bsp8_eco2,synth_cells,113182
jilin_bsp8_eco2,timed_endpoints,60261
jilin_bsp8_eco2,wire_length_um,581992
jilin_bsp_eco1,bench_ctx_rate_pct,86.8
jilin_bsp_eco1,bench_cycles,32513
jilin_bsp_eco1,bench_idle_end_ns,41559.5
jilin_bsp_eco1,bench_idle_start_ns,38619.5
jilin_bsp_eco1,bench_workload_end_ns,38529.9
jilin_bsp_eco1,bench_workload_start_ns,294.588
jilin_bsp_eco1,cell_area_um2,11270.5
jilin_bsp_eco1,core_area_um2,32148.9
jilin_bsp_eco1,die_area_um2,32148.9
jilin_bsp_eco1,eco_instances,150
jilin_bsp_eco1,excepted_endpoints,0
jilin_bsp_eco1,exceptions,1
jilin_bsp_eco1,hold_slack_ns,0.002911
jilin_bsp_eco1,period_ns,1.176
jilin_bsp_eco1,power_mw,44.9531
jilin_bsp_eco1,setup_slack_ns,0.016033
jilin_bsp_eco1,synth_cells,89016
jilin_bsp_eco1,timed_endpoints,47718
jilin_bsp_eco1,wire_length_um,460526
jilin_bsp_eco2,bench_ctx_rate_pct,86.8
jilin_bsp_eco2,bench_cycles,32513
jilin_bsp_eco2,bench_idle_end_ns,41559.5
jilin_bsp_eco2,bench_idle_start_ns,38619.5
jilin_bsp_eco2,bench_workload_end_ns,38529.9
jilin_bsp_eco2,bench_workload_start_ns,294.588
jilin_bsp_eco2,cell_area_um2,11261.7
jilin_bsp_eco2,core_area_um2,32148.9
jilin_bsp_eco2,die_area_um2,32148.9
jilin_bsp_eco2,eco_instances,32
jilin_bsp_eco2,excepted_endpoints,0
jilin_bsp_eco2,exceptions,1
jilin_bsp_eco2,hold_slack_ns,0.004371
jilin_bsp_eco2,period_ns,1.176
jilin_bsp_eco2,power_mw,44.9518
jilin_bsp_eco2,setup_slack_ns,0.016033
jilin_bsp_eco2,synth_cells,87822
jilin_bsp_eco2,timed_endpoints,47743
jilin_bsp_eco2,wire_length_um,459213
