name,figure,value
choshi_grc,bench_cycles,3467
choshi_grc,bench_drain_cycles,16
choshi_grc,bench_line_rate_pct,100
choshi_grc,bench_write_latency_cycles,5
choshi_grc,cell_area_um2,6615.12
choshi_grc,core_area_um2,24894.1
choshi_grc,die_area_um2,26303.6
choshi_grc,excepted_endpoints,6988
choshi_grc,exceptions,18
choshi_grc,hold_slack_ns,0.001892
choshi_grc,max_delays_ns,13.409
choshi_grc,period_ns,0.909
choshi_grc,power_mw,144.22
choshi_grc,setup_slack_ns,0.01013
choshi_grc,synth_cells,34225
choshi_grc,timed_endpoints,38900
choshi_grc,wire_length_um,519551
choshi_grc_1200,bench_cycles,3507
choshi_grc_1200,bench_drain_cycles,16
choshi_grc_1200,bench_line_rate_pct,100
choshi_grc_1200,bench_write_latency_cycles,5
choshi_grc_1200,cell_area_um2,6813.99
choshi_grc_1200,core_area_um2,24894.1
choshi_grc_1200,die_area_um2,26303.6
choshi_grc_1200,excepted_endpoints,7028
choshi_grc_1200,exceptions,19
choshi_grc_1200,hold_slack_ns,0.002008
choshi_grc_1200,max_delays_ns,13.333
choshi_grc_1200,period_ns,0.833
choshi_grc_1200,power_mw,105.964
choshi_grc_1200,setup_slack_ns,0.019143
choshi_grc_1200,synth_cells,35116
choshi_grc_1200,timed_endpoints,39137
choshi_grc_1200,wire_length_um,523867
choshi_grc_b12,bench_cycles,5205
choshi_grc_b12,bench_drain_cycles,31
choshi_grc_b12,bench_drain_period_cycles,32
choshi_grc_b12,bench_line_accept_pct,100
choshi_grc_b12,bench_line_rate_pct,72
choshi_grc_b12,bench_write_latency_cycles,5
choshi_grc_b12,cell_area_um2,5833.69
choshi_grc_b12,core_area_um2,20901.5
choshi_grc_b12,die_area_um2,22194.6
choshi_grc_b12,excepted_endpoints,5738
choshi_grc_b12,exceptions,18
choshi_grc_b12,hold_slack_ns,0.001819
choshi_grc_b12,max_delays_ns,13.409
choshi_grc_b12,period_ns,0.909
choshi_grc_b12,power_mw,115.22
choshi_grc_b12,setup_slack_ns,0.016369
choshi_grc_b12,synth_cells,31063
choshi_grc_b12,timed_endpoints,34680
choshi_grc_b12,wire_length_um,453546
choshi_grc_b12_eco1,bench_cycles,5205
choshi_grc_b12_eco1,bench_drain_cycles,31
choshi_grc_b12_eco1,bench_drain_period_cycles,32
choshi_grc_b12_eco1,bench_line_accept_pct,100
choshi_grc_b12_eco1,bench_line_rate_pct,72
choshi_grc_b12_eco1,bench_write_latency_cycles,5
choshi_grc_b12_eco1,cell_area_um2,5898.44
choshi_grc_b12_eco1,core_area_um2,20901.5
choshi_grc_b12_eco1,die_area_um2,22194.6
choshi_grc_b12_eco1,excepted_endpoints,5738
choshi_grc_b12_eco1,exceptions,18
choshi_grc_b12_eco1,hold_slack_ns,0.002081
choshi_grc_b12_eco1,max_delays_ns,13.409
choshi_grc_b12_eco1,period_ns,0.909
choshi_grc_b12_eco1,power_mw,115.029
choshi_grc_b12_eco1,setup_slack_ns,0.010491
choshi_grc_b12_eco1,synth_cells,30005
choshi_grc_b12_eco1,timed_endpoints,34680
choshi_grc_b12_eco1,wire_length_um,456069
choshi_grc_b12_gated,bench_cycles,5205
choshi_grc_b12_gated,bench_drain_cycles,31
choshi_grc_b12_gated,bench_drain_period_cycles,32
choshi_grc_b12_gated,bench_line_accept_pct,100
choshi_grc_b12_gated,bench_line_rate_pct,72
choshi_grc_b12_gated,bench_write_latency_cycles,5
choshi_grc_b12_gated,cell_area_um2,5914.25
choshi_grc_b12_gated,core_area_um2,20901.5
choshi_grc_b12_gated,die_area_um2,22194.6
choshi_grc_b12_gated,excepted_endpoints,5752
choshi_grc_b12_gated,exceptions,19
choshi_grc_b12_gated,hold_slack_ns,0.00439
choshi_grc_b12_gated,max_delays_ns,13.409
choshi_grc_b12_gated,period_ns,0.909
choshi_grc_b12_gated,power_mw,81.0765
choshi_grc_b12_gated,setup_slack_ns,0.011368
choshi_grc_b12_gated,synth_cells,30025
choshi_grc_b12_gated,timed_endpoints,34751
choshi_grc_b12_gated,wire_length_um,458053
choshi_grc_b12_spares,bench_cycles,5205
choshi_grc_b12_spares,bench_drain_cycles,31
choshi_grc_b12_spares,bench_drain_period_cycles,32
choshi_grc_b12_spares,bench_line_accept_pct,100
choshi_grc_b12_spares,bench_line_rate_pct,72
choshi_grc_b12_spares,bench_write_latency_cycles,5
choshi_grc_b12_spares,cell_area_um2,5898.44
choshi_grc_b12_spares,core_area_um2,20901.5
choshi_grc_b12_spares,die_area_um2,22194.6
choshi_grc_b12_spares,excepted_endpoints,5738
choshi_grc_b12_spares,exceptions,18
choshi_grc_b12_spares,hold_slack_ns,0.00211
choshi_grc_b12_spares,max_delays_ns,13.409
choshi_grc_b12_spares,period_ns,0.909
choshi_grc_b12_spares,power_mw,115.028
choshi_grc_b12_spares,setup_slack_ns,0.011474
choshi_grc_b12_spares,synth_cells,30008
choshi_grc_b12_spares,timed_endpoints,34680
choshi_grc_b12_spares,wire_length_um,455746
choshi_grc_eco1,bench_cycles,3467
choshi_grc_eco1,bench_drain_cycles,16
choshi_grc_eco1,bench_line_rate_pct,100
choshi_grc_eco1,bench_write_latency_cycles,5
choshi_grc_eco1,cell_area_um2,6550.46
choshi_grc_eco1,core_area_um2,24894.1
choshi_grc_eco1,die_area_um2,26303.6
choshi_grc_eco1,excepted_endpoints,7012
choshi_grc_eco1,exceptions,18
choshi_grc_eco1,hold_slack_ns,0.002147
choshi_grc_eco1,max_delays_ns,13.409
choshi_grc_eco1,period_ns,0.909
choshi_grc_eco1,power_mw,144.411
choshi_grc_eco1,setup_slack_ns,0.014392
choshi_grc_eco1,synth_cells,33092
choshi_grc_eco1,timed_endpoints,38904
choshi_grc_eco1,wire_length_um,531733
