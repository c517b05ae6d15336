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

![routed block](doc/images/routed_small.png)

The picture shows the routed block of run 016 (`make routed-image`, the
tool's picture of `build/flow/6_final.odb`; `doc/images/routed.png` is the
large one): the log macros 200 um below the
north edge with the AXI pin field above their west end, the prefetch pair
west of the mask tables, the mask tables at the south-east and the PLL
keep-out at the south-west corner. `doc/images/units.png` shows run 016's
placed cells coloured by unit (`make image`).

## Status

The RTL is frozen (see the specification, RTL freeze), with the die outline
2738.38 x 1832.40 um (5,017,808 um2) at 46.0% utilization. The RTL, its
testbench, the reference model, the three-mode constraints and the flow to GDS
are in place, and continuous integration passes. Run 016 (`make signoff` in a
clean clone of commit 90f7f4a, its stages up to global route taken over by
content hash from a first clone of the same flow files) is the current
layout; the files that make the layout have not changed since. Every AXI pin is on the
north edge, the clock switch sits beside its pins, the trees are built to a
stage budget, and setup and hold are repaired one mode at a time after the
tree. Its detailed route ends with no marker, and sign-off's routing, layout
DRC and LVS checks pass. The command's verdict is SIGNOFF OPEN: design,
size, structure, bench, crossings, coverage, equivalence, grid, placement,
parasitics, corners, power, macros, routing, gate simulation, exceptions,
constraints, sdc, ir, rtl, mutants, lvs, drc, goals and faults pass (25),
record wrote `runs/signoff.csv` with `--record`, and slack, clocks,
electrical and antenna fail and stand in `signoff/pending`
(`runs/r016_signoff_excerpt.txt`, worst paths in
`runs/r016_worst_paths.txt`). `signoff run --release` on the same layout
gives SIGNOFF FAIL on those four checks.

Setup is met at tt and ff in every mode and in shift at ss; at ss fast and
slow setup miss by about 2.2 ns on clock-gate enables, and hold misses by
0.29 ns on program FIFO scan links. Of the own checks on the final layout
and netlist (`make signoff`), the
views, the flow's slack per mode (equal to sign-off's within 10 ps),
utilization (53.05%), the four-state X check, the scan flush and the
zero-delay rate switch pass. The clock-tree check fails on the routed layout
and at the tree stage, and the views check fails on one of 956 port checks.
The rate switch with SDF delays is listed in its own row below. The block is
**not signed off**.

The design is one level, so flat timing across a hierarchy does not apply.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Compare throughput (`bench_compare_rate_pct`) | 100, one 64-chain compare per clk_cmp cycle | 100 | 016, bench run workload |
| Pattern fail latency | at most 5 clk_cmp cycles | 4 | 016, every bench run |
| Shortest clk_cmp pulse, RTL | at least 6.0 ns | 6.000 ns | 016, bench run rates |
| Shortest clk_cmp pulse, netlist | at least 6.0 ns | 6.000 ns with zero-delay cells; with SDF delays see the next row | 016, `make rate-switch` on the final netlist |
| Shortest clk_cmp pulse, netlist with SDF delays | at least 6.0 ns | the switch cuts no pulse (shortest shaped pulse 37.9 ns at ss); steady clk_pll pulses 5.966 ns at ss and 5.970 ns at ff from duty-cycle distortion, against 6.0 ns | 016, `make rate-switch-sdf` |
| Hand-off views against the layout | LEF equals DEF, models within their window of sign-off's port slacks | LEF equal; 955 of 956 port checks within their window, `ctl_start` setup in shift 1.01 ns below sign-off's | 016, `make views-check` |
| Cell count | about 35,000 | 35,924 at synthesis, FIFO_DEPTH 16 | 016 |
| Utilization | 46% at floorplan | 46.0% at floorplan (die 2738.38 x 1832.40 um), 51.3% final | 016 |
| Setup, fast, 5% OCV | 0 | -2.23 ns at ss (289 endpoints, TNS -201.7 ns, clock-gate enables); +1.95 ns at tt, +3.13 ns at ff; extracted | 016 |
| Setup, slow | 0 | -2.06 ns at ss (61 endpoints, clock-gate enables); +2.73 ns at tt; extracted | 016 |
| Setup, shift | 0 | +4.80 ns at ss | 016 |
| Hold, every mode | 0 | -0.29 ns at ss, -0.28 ns at tt, -0.22 ns at ff (program FIFO scan links, 54 to 240 endpoints); extracted | 016 |
| Line and branch coverage | 90% each | 98.7%, 97.0% | 016 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | 016 |
| Scan chains | 16, 12 compare and 4 fabric, every register shifted | 16 chains, 10,716 registers, each shifting one bit a register (1,808 cycles), on the final netlist | 016, `make scan-flush` |
| clk_cmp insertion delay, skew | 3.5 ns, 0.6 ns | 4.62 to 6.90 ns, skew 2.28 ns at ss (2.72 to 4.04 ns, 1.32 ns at tt), routed, extracted | 016, `make clock-tree` |
| clk_fab insertion delay, skew | 3.5 ns, 0.6 ns | 2.85 to 4.69 ns, skew 1.84 ns at ss (1.65 to 2.76 ns, 1.11 ns at tt), routed, extracted | 016, `make clock-tree` |
| Port register skew | 0.5 ns (fast), 0.75 ns (slow) | 0.89 ns clk_fab, 0.72 ns clk_cmp at ss | 016, sign-off clocks |
| Clock pin slew at tt | 150 ps | 169 ps, 258 of 10,718 pins over | 016, sign-off clocks |
| Global route overflow | 0 | 81 placed, 484 after the clock tree | 016 |
| Detailed route markers | 0 | 0 after ten passes (31,449 after the first) | 016 |
| Static IR drop | 3% per rail | 0.356% (6.41 mV), fed at both ends of every met5 strap | 016, sign-off ir |
| Power, sustained workload | n/a | 108.7 mW at tt (SRAMs 61.5 mW from their Liberty, an estimate) | 016, sign-off power |
| DRC, LVS | clean | clean (KLayout with the kit's rules, SRAMs as black boxes; Netgen) | 016 |
| Antennas | clean | 781 nets over the ratio, no repair | 016 |

Run numbers refer to the records in `runs/`. Figures that involve an SRAM
rest on the macros' typical-only Liberty with a 10% derate and are
estimates. Run 016's stages up to global route were built in a first clone
of the same flow files and taken over by content hash (runs/r016).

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
  55 minutes, and the run was stopped. Repair at global route, tried on run
  016's tree database, inserted 2,947 diodes and stopped on routing
  congestion (GRT-0232).
- The ECO stage's repairs are off. Run 016's fast-mode round changed 2,867
  cells and its incremental route kept 15,534 markers; a hold-only round
  kept 2,193 markers on nets it had not touched (run 016 record).
- Repair at global route stays off; the tree stage's repairs by mode take
  its place.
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

