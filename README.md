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

![routed block](doc/images/routed.png)

The picture shows the routed block of run 016 (`make routed-image`, the
tool's picture of `build/flow/6_final.odb`): the log macros 200 um below the
north edge with the AXI pin field above their west end, the prefetch pair
west of the mask tables, the mask tables at the south-east and the PLL
keep-out at the south-west corner. `doc/images/units.png` shows run 016's
placed cells coloured by unit (`make image`).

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
| `make cts` | clock trees by script, then the electrical repair and setup and hold repair one mode at a time, each mode reported in a session of its own |
| `make grt`, `make route` | global route; detailed route to zero markers (at most 24 passes) and fill |
| `make eco` | the ECO stage on the routed database: per mode, the last setup, hold, slew and capacitance misses repaired with incremental routing |
| `make image`, `make routed-image` | pictures of the placed block, of its cells by unit and of the final block |
| `make final`, `make gds` | final database, DEF, netlist, OpenRCX SPEF; GDS streamed with KLayout |
| `make views` | LEF, GDS, netlist, SPEF, per-mode SDCs and Liberty models for each mode and corner |
| `make clock-tree`, `make clock-tree-placed`, `make utilization` | own checks: insertion, skew and clock slew at ss, tt and ff on the routed layout and on the tree stage's estimate; utilization |
| `make views-check` | the abstract against the layout and each mode's ss model against sign-off's port slacks |
| `make flow-slack` | the flow's worst setup and hold per mode on the final database, beside sign-off's |
| `make signoff` | the whole flow to GDS, `signoff run` in full, then every own check, with a summary; `SIGNOFF_RECORD=1` also writes `runs/signoff.csv` for the record check |
| `make final-fault`, `make gds-fault`, `make clock-tree-fault`, `make utilization-fault`, `make views-check-fault`, `make scan-flush-lockup-fault` | each own check failing on a bad input |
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
- A MASK line placed before a MASKTABLE line breaks the program format, and
  the fetch unit rejects it only when a PATTERN line lies between them
  (interface, Requests that meet). The RTL does not check it otherwise.
- The clock trees miss their insertion and skew limits. The entry, the trunk
  and the tree take about 2.9 ns at ss before the first gate, and the four
  stages below a tap at least 1.06 ns, so no register can lie below about
  4.0 ns (design review W1). A gate whose registers the placer spreads over
  1 mm adds about 1 ns of skew (W2). Eight arrangements were tried (run 016
  record). Fewer stages need gate cloning per leaf cluster, which was not
  tried.
- The FIFO depth is 16, chosen for the cell count; depth 8 holds throughput
  and would free area under the AXI field (W3). The RTL is frozen.
- Antenna repair after detailed routing is off: in run 016 it inserted 2,364
  diodes for 781 nets, the legaliser then moved enough cells that the second
  route started at 89,267 markers and still had 8,922 after five passes and
  55 minutes, and the run was stopped. Repair at global route, before the
  first detailed route, is the next attempt.
- Repair at global route stays off; the tree stage's repairs by mode and the
  ECO stage on the routed database take its place.
- The scan flush checks each chain's shift count in zero delay, where the
  lockup latches rely on the order of events within one time step; the
  timing of the latches is left to static timing. Whether a falling-edge
  register behind a rising-edge one holds a bit of its own depends on when
  the tester reads the chain, which the integration notes fix (Scan).
- The hand-off check compares the Liberty models with sign-off's port slacks
  at ss only, and sign-off's table keeps one path per endpoint, so 90 to 92
  port checks a mode have no sign-off figure to compare. The models' arcs
  assume an ideal clock edge at the clock pin (up to about 0.09 ns at ss).
- The kit's SRAM Verilog does not compile in Icarus 13 as shipped (its
  messages index the memory before it is declared), so the Icarus runs read a
  build copy with the memory declared first; sign-off reads the kit's file.
- The flow's final SPEF uses the platform's via resistances, while the views
  and sign-off use the kit's; the own clock-tree check reads the flow's.

