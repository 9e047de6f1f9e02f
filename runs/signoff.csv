name,figure,value
dts,bench_cycles,20339
dts,bench_parity_rate_pct,98.2
dts,bench_parity_rate_pct_end_ns,19016
dts,bench_parity_rate_pct_start_ns,1516
dts,bench_payload_rate_pct,97.5
dts,bench_payload_rate_pct_end_ns,19016
dts,bench_payload_rate_pct_start_ns,1516
dts,bench_reload_read_rate_pct,100
dts,bench_single_read_rate_pct,40
dts,bench_unaligned_rate_pct,79.9
dts,bench_unaligned_rate_pct_end_ns,19094
dts,bench_unaligned_rate_pct_start_ns,1594
dts,cell_area_um2,20522.4
dts,core_area_um2,85329
dts,die_area_um2,88599.9
dts,excepted_endpoints,1630
dts,exceptions,10
dts,hold_slack_ns,-0.026079
dts,max_delays_ns,1.25
dts,period_ns,1.25
dts,power_mw,99.5113
dts,setup_slack_ns,-0.278046
dts,synth_cells,113937
dts,timed_endpoints,105004
dts,wire_length_um,2.74365e+06
