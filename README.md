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

The picture shows the placed block (run 011): log macros along the north
edge, the prefetch pair in the middle with a 200 um channel between the
macros, the mask tables at the south-east, the fetch unit and FIFOs beside the
AXI pins in the north-west, the compare array east of the prefetch row and the
decompressor below it, and the PLL keep-out at the south-west corner.

## Status

The RTL is frozen (see the specification, RTL freeze), with the die outline
2738.38 x 1832.40 um (5,017,808 um2) at 46.0% utilization. The RTL, its
testbench, the reference model, the three-mode constraints and the flow
through detailed routing are in place, and continuous integration passes.
Run 013 (`make signoff` in a clean checkout) reached GDS: global routing
overflows by 23,917, and the detailed router, bounded at four passes, left
143,947 markers (216,867 after the first) and 1,546 nets over the antenna
ratio, so the layout is far from clean. Its `signoff run` had reported every
check but layout DRC when this was written (excerpt in
`runs/r013_signoff_excerpt.txt`): design, size, bench, equivalence, gate
simulation, coverage, grid, placement, macros, parasitics, corners,
constraints, exceptions, sdc and rtl pass; slack (fast setup -6.92 ns at
ss), clocks (clock slew 467 ps at tt), electrical, routing, antenna,
structure, crossings and LVS (435 shorts, wires into the SRAMs) fail; power and ir stopped on a configuration
error, since mended and not run again. The block is **not signed off**;
the open items stand in `signoff/pending`. The picture of the routed block
is `doc/images/routed.png` (run 013, detailed route with fill).

The design is one level, so flat timing across a hierarchy does not apply.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Compare throughput (`bench_compare_rate_pct`) | 100, one 64-chain compare per clk_cmp cycle | 100 | 006, bench run workload |
| Pattern fail latency | at most 5 clk_cmp cycles | 4 | 006, every bench run |
| Shortest clk_cmp pulse, RTL | at least 6.0 ns | 6.000 ns | 006, bench run rates |
| Shortest clk_cmp pulse, netlist | at least 6.0 ns | 6.000 ns, zero-delay cells | `make rate-switch` on the synthesized netlist of run 005 |
| Cell count | about 35,000 | 35,931 at synthesis, FIFO_DEPTH 16 | 005 |
| Utilization at floorplan | 46% | 46.0% (die 2738.38 x 1832.40 um) | 011 |
| Setup, fast, ss, 5% OCV | 0 | clk_cmp -0.46 ns, clk_fab -0.21 ns, TNS -1.28 ns, after the clock tree, estimated parasitics; clk_cmp -4.65 ns, TNS -1,492 ns with the global route estimate | 013 |
| Setup, slow | 0 | clk_fab -0.21 ns, others met, after the clock tree | 013 |
| Setup, shift | 0 | +4.47 ns, after the clock tree | 013 |
| Hold, every mode | 0 | ss: shift -0.13 ns; ff: clk_cmp -0.03 ns fast and slow, shift -0.21 ns, after the clock tree | 013 |
| Line and branch coverage | 90% each | 98.7%, 97.0% | 006 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | 006 |
| Scan chains | 16, 12 compare and 4 fabric | 16 chains, 10,716 registers, all shift, on the placed netlist and on the netlist after the clock tree | `make scan-flush` on run 011 |
| clk_cmp insertion delay, skew | 3.5 ns, 0.6 ns | 3.19 to 5.13 ns, spread 1.94 ns, estimated parasitics | 013 |
| clk_fab insertion delay, skew | 3.5 ns, 0.6 ns | 2.26 to 3.75 ns, spread 1.48 ns, estimated parasitics | 013 |
| Global route overflow | 0 | 23,917 after the clock tree | 013 |
| Detailed route markers | 0 | 143,947 after four passes (216,867, 186,502, 180,603 before) | 013 |
| Static IR drop | 3% per rail | not measured | |
| DRC, LVS, antennas | clean | layout DRC and LVS not judged; 1,546 nets (1,989 pins) over the antenna ratio after routing, no repair | 013 |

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
| `make signoff` | the whole flow to GDS, `signoff run` in full, then every own check, with a summary |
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
| `tb/` | the self-checking testbench and the SRAM models it uses |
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
- The clock trees miss their insertion and skew limits (runs 010, 011 and
  013).
  The entry and four clkbuf_16 stages cost about 3.3 ns at ss before any
  wire, so meeting 3.5 ns needs one stage less or a shorter entry; gated
  registers that the placer spreads over whole FIFO areas load their gates
  most.
- The floorplan walls the logic into bands between macro rows and leaves the
  south-west and south-central core almost empty (picture). Global routing
  after the clock tree overflows by 23,917 (run 013); about half of the
  overflow of a placed block lies in wires pushed across the SRAMs. Lowering
  the prefetch pair 30 um and a density of 0.45 were the best of the trials
  (run 012); widening the decompressor's guide to the south-west made it
  three times worse. A floorplan with the macros on the core's edges and the
  logic in one open area is the next change to try.
- With the routed estimate the parser's tag registers miss clk_cmp by 4.65 ns
  into the codeword queue's clock gates and the prefetch buffer (TNS -1,492
  ns, fast mode, run 013): the wires detour round the congested band.
- Run 013 took repair and antenna repair off at global route and bounded the
  detailed router at four passes with no antenna repair after it, so that
  the block reached GDS in one session; repair_design there took
  25 minutes and its buffers on wires across the macros could not be
  legalised, and the antenna repair was still routing 21,403 nets again after
  25 minutes. An ECO stage on the routed database is not written yet.
- The first register of each fabric scan chain gets scan_clk late through
  the fabric test mux, so shift hold at ff needs buffers on its scan input.
- In the flow's repair sessions all three modes are loaded at once, and
  `at_mean_arrival` (the sign-off command's SDC helper) then finds no scene
  and falls back to the bare clock: port paths are timed from the ideal clock
  edge, not from the registers' mean clock arrival as sign-off times them,
  one mode a session. After the clock tree, hold repair therefore put delay
  cells on input paths (five dlygate4sd3 cells, about 6 ns, on
  `m_axi_rdata[33]` in run 013), which sign-off will see as input setup
  misses of about the mean clock arrival. Reading each mode's SDC after its
  scenes are defined, with the helper's reference-pin record cleared between
  modes, gave reference pins in fast and slow mode in a trial, and stopped in
  shift mode with "invalid command name NULL"; the fix is open.
- The shift paths that link the compare clock to a rate clock follow the scan
  stitch order, which follows placement. With run 012's order no chain links
  a compare register to a clk_pll register in slow mode, so that bound was
  dropped from the slow SDC; another placement can bring the link back. Ranking
  the switch's clk_osc registers ahead of its clk_pll registers would fix the
  order.
