name,figure,value
ecs_partition,bench_cycles_per_credit,4
ecs_partition,bench_window_end_ns,6822.6
ecs_partition,bench_window_start_ns,2118.6
ecs_partition,cell_area_um2,4515.51
ecs_partition,core_area_um2,11633.8
ecs_partition,die_area_um2,11871.6
ecs_partition,excepted_endpoints,0
ecs_partition,exceptions,9
ecs_partition,hold_slack_ns,0.006344
ecs_partition,period_ns,1.176
ecs_partition,power_mw,57.4113
ecs_partition,setup_slack_ns,0.04509
ecs_partition,synth_cells,33675
ecs_partition,timed_endpoints,27001
ecs_partition,wire_length_um,264364
ecs_top,bench_cycles_per_credit,4
ecs_top,bench_window_end_ns,6822.6
ecs_top,bench_window_start_ns,2118.6
ecs_top,cell_area_um2,5548
ecs_top,core_area_um2,136636
ecs_top,die_area_um2,136937
ecs_top,excepted_endpoints,4080
ecs_top,exceptions,29
ecs_top,hold_slack_ns,0.010257
ecs_top,max_delays_ns,11.176
ecs_top,period_ns,1.176
ecs_top,power_mw,473.355
ecs_top,setup_slack_ns,0.091478
ecs_top,synth_cells,23405
ecs_top,timed_endpoints,45401
ecs_top,wire_length_um,757825
