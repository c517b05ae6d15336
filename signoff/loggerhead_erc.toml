include = "signoff/loggerhead_erc.limits.toml"
design = "design.json"
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[mode]]
name = "fast"
sdc = ["sdc/fast.sdc"]

[[mode]]
name = "slow"
sdc = ["sdc/slow.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# ports the limits leave open
[[timing.port]]
name = ["ctl_*"]
modes = ["fast", "slow"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["rate_ack", "scan_*"]
modes = ["fast", "slow"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.macro_pin]]
name = ["*.macro/addr0*", "*.macro/addr1*", "*.macro/wmask0*"]
reason = "the sram views limit these pins to 0.04 ns, which no sky130hd driver gives at ss into their 7 to 15 fF, so they are held to the design limit of the sdc and their drivers are placed beside them"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["rate_sel", "pll_lock"]
reason = "asynchronous pins, each sampled by a two-flop synchronizer on both sides of the clock switch"

[[crossing]]
scheme = "reset"
from = ["rst_cmp_n", "rst_fab_n"]
reason = "each reset pin asserts at once and is released through a two-flop synchronizer in every domain that it resets, both sides of the clock switch included"

[[crossing]]
scheme = "synchroniser"
from = ["clock_switch.*"]
to = ["clock_switch.pll_inputs.stage1_q", "clock_switch.osc_inputs.stage1_q", "clock_switch.ack_sync.stage1_q"]
reason = "each side of the clock switch sees the other side's enable through two flops, the oscillator side also the pll divider, and rate_ack the pll enable"

[[crossing]]
scheme = "other"
from = ["clock_switch.pll_stopped"]
reason = "the activity detector clears the pll side's enable asynchronously only after clk_pll has shown no edge for eight clk_osc cycles, so it never cuts a running clock"

[[crossing]]
scheme = "synchroniser"
from = ["*_fifo.write_toggle", "*_fifo.read_toggle", "*_sync.source_toggle"]
reason = "fifo entries and one-cycle events cross as toggles, each seen through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["fab_reset_seen.d", "cmp_reset_seen.d", "back.log.overflow"]
reason = "each domain sees the other's running state and the fabric side the log overflow flag through two flops"

[[crossing]]
scheme = "qualified"
from = ["*_fifo.slot*.word"]
reason = "fifo words are held in the writing domain and read only once the entry's synchronized toggle shows it full"

[[crossing]]
scheme = "other"
from = ["clock_switch.*"]
to = ["scan_out"]
reason = "the chain that holds the clock switch's own rising-edge registers ends on one of them, which rate clock by placement; scan_out carries chain data only in scan shift, where every register runs on scan_clk and the path is timed, and in fast and slow modes it shows a register that the SoC does not sample (integration notes, Scan)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers and the chains are stitched within the global placement stage, and scan_en and test_mode are low in functional mode"

# outputs that the specification fixes and inputs that it ignores
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]"]
reason = "program lines and log rows are 16-byte aligned (specification, Program format and Dump), so the low four address bits of every read and write burst are zero"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "reads and writes are INCR bursts of at most 16 beats (specification, Program reads and Dump), so the upper length bits are zero"

[[allow]]
what = "constant_output"
names = ["m_axi_arsize", "m_axi_awsize", "m_axi_arburst", "m_axi_awburst"]
reason = "every beat is a full 16-byte line (size 4) and every burst is INCR (specification, Program reads and Dump)"

[[allow]]
what = "unread_input"
names = ["ctl_prog_addr[0]", "ctl_prog_addr[1]", "ctl_prog_addr[2]", "ctl_prog_addr[3]"]
reason = "the program starts at a 16-byte aligned address (specification, Program format), so the low four bits of ctl_prog_addr are not used"

[power]
workload = "test=workload,verilator+error+limit+1000"

[[fault]]
name = "rotated_macro"
build = "env FAULT_OUT=build/flow/3_place.odb openroad -no_init -no_splash -exit tests/faults/rotate_macro.tcl"
command = "openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "in R180"
needs = ["build/flow/2_floorplan.odb", "build/flow/3_place.odb"]
