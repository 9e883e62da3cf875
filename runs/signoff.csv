name,figure,value
greenbrier,bench_desc_per_kcycle,937.5
greenbrier,bench_idle_cycles,16384
greenbrier,bench_verdict_latency_max,6
greenbrier,cell_area_um2,13716.6
greenbrier,core_area_um2,33954.2
greenbrier,die_area_um2,35597.8
greenbrier,excepted_endpoints,266
greenbrier,exceptions,12
greenbrier,hold_slack_ns,0.006983
greenbrier,max_delays_ns,1.111
greenbrier,period_ns,1.111
greenbrier,power_mw,59.1192
greenbrier,setup_slack_ns,0.001974
greenbrier,synth_cells,78169
greenbrier,timed_endpoints,74646
greenbrier,wire_length_um,525668
greenbrier-revb,bench_desc_per_kcycle,937.5
greenbrier-revb,bench_idle_cycles,16384
greenbrier-revb,bench_verdict_latency_max,6
greenbrier-revb,cell_area_um2,13727.8
greenbrier-revb,core_area_um2,33954.2
greenbrier-revb,die_area_um2,35597.8
greenbrier-revb,eco_cells_added_moved,102
greenbrier-revb,excepted_endpoints,266
greenbrier-revb,exceptions,12
greenbrier-revb,hold_slack_ns,0.00634
greenbrier-revb,max_delays_ns,1.111
greenbrier-revb,period_ns,1.111
greenbrier-revb,power_mw,59.1449
greenbrier-revb,setup_slack_ns,0.005535
greenbrier-revb,synth_cells,78119
greenbrier-revb,timed_endpoints,74678
greenbrier-revb,wire_length_um,527973
