# Loggerhead-ERC limits, from the specification's targets (ss 1.60 V 100 C with OCV, hold also at ff)
kind = "block"
kit = "sky130hd"
cells = 70000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# clocks by mode: setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "clk_pll"
modes = ["fast", "slow"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk_cmp"
modes = ["fast"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk_cmp_out"
modes = ["fast"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]
optional = true

[[timing.clock]]
name = "clk_cmp"
modes = ["slow"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "clk_cmp_out"
modes = ["slow"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]
optional = true

[[timing.clock]]
name = "clk_osc"
modes = ["fast", "slow"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "clk_fab"
modes = ["fast", "slow"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# unload bus and sequencer: clk_cmp at either rate
[[timing.port]]
name = "unload_*"
modes = ["fast", "slow"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = "seq_*"
modes = ["fast", "slow"]
output_pct = [0.0, 40.0]

# AXI4 manager: clk_fab
[[timing.port]]
name = "m_axi_*"
modes = ["fast", "slow"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# throughput and pattern-fail latency from the testbench's FIGURE lines
[[goal]]
figure = "bench_compare_rate_pct"
min = 100.0

[[goal]]
figure = "bench_max_fail_latency_cycles"
max = 5

# outline at RTL freeze: 1.5:1 at 46% starting utilization, 2738.38 x 1832.40 um
[[goal]]
figure = "die_area_um2"
min = 4992000.0
max = 5043000.0
