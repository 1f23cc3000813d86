name,figure,value
rustaq_rc,bench_cycles_per_block,16
rustaq_rc,bench_decision_latency_cycles,28
rustaq_rc,bench_idle_end_ns,23393.5
rustaq_rc,bench_idle_start_ns,21443.8
rustaq_rc,cell_area_um2,16046
rustaq_rc,core_area_um2,33666.7
rustaq_rc,die_area_um2,35247.6
rustaq_rc,excepted_endpoints,1656
rustaq_rc,exceptions,16
rustaq_rc,hold_slack_ns,0.010607
rustaq_rc,max_delays_ns,0.952
rustaq_rc,period_ns,0.952
rustaq_rc,power_mw,85.6293
rustaq_rc,setup_slack_ns,0.009133
rustaq_rc,synth_cells,88541
rustaq_rc,timed_endpoints,69810
rustaq_rc,wire_length_um,611349
rustaq_rc_b,bench_cycles_per_block,16
rustaq_rc_b,bench_decision_latency_cycles,28
rustaq_rc_b,bench_idle_end_ns,23393.5
rustaq_rc_b,bench_idle_start_ns,21443.8
rustaq_rc_b,cell_area_um2,16046
rustaq_rc_b,core_area_um2,33666.7
rustaq_rc_b,die_area_um2,35247.6
rustaq_rc_b,excepted_endpoints,1656
rustaq_rc_b,exceptions,16
rustaq_rc_b,hold_slack_ns,0.010349
rustaq_rc_b,max_delays_ns,0.952
rustaq_rc_b,period_ns,0.952
rustaq_rc_b,power_mw,85.6305
rustaq_rc_b,setup_slack_ns,0.009133
rustaq_rc_b,synth_cells,88527
rustaq_rc_b,timed_endpoints,69812
rustaq_rc_b,wire_length_um,611909
