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

The picture shows the routed block of run 021 (the tool's picture of its
`build/flow/6_final.odb`, made with `flow/image.tcl` as `make routed-image`
makes it; `doc/images/routed.png` is the large one): the log macros 200 um
below the north edge with the AXI pin field above their west end, the
prefetch pair west of the mask tables, the mask tables at the south-east
and the PLL keep-out at the south-west corner. `doc/images/units.png` shows
the placed cells coloured by unit (`make image`); the placement of runs 016
to 021 is the same.

## Status

The RTL is frozen (see the specification, RTL freeze), with the die outline
2738.38 x 1832.40 um (5,017,808 um2) at 46.0% utilization. The RTL, its
testbench, the reference model, the three-mode constraints and the flow to GDS
are in place, and continuous integration passes. Run 021 is the current
layout: `make signoff` in a clean clone of c01fd45, with its stages up to
the detailed route carried over by content hash from run 020's clone, and
those up to the tree from run 019's (record of runs 019 to 021). Against run 018 its clock
gates drive at most five registers each and keep their drive, the skew is
balanced at the binary tree's bottom nodes and at the branches, the clones'
test enables have buffer trees of their own, `rst_fab_n` has its port
buffer, setup is repaired at global route in fast mode and in slow mode,
each alone in its session, and the ECO stage repairs hold in fast and slow
mode before its two antenna rounds.

The detailed route and the ECO's routes end with no marker, and sign-off's
routing, layout DRC and LVS checks pass. Hold is met in every mode and
corner, and the register clock pins meet 150 ps at tt (139.6 ps). The open
items file at c01fd45 still held the clocks row, which was taken out on run
020's result before run 021's sign-off (9c0ed79); that sign-off then read
clocks as failing on clk_cmp's port register skew (0.512 ns against 0.5 ns)
and gave SIGNOFF FAIL. With the row back (6926296), `signoff run --record`
on the same layout gives SIGNOFF OPEN: lock, design, bench, coverage,
mutants, gatesim, size, equivalence, rtl, structure, crossings, placement,
macros, grid, routing, power, ir, drc, lvs, corners, parasitics, sdc,
constrained, exceptions, goals and faults pass (26), and slack, clocks,
electrical and antenna fail and stand in `signoff/pending`
(`runs/r021_signoff_excerpt.txt`). `signoff run --release` after it gives SIGNOFF FAIL on those four checks, with 27 passing (record among them).

Setup still misses: by 1.81 ns in fast mode on the codeword queue's clone
enables (run 018: 3.67 ns) and by 0.22 ns in slow mode on the program
FIFO's slot enables (run 018: 0.83 ns). Sign-off's electrical check finds
3,887 slew pins at ss, mostly on signal nets whose routed load the placement
estimate understated, and the SRAM outputs over their capacitance limit at
tt and ff; 229 nets break an antenna rule. Of the own checks on the final layout and
netlist (`make signoff`), the views, the views check in all three modes,
the flow's slack per mode (equal to sign-off's), utilization (54.11%), the
four-state X check, the scan flush and the zero-delay rate switch pass.
The clock-tree check fails on the routed layout (clk_cmp 4.08 to 5.61 ns,
skew 1.53 ns at ss) and at the tree stage. The rate switch with SDF delays fails: the switch itself
cuts no pulse, but duty-cycle distortion on the steady clock path leaves
5.886 ns low pulses at `clk_cmp_out` at ss. The block is **not
signed off**.

The design is one level, so flat timing across a hierarchy does not apply.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Compare throughput (`bench_compare_rate_pct`) | 100, one 64-chain compare per clk_cmp cycle | 100 | 021 (c01fd45), bench run workload |
| Pattern fail latency | at most 5 clk_cmp cycles | 4 | 021 (c01fd45), every bench run |
| Shortest clk_cmp pulse, RTL | at least 6.0 ns | 6.000 ns | 021 (c01fd45), bench run rates |
| Shortest clk_cmp pulse, netlist | at least 6.0 ns | 6.000 ns with zero-delay cells; with SDF delays see the next row | 021 (c01fd45), `make rate-switch` on the final netlist |
| Shortest clk_cmp pulse, netlist with SDF delays | at least 6.0 ns | the switch cuts no pulse (shortest shaped pulse 37.8 ns at ss, 36.8 ns at ff); steady clk_pll pulses 5.886 ns low at `clk_cmp_out` and 5.989 ns high at the test mux at ss, 5.935 ns low at `clk_cmp_out` at ff, from duty-cycle distortion, against 6.0 ns; every cell and wire annotated but the SRAMs and 5,461 wires into antenna diodes, which drive nothing | 021 (c01fd45), `make rate-switch-sdf` |
| Hand-off views against the layout | LEF equals DEF, models within their window of sign-off's port slacks | LEF equal (533 pins, size and edges); 952 to 953 port checks of each mode compared, all within their window | 021 (c01fd45), `make views-check` |
| Cell count | about 35,000 | 35,924 at synthesis, FIFO_DEPTH 16 | 021 (c01fd45) |
| Utilization | 46% at floorplan | 46.0% at floorplan (die 2738.38 x 1832.40 um), 52.4% final by sign-off, 54.11% (53.12% without taps) of the core less the keep-out by the own count | 021 (c01fd45) |
| Setup, fast, 5% OCV | 0 | -1.81 ns at ss (605 endpoints, TNS -330.6 ns, codeword-queue gate clones' enables); extracted | 021 (c01fd45) |
| Setup, slow | 0 | -0.22 ns at ss (96 endpoints, TNS -8.0 ns, program FIFO slot gate clones' enables); extracted | 021 (c01fd45) |
| Setup, shift | 0 | met at ss | 021 (c01fd45) |
| Hold, every mode | 0 | met at ss, tt and ff in every mode; extracted | 021 (c01fd45) |
| Line and branch coverage | 90% each | 98.7%, 97.0% | 021 (c01fd45) |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | 021 (c01fd45) |
| Scan chains | 16, 12 compare and 4 fabric, every register shifted | 16 chains, 10,716 registers, each shifting one bit a register (1,808 cycles), on the final netlist | 021 (c01fd45), `make scan-flush` |
| clk_cmp insertion delay, skew | 3.5 ns, 0.6 ns | 4.08 to 5.61 ns, skew 1.53 ns at ss (2.41 to 3.33 ns, 0.91 ns at tt; 1.71 to 2.38 ns, 0.67 ns at ff), routed, extracted | 021 (c01fd45), `make clock-tree` |
| clk_fab insertion delay, skew | 3.5 ns, 0.6 ns | 2.83 to 3.47 ns, skew 0.64 ns at ss (1.66 to 2.00 ns, 0.33 ns at tt; 1.17 to 1.39 ns, 0.22 ns at ff), routed, extracted | 021 (c01fd45), `make clock-tree` |
| Port register skew | 0.5 ns (fast), 0.75 ns (slow) | 0.512 ns clk_cmp (2 of 95 registers over) at ss in fast mode; clk_fab within | 021 (c01fd45), sign-off clocks |
| Clock pin slew at tt | 150 ps | 139.6 ps | 021 (c01fd45), sign-off clocks |
| Global route overflow | 0 | 292 after the clock tree and the repair sessions | 021 (c01fd45) |
| Detailed route markers | 0 | 0 after 14 passes (34,701 after the first); 0 after each of the ECO's two reroutes | 021 (c01fd45) |
| Static IR drop | 3% per rail | 0.373% (6.71 mV), fed at both ends of every met5 strap | 021 (c01fd45), sign-off ir |
| Power, sustained workload | n/a | 123.5 mW at tt (SRAMs 61.5 mW from their Liberty, an estimate) | 021 (c01fd45), sign-off power |
| DRC, LVS | clean | clean (KLayout with the kit's rules, SRAMs as black boxes; Netgen) | 021 (c01fd45) |
| Antennas | clean | 229 nets over the ratio after two repair rounds | 021 (c01fd45) |
| Electrical | slew 0.75 ns, Liberty capacitance limits | 3,887 slew pins and 38 capacitance pins over at ss; SRAM outputs over 27.56 fF at tt (20) and ff (9) | 021 (c01fd45), sign-off electrical |

Run numbers refer to the records in `runs/`. Figures that involve an SRAM
rest on the macros' typical-only Liberty with a 10% derate and are
estimates. Run 021's stages up to the detailed route were built in the
clones of runs 019 and 020 from the same stage inputs and taken over by
content hash (record of runs 019 to 021).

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
| `make cts` | clock trees by script (clock gates cloned per register group, skew balanced by drive), then the electrical repair and setup and hold repair one mode at a time, each mode reported in a session of its own |
| `make grt`, `make route` | global route, with setup repaired on its parasitics in a fast-mode and a slow-mode session; detailed route to zero markers (at most 24 passes) and fill |
| `make eco` | the ECO stage on the routed database: hold repair one mode a session on the extracted parasitics, with every unchanged cell locked, then two antenna rounds, each repairing with every other cell locked and routing every signal wire again from a fresh global route; the repairs with every mode in one session are written but off |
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
| `make rate-switch-sdf`, `make rate-switch-sdf-fault` | the same on the final netlist with SDF delays at ss and ff, shortest pulse of the switch and of a steady clock; the check failing on a pulse cut short |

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
- The clock trees miss their insertion and skew limits. The entry and trunk
  take about 1.6 ns of clk_cmp's insertion at ss, and the tree levels,
  branch and leaf about 2.6 to 3.1 ns (design review X1). Skew balancing
  by drive, first at the binary tree's bottom nodes and then at the
  branches, narrows each tree on the placement estimate (0.84 ns and
  0.33 ns at ss in run 019) but cannot lower its latest register, and the
  routed trees spread wider than the estimate (X2).
- The clock gates are cloned once for each group of at most five nearby
  registers, so a FIFO slot's or queue row's enable reaches dozens of
  clones across the datapath. Fast-mode setup misses on the codeword
  queue's clone enables, whose logic from the parser's tag registers takes
  most of the 12 ns period at ss before its distribution (X4); setup
  repair at global route took the miss from -3.67 ns (run 018) to about
  -2 ns, and the RTL's write decode is unchanged.
- Duty-cycle distortion on the steady clock path brings `clk_cmp_out`'s
  low pulses under the 6.0 ns half period (5.886 ns at ss in run 021).
  Any distortion of a 50% clock does, so the rate-switch check with SDF
  delays fails on it while the switch itself cuts no pulse; no fix has
  been tried.
- Sign-off's electrical check finds thousands of slew misses at ss on
  signal nets whose routed load the placement estimate understated; an
  electrical repair at global route cut the violators there from 1,896 to
  469 in a trial after run 020 but has not run to sign-off (record of runs 019 to 021).
- The FIFO depth is 16, chosen for the cell count; depth 8 holds throughput
  and would free area under the AXI field (W3). The RTL is frozen.
- The ECO stage repairs antennas in two rounds, each with every other cell
  locked and a reroute of every signal wire from a fresh global route,
  since an incremental route of the repaired nets stuck at 7,138 markers.
  Each reroute lengthens other nets, so about a quarter of the nets
  still break the rule after two rounds (212 of 859 in run 018, 220 of
  892 in run 019).
- The ECO stage repairs hold in fast and slow mode, each in a session of
  its own, with a 0.05 ns margin, but not setup, slew or capacitance:
  `repair_design` on the routed block changed 1,403 cells for 402 slew
  misses and doubled the hold buffers (record of runs 019 to 021, trial M2). Shift mode is
  left out, since its 575 hold buffers in run 020 cost slow-mode setup
  0.7 ns, and buffers beside the SRAM outputs that exceed their
  capacitance limit at tt and ff are left out, since in run 020 they
  crowded an SRAM's pin edge until the route failed there. Every mode in
  one session reads hold misses of -4.14 ns that sign-off, one mode at a
  time, does not see (run 017 record, trial B). The flow repairs hold at
  ss and ff; sign-off also times tt.
- Setup is repaired at global route in a session of fast mode alone and
  then one of slow mode alone, each with its own global route, because with
  every mode loaded the flow's timer leaves the port delays'
  `-reference_pin` latency out (run 019 read `scan_out[3]` at -1.82 ns
  where sign-off read +2.87 ns) and reads hold at about -4 ns. The global
  route stage's own reports, made with every mode loaded, still carry those
  wrong port and hold figures; its repair sessions' reports do not (record of runs 019 to 021).
- The scan flush checks each chain's shift count in zero delay, where the
  lockup latches rely on the order of events within one time step; the
  timing of the latches is left to static timing. Whether a falling-edge
  register behind a rising-edge one holds a bit of its own depends on when
  the tester reads the chain, which the integration notes fix (Scan).
- The hand-off check compares the Liberty models with sign-off's port slacks
  at ss only, and sign-off's table keeps one path per endpoint, so 90 to 92
  port checks a mode have no sign-off figure to compare. Where sign-off's
  rows show an input reaching ends that its figure for one check leaves out
  (`ctl_start` setup, `m_axi_wready`), that figure only bounds the
  input's worst slack from above, and the model is held to the upper edge
  of its window alone, so a model that is too pessimistic there would pass. The models' arcs
  assume an ideal clock edge at the clock pin (up to about 0.09 ns at ss).
- The kit's SRAM Verilog does not compile in Icarus 13 as shipped (its
  messages index the memory before it is declared), so the Icarus runs read a
  build copy with the memory declared first; sign-off reads the kit's file.
- The flow's final SPEF uses the platform's via resistances, while the views
  and sign-off use the kit's; the own clock-tree check reads the flow's.

