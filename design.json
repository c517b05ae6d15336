{
  "top": "loggerhead_erc",
  "files": [
    "rtl/erc_sync.sv",
    "rtl/erc_reset_sync.sv",
    "rtl/erc_clock_gate.sv",
    "rtl/erc_clock_mux.sv",
    "rtl/erc_clock_switch.sv",
    "rtl/erc_pulse_sync.sv",
    "rtl/erc_cdc_fifo.sv",
    "rtl/erc_sram_512x32.sv",
    "rtl/erc_sram_256x32.sv",
    "rtl/erc_fetch.sv",
    "rtl/erc_dump_writer.sv",
    "rtl/erc_fab_control.sv",
    "rtl/erc_stream_parser.sv",
    "rtl/erc_prefetch.sv",
    "rtl/erc_codeword_queue.sv",
    "rtl/erc_group_parser.sv",
    "rtl/erc_mask_decompressor.sv",
    "rtl/erc_mask_fifo.sv",
    "rtl/erc_pattern_queue.sv",
    "rtl/erc_compare_front.sv",
    "rtl/erc_compare_array.sv",
    "rtl/erc_fail_log.sv",
    "rtl/erc_dump_reader.sv",
    "rtl/erc_test_control.sv",
    "rtl/erc_compare_back.sv",
    "rtl/loggerhead_erc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_pll", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "clk_fab", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_osc", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "scan_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_cmp_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fab_n", "active": "low", "sync": false}],
  "bench": {"top": "loggerhead_erc_tb", "files": ["tb/erc_axi_memory.sv", "tb/loggerhead_erc_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "timescale": "1ns/1ps",
            "plusargs": ["+test=workload +verilator+error+limit+1000",
                         "+test=sparse_first +verilator+error+limit+1000",
                         "+test=dense_bursts +seed=2 +verilator+error+limit+1000",
                         "+test=late_mask_early_last,skip_store,skip_recover +verilator+error+limit+1000",
                         "+test=edge,log_address +verilator+error+limit+1000",
                         "+test=slverr,stream_behind +verilator+error+limit+1000",
                         "+test=overflow,first_beat +verilator+error+limit+1000",
                         "+test=short_patterns +verilator+error+limit+1000",
                         "+test=resets,reset_in_dump +seed=3 +verilator+error+limit+1000",
                         "+test=rates +seed=5 +verilator+error+limit+1000",
                         "+test=malformed +verilator+error+limit+1000",
                         "+test=leads +stall_ns=180 +verilator+error+limit+1000"]},
  "spec": "doc/specification.rst",
  "model": "model/erc_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.tcl", "sdc": ["sdc/fast.sdc"]},
  "goal": {"figure": "bench_compare_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
