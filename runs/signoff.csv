name,figure,value
torus_router-base,bench_flits_in_per_cycle,8
torus_router-base,bench_flits_out_per_cycle,8
torus_router-base,bench_head_latency_cycles,6
torus_router-base,bench_shuffle_flits_in_per_cycle,8
torus_router-base,bench_shuffle_flits_out_per_cycle,8
torus_router-base,cell_area_um2,13180.4
torus_router-base,core_area_um2,30868
torus_router-base,die_area_um2,34047.7
torus_router-base,excepted_endpoints,6376
torus_router-base,exceptions,16
torus_router-base,hold_slack_ns,0.012103
torus_router-base,max_delays_ns,1.25
torus_router-base,period_ns,1.25
torus_router-base,power_mw,86.7523
torus_router-base,setup_slack_ns,0.09174
torus_router-base,synth_cells,68516
torus_router-base,timed_endpoints,69329
torus_router-base,wire_length_um,789424
torus_router-narrow,bench_flits_in_per_cycle,8
torus_router-narrow,bench_flits_out_per_cycle,8
torus_router-narrow,bench_head_latency_cycles,6
torus_router-narrow,bench_shuffle_flits_in_per_cycle,8
torus_router-narrow,bench_shuffle_flits_out_per_cycle,8
torus_router-narrow,cell_area_um2,13103
torus_router-narrow,core_area_um2,28406.3
torus_router-narrow,die_area_um2,31436.1
torus_router-narrow,excepted_endpoints,6376
torus_router-narrow,exceptions,16
torus_router-narrow,hold_slack_ns,0.013128
torus_router-narrow,max_delays_ns,1.25
torus_router-narrow,period_ns,1.25
torus_router-narrow,power_mw,87.2321
torus_router-narrow,setup_slack_ns,0.060281
torus_router-narrow,synth_cells,68516
torus_router-narrow,timed_endpoints,69329
torus_router-narrow,wire_length_um,773556
