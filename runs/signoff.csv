name,figure,value
pungwe_seq,bench_cycles,2219
pungwe_seq,bench_ingress_latency_cycles,8
pungwe_seq,bench_order_latency_cycles,2
pungwe_seq,bench_outer_products_per_kcycle,500
pungwe_seq,bench_report_latency_cycles,2
pungwe_seq,cell_area_um2,10289.9
pungwe_seq,core_area_um2,28268.8
pungwe_seq,die_area_um2,29895
pungwe_seq,excepted_endpoints,0
pungwe_seq,exceptions,1
pungwe_seq,hold_slack_ns,0.005772
pungwe_seq,period_ns,1.176
pungwe_seq,power_mw,49.6672
pungwe_seq,setup_slack_ns,0.06888
pungwe_seq,synth_cells,49183
pungwe_seq,timed_endpoints,74664
pungwe_seq,wire_length_um,719761
