# Loggerhead-ERC

Loggerhead-ERC is the expected-response compare engine of the SoC's in-system
test controller. During the key-on and key-off self-tests it reads a test
program over a 128-bit AXI4 manager port, compares the 64 unloaded scan chain
bits of every compare cycle with expected words under a decompressed X mask,
counts fails per chain, reports pattern fail to the test sequencer within four
cycles and logs every failing cycle in SRAM, from which a dump is written back
over AXI4. It never stalls the shift. The block is one flat level in sky130hd
with seven SRAM macros, four clocks and three modes (fast, slow and scan shift)
on one netlist and one layout.

![placed block](doc/images/placed.png)

The picture shows the placed block of run 015 (`make image`, the tool's
picture of `build/flow/3_place.odb`): log macros along the north edge, the
prefetch pair in the middle with a 200 um channel between the macros, the
mask tables at the south-east, the PLL keep-out at the south-west corner,
the AXI write, address and control pins at the west end of the north edge,
the read channel's pins on the upper west edge, and the logic placed without
unit guides across the west side, the band under the log row and the area
below the prefetch pair.

## Status

The RTL is frozen (see the specification, RTL freeze), with the die outline
2738.38 x 1832.40 um (5,017,808 um2) at 46.0% utilization. The RTL, its
testbench, the reference model, the three-mode constraints and the flow to GDS
are in place, and continuous integration passes. Run 015 (`make signoff` in a
clean checkout of commit 4144ce8) reached GDS and ran `signoff run` in full,
in all three modes and at every corner, and then every own check. Global
routing after the clock tree overflows by 1,458 (run 013: 23,917), and the
detailed router, bounded at three passes, left 64,573 markers, so the layout
is not clean. Of the command's checks, design, size, structure, bench,
equivalence, crossings, placement, grid, coverage, parasitics, corners, power,
gate simulation, macros, constraints, exceptions, sdc, ir, rtl and mutants
pass; slack (fast setup -6.62 ns at ss, met at tt but for one scan input),
clocks (clock pin slew 278 ps at tt, port skew), electrical, routing, antenna
(1,083 nets), LVS (1,050 shorts), layout DRC (12,702 errors) and record fail
(excerpt in `runs/r015_signoff_excerpt.txt`). A second run on the same layout
with `--record` wrote `runs/signoff.csv`, which the record check now holds
later runs to, and the failing checks are listed in `signoff/pending` under
their check keys. Of the own checks on the final
layout and netlist, the views, utilization (52.59%), the four-state X check,
the scan flush of all 16 chains and the rate switch (shortest clk_cmp pulse
6.000 ns) pass, and the clock-tree check fails. The block is **not signed
off**; the open items stand in `signoff/pending`. The picture of the routed
block is `doc/images/routed.png` (run 015, detailed route with fill).

The design is one level, so flat timing across a hierarchy does not apply.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Compare throughput (`bench_compare_rate_pct`) | 100, one 64-chain compare per clk_cmp cycle | 100 | 006, bench run workload |
| Pattern fail latency | at most 5 clk_cmp cycles | 4 | 006, every bench run |
| Shortest clk_cmp pulse, RTL | at least 6.0 ns | 6.000 ns | 006, bench run rates |
| Shortest clk_cmp pulse, netlist | at least 6.0 ns | 6.000 ns, zero-delay cells | 015, `make rate-switch` on the final netlist |
| Cell count | about 35,000 | 35,931 at synthesis, FIFO_DEPTH 16 | 005 |
| Utilization at floorplan | 46% | 46.0% (die 2738.38 x 1832.40 um) | 011 |
| Setup, fast, ss, 5% OCV | 0 | -6.62 ns (TNS -7,844 ns, 2,682 endpoints), extracted; at tt only `scan_in[6]` misses (-0.94 ns) | 015 |
| Setup, slow | 0 | -12.72 ns at ss on `scan_in[6]` into a clk_pll switch register (stitch order, open); extracted | 015 |
| Setup, shift | 0 | -0.91 ns at ss (`scan_in[6]`), met at tt and ff; extracted | 015 |
| Hold, every mode | 0 | -1.16 ns at ss (790 endpoints, dump FIFO scan inputs), output hold -1.41 ns on `scan_out[6]` in shift; extracted | 015 |
| Line and branch coverage | 90% each | 98.7%, 97.0% | 006 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | 006 |
| Scan chains | 16, 12 compare and 4 fabric | 16 chains, 10,716 registers, all shift (1,808 cycles) on the final netlist | 015, `make scan-flush` |
| clk_cmp insertion delay, skew | 3.5 ns, 0.6 ns | 3.01 to 5.78 ns, skew 2.78 ns at ss (1.72 to 3.28 ns, 1.56 ns at tt), routed, extracted | 015, `make clock-tree` |
| clk_fab insertion delay, skew | 3.5 ns, 0.6 ns | 2.72 to 5.21 ns, skew 2.48 ns at ss (1.57 to 2.92 ns, 1.35 ns at tt), routed, extracted | 015, `make clock-tree` |
| Global route overflow | 0 | 1,458 after the clock tree (run 013: 23,917) | 015 |
| Detailed route markers | 0 | 64,573 after three passes (94,799, 65,823 before) | 015 |
| Static IR drop | 3% per rail | 0.323% VDD (5.81 mV), 0.322% VSS, fed at both ends of every met5 strap (west and east die edges); 0.05% when the whole straps are taken as block pins | 015 layout, `signoff run --only power,ir` with the feed points now in the sign-off configuration |
| Power, sustained workload | n/a | 110.4 mW at tt (SRAMs 61.5 mW from their Liberty, an estimate) | 015, sign-off power |
| DRC, LVS, antennas | clean | 12,702 layout DRC errors; LVS 1,050 shorts; 1,083 nets over the antenna ratio, no repair | 015 |

Run numbers refer to the records in `runs/`. Placement figures come from
estimated parasitics with ideal clocks. Figures that involve an SRAM rest on
the macros' typical-only Liberty with a 10% derate and are estimates.

## Tools

The project needs the installed `signoff` command (the sign-off; only SIGNOFF
PASS is signed off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog 13, Python 3 and the sky130A PDK with its SRAM macros under
`$PDK_ROOT`. Nothing is downloaded.

## Test command

```
.ci/run
```

It runs `make ci`: lock, design, bench, coverage and mutants through
`signoff run --only`, the reference model's unit tests and a regeneration
check of `tests/cases`, synthesis, floorplan and global placement with their
checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), `signoff run --early` on the placed database,
and the floorplan and scan check with its fault demonstrations.

## Make targets

| Target | Does |
|---|---|
| `make model`, `make cases`, `make cases-check` | model tests; regenerate and compare the test cases |
| `make synth`, `make floorplan`, `make place` | flow stages, one database each under `build/flow/` |
| `make cts` | clock tree by location and timing repair (run 013) |
| `make grt`, `make route` | global route (repair and antenna diodes written, off since run 013); detailed route, bounded, and fill |
| `make image`, `make routed-image` | pictures of the placed and of the final block |
| `make final`, `make gds` | final database, DEF, netlist, OpenRCX SPEF; GDS streamed with KLayout |
| `make views` | LEF, GDS, netlist, SPEF, per-mode SDCs and Liberty models for each mode and corner |
| `make clock-tree`, `make utilization` | own checks: insertion, skew and clock slew at ss, tt and ff; utilization |
| `make signoff` | the whole flow to GDS, `signoff run` in full, then every own check, with a summary; `SIGNOFF_RECORD=1` also writes `runs/signoff.csv` for the record check |
| `make final-fault`, `make gds-fault`, `make clock-tree-fault`, `make utilization-fault` | each own check failing on a bad input |
| `make ci-flow` | synthesis through global placement with the mode checks |
| `make check-floorplan` | floorplan and scan targets on a placed database |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make scan-flush` | random data through every scan chain of the placed netlist |
| `make rate-switch` | rate switches on the netlist, shortest clk_cmp pulse |

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and its AXI4 memory |
| `model/` | the reference model and the program generator |
| `tests/cases/` | generated test programs and expected results |
| `sdc/` | constraints of the fast, slow and shift modes |
| `flow/` | the Yosys and OpenROAD scripts |
| `scripts/` | the project's own checks and simulations |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each deciding run |

## Open items and known weaknesses

The open items of sign-off stand in `signoff/pending`. Beyond them:

- The locked limits plan 70,000 cells, which is twice the requirements'
  figure of about 35,000. The limit is kept as locked and the row is listed.
- OpenSTA takes a maximum transition only on ports, clocks and the design, so
  the SRAM address and mask pins are held by the SDC's design-wide limit
  under `[[timing.macro_pin]]`, not by a limit on those pins.
- Five mutants survive the bench. None of them was proved equivalent. Two
  lost resets (`dump_sync.source_toggle`, `back.control.running_q`) are also
  cleared by the other domain's synchronized reset on the first clock edge
  inside the reset. Two prefetch occupancy terms (`full` with a negative
  distance, `upper_minus1` while a carry is pending) matter only before
  `seq_ready` or for one cycle while the fabric starves the prefetch. The dump
  FIFO's `read_valid` mutant lets one line written before a compare reset go
  out with WSTRB ones, which the specification does not forbid.
- After an early `unload_last` of k beats, the next pattern's first beats can
  find no mask or pattern entry for up to k - M cycles (specification, Beat
  alignment). A sequencer that waits k cycles avoids it.
- The clk_osc activity detector assumes clk_pll is either near its rate or
  stopped. A PLL slowing below about 20 MHz could be cut as if stopped.
- The stall budget in the integration notes uses an estimated allowance for
  the parser and decompressor stages, not a measured one.
- The clock trees miss their insertion and skew limits (runs 010 to 015;
  routed, run 015: clk_cmp 3.01 to 5.78 ns at ss).
  The entry and four clkbuf_16 stages cost about 3.3 ns at ss before any
  wire, so meeting 3.5 ns needs one stage less or a shorter entry; gated
  registers that the placer spreads over whole FIFO areas load their gates
  most.
- Global placement runs without the unit guides from run 014, and the AXI
  read channel's pins moved to the west edge in run 015: a global route of
  the placed block fell from about 17,000 overflow (run 012) to 6,518 and
  then 259 (runs 014 and 015 trials). About half of the overflow after the
  clock tree in runs 013 and 014 lay in wires pushed across the SRAMs (run
  015: 202 of 762 units in the congestion report). The prefetch pair in the middle of the core still splits the logic
  into a band above it and an area below it.
- Repair at global route stays off: in run 014's layout repair_design took
  about 17 minutes (933 buffers) and the incremental global route after it
  had not finished after 40 minutes. The detailed router is bounded at three
  passes with no antenna repair, so that a run reaches GDS and a full
  sign-off within one session. An ECO stage on the routed database is not
  written yet.
- The first register of each fabric scan chain gets scan_clk late through
  the fabric test mux, so shift hold at ff needs buffers on its scan input.
- In the flow's repair sessions all three modes are loaded at once, and the
  constraints are read before the scenes exist, so `at_mean_arrival` (the
  sign-off command's SDC procedure) falls back to the bare clock: port paths are
  timed from the ideal clock edge, not from the registers' mean clock arrival
  as sign-off times them. After the clock tree, hold repair therefore put
  delay cells on input paths (about 6 ns on `m_axi_rdata[33]` in run 013),
  which sign-off sees as input setup misses. Reading empty constraints for
  every mode, defining the scenes and then reading each mode's constraints
  gives reference pins in all three modes, but OpenROAD then finds no path at
  all in fast and slow mode (only the mode read last is timed), so the fix is
  open.
- The stitch order ranks the clock switch's rising-edge clk_osc registers
  ahead of its clk_pll registers (run 014), and the chain that holds them
  ends on a clk_pll register, whose path to its scan-out port in slow mode is
  listed as a crossing that the SoC does not sample. The switch's
  falling-edge registers still follow placement: in run 015 chain 6 starts on
  the clk_pll register `clock_switch.grant_echo_reg`, and in slow mode
  `scan_in[6]` (on the compare clock) reaches it with no bound, -12.72 ns at
  ss. Ranking those registers by clock too, or a bound for that link, is
  open.
