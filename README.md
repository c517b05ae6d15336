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

The picture shows the routed block of run 065b (the tool's picture of its
`build/flow/6_final.odb`, made with `flow/image.tcl` by the commands of
`make routed-image`; `doc/images/routed.png` is the large one): the log macros 200 um
below the north edge with the AXI pin field above their west end, the
prefetch pair west of the mask tables, the mask tables at the south-east
and the PLL keep-out at the south-west corner. `doc/images/units.png` shows
run 025's placed cells coloured by unit (`make image`); the floorplan of
runs 016 to 065b is the same, with the die 5.98 um wider from run 022 on.

## Status

The RTL was frozen (see the specification, RTL freeze) and has since taken
twelve changes, each with the report that called for it in its commit:
write stages in the codeword queue and the program FIFO, the stream's end
one cycle later, the codeword queue's room as a register and the pattern
queue as a ring (record of runs 022 to 026, design review X10), six that
simulation against the documents called for (design review T1, T2, T4 to
T6 and T10): the held log address, `seq_ready` held until the first beat's
word, mask and entry are at the compare stage, the stream dropped at a
normal end, a live EXPECT line held for a cycle behind a dropped one, the
FIFO tags and AXI write data taken only from full entries, and the
prefetch's read port reading two words past its base while beats advance.
The eleventh registers the HOLD count as coded and adds the group's own
beat as the run sum's carry in, for timing (X44, records of runs 056 and
058). The twelfth, also for timing, sums the codeword queue's rows in use
for each push count from its registers, so that the late push count and
clear only select among the sums, and gives each four bits of a bank's
word a copy of its bank row, which synthesis keeps (X47; proven equal at
the codeword queue's outputs by `runs/r060_equiv.sh`, which runs from the
repository's root at any commit, outside the build and CI, and takes
f33927c's queue from git). The program format
gives PATTERN lines a lead of their own and MASK lines a lead of at least
six beats (T3). The outline follows the synthesized area: 2744.82 x
1832.40 um (5,029,608 um2) at 46.1% utilization in runs 061c and 063. The RTL, its testbench,
the reference model, the three-mode constraints and the flow to GDS are
in place, and continuous integration passes.

The current RTL's layout is run 065b (record of runs 065 and 065b), laid
out from synthesis at 8 threads (the ECO at 14) with the repaired antenna
views (ba3a23d), the diode-round mend of 89b3df4 to 76c4265 and the ECO's
hold guard (2e15822, design review X51): each cell that a repair session
adds for hold is taken out again where its delay would leave a pin under
the phase's setup margin in another mode's newest setup record, the
shift-mode hold cells go before the missing loads alone, and a late port
register gets bigger clock buffers above it. Its ECO was resumed by hand
twice on its build folder, from the wires session with f28da95 (a tie
cell's net is left) and, on a copy (run 065b), from the touched route
with f7275b3 (up to eight diode rounds); its final files and sign-off
followed with make, the ECO's content hash written for f7275b3's inputs,
and the own checks ran beside the sign-off command.

The sign-off command gives SIGNOFF FAIL on run 065b with 26 checks
passing (`runs/r065b_signoff_excerpt.txt`, worst paths in
`runs/r065b_worst_paths.txt`). The block is **not signed off**. Slack and
clocks failed only on their pending rows, which held nothing and are
taken out; `signoff run --only slack,clocks` then passed both. Setup is
met in every mode and corner (fast +0.014 ns, slow +0.230 ns, shift
+4.785 ns at ss), hold in every mode and corner (+0.050 ns at ff), port
skew is 0.423 ns. Antenna, routing, LVS, parasitics, DRC, power
(128.9 mW) and IR (0.393%) pass. The open items, each in
`signoff/pending`:

- Electrical: 31 slew pins at ss (worst `wire7478/A`, 1.413 ns against
  0.75 ns, the end of a 711 um two-pin net), 1 at tt, and two SRAM
  outputs of `front.prefetch.store_low` over their capacitance limit at
  ss (38.54 fF against 27.56 fF), one at tt and ff (run 063: 24 slew
  pins, none over capacitance).
- Own checks: the scan flush of all 16 chains (11,218 registers, 1,898
  cycles), the four-state X check, the zero-delay rate switch (shortest
  clk_cmp pulse 6.000 ns), the views, the views check, the flow's slack
  and utilization (54.85%) pass. The clock-tree check fails (clk_cmp
  4.237 to 5.809 ns at ss, skew 1.572 ns; clk_fab skew 0.864 ns; run
  063: 1.382 ns and 0.780 ns), and so does the tree stage's (clk_cmp skew
  0.769 ns at ss on the estimate). The rate switch with SDF delays fails
  on duty-cycle distortion alone (5.990 ns high at `clk_cmp_out` at ss,
  5.992 ns low at ff, against 6.0 ns); the switch cuts no pulse.
- The global route's overflow is 127 (run 063: 83).

Run 064 (cb1ec3f to 26c18d0 with 522066e's diode handover) is the layout
before the hold guard: setup -1.160 ns in fast and slow mode through
three shift-mode hold cells, shift-mode hold misses on port paths at tt
and ff and port skew 0.958 ns (record of run 064). Run 063 is the last
layout before the diode-round mend (record of run 063).

Runs 061c, 059, 056 and 055 are in their records; the ECO steps are in
design review X30 to X52.

The design is one level, so flat timing across a hierarchy does not apply.

## Targets and results

The layout figures are run 065b's, the current RTL's layout, except where
a row names another run. The bench, coverage,
mutant and cell count figures are the current RTL's, the first four from
`make ci` (the test command below) on 39a112c.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Compare throughput (`bench_compare_rate_pct`) | 100, one 64-chain compare per clk_cmp cycle | 100 | `make ci` on 39a112c, bench run workload |
| Pattern fail latency | at most 5 clk_cmp cycles | 4 | `make ci` on 39a112c, every bench run |
| Shortest clk_cmp pulse, RTL | at least 6.0 ns | 6.000 ns | `make ci` on 39a112c, bench run rates |
| Shortest clk_cmp pulse, netlist | at least 6.0 ns | 6.000 ns with zero-delay cells on run 065b's final netlist (60 switches, 20 PLL stops); with SDF delays see the next row | 065b, `make rate-switch` |
| Shortest clk_cmp pulse, netlist with SDF delays | at least 6.0 ns | the switch cuts no pulse (shortest shaped pulse 37.9 ns); steady clk_pll pulses 5.990 ns high at `clk_cmp_out` at ss and 5.992 ns low at ff (5.986 ns at `test_mux`) from duty-cycle distortion, against 6.0 ns; missed, in `signoff/pending` (run 061c: 5.992 and 5.989 ns) | 065b, `make rate-switch-sdf` |
| Hand-off views against the layout | LEF equals DEF, models within their window of sign-off's port slacks | the abstract passes its check; 955 port checks of each of the fast, slow and shift models compared, all within their window | 065b, `make views-check` |
| Cell count | about 35,000 | 35,924 at synthesis by sign-off's count, 35,866 by its size check (buffers and ties aside), FIFO_DEPTH 16 (run 059's RTL: 35,959, run 056's: 36,213) | 065b (dcff255 RTL) |
| Utilization | 46% at floorplan | 46.13% at floorplan (die 2744.82 x 1832.40 um); 54.85% final (53.85% without taps) of the core less the keep-out by the own count, 767,795 um2 of cells by sign-off | 065b |
| Setup, fast, 5% OCV | 0 | met at ss (+0.014 ns, `front.prefetch.store_low.macro` to `back.compare.exp_word[23]`, clk_cmp); extracted | 065b |
| Setup, slow | 0 | met at ss (+0.230 ns); extracted | 065b |
| Setup, shift | 0 | met at ss (+4.785 ns) | 065b |
| Hold, every mode | 0 | met in every mode and corner, the worst +0.050 ns at ff (shift mode +0.123 ns at tt); extracted | 065b |
| Line and branch coverage | 90% each | 99.5%, 98.2% | `make ci` on 39a112c |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 (3 more proved equivalent), 18 of 20 in control (1 more) | `make ci` on 39a112c |
| Scan chains | 16, 12 compare and 4 fabric, every register shifted | 16 chains and 11,218 registers on the final netlist, every chain shifts one bit a register (1,898 cycles, zero-delay flush) | 065b, `make scan-flush` |
| clk_cmp insertion delay, skew | 3.5 ns, 0.6 ns | 4.237 to 5.809 ns, skew 1.572 ns at ss (2.476 to 3.447 ns, 0.972 ns at tt; 1.741 to 2.459 ns, 0.719 ns at ff), routed, extracted; missed, in `signoff/pending` (run 063: skew 1.382 ns at ss) | 065b, `make clock-tree` |
| clk_fab insertion delay, skew | 3.5 ns, 0.6 ns | 2.779 to 3.643 ns, skew 0.864 ns at ss (0.507 ns at tt, 0.358 ns at ff), routed, extracted; missed at ss, in `signoff/pending` (run 063: 0.780 ns) | 065b, `make clock-tree` |
| Port register skew | 0.5 ns (fast), 0.75 ns (slow) | met, 0.423 ns | 065b, sign-off clocks |
| Clock pin slew at tt | 150 ps | 141.4 ps at most | 065b, sign-off clocks |
| Global route overflow | 0 | 127 after the clock tree and the repair sessions (run 063: 83, run 064: 159) | 065 |
| Detailed route markers | 0 | none after the detailed route stage and after each of the ECO's routes; sign-off's routing check passes | 065b |
| Static IR drop | 3% per rail | 0.393% (7.08 mV), fed at both ends of every met5 strap | 065b, sign-off ir |
| Power, sustained workload | n/a | 128.9 mW at tt (the SRAMs from their Liberty, an estimate) | 065b, sign-off power |
| DRC, LVS | clean | DRC clean (KLayout with the kit's rules, SRAMs as black boxes); LVS clean (Netgen, no open and no short); the SRAMs' insides are not checked | 065b |
| Antennas | clean | no net over a ratio with the repaired views; the metal and gates inside the SRAMs are not seen (each SRAM input counts as 0.06 um2 of gate) | 065b, sign-off antenna |
| Electrical | slew 0.75 ns, Liberty capacitance limits | 31 slew pins over at ss (worst `wire7478/A` 1.413 ns), 1 at tt, none at ff; 2 SRAM outputs over capacitance at ss, 1 at tt and ff (run 063: 24 and none at ss) | 065b, sign-off electrical |

Run numbers refer to the records in `runs/`. Figures that involve an SRAM
rest on the macros' typical-only Liberty with a 10% derate and are
estimates. Run 027 carried its stages up to placement over from run 025's
clone by content hash (record of runs 027 and 028), and runs 031 to 055
their stages up to the detailed route from run 027's (records of runs 029
to 031, of run 032, of runs 033 to 035, of runs 036 to 039, of runs 040
to 043, of runs 044 to 049, of runs 050 to 052 and of runs 053 to 055).
Runs 056, 058, 059, 060, 063, 064 and 065 build every stage from synthesis.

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
| `make grt`, `make route` | global route, with the electrical limits repaired in the fast-mode session and setup repaired on its parasitics in a fast-mode and a slow-mode session; detailed route to zero markers (at most 24 passes) and fill |
| `make eco` | the ECO stage on the routed database, one session a step: the routed block extracted as sign-off extracts it (ss and ff); the setup slack of every input pin in slow and in shift mode on it, and after each repair session in that session's mode; setup by sizing and pin swaps, then hold, one mode a session, each inside an incremental global route so that only the changed nets get new guides; two antenna rounds with the SRAMs' open met3 strips closed, each repairing with every other cell locked and routing every signal wire again from a fresh global route; the block extracted again; a second repair one mode a session (slew and capacitance in fast mode, then setup with sizing, buffering and cloning, then hold); a route of every signal wire from the kept guides; that route extracted; a third repair one mode a session (in fast mode the electrical repair's resized drivers with its buffers removed again and the extraction read again, the next bigger master for each driver still over a limit, a clkbuf_1 as `clk_cmp_out`'s port buffer, setup by sizing alone to a 0.2 ns margin, one size up for the clock branches that launch paths within the margin where the slack gains, a clock delay cell before the clock pin of an end that still misses where the slack gains, hold, and clkbuf_16 for the clock leaves over 0.23 ns at ss; in slow mode setup sizing to the same margin and hold; in shift mode the shift-mode hold cells, each before those loads of a fabric-tree start that lie on a path within the hold margin); after every hold repair and the shift-mode hold cells, each added cell whose delay at ss would leave a pin behind it under the phase's setup margin in another mode's newest record taken out again (`flow/hold_guard.tcl`); a last route from the kept guides; each route from the kept guides runs again from a fresh global route with the route stage's settings if it ends with markers; diodes on the nets over an antenna ratio with every other cell locked, routed among the last route's wires (up to five rounds, none on clock nets, a route that stops on a pin without an access point run again in a fresh session, the block without them if their route ends with markers); the block extracted again; touch sessions one mode a session (in fast mode one size up for the clock tree nodes and branches whose loads miss the slew limit, then setup by sizing alone, launch clocks, a capture clock delay cell, a delay cell before each port register early against its tree's mean and bigger clock buffers above each late one, and hold to 0.05 ns, sizing and hold in slow mode, the shift-mode hold cells and a delay cell before each crossing end from the compare tree to the fabric tree in shift mode), whose changed nets lose their wires; in each session that keeps wires (the diode rounds, the touch sessions and the wires session), a stop if a cell moved or turned with a wire kept on one of its nets (`flow/kept_wires.tcl`); a wires session (a buffer beside each SRAM output within 90% of its capacitance limit and after each driver at or near the slew limit where every mode keeps 0.5 ns of setup slack through it, and after each driver at 1.0 ns or slower; the far pins of each long net that its wire slows, with four pins or more, in groups of at most 250 um behind buffers, and a trunk that still spans 300 um in groups of at most 500 um behind buf_8s where every mode keeps 1.0 ns; the other such nets and the long trunks routed again by an incremental global route in the clock layer range, met3 and met4, where every mode keeps 0.5 ns of setup and 0.15 ns of hold slack); those nets routed among the kept wires (the diodes' block if that route ends with markers); diodes on the nets that this route breaks a ratio on, routed among its wires in a session of their own; the fillers |
| `make image`, `make routed-image` | pictures of the placed block, of its cells by unit and of the final block |
| `make final`, `make gds` | final database, DEF, netlist, OpenRCX SPEF; GDS streamed with KLayout |
| `make views` | LEF, GDS, netlist, SPEF, per-mode SDCs and Liberty models for each mode and corner |
| `make clock-tree`, `make clock-tree-placed`, `make utilization` | own checks: insertion, skew and clock slew at ss, tt and ff on the routed layout and on the tree stage's estimate; utilization |
| `make tree-crossings` | the tree wires at the tree stage whose two L-shaped paths both cross an SRAM, for information |
| `make views-check` | the abstract against the layout and each mode's ss model against sign-off's port slacks |
| `make flow-slack` | the flow's worst setup and hold per mode on the final database, beside sign-off's |
| `make signoff` | the whole flow to GDS, `signoff run` in full, then every own check, with a summary; `SIGNOFF_RECORD=1` also writes `runs/signoff.csv` for the record check |
| `make final-fault`, `make gds-fault`, `make clock-tree-fault`, `make utilization-fault`, `make views-check-fault`, `make scan-flush-lockup-fault` | each own check failing on a bad input |
| `make ci-flow` | synthesis through global placement with the mode checks |
| `make check-floorplan`, `make check-floorplan-antenna-fault` | floorplan and scan targets on a placed database, and the antenna views: every input pin of every master in the database has a gate area and no diode pin has one; the fault target reads the placed design again with the kit's own cell and SRAM views and must see both fail |
| `make check-kept-wires-fault` | the ECO's kept-wires check on a placed database: a standard cell's output net gets a met1 wire, the check must pass, and after the cell is moved by 10 um it must stop and name the cell and the net |
| `make check-hold-guard-fault` | the ECO's hold guard on a placed database timed in fast mode: with stand-in records of the other modes, a delay cell before a register data pin with 0.05 ns of setup slack there must be taken out and named, and one before a pin with 5 ns kept |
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
- Five mutants of the sampled thirty survive the bench (`make ci` on
  39a112c). None of them was proved equivalent. A sixth, which kept the
  dump FIFO's read side valid through a compare reset, is caught by the
  bench test `reset_in_dump` (resets run). That test expects the last
  dump line before the reset at the third clk_fab edge after `rst_cmp_n`
  falls. The documents bound the fabric side's view of a compare reset
  differently: within three clk_fab cycles (specification, Resets), two
  or three (interface, Requests that meet) and up to two (interface, the
  release row). The test takes the second edge, which holds in zero-delay
  simulation, and its third edge rests on the design's one register
  between the dump FIFO and the W channel, which no document states. It
  does not check when the last burst is issued, and a burst of WSTRB-zero
  beats could still start at the third edge (read from the RTL, not
  simulated). Two lost resets
  (`dump_sync.source_toggle`, `back.control.running_q`) are also cleared by
  the other domain's synchronized reset on the first clock edge inside the
  reset. Two prefetch occupancy terms (`full` with a negative distance,
  `upper_minus1` while a carry is pending) matter only before `seq_ready`
  or for one cycle while the fabric starves the prefetch. The clock
  switch's `test_mode_n` term in the PLL side's clear acts only in scan
  shift, where the chains are stitched after placement, or when
  `test_mode` changes with the resets high, which the integration notes
  rule out (Scan), so the RTL bench cannot see it. The scan flush catches
  it: on the placed netlist of a copy with that mutation, chain 0 holds a
  wrong bit at `clock_switch.pll_inputs.stage1_q[0]`.
- After an early `unload_last` of k beats, the next pattern's masks can be
  up to k + 1 cycles late and its pattern entry up to k - P + 1 cycles late,
  and the next two beats find no word unless two cycles without a beat come
  first (specification, Beat alignment). With a group on every beat, every
  later beat is then a beat error until up to k + 1 cycles without a beat
  have passed, and so is every beat after a skip past the last word that the
  prefetch holds. A sequencer that waits k + 1 cycles avoids it. The bound
  k - P + 1 and the four cycles after a late entry are measured in the bench
  (`skip_recover`, k = 289 and P = 40), and the bound k + 1 in run 062
  (k from 1 to 89, leads of 26, both rates), not derived.
- Once the fabric has starved the prefetch, beats continue to find no word
  until the prefetch holds three words ahead of them: a word written in one
  cycle is read in the next, and while beats advance the read port reads
  two words past the head. In the bench, after a 3,000 ns read stall, six
  cycles without a beat brought the compare back and five did not, on the
  RTL before and after the read-port mend (design review T11). Words that
  are held but not yet readable are thereby lost, which the first rule of
  the specification's Beat alignment does not allow for.
- The clk_osc activity detector assumes clk_pll is either near its rate or
  stopped. A PLL slowing below about 20 MHz could be cut as if stopped. A
  clk_pll that stops while it drives clk_cmp and runs again about eight
  clk_osc cycles later can be cut in mid-pulse (high pulses down to 0.5 ns in
  RTL simulation), so the integration notes require a stopped PLL to stay
  stopped until `rate_ack` has fallen.
- A MASK line placed before a MASKTABLE line breaks the program format, and
  the fetch unit rejects it only when a PATTERN line lies between them
  (interface, Requests that meet). The RTL does not check it otherwise.
- The clock trees miss their insertion and skew limits. The entry and trunk
  take about 1.3 to 1.5 ns of clk_cmp's insertion at ss, and the tree
  levels, branch and leaf about 2.6 to 3.1 ns (design review X1, Y1). Skew
  balancing by drive, first at the binary tree's bottom nodes and then at
  the branches, narrows each tree on the placement estimate but cannot
  lower its latest register, and the routed trees spread wider than the
  estimate (X2). In run 025 tree wires that crossed an SRAM were routed
  round it, up to 3.4 times their estimated length (X11). From run 027 the
  nodes are grouped and placed so that their wires clear the SRAMs (3
  crossings, against 33), which took the latest routed compare register
  from 6.14 to 5.76 ns at ss. The spread is still 1.80 ns, because a branch
  that the balancing stepped down to clkbuf_2 on the estimate drives 184 fF
  routed (1.41 ns of clock network slew at ss, Y6). The balancing reads the
  plain L-shaped length, and four compare nodes sit in the 60 um channel
  between two log SRAMs (Y5).
- The clock gates are cloned once for each group of at most five nearby
  registers, so a FIFO slot's or queue row's enable reaches dozens of
  clones across the datapath (X4). The codeword queue and the program FIFO
  now register their writes, so these enables come from registers (X10).
  Fast-mode setup is met by 75 ps in run 055 (80 ps in run 052, 61 ps in run 049, 17 ps in run 042, 0.2 ps in run 039). Run 037 missed by 0.19 ns
  on one endpoint, the codeword queue's bank rows to the decompressor's
  hold length, through a mux4_4 and an o21ai_4 that are the biggest of
  their kind, with the launch clock 0.80 ns after the capture clock's early
  arrival; from 3651d50 the third repair gives that end's clock pin a
  clkdlybuf4s15_1 (X26). The last route took the worst slack from +0.109
  ns in the session to +0.0002 ns in run 039 and to -0.0008 ns in run 041,
  whose only change was `clk_cmp_out`'s port buffer: the paths from
  `fab_alive_at_cmp` pass about 22 gates in 10.9 ns, and a route that goes
  another way takes 0.1 to 0.2 ns from one of them (X29). From 0272db0 the
  third repair works to a margin of 0.2 ns, and run 042's last route took
  its worst slack from +0.191 to +0.017 ns. The diodes' route that follows
  it from b84a75c ripped up and routed again a clock net's wire and took
  it to -0.020 ns (run 044) and -0.034 ns (run 045, no diodes on clock
  nets), and the touch sessions after it brought it to +0.061 ns (run
  049); pin swaps there read wrongly on the extraction (run 047, -0.049
  ns), so the touch sessions size alone (X31). The wires session's
  reroute on met3 and met4 of the net from `fab_alive_at_cmp` cost its
  paths 89 ps (trial G, X36), so it reroutes only nets with 0.5 ns of
  setup slack. In run 034
  the paths from `fab_alive_at_cmp` through 12 logic gates and 11 buffers
  to the codeword queue's bank opcodes and rows missed by 0.28 ns too, with
  their capture clock 0.46 ns before the launch clock (X21): the third
  repair had timed them with the wire load model on the nets that its
  removed buffers had split (X23). Run 037's third repair reads the
  extraction again and sizes up their launch branch, and they meet setup;
  its session read -0.12 ns before the last route, and sign-off -0.19 ns
  after it. A reroute from a fresh global route moves the worst paths by
  about half a nanosecond either way (record of runs 029 to 031), one from
  the kept guides by 8 ps to about 0.1 ns (records of run 032 and of runs
  033 to 035).
  A change that makes
  the codeword queue's room for each push count ahead met run 025's worst
  path at global route in runs 026 and 028, but both times the codeword
  queue's head rows to the decompressor's hold length missed by 0.76 to
  1.12 ns instead, so it is not on main.
- Duty-cycle distortion on the steady clock path brings `clk_cmp_out`'s
  low pulses under the 6.0 ns half period. Any distortion of a 50% clock
  does, so the rate-switch check with SDF delays fails on it while the
  switch itself cuts no pulse. On run 039's layout OpenSTA puts 100 ps of
  it at ss between `clk_pll` and `clk_cmp_out`, 48 ps in the buf_4 port
  buffer and 56 ps in the compare tree's nodes, with the switch's NAND
  gates and the trunk taking 44 ps off (X27). From run 041 the port buffer
  is a clkbuf_1, which OpenSTA puts at 15 ps at ss and 7 ps at ff in all
  (record of runs 040 to 043); in run 042's simulation with delays the low
  pulses at `clk_cmp_out` came to 5.982 ns at ss and 5.976 ns at ff (run
  039: 5.905 and 5.939 ns; run 055: 5.980 and 5.973 ns). The switch and the test mux still give 5.987
  to 6.000 ns pulses, which a 50% clock cannot avoid with any distortion.
- Sign-off's electrical check finds over a thousand slew misses at ss on
  signal nets whose routed load the placement estimate understated. The
  electrical repair in the global route's fast-mode session (from run 022)
  took them from 3,887 (run 021) to 2,130 (run 025; 2,139 in run 031), and
  the ECO's repair after the antenna rounds to 1,258 (run 032), whose new
  buffers, timed without parasitics, led the 24 capacitance misses, the
  third repair's resized drivers on the extraction of the route after it
  to 758 (run 034; 12 capacitance misses, led by SRAM outputs, which the
  ECO does not buffer), and the next bigger master for each driver over a
  limit with the extraction read again to 320 (run 037; 10 capacitance
  misses), 353 (run 039; 9), 335 (run 042; 7) and 330 (run 049, with the
  diodes; 9), and the wires session's buffers and met3 and met4 routes to
  149 (run 052; 13, all SRAM outputs; X34). Of run 052's 149, 82 hung on
  nets that the session routed again but that kept most of their wire on
  met1 and met2, since the global router's clock layer range moved only
  part of each (X35); moved in full, their buf_16 drivers saw more of the
  wire's capacitance and missed at every load (243 slew pins at ss in
  trial I), as those buffer-tree nets carry 0.4 to 0.5 pF, more than one
  driver carries within the limit. From run 053 the wires session splits
  their far pins into groups behind buffers (100 slew pins at ss, X38),
  from run 054 in two levels, with buffers on the SRAM outputs near their
  capacitance limit and beside the one driver at 1.1 ns (84 slew and 4
  capacitance pins, X39, X40), and from run 055 the fast touch session
  sizes up the clock tree nodes over the limit (45 slew pins and 2
  capacitance pins at ss, X41). Of run 055's 45, 19 hang on
  `clk_cmp_node_0011_net`, whose clkinv_16 has no bigger size, 10 on
  drivers that the setup guard leaves (`net2861` and `fab_alive_at_cmp` on
  the worst paths), 12 on long nets split or routed again, and 4 on other
  nets; the 2 capacitance pins are `store_low` outputs with under 0.5 ns
  of setup slack. Of run 039's misses 98
  pins hung on 30 nets whose wire, not their driver, is slow, 44 on clock
  tree nodes, 9 on SRAM outputs and 211 on drivers that are the biggest of
  their kind (X28). A repeater on each of the slow wires took 61 pins off
  in runs 040 and 043, but their routes missed setup and put more SRAM
  outputs over their capacitance limit, and it was reverted; one size up
  for the clock tree nodes moved their registers' clocks by 0.31 ns
  (trial), and a `repair_design` on run 042's last route, its 128 changed
  nets routed among the kept wires, took 335 pins only to 318 and cost
  fast-mode setup 0.49 ns (trial D in the record of runs 044 to 049). New buffers left the last route unconverged before (X20); in
  run 023 its long-wire repeaters left one net across an SRAM's edge that
  the detailed route could not finish (13 markers), which runs 025 and 027
  did not meet.
- The held log address and its flag are clocked by clk_fab and cleared by
  `rst_cmp_n` through their own reset synchronizer, which asserts at once,
  while the fabric logic that reads them is reset by `rst_fab_n`. A
  `ctl_dump` sampled at the clk_fab edge at which `rst_cmp_n` falls can
  therefore see the flag change within that edge's setup window
  (interface, Requests that meet). The sign-off crossing check does not
  judge reset-domain crossings, and no project check covers this one.
- The channels south and east of `front.prefetch.store_high` meet at its
  south-east corner, where some fifteen nets turn on met1 and met2. Every
  route of run 059 from the kept guides and run 061's touched route ended
  with one short there, and a met1 obstruction outside the corner moved
  the short rather than removing it (design review X48, record of run
  061). The markers session routes the nets at such a short again, but
  the floorplan's cause is not worked on.
- The detailed route starts on a global route with overflow. The route
  stage routes globally with `-allow_congestion`, and no step stops the
  flow on overflow: run 027's global route, which runs 031 to 055 carried
  over, overflowed by 281, and its detailed route ended with no marker.
  Run 056's overflowed by 579, and its detailed route ended with 15
  markers after 24 passes.
- The FIFO depth is 16, chosen for the cell count; depth 8 holds throughput
  and would free area under the AXI field (W3). The RTL changes only with
  a report as the reason.
- The ECO stage repairs antennas in two rounds, each with every other
  cell locked and a reroute of every signal wire from a fresh global
  route, since an incremental route of the repaired nets stuck at 7,138
  markers. Each reroute lengthens other nets, so some nets still broke the
  rule after the ECO's later routes (231 in run 042, 223 to 238 in runs
  040 to 043, 228 in run 039, 232 of 859 in run 034; 177 of 863 in run 031
  after three rounds), mostly the side-area ratio of 400 on met3 of nets
  without a diode; rounds after or before the last route that routed every
  wire again did not converge (runs 038 and 033 to 035). From b84a75c the
  diode session after the last route keeps every wire and lets the router
  connect the diodes among them: run 045 put 483 diodes on the 231 nets in
  three rounds, each routed clean in 10 passes or fewer, and no net breaks
  a rule in run 049 (X30). Those counts were read with the kit's diode
  view, which counts a diode's pin as gate area; with the repaired views
  run 064 had 885 nets over a ratio after the detailed route stage, 243
  after the two antenna rounds, 251 after the last route, none after the
  diode session's four rounds (251, 12, 3 and 2 nets), 25 after the
  touched route and none after the touched diodes session. Since 89b3df4
  the rounds move only their own new diodes; run 063's diode session had
  moved two diodes of the antenna rounds with their wires kept, which left
  two nets open (X49). Two nets over their met3 side-area limit, one into
  an SRAM address pin, needed the fourth round in run 064, and run 063
  left two nets into SRAM address pins after three; run 065's touched
  diodes session left `net8576`, into `front.decompressor.table_low`'s
  `addr0[7]` on met3, after five, each round of 11 diodes raising its
  limit by about 1,910 against 14,650, and run 065b met it in the seventh
  of the eight rounds now allowed. Diodes alone only just reach those
  limits. A
  trial repair at the global route with jumpers and diodes left 100 nets
  over a ratio after the detailed route, against 879, but the ECO's
  antenna rounds route again from a fresh global route, which drops the
  jumpers (record of run 063). Its route still rips up the wires round its
  markers, clock nets among them, so the touch sessions follow it (X31).
- The ECO's repair sessions time ss and ff, one mode a session, and sign-off
  also times tt: run 064's shift-mode hold misses on port paths at tt
  (`scan_in[2]` to `rate_ack_reg/SCD`, -0.134 ns) were seen first at
  sign-off. The ECO holds the port nets out of its repairs, so such a miss
  is mended only through the port registers' clocks. The hold guard
  (design review X51) judges a cell against the other modes' newest
  records, written by earlier sessions before the routes that follow, so
  a path can still lose the setup slack that a later route takes (about
  0.1 ns from the kept guides); in run 065 it took out 3 of 1,357 hold
  cells and shift-mode hold cells. The wires session leaves a net driven
  by a tie cell, whose slew sign-off still counts (`net598`, 0.710 ns at
  ss, under the limit in run 065).
- The ECO's reroutes from a fresh global route do not always finish at the
  corner south-east of `front.prefetch.store_high`, where the parser, the
  codeword queue and the decompressor crowd the channel beside the mask
  tables (design review X15 and X19). Both antenna rounds of runs 032 and
  033 left 16 markers on one net there (run 031's last round 18 on
  another), which the routes from the kept guides cleared. Only the routes
  from the kept guides fall back, when they end with markers, to a fresh
  global route. The first fallback in a run was run 035's, whose last route
  ended with one marker at (1595.8, 487.1) um there; it cut the capacity
  round the marker with `set_global_routing_region_adjustment`, which took
  every layer adjustment away (1,198 overflow, 1,121 markers after 10
  passes), so the fallback now routes globally with the route stage's
  settings alone, untried in a run. Run 036's last route ended with the
  same marker, and routing again only the 77 nets round it among the kept
  wires had 137 markers after 10 passes (X24); run 037's last route ended
  with none, as did run 039's, and runs 040 to 043's after 19 to 24
  passes; one cell changed before the route (run 041 against run 039)
  gave the router another course. Run 046's last route, after a buffer
  for `fab_alive_at_cmp_reg` in the second repair, ended with 6 markers
  at x 1,596 to 1,608 um, y 480 to 488 um, and its fallback with the
  route stage's settings began (35,521 markers at its first pass) before
  the run was stopped (X33); trial B's diodes' route had most of its
  markers at its third pass there too.
- The repair places repeaters on Steiner points over the SRAMs, and the
  legaliser takes them to the nearest site with room, up to 920 um away
  (X12; run 027's worst path lost 1.8 ns so). The long scan links across
  SRAMs hang on functional nets (X13). Run 029's fixes for both crowded
  that same corner and were reverted.
- The ECO stage repairs on sign-off's extraction of the routed block. It
  sizes cells for setup to a 0.3 ns margin and then repairs hold in fast
  and slow mode, each in a session of its own, with a 0.05 ns hold margin;
  after the antenna rounds it repairs again on their extracted wires, with
  `repair_design`, buffering and cloning in fast mode, to a 0.1 ns setup
  margin, and a route from the kept guides follows. The second repair's
  new nets have no wires yet, so it times them without parasitics: in run
  032 a clkbuf_1 it added (`wire10471`) took 0.64 ns at 52 fF routed on the
  worst fast-mode path, and others like it led the capacitance misses
  (record of run 032). From run 034 a third repair runs on the extraction
  of that route: slew and capacitance repair whose buffers are removed
  again, so that only its resized drivers stay, then setup by sizing alone
  and hold, and from run 035 clkbuf_16 for the clock leaves over 0.23 ns
  at ss; the last route from the kept guides follows. From run 037 the
  fast session reads the extraction again once the buffers are removed,
  since the nets that they had split were timed with the wire load model
  (X23), sizes up each driver over a slew or capacitance limit to the next
  master of its kind, and after the setup sizing sizes up the clock
  leaves and branches that launch the paths within its margin, one step at
  a time, where the worst slack holds and the slack under the margin rises
  (no branch over a register on a port path), and from run 039 puts a
  clock delay cell before the clock pin of an end that still misses (no
  end on a port path). From run 041 it gives `clk_cmp_out`'s port buffer a
  clkbuf_1, and from run 042 its setup steps work to 0.2 ns. With the electrical
  repair's 527 buffers kept, that route did not converge in a trial (139
  markers after about 18 passes), and an antenna round before it (832
  diodes) left 372 markers after 10 passes (records of runs 033 to 035).
  `repair_design` on the routed block in run 019's era changed 1,403 cells
  for 402 slew misses and doubled the hold buffers (record of runs 019 to
  021, trial M2); in run 032 it changed 225 cells, and in run 034 the
  third repair kept 506 resized drivers of it. The repairs need the
  global router's incremental mode started, since without it the first
  resize stopped with a segmentation fault in the router's callback. Shift
  mode gets no `repair_timing`, since its 575 hold buffers in run 020 cost
  slow-mode setup 0.7 ns. From run 027 a session of its own puts a delay
  cell after each fabric-tree register that starts a shift-mode hold miss
  into the compare tree, between the register and its functional loads,
  and keeps its scan link direct (3 and 7 cells in run 032's first two
  repairs, none in run 034's third).
  Buffers beside the SRAM outputs that exceed their capacitance limit at
  tt and ff are left out, since in run 020 they crowded an SRAM's pin edge
  until the route failed there. Every mode in one session reads hold
  misses of -4.14 ns that sign-off, one mode at a time, does not see (run
  017 record, trial B). The flow repairs hold at ss and ff; sign-off also
  times tt.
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
- The die follows the synthesized area, and the RTL changes made it 5.98 um
  wider (2744.36 um). Sign-off's IR analysis still feeds the east ends of
  the met5 straps at x = 2737.58 um, the ends on the 2738.38 um die, so
  those feed points stand 6.0 um short of the new strap ends.
- The kit's SRAM Verilog does not compile in Icarus 13 as shipped (its
  messages index the memory before it is declared), so the Icarus runs read a
  build copy with the memory declared first; sign-off reads the kit's file.
- The flow's stage timing reports (`build/flow/reports/*_timing_MODE.txt`)
  say "ideal clocks" in their first line at every stage, although from the
  tree stage on the clocks are propagated through the built tree, as the
  path reports below that line show.
- The flow's final SPEF uses the platform's via resistances, while the views
  and sign-off use the kit's; the own clock-tree check reads the flow's.
