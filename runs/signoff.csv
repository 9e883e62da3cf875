name,figure,value
greenbrier,bench_desc_per_kcycle,937.5
greenbrier,bench_idle_cycles,16384
greenbrier,bench_verdict_latency_max,6
greenbrier,cell_area_um2,13753.8
greenbrier,core_area_um2,33954.2
greenbrier,die_area_um2,35597.8
greenbrier,excepted_endpoints,266
greenbrier,exceptions,12
greenbrier,hold_slack_ns,0.004312
greenbrier,max_delays_ns,1.111
greenbrier,period_ns,1.111
greenbrier,power_mw,58.9737
greenbrier,setup_slack_ns,0.00719
greenbrier,synth_cells,78391
greenbrier,timed_endpoints,74646
greenbrier,wire_length_um,510597
greenbrier-revb,bench_desc_per_kcycle,937.5
greenbrier-revb,bench_idle_cycles,16384
greenbrier-revb,bench_verdict_latency_max,6
greenbrier-revb,cell_area_um2,13857.7
greenbrier-revb,core_area_um2,33954.2
greenbrier-revb,die_area_um2,35597.8
greenbrier-revb,eco_cells_added_moved,87
greenbrier-revb,excepted_endpoints,266
greenbrier-revb,exceptions,12
greenbrier-revb,hold_slack_ns,0.006567
greenbrier-revb,max_delays_ns,1.111
greenbrier-revb,period_ns,1.111
greenbrier-revb,power_mw,59.3993
greenbrier-revb,setup_slack_ns,0.005002
greenbrier-revb,synth_cells,78590
greenbrier-revb,timed_endpoints,74678
greenbrier-revb,wire_length_um,528585
