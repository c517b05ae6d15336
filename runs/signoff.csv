name,figure,value
loggerhead_erc,bench_clk_cmp_min_high_ns,6
loggerhead_erc,bench_clk_cmp_min_low_ns,6
loggerhead_erc,bench_compare_rate_pct,100
loggerhead_erc,bench_fail_latency_cycles,4
loggerhead_erc,cell_area_um2,767795
loggerhead_erc,core_area_um2,4.93563e+06
loggerhead_erc,die_area_um2,5.02961e+06
loggerhead_erc,excepted_endpoints,3610
loggerhead_erc,exceptions,36
loggerhead_erc,hold_slack_ns,0.049667
loggerhead_erc,max_delays_ns,53
loggerhead_erc,period_ns,12
loggerhead_erc,power_mw,128.871
loggerhead_erc,setup_slack_ns,0.014062
loggerhead_erc,synth_cells,35924
loggerhead_erc,timed_endpoints,82442
loggerhead_erc,wire_length_um,4.56445e+06
