name,figure,value
fanbeam,bench_cycles_per_view,1024
fanbeam,cell_area_um2,1.40163e+06
fanbeam,core_area_um2,3.9496e+06
fanbeam,die_area_um2,4.07405e+06
fanbeam,excepted_endpoints,4733
fanbeam,exceptions,12
fanbeam,hold_slack_ns,0.040917
fanbeam,max_delays_ns,8
fanbeam,period_ns,8.333
fanbeam,power_mw,74.1495
fanbeam,setup_slack_ns,0.098942
fanbeam,synth_cells,85877
fanbeam,timed_endpoints,52732
fanbeam,wire_length_um,4.75268e+06
fanbeam_access,bench_cycles_per_view,1024
fanbeam_access,cell_area_um2,1.41585e+06
fanbeam_access,core_area_um2,3.9496e+06
fanbeam_access,die_area_um2,4.07405e+06
fanbeam_access,excepted_endpoints,4727
fanbeam_access,exceptions,12
fanbeam_access,hold_slack_ns,0.030493
fanbeam_access,max_delays_ns,8
fanbeam_access,period_ns,8.333
fanbeam_access,power_mw,75.2768
fanbeam_access,setup_slack_ns,0.052093
fanbeam_access,synth_cells,86067
fanbeam_access,timed_endpoints,52728
fanbeam_access,wire_length_um,4.79419e+06
fanbeam_eco,bench_cycles_per_view,1024
fanbeam_eco,cell_area_um2,1.41585e+06
fanbeam_eco,core_area_um2,3.9496e+06
fanbeam_eco,die_area_um2,4.07405e+06
fanbeam_eco,excepted_endpoints,4737
fanbeam_eco,exceptions,12
fanbeam_eco,hold_slack_ns,0.030493
fanbeam_eco,max_delays_ns,8
fanbeam_eco,period_ns,8.333
fanbeam_eco,power_mw,75.2737
fanbeam_eco,setup_slack_ns,0.050402
fanbeam_eco,synth_cells,86089
fanbeam_eco,timed_endpoints,52746
fanbeam_eco,wire_length_um,4.78799e+06
fanbeam_metal,bench_cycles_per_view,1024
fanbeam_metal,cell_area_um2,1.41585e+06
fanbeam_metal,core_area_um2,3.9496e+06
fanbeam_metal,die_area_um2,4.07405e+06
fanbeam_metal,excepted_endpoints,4737
fanbeam_metal,exceptions,12
fanbeam_metal,hold_slack_ns,0.030493
fanbeam_metal,max_delays_ns,8
fanbeam_metal,period_ns,8.333
fanbeam_metal,power_mw,75.2744
fanbeam_metal,setup_slack_ns,0.052919
fanbeam_metal,synth_cells,86093
fanbeam_metal,timed_endpoints,52746
fanbeam_metal,wire_length_um,4.78974e+06
fanbeam_reset,bench_cycles_per_view,1024
fanbeam_reset,cell_area_um2,1.41585e+06
fanbeam_reset,core_area_um2,3.9496e+06
fanbeam_reset,die_area_um2,4.07405e+06
fanbeam_reset,excepted_endpoints,4731
fanbeam_reset,exceptions,12
fanbeam_reset,hold_slack_ns,0.030493
fanbeam_reset,max_delays_ns,8
fanbeam_reset,period_ns,8.333
fanbeam_reset,power_mw,75.274
fanbeam_reset,setup_slack_ns,0.052919
fanbeam_reset,synth_cells,86118
fanbeam_reset,timed_endpoints,52740
fanbeam_reset,wire_length_um,4.78978e+06
fanbeam_table,bench_cycles_per_view,1024
fanbeam_table,cell_area_um2,1.41585e+06
fanbeam_table,core_area_um2,3.9496e+06
fanbeam_table,die_area_um2,4.07405e+06
fanbeam_table,excepted_endpoints,4727
fanbeam_table,exceptions,12
fanbeam_table,hold_slack_ns,0.030493
fanbeam_table,max_delays_ns,8
fanbeam_table,period_ns,8.333
fanbeam_table,power_mw,75.276
fanbeam_table,setup_slack_ns,0.052728
fanbeam_table,synth_cells,86531
fanbeam_table,timed_endpoints,52728
fanbeam_table,wire_length_um,4.79406e+06
