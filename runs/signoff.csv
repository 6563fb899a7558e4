name,figure,value
calib_engine,bench_busy_end_ns,220895
calib_engine,bench_busy_start_ns,4098.5
calib_engine,bench_cycles,37475
calib_engine,bench_idle_end_ns,248914
calib_engine,bench_idle_start_ns,221602
calib_engine,bench_latency_cycles,8
calib_engine,bench_samples_per_cycle,16
calib_engine,cell_area_um2,407039
calib_engine,core_area_um2,6.71062e+06
calib_engine,die_area_um2,6.93586e+06
calib_engine,excepted_endpoints,360
calib_engine,exceptions,18
calib_engine,hold_slack_ns,0.028248
calib_engine,max_delays_ns,6.667
calib_engine,period_ns,6.667
calib_engine,power_mw,195.916
calib_engine,setup_slack_ns,0
calib_engine,synth_cells,12236
calib_engine,timed_endpoints,16049
calib_engine,wire_length_um,2.7112e+06
element_group,bench_busy_end_ns,220895
element_group,bench_busy_start_ns,4098.5
element_group,bench_cycles,37475
element_group,bench_idle_end_ns,248914
element_group,bench_idle_start_ns,221602
element_group,bench_latency_cycles,8
element_group,bench_samples_per_cycle,16
element_group,cell_area_um2,442086
element_group,core_area_um2,1.23216e+06
element_group,die_area_um2,1.25558e+06
element_group,excepted_endpoints,0
element_group,exceptions,5
element_group,hold_slack_ns,0.152294
element_group,period_ns,6.667
element_group,power_mw,43.2325
element_group,setup_slack_ns,0.030279
element_group,synth_cells,25063
element_group,timed_endpoints,9404
element_group,wire_length_um,1.83572e+06
