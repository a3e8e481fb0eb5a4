name,figure,value
torus_router-base,bench_flits_in_per_cycle,8
torus_router-base,bench_flits_out_per_cycle,8
torus_router-base,bench_head_latency_cycles,7
torus_router-base,cell_area_um2,10794.6
torus_router-base,core_area_um2,25828
torus_router-base,die_area_um2,28737
torus_router-base,excepted_endpoints,5114
torus_router-base,exceptions,16
torus_router-base,hold_slack_ns,0.014442
torus_router-base,max_delays_ns,1.25
torus_router-base,period_ns,1.25
torus_router-base,power_mw,91.3425
torus_router-base,setup_slack_ns,0.052445
torus_router-base,synth_cells,53741
torus_router-base,timed_endpoints,55560
torus_router-base,wire_length_um,613709
torus_router-narrow,bench_flits_in_per_cycle,8
torus_router-narrow,bench_flits_out_per_cycle,8
torus_router-narrow,bench_head_latency_cycles,7
torus_router-narrow,cell_area_um2,10776.1
torus_router-narrow,core_area_um2,23673.9
torus_router-narrow,die_area_um2,26441.1
torus_router-narrow,excepted_endpoints,5114
torus_router-narrow,exceptions,16
torus_router-narrow,hold_slack_ns,0.014319
torus_router-narrow,max_delays_ns,1.25
torus_router-narrow,period_ns,1.25
torus_router-narrow,power_mw,91.2286
torus_router-narrow,setup_slack_ns,0.046877
torus_router-narrow,synth_cells,53741
torus_router-narrow,timed_endpoints,55560
torus_router-narrow,wire_length_um,609348
