name,figure,value
loggerhead_erc,bench_clk_cmp_min_high_ns,6
loggerhead_erc,bench_clk_cmp_min_low_ns,6
loggerhead_erc,bench_compare_rate_pct,100
loggerhead_erc,bench_fail_latency_cycles,4
loggerhead_erc,cell_area_um2,779426
loggerhead_erc,core_area_um2,4.9348e+06
loggerhead_erc,die_area_um2,5.02877e+06
loggerhead_erc,excepted_endpoints,3616
loggerhead_erc,exceptions,36
loggerhead_erc,hold_slack_ns,0.045393
loggerhead_erc,max_delays_ns,53
loggerhead_erc,period_ns,12
loggerhead_erc,power_mw,128.801
loggerhead_erc,setup_slack_ns,0.016861
loggerhead_erc,synth_cells,36206
loggerhead_erc,timed_endpoints,81894
loggerhead_erc,wire_length_um,4.73847e+06
