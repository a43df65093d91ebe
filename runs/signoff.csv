name,figure,value
vps,bench_copies_per_primitive,1.5
vps,bench_cycles,3675
vps,bench_first_copy_latency,9
vps,bench_primitives_per_clock,0.4
vps,bench_steady_end_ns,2909.1
vps,bench_steady_start_ns,565.3
vps,cell_area_um2,7367.71
vps,core_area_um2,26474
vps,die_area_um2,27919.4
vps,excepted_endpoints,0
vps,exceptions,2
vps,hold_slack_ns,0.006251
vps,period_ns,0.9375
vps,power_mw,71.4919
vps,setup_slack_ns,0.021744
vps,synth_cells,43602
vps,timed_endpoints,31508
vps,wire_length_um,386514
