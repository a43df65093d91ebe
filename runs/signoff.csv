name,figure,value
vps,bench_copies_per_primitive,1.5
vps,bench_cycles,3675
vps,bench_first_copy_latency,9
vps,bench_primitives_per_clock,0.4
vps,bench_steady_end_ns,2909.1
vps,bench_steady_start_ns,565.3
vps,cell_area_um2,7293.51
vps,core_area_um2,26474
vps,die_area_um2,27919.4
vps,excepted_endpoints,0
vps,exceptions,2
vps,hold_slack_ns,0.010574
vps,period_ns,0.9375
vps,power_mw,71.1846
vps,setup_slack_ns,0.021054
vps,synth_cells,43578
vps,timed_endpoints,31508
vps,wire_length_um,389738
vps-eco,bench_copies_per_primitive,1.5
vps-eco,bench_cycles,3675
vps-eco,bench_first_copy_latency,9
vps-eco,bench_primitives_per_clock,0.4
vps-eco,bench_steady_end_ns,2909.1
vps-eco,bench_steady_start_ns,565.3
vps-eco,cell_area_um2,7293.51
vps-eco,core_area_um2,26474
vps-eco,die_area_um2,27919.4
vps-eco,eco_area_added_pct,-2.74216e-07
vps-eco,eco_touched_pct,0.204372
vps-eco,excepted_endpoints,0
vps-eco,exceptions,2
vps-eco,hold_slack_ns,0.010574
vps-eco,period_ns,0.909
vps-eco,power_mw,72.7196
vps-eco,setup_slack_ns,0.010975
vps-eco,synth_cells,43578
vps-eco,timed_endpoints,31508
vps-eco,wire_length_um,389738
