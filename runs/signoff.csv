name,figure,value
calib_engine,bench_busy_end_ns,220535
calib_engine,bench_busy_start_ns,3738.4
calib_engine,bench_cycles,37376
calib_engine,bench_idle_end_ns,248534
calib_engine,bench_idle_start_ns,221222
calib_engine,bench_latency_cycles,8
calib_engine,bench_samples_per_cycle,16
calib_engine,cell_area_um2,389791
calib_engine,core_area_um2,7.56126e+06
calib_engine,die_area_um2,7.79884e+06
calib_engine,excepted_endpoints,344
calib_engine,exceptions,16
calib_engine,hold_slack_ns,-0.03876
calib_engine,max_delays_ns,6.667
calib_engine,period_ns,6.667
calib_engine,power_mw,188.169
calib_engine,setup_slack_ns,-0.156704
calib_engine,synth_cells,10979
calib_engine,timed_endpoints,17023
calib_engine,wire_length_um,2.68717e+06
element_group,bench_busy_end_ns,220535
element_group,bench_busy_start_ns,3738.4
element_group,bench_cycles,37376
element_group,bench_idle_end_ns,248534
element_group,bench_idle_start_ns,221222
element_group,bench_latency_cycles,8
element_group,bench_samples_per_cycle,16
element_group,cell_area_um2,475177
element_group,core_area_um2,1.41744e+06
element_group,die_area_um2,1.4416e+06
element_group,excepted_endpoints,0
element_group,exceptions,5
element_group,hold_slack_ns,0.114005
element_group,period_ns,6.667
element_group,power_mw,41.5858
element_group,setup_slack_ns,0.09641
element_group,synth_cells,30458
element_group,timed_endpoints,9582
element_group,wire_length_um,1.8825e+06
