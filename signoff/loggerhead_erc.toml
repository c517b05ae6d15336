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
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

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
reason = "the activity detector clears the pll side's enable asynchronously once the pll divider has not changed for eight clk_osc cycles, which cuts no pulse of a stopped clk_pll. a clk_pll that stops while it drives clk_cmp and runs again about eight clk_osc cycles later can be cut in mid-pulse, which is the specification's limit"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers and the chains are stitched, with their lockup latches, within the global placement stage, and scan_en and test_mode are low in functional mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one before each falling-edge register that follows a rising-edge one (integration notes, Scan); each feeds only a scan input, which scan_en deselects outside scan shift"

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
# The SoC feeds the grid only at the west and east die edges (integration
# notes, Power), so IR drop is taken from feed points at both ends of every
# met5 strap: VDD straps at y = 38.08 + 27.2 k um (k = 0 to 65) and VSS straps
# at y = 24.48 + 27.2 k um (k = 0 to 66), x = 0.8 and 2737.58 um (the met5
# pitch and offset of the power grid script).
sources.VDD = [
    ["met5", 0.8, 38.08], ["met5", 2737.58, 38.08], ["met5", 0.8, 65.28], ["met5", 2737.58, 65.28],
    ["met5", 0.8, 92.48], ["met5", 2737.58, 92.48], ["met5", 0.8, 119.68], ["met5", 2737.58, 119.68],
    ["met5", 0.8, 146.88], ["met5", 2737.58, 146.88], ["met5", 0.8, 174.08], ["met5", 2737.58, 174.08],
    ["met5", 0.8, 201.28], ["met5", 2737.58, 201.28], ["met5", 0.8, 228.48], ["met5", 2737.58, 228.48],
    ["met5", 0.8, 255.68], ["met5", 2737.58, 255.68], ["met5", 0.8, 282.88], ["met5", 2737.58, 282.88],
    ["met5", 0.8, 310.08], ["met5", 2737.58, 310.08], ["met5", 0.8, 337.28], ["met5", 2737.58, 337.28],
    ["met5", 0.8, 364.48], ["met5", 2737.58, 364.48], ["met5", 0.8, 391.68], ["met5", 2737.58, 391.68],
    ["met5", 0.8, 418.88], ["met5", 2737.58, 418.88], ["met5", 0.8, 446.08], ["met5", 2737.58, 446.08],
    ["met5", 0.8, 473.28], ["met5", 2737.58, 473.28], ["met5", 0.8, 500.48], ["met5", 2737.58, 500.48],
    ["met5", 0.8, 527.68], ["met5", 2737.58, 527.68], ["met5", 0.8, 554.88], ["met5", 2737.58, 554.88],
    ["met5", 0.8, 582.08], ["met5", 2737.58, 582.08], ["met5", 0.8, 609.28], ["met5", 2737.58, 609.28],
    ["met5", 0.8, 636.48], ["met5", 2737.58, 636.48], ["met5", 0.8, 663.68], ["met5", 2737.58, 663.68],
    ["met5", 0.8, 690.88], ["met5", 2737.58, 690.88], ["met5", 0.8, 718.08], ["met5", 2737.58, 718.08],
    ["met5", 0.8, 745.28], ["met5", 2737.58, 745.28], ["met5", 0.8, 772.48], ["met5", 2737.58, 772.48],
    ["met5", 0.8, 799.68], ["met5", 2737.58, 799.68], ["met5", 0.8, 826.88], ["met5", 2737.58, 826.88],
    ["met5", 0.8, 854.08], ["met5", 2737.58, 854.08], ["met5", 0.8, 881.28], ["met5", 2737.58, 881.28],
    ["met5", 0.8, 908.48], ["met5", 2737.58, 908.48], ["met5", 0.8, 935.68], ["met5", 2737.58, 935.68],
    ["met5", 0.8, 962.88], ["met5", 2737.58, 962.88], ["met5", 0.8, 990.08], ["met5", 2737.58, 990.08],
    ["met5", 0.8, 1017.28], ["met5", 2737.58, 1017.28], ["met5", 0.8, 1044.48], ["met5", 2737.58, 1044.48],
    ["met5", 0.8, 1071.68], ["met5", 2737.58, 1071.68], ["met5", 0.8, 1098.88], ["met5", 2737.58, 1098.88],
    ["met5", 0.8, 1126.08], ["met5", 2737.58, 1126.08], ["met5", 0.8, 1153.28], ["met5", 2737.58, 1153.28],
    ["met5", 0.8, 1180.48], ["met5", 2737.58, 1180.48], ["met5", 0.8, 1207.68], ["met5", 2737.58, 1207.68],
    ["met5", 0.8, 1234.88], ["met5", 2737.58, 1234.88], ["met5", 0.8, 1262.08], ["met5", 2737.58, 1262.08],
    ["met5", 0.8, 1289.28], ["met5", 2737.58, 1289.28], ["met5", 0.8, 1316.48], ["met5", 2737.58, 1316.48],
    ["met5", 0.8, 1343.68], ["met5", 2737.58, 1343.68], ["met5", 0.8, 1370.88], ["met5", 2737.58, 1370.88],
    ["met5", 0.8, 1398.08], ["met5", 2737.58, 1398.08], ["met5", 0.8, 1425.28], ["met5", 2737.58, 1425.28],
    ["met5", 0.8, 1452.48], ["met5", 2737.58, 1452.48], ["met5", 0.8, 1479.68], ["met5", 2737.58, 1479.68],
    ["met5", 0.8, 1506.88], ["met5", 2737.58, 1506.88], ["met5", 0.8, 1534.08], ["met5", 2737.58, 1534.08],
    ["met5", 0.8, 1561.28], ["met5", 2737.58, 1561.28], ["met5", 0.8, 1588.48], ["met5", 2737.58, 1588.48],
    ["met5", 0.8, 1615.68], ["met5", 2737.58, 1615.68], ["met5", 0.8, 1642.88], ["met5", 2737.58, 1642.88],
    ["met5", 0.8, 1670.08], ["met5", 2737.58, 1670.08], ["met5", 0.8, 1697.28], ["met5", 2737.58, 1697.28],
    ["met5", 0.8, 1724.48], ["met5", 2737.58, 1724.48], ["met5", 0.8, 1751.68], ["met5", 2737.58, 1751.68],
    ["met5", 0.8, 1778.88], ["met5", 2737.58, 1778.88], ["met5", 0.8, 1806.08], ["met5", 2737.58, 1806.08],
]
sources.VSS = [
    ["met5", 0.8, 24.48], ["met5", 2737.58, 24.48], ["met5", 0.8, 51.68], ["met5", 2737.58, 51.68],
    ["met5", 0.8, 78.88], ["met5", 2737.58, 78.88], ["met5", 0.8, 106.08], ["met5", 2737.58, 106.08],
    ["met5", 0.8, 133.28], ["met5", 2737.58, 133.28], ["met5", 0.8, 160.48], ["met5", 2737.58, 160.48],
    ["met5", 0.8, 187.68], ["met5", 2737.58, 187.68], ["met5", 0.8, 214.88], ["met5", 2737.58, 214.88],
    ["met5", 0.8, 242.08], ["met5", 2737.58, 242.08], ["met5", 0.8, 269.28], ["met5", 2737.58, 269.28],
    ["met5", 0.8, 296.48], ["met5", 2737.58, 296.48], ["met5", 0.8, 323.68], ["met5", 2737.58, 323.68],
    ["met5", 0.8, 350.88], ["met5", 2737.58, 350.88], ["met5", 0.8, 378.08], ["met5", 2737.58, 378.08],
    ["met5", 0.8, 405.28], ["met5", 2737.58, 405.28], ["met5", 0.8, 432.48], ["met5", 2737.58, 432.48],
    ["met5", 0.8, 459.68], ["met5", 2737.58, 459.68], ["met5", 0.8, 486.88], ["met5", 2737.58, 486.88],
    ["met5", 0.8, 514.08], ["met5", 2737.58, 514.08], ["met5", 0.8, 541.28], ["met5", 2737.58, 541.28],
    ["met5", 0.8, 568.48], ["met5", 2737.58, 568.48], ["met5", 0.8, 595.68], ["met5", 2737.58, 595.68],
    ["met5", 0.8, 622.88], ["met5", 2737.58, 622.88], ["met5", 0.8, 650.08], ["met5", 2737.58, 650.08],
    ["met5", 0.8, 677.28], ["met5", 2737.58, 677.28], ["met5", 0.8, 704.48], ["met5", 2737.58, 704.48],
    ["met5", 0.8, 731.68], ["met5", 2737.58, 731.68], ["met5", 0.8, 758.88], ["met5", 2737.58, 758.88],
    ["met5", 0.8, 786.08], ["met5", 2737.58, 786.08], ["met5", 0.8, 813.28], ["met5", 2737.58, 813.28],
    ["met5", 0.8, 840.48], ["met5", 2737.58, 840.48], ["met5", 0.8, 867.68], ["met5", 2737.58, 867.68],
    ["met5", 0.8, 894.88], ["met5", 2737.58, 894.88], ["met5", 0.8, 922.08], ["met5", 2737.58, 922.08],
    ["met5", 0.8, 949.28], ["met5", 2737.58, 949.28], ["met5", 0.8, 976.48], ["met5", 2737.58, 976.48],
    ["met5", 0.8, 1003.68], ["met5", 2737.58, 1003.68], ["met5", 0.8, 1030.88], ["met5", 2737.58, 1030.88],
    ["met5", 0.8, 1058.08], ["met5", 2737.58, 1058.08], ["met5", 0.8, 1085.28], ["met5", 2737.58, 1085.28],
    ["met5", 0.8, 1112.48], ["met5", 2737.58, 1112.48], ["met5", 0.8, 1139.68], ["met5", 2737.58, 1139.68],
    ["met5", 0.8, 1166.88], ["met5", 2737.58, 1166.88], ["met5", 0.8, 1194.08], ["met5", 2737.58, 1194.08],
    ["met5", 0.8, 1221.28], ["met5", 2737.58, 1221.28], ["met5", 0.8, 1248.48], ["met5", 2737.58, 1248.48],
    ["met5", 0.8, 1275.68], ["met5", 2737.58, 1275.68], ["met5", 0.8, 1302.88], ["met5", 2737.58, 1302.88],
    ["met5", 0.8, 1330.08], ["met5", 2737.58, 1330.08], ["met5", 0.8, 1357.28], ["met5", 2737.58, 1357.28],
    ["met5", 0.8, 1384.48], ["met5", 2737.58, 1384.48], ["met5", 0.8, 1411.68], ["met5", 2737.58, 1411.68],
    ["met5", 0.8, 1438.88], ["met5", 2737.58, 1438.88], ["met5", 0.8, 1466.08], ["met5", 2737.58, 1466.08],
    ["met5", 0.8, 1493.28], ["met5", 2737.58, 1493.28], ["met5", 0.8, 1520.48], ["met5", 2737.58, 1520.48],
    ["met5", 0.8, 1547.68], ["met5", 2737.58, 1547.68], ["met5", 0.8, 1574.88], ["met5", 2737.58, 1574.88],
    ["met5", 0.8, 1602.08], ["met5", 2737.58, 1602.08], ["met5", 0.8, 1629.28], ["met5", 2737.58, 1629.28],
    ["met5", 0.8, 1656.48], ["met5", 2737.58, 1656.48], ["met5", 0.8, 1683.68], ["met5", 2737.58, 1683.68],
    ["met5", 0.8, 1710.88], ["met5", 2737.58, 1710.88], ["met5", 0.8, 1738.08], ["met5", 2737.58, 1738.08],
    ["met5", 0.8, 1765.28], ["met5", 2737.58, 1765.28], ["met5", 0.8, 1792.48], ["met5", 2737.58, 1792.48],
    ["met5", 0.8, 1819.68], ["met5", 2737.58, 1819.68],
]

[[fault]]
name = "rotated_macro"
build = "env FAULT_OUT=build/flow/3_place.odb openroad -no_init -no_splash -exit tests/faults/rotate_macro.tcl"
command = "openroad -no_init -no_splash -exit scripts/check_floorplan.tcl"
says = "in R180"
needs = ["build/flow/2_floorplan.odb", "build/flow/3_place.odb"]
