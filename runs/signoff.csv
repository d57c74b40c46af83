name,figure,value
pungwe_seq,bench_cycles,2219
pungwe_seq,bench_ingress_latency_cycles,8
pungwe_seq,bench_order_latency_cycles,2
pungwe_seq,bench_outer_products_per_kcycle,500
pungwe_seq,bench_report_latency_cycles,2
pungwe_seq,bench_single_ingress_latency_cycles,10
pungwe_seq,bench_single_outer_products_per_kcycle,250
pungwe_seq,cell_area_um2,10322.3
pungwe_seq,core_area_um2,28268.8
pungwe_seq,die_area_um2,29895
pungwe_seq,excepted_endpoints,0
pungwe_seq,exceptions,1
pungwe_seq,hold_slack_ns,0.004035
pungwe_seq,period_ns,1
pungwe_seq,power_mw,53.7422
pungwe_seq,setup_slack_ns,0.056029
pungwe_seq,synth_cells,49997
pungwe_seq,timed_endpoints,74591
pungwe_seq,wire_length_um,731993
pungwe_seq_compact,bench_cycles,2219
pungwe_seq_compact,bench_ingress_latency_cycles,8
pungwe_seq_compact,bench_order_latency_cycles,2
pungwe_seq_compact,bench_outer_products_per_kcycle,500
pungwe_seq_compact,bench_report_latency_cycles,2
pungwe_seq_compact,bench_single_ingress_latency_cycles,10
pungwe_seq_compact,bench_single_outer_products_per_kcycle,250
pungwe_seq_compact,cell_area_um2,10256
pungwe_seq_compact,core_area_um2,23948.9
pungwe_seq_compact,die_area_um2,25399.7
pungwe_seq_compact,excepted_endpoints,0
pungwe_seq_compact,exceptions,1
pungwe_seq_compact,hold_slack_ns,0.003471
pungwe_seq_compact,period_ns,1
pungwe_seq_compact,power_mw,52.7968
pungwe_seq_compact,setup_slack_ns,0.035406
pungwe_seq_compact,synth_cells,49997
pungwe_seq_compact,timed_endpoints,74246
pungwe_seq_compact,wire_length_um,663383
pungwe_seq_single,bench_cycles,2219
pungwe_seq_single,bench_ingress_latency_cycles,8
pungwe_seq_single,bench_order_latency_cycles,2
pungwe_seq_single,bench_outer_products_per_kcycle,500
pungwe_seq_single,bench_report_latency_cycles,2
pungwe_seq_single,bench_single_ingress_latency_cycles,10
pungwe_seq_single,bench_single_outer_products_per_kcycle,250
pungwe_seq_single,cell_area_um2,10289.9
pungwe_seq_single,core_area_um2,28268.8
pungwe_seq_single,die_area_um2,29895
pungwe_seq_single,excepted_endpoints,0
pungwe_seq_single,exceptions,1
pungwe_seq_single,hold_slack_ns,0.005772
pungwe_seq_single,period_ns,1.176
pungwe_seq_single,power_mw,49.6718
pungwe_seq_single,setup_slack_ns,0.06888
pungwe_seq_single,synth_cells,49666
pungwe_seq_single,timed_endpoints,74669
pungwe_seq_single,wire_length_um,720209
