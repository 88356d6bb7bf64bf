name,figure,value
shg_partition,bench_cycles,64779
shg_partition,bench_events_per_cycle,2
shg_partition,bench_workload_from_ns,6972
shg_partition,bench_workload_to_ns,46972
shg_partition,cell_area_um2,554404
shg_partition,core_area_um2,1.39849e+06
shg_partition,die_area_um2,1.40636e+06
shg_partition,excepted_endpoints,0
shg_partition,exceptions,2
shg_partition,hold_slack_ns,0.069182
shg_partition,period_ns,8
shg_partition,power_mw,10.0089
shg_partition,setup_slack_ns,0.749435
shg_partition,synth_cells,26727
shg_partition,timed_endpoints,18746
shg_partition,wire_length_um,1.97628e+06
shg_top,bench_cycles,64779
shg_top,bench_events_per_cycle,2
shg_top,bench_workload_from_ns,6972
shg_top,bench_workload_to_ns,46972
shg_top,cell_area_um2,223980
shg_top,core_area_um2,460712
shg_top,die_area_um2,6.25881e+06
shg_top,excepted_endpoints,100
shg_top,exceptions,8
shg_top,hold_slack_ns,0.12399
shg_top,max_delays_ns,8
shg_top,period_ns,8
shg_top,power_mw,51.6224
shg_top,setup_slack_ns,0.528515
shg_top,synth_cells,6817
shg_top,timed_endpoints,9724
shg_top,wire_length_um,777563
