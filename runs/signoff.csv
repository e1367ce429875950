name,figure,value
thp_codec,bench_rx_latency_cycles,265
thp_codec,bench_rx_payload_mbps,931.1
thp_codec,bench_tx_latency_cycles,3
thp_codec,bench_tx_payload_mbps,931.1
thp_codec,cell_area_um2,587172
thp_codec,core_area_um2,1.43992e+06
thp_codec,die_area_um2,1.49353e+06
thp_codec,excepted_endpoints,9222
thp_codec,exceptions,16
thp_codec,hold_slack_ns,0.101015
thp_codec,max_delays_ns,7.5
thp_codec,period_ns,7.518
thp_codec,power_mw,71.7171
thp_codec,setup_slack_ns,0.251344
thp_codec,synth_cells,32245
thp_codec,timed_endpoints,24898
thp_codec,wire_length_um,2.12772e+06
thp_codec-compact,bench_rx_latency_cycles,265
thp_codec-compact,bench_rx_payload_mbps,931.1
thp_codec-compact,bench_tx_latency_cycles,3
thp_codec-compact,bench_tx_payload_mbps,931.1
thp_codec-compact,cell_area_um2,642287
thp_codec-compact,core_area_um2,1.29106e+06
thp_codec-compact,die_area_um2,1.3412e+06
thp_codec-compact,excepted_endpoints,9302
thp_codec-compact,exceptions,16
thp_codec-compact,hold_slack_ns,0.164817
thp_codec-compact,max_delays_ns,7.5
thp_codec-compact,period_ns,7.518
thp_codec-compact,power_mw,73.8824
thp_codec-compact,setup_slack_ns,0.323693
thp_codec-compact,synth_cells,32317
thp_codec-compact,timed_endpoints,25110
thp_codec-compact,wire_length_um,2.32805e+06
thp_codec-g150,bench_rx_latency_cycles,265
thp_codec-g150,bench_rx_payload_mbps,1050.1
thp_codec-g150,bench_tx_latency_cycles,3
thp_codec-g150,bench_tx_payload_mbps,1050.1
thp_codec-g150,cell_area_um2,627708
thp_codec-g150,core_area_um2,1.43992e+06
thp_codec-g150,die_area_um2,1.49353e+06
thp_codec-g150,excepted_endpoints,9302
thp_codec-g150,exceptions,16
thp_codec-g150,hold_slack_ns,0.029761
thp_codec-g150,max_delays_ns,6.666
thp_codec-g150,period_ns,6.666
thp_codec-g150,power_mw,81.0202
thp_codec-g150,setup_slack_ns,0.232999
thp_codec-g150,synth_cells,33272
thp_codec-g150,timed_endpoints,25110
thp_codec-g150,wire_length_um,2.26634e+06
thp_codec-rx_count,bench_rx_latency_cycles,265
thp_codec-rx_count,bench_rx_payload_mbps,931.1
thp_codec-rx_count,bench_tx_latency_cycles,3
thp_codec-rx_count,bench_tx_payload_mbps,931.1
thp_codec-rx_count,cell_area_um2,590928
thp_codec-rx_count,core_area_um2,1.43992e+06
thp_codec-rx_count,die_area_um2,1.49353e+06
thp_codec-rx_count,excepted_endpoints,9286
thp_codec-rx_count,exceptions,16
thp_codec-rx_count,hold_slack_ns,0.099146
thp_codec-rx_count,max_delays_ns,7.5
thp_codec-rx_count,period_ns,7.518
thp_codec-rx_count,power_mw,71.9094
thp_codec-rx_count,setup_slack_ns,0.251307
thp_codec-rx_count,synth_cells,32392
thp_codec-rx_count,timed_endpoints,25092
thp_codec-rx_count,wire_length_um,2.14472e+06
thp_codec-rx_lost,bench_rx_latency_cycles,265
thp_codec-rx_lost,bench_rx_payload_mbps,931.1
thp_codec-rx_lost,bench_tx_latency_cycles,3
thp_codec-rx_lost,bench_tx_payload_mbps,931.1
thp_codec-rx_lost,cell_area_um2,616185
thp_codec-rx_lost,core_area_um2,1.43992e+06
thp_codec-rx_lost,die_area_um2,1.49353e+06
thp_codec-rx_lost,excepted_endpoints,9302
thp_codec-rx_lost,exceptions,16
thp_codec-rx_lost,hold_slack_ns,0.085841
thp_codec-rx_lost,max_delays_ns,7.5
thp_codec-rx_lost,period_ns,7.518
thp_codec-rx_lost,power_mw,71.9581
thp_codec-rx_lost,setup_slack_ns,0.252735
thp_codec-rx_lost,synth_cells,32317
thp_codec-rx_lost,timed_endpoints,25110
thp_codec-rx_lost,wire_length_um,2.16929e+06
thp_codec-spares,bench_rx_latency_cycles,265
thp_codec-spares,bench_rx_payload_mbps,931.1
thp_codec-spares,bench_tx_latency_cycles,3
thp_codec-spares,bench_tx_payload_mbps,931.1
thp_codec-spares,cell_area_um2,616185
thp_codec-spares,core_area_um2,1.43992e+06
thp_codec-spares,die_area_um2,1.49353e+06
thp_codec-spares,excepted_endpoints,9286
thp_codec-spares,exceptions,16
thp_codec-spares,hold_slack_ns,0.090289
thp_codec-spares,max_delays_ns,7.5
thp_codec-spares,period_ns,7.518
thp_codec-spares,power_mw,71.9356
thp_codec-spares,setup_slack_ns,0.252841
thp_codec-spares,synth_cells,32363
thp_codec-spares,timed_endpoints,25092
thp_codec-spares,wire_length_um,2.16721e+06
