name,figure,value
queue_manager,bench_dequeue_mcells_per_s,899.3
queue_manager,bench_enqueue_mcells_per_s,899.3
queue_manager,cell_area_um2,8341.84
queue_manager,core_area_um2,66395.2
queue_manager,die_area_um2,68673
queue_manager,excepted_endpoints,16
queue_manager,exceptions,6
queue_manager,hold_slack_ns,0.012274
queue_manager,max_delays_ns,1.111
queue_manager,period_ns,1.111
queue_manager,power_mw,106.271
queue_manager,setup_slack_ns,0.124046
queue_manager,synth_cells,48449
queue_manager,timed_endpoints,44026
queue_manager,wire_length_um,594665
queue_manager_1100mhz,bench_dequeue_mcells_per_s,1098.9
queue_manager_1100mhz,bench_enqueue_mcells_per_s,1098.9
queue_manager_1100mhz,cell_area_um2,8387.96
queue_manager_1100mhz,core_area_um2,66395.2
queue_manager_1100mhz,die_area_um2,68673
queue_manager_1100mhz,excepted_endpoints,16
queue_manager_1100mhz,exceptions,6
queue_manager_1100mhz,hold_slack_ns,0.011743
queue_manager_1100mhz,max_delays_ns,0.909
queue_manager_1100mhz,period_ns,0.909
queue_manager_1100mhz,power_mw,129.761
queue_manager_1100mhz,setup_slack_ns,0.045139
queue_manager_1100mhz,synth_cells,48757
queue_manager_1100mhz,timed_endpoints,44034
queue_manager_1100mhz,wire_length_um,618441
queue_manager_eco1,bench_dequeue_mcells_per_s,899.3
queue_manager_eco1,bench_enqueue_mcells_per_s,899.3
queue_manager_eco1,cell_area_um2,8343.46
queue_manager_eco1,core_area_um2,66395.2
queue_manager_eco1,die_area_um2,68673
queue_manager_eco1,excepted_endpoints,16
queue_manager_eco1,exceptions,6
queue_manager_eco1,hold_slack_ns,0.012308
queue_manager_eco1,max_delays_ns,1.111
queue_manager_eco1,period_ns,1.111
queue_manager_eco1,power_mw,106.273
queue_manager_eco1,setup_slack_ns,0.123739
queue_manager_eco1,synth_cells,48034
queue_manager_eco1,timed_endpoints,44030
queue_manager_eco1,wire_length_um,594886
queue_manager_empty_count,bench_dequeue_mcells_per_s,1098.9
queue_manager_empty_count,bench_enqueue_mcells_per_s,1098.9
queue_manager_empty_count,cell_area_um2,8504.7
queue_manager_empty_count,core_area_um2,66395.2
queue_manager_empty_count,die_area_um2,68673
queue_manager_empty_count,excepted_endpoints,16
queue_manager_empty_count,exceptions,6
queue_manager_empty_count,hold_slack_ns,0.002483
queue_manager_empty_count,max_delays_ns,0.909
queue_manager_empty_count,period_ns,0.909
queue_manager_empty_count,power_mw,129.767
queue_manager_empty_count,setup_slack_ns,0.007459
queue_manager_empty_count,synth_cells,55705
queue_manager_empty_count,timed_endpoints,44038
queue_manager_empty_count,wire_length_um,619181
queue_manager_spares,bench_dequeue_mcells_per_s,1098.9
queue_manager_spares,bench_enqueue_mcells_per_s,1098.9
queue_manager_spares,cell_area_um2,8504.7
queue_manager_spares,core_area_um2,66395.2
queue_manager_spares,die_area_um2,68673
queue_manager_spares,excepted_endpoints,16
queue_manager_spares,exceptions,6
queue_manager_spares,hold_slack_ns,0.002651
queue_manager_spares,max_delays_ns,0.909
queue_manager_spares,period_ns,0.909
queue_manager_spares,power_mw,129.762
queue_manager_spares,setup_slack_ns,0.007124
queue_manager_spares,synth_cells,48757
queue_manager_spares,timed_endpoints,44034
queue_manager_spares,wire_length_um,618963
