Runs 022 to 026: write stages, the codeword queue's room and the pattern queue's ring
=====================================================================================

Run 021's sign-off left fast-mode setup at -1.81 ns on the codeword queue's
row gate clones and slow-mode setup at -0.22 ns on the program FIFO's slot
gate clones (``runs/r021_worst_paths.txt``). Both paths end at a clock
gate's enable: a handshake decided late in the cycle is decoded into entry
writes and spread to the gate's clones, whose clocks come from a branch
0.5 to 1 ns ahead of the registers' leaves (design review X4). Tree-stage,
global-route and ECO changes had not closed them (record of runs 019 to
021), so the fix went into the RTL, one report at a time, each change with
its reason in its commit. Figures are at ss in the mode named, from the
flow's single-mode reports of each stage unless sign-off is named.

Two flow changes went in beside the first RTL change (cd2ff75) and stay in
every run below: ``repair_design`` in the fast-mode session of the global
route ahead of its setup repair (trial N of the record of runs 019 to
021), and a third antenna round in the ECO stage.

RTL changes
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Change
     - Reason
   * - 530ae9e
     - Codeword queue: the row writes and the row data by parity are
       registered, and a row is written one cycle after its push. Room counts
       a row in the write stage as used; the reads see written rows only. The
       stream parser reports the END line one cycle after it takes it.
     - Run 021's sign-off, fast mode: -1.81 ns from the parser's tag
       registers to a row gate clone's enable. The bench's ``resets`` run
       failed on the first try without the later END: a stream whose END
       came with its last MASK line raised ready before that line was
       written, and the first beat found no mask.
   * - 8878a8c
     - Program FIFO (``WRITE_STAGE``): the entry writes and the data are
       registered and the word written one cycle after the handshake; the
       entry's toggle changes at that edge, so the reader never sees an
       entry full before its word.
     - Run 022 after the tree: -1.64 ns in fast mode and -1.65 ns in slow
       mode from the write toggles to the slot gate clones, the path that
       run 021 missed by 0.22 ns in slow mode.
   * - 8f9e172
     - Codeword queue: room is a register, made from the next write count
       against the cycle's read row. Pattern queue: a ring of four entries
       with read and write indexes; a pop moves the read index only, and the
       entries have no clock gate.
     - Run 024 at global route, fast mode: -1.58 ns after repair from the
       codeword queue's write count through its room, the stream parser's
       take and the pattern push to the pattern queue's entries, and -2.24
       ns before repair from the queue's head rows through the group parser
       and the pattern pop to the same entries, which shifted on a pop.
   * - run 026 only
     - Codeword queue: the room for a push of zero, one and two rows is made
       from the registers, and the push count only selects. Not on main.
     - Run 025 at global route, fast mode: one endpoint at -0.34 ns, from
       the prefetch's drop flags through the take and the push count's
       adder to the room register.

Each change passed the bench, coverage and mutants (``signoff run --only
lock,design,bench,coverage,mutants``). After 8f9e172 the mutants check
failed at 25 of 30 (83.3%, limit 85%): inverting bit 1 of the ring's second
write index survived, since no case had the parser take two PATTERN lines
in one cycle. The cases ``pattern_pairs`` and ``pattern_pairs_shifted``
(f00a376) end their streams with patterns after the last EXPECT line, which
the parser takes two at a time at ring entries 1 and 3 and then 2 and 0;
the first attempts, with one-beat patterns in mid-stream, made one
two-line push or none, and one whose short lengths repeated every fourth
pattern left the stale entry equal to the right one. With both cases the
survivor is caught, and the five other survivors are those of run 021.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Commit
     - Result
   * - 022
     - cd2ff75
     - From synthesis. 35,715 cells after synthesis. Tree stage: clk_cmp
       4.244 to 5.067 ns (0.823 ns), clk_fab 2.813 to 3.155 ns. After the
       tree's repairs fast mode read -0.65 ns on clk_cmp and -1.64 ns on
       clk_fab (TNS -418.2 ns), slow mode -1.65 ns: the program FIFO's slot
       enables, which run 021's placement had met at this stage. Stopped in
       the global route for 8878a8c.
   * - 023
     - dd20a35
     - The two flow changes alone on run 021's tree (run 021's commit with
       the flow commit on top), to judge them on a known layout. Global
       route: the electrical repair found 407 slew and 25 capacitance
       misses, resized 267 cells and added 307 buffers; fast mode read
       -0.44 ns after setup repair (run 021: -0.73 ns), slow mode met;
       overflow 332 (run 021: 292). The detailed route (1,131 s) stopped at
       13 markers, all on one net between two long-wire repeaters of the
       electrical repair, whose route crossed the edge of
       ``front.prefetch.store_high`` (shorts to the macro and the supplies
       on met2 and met3). Stopped in the ECO stage once runs 024 and 025
       had the new RTL.
   * - 024
     - 8878a8c
     - From synthesis. 36,806 cells. Tree stage: clk_cmp 4.374 to 5.163 ns
       (0.789 ns), clk_fab 2.697 to 3.251 ns (0.554 ns); after the tree
       clk_fab +0.04 ns and clk_cmp -0.61 ns (the codeword queue's head rows
       to the pattern queue's entries). Global route: electrical repair 391
       slew and 27 capacitance misses, 261 resized, 299 buffers; fast mode
       -2.24 ns before setup repair and -1.58 ns after (write count to the
       pattern queue's entries), slow mode +0.02 ns; overflow 230. Detailed
       route 1,092 s to no marker. Stopped in the ECO's first antenna round
       (940 nets, 4,584 diodes) once run 025 read -0.34 ns at global route.
   * - 025
     - 8f9e172, f00a376 for sign-off
     - From synthesis; the clone moved to f00a376, which adds only the two
       bench cases, before its sign-off, so no stage's inputs changed.
       36,231 cells. Tree stage: clk_cmp 4.331 to 5.015 ns (0.683 ns),
       clk_fab 2.908 to 3.318 ns (0.410 ns); fast mode +0.09 ns and slow
       mode met after the tree. Global route: electrical repair 423 slew and
       21 capacitance misses, 221 resized, 377 buffers; fast mode -1.25 ns
       before repair, -1.06 ns after the electrical repair and -0.34 ns after
       setup repair, on one endpoint (TNS -0.34 ns); slow mode +0.03 ns;
       overflow 249. Detailed route 1,039 s to no marker. ECO: hold in fast
       mode changed 228 cells, with fast-mode setup at -0.71 ns on the
       extracted block; antenna rounds 902 nets (4,452 diodes), 375 (1,408),
       195 (701), 153 left, each reroute ending with no marker. Sign-off
       below.
   * - 026
     - run 025's commit with the room change
     - From synthesis, beside run 025. 36,553 cells. Tree stage: clk_cmp
       4.360 to 5.256 ns (0.896 ns), clk_fab 2.701 to 3.260 ns; after the
       tree fast mode -0.88 ns on one endpoint (the program FIFO's head
       stage). Global route: electrical repair 411 slew and 29 capacitance
       misses, 272 resized, 339 buffers; fast mode -1.88 ns before setup
       repair and -1.12 ns after (TNS -3.35 ns, the codeword queue's head
       rows to the decompressor's hold length), slow mode -0.02 ns;
       overflow 455. The room register met, but the new placement put other
       paths further out than run 025's, so the run was stopped at global
       route and the change stays off main.

Run 025's sign-off
------------------

``make signoff NUM_THREADS=8 SIGNOFF_RECORD=1`` ran the sign-off command
with ``--record`` on the final layout: SIGNOFF OPEN, 26 checks passing, and
slack, clocks, electrical and antenna open (``runs/r025_signoff_excerpt.txt``,
worst paths in ``runs/r025_worst_paths.txt``). ``signoff run --release -j
6`` on the same layout afterwards gave SIGNOFF FAIL on the same four
checks, with 27 passing (record among them). Against run 021:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Run 021
     - Run 025
   * - Setup, fast mode, ss
     - -1.81 ns, 605 endpoints, TNS -330.6 ns (the codeword queue's row gate
       clones)
     - -0.97 ns, 269 endpoints, TNS -68.9 ns (the decompressor through the
       take to the codeword queue's room register; the program FIFO's head
       stage next)
   * - Setup, slow mode, ss
     - -0.22 ns, 96 endpoints (the program FIFO's slot gate clones)
     - -0.18 ns, 1 endpoint (a write toggle to the dump writer)
   * - Hold
     - met in every mode and corner
     - met in fast and slow mode; shift mode -0.11 ns at tt (20 endpoints)
       and -0.14 ns at ff (86), from the program FIFO's slots to its head
       stage, which shift mode times as one clock
   * - clk_cmp port register skew, fast mode
     - 0.512 ns (2 of 95 over 0.5 ns)
     - 0.759 ns (1 of 95: ``program_fifo.head_stage.head[1][41]``, also over
       slow mode's 0.75 ns)
   * - Register clock pin slew, tt
     - 139.6 ps
     - 143.2 ps
   * - Electrical, ss
     - 3,887 slew pins (worst 2.21 ns), 38 capacitance pins
     - 2,130 slew pins (worst 2.45 ns, ``gain5543/A``), 15 capacitance pins
       (SRAM outputs among them); tt 62 and 12, ff 4 and 1
   * - Antenna
     - 229 nets
     - 153 nets
   * - Cells, area
     - 35,924 at synthesis; 726,612 um2 of cells, 52.4%
     - 36,224 at synthesis (11,138 registers); 742,492 um2, 52.6%
   * - Power, IR drop
     - 123.5 mW; 0.373%
     - 128.3 mW; 0.392% (7.05 mV)

The fast-mode worst path launches on a leaf at 6.01 ns and captures on one
at 4.85 ns (after the period), so 1.16 ns of the 0.97 ns miss is clock
skew between the decompressor's leaf and the room register's; the logic is
the take and the push count's adder (run 026's change) after the
decompressor's flag. The shift-mode hold misses are new: the ECO repairs
hold in fast and slow mode only, since the shift-mode repair of run 020
cost slow-mode setup 0.7 ns, and the tree stage's shift-mode repair, made
on the placement estimate, no longer covers these crossings once routed.

Run 025's own checks
--------------------

``make signoff`` then ran every own check on the final layout and netlist
(summary in ``build/flow/reports/signoff_summary.txt``): the views, the
views check (LEF equal to the DEF with 533 pins; 952, 952 and 954 port
checks of the fast, slow and shift models, all within their window), the
flow's slack per mode (equal to sign-off's: -0.975 ns fast and -0.177 ns
slow at ss, -0.138 ns shift hold at ff), utilization (46.13% at floorplan,
54.33% final, 53.33% without taps), the four-state X check, the scan flush
(16 chains, 11,138 registers, 1,882 cycles) and the zero-delay rate switch
(6.000 ns) pass. The clock-tree check fails at the tree stage (clk_cmp 4.33
to 5.02 ns at ss, skew 0.68 ns; clk_fab within) and routed (clk_cmp 4.41 to
6.14 ns at ss, skew 1.73 ns, 2.63 to 3.67 ns at tt and 1.87 to 2.65 ns at
ff; clk_fab 2.90 to 3.51 ns at ss, skew 0.61 ns; clock network slew 0.769
ns at ss behind ``clk_cmp_branch_268``). The rate switch with SDF delays fails as in run 021: the switch itself
cuts no pulse (shortest shaped pulse 37.77 ns low at ``clk_cmp_out`` at ss,
36.82 ns at ff), and the steady clk_pll pulses fall under 6.0 ns by
duty-cycle distortion, 5.874 ns low at ``clk_cmp_out`` at ss (run 021:
5.886 ns) and 5.919 ns at ff (5.935 ns), with every cell and wire annotated
but the SRAMs and the 6,561 wires into antenna diodes.

Next steps
----------

- Fast-mode setup: the room made ahead for each push count (run 026's
  change) with a placement that keeps run 025's other paths, and the
  program FIFO's head stage, whose 16-to-1 select into four head lines is
  the next path (-0.69 ns on the ECO's extracted block).
- Shift-mode hold on the program FIFO's crossings into its head stage: a
  hold repair limited to those endpoints in a shift-mode ECO session,
  without the 575 buffers that cost slow-mode setup in run 020.
- The routed clk_cmp spread (0.68 ns at the tree stage, 1.73 ns routed):
  ``clk_cmp_branch_268`` is a clkbuf_1, the tree stage's smallest branch
  step, driving two clones of ``back.log.record_gate`` 55 and 75 um away
  just below the log macros, and the ECO's reroutes of the clock nets come
  on top.
- Port register skew: ``program_fifo.head_stage.head[1][41]`` sits 0.76 ns
  after the mean.

Duty-cycle distortion at ``clk_cmp_out``
----------------------------------------

Run 021's rate-switch simulation with SDF delays read 5.886 ns low pulses at
``clk_cmp_out`` at ss. OpenSTA on run 021's final database with its
sign-off SPEF at ss (fast mode, no derate, ``/tmp`` script, not kept) gave
the width of the pulse that clk_pll's high phase makes at each stage of the
path: 6.007 ns after the input buffer, 5.975 to 6.005 ns along the switch's
NAND gates, the trunk's five clkinv_16 and the bottom nodes, then 6.036 ns
after the last node, 6.063 ns after the branch (a clkbuf_1), 6.071 ns after
the leaf (clkbuf_8) and 6.119 ns after the port buffer (buf_4), so 5.881 ns
for the low phase, as the simulation read. The inverting stages cancel one
another; the last three non-inverting stages add 0.084 ns, since their
falling output is slower than their rising one. With the port buffer
changed to a clkbuf_2 in the same session the width read 6.070 ns (5.930 ns
low); a larger branch cell made it worse (6.126 to 6.161 ns). Any distortion
of a 50% clock leaves one phase under 6.0 ns, so this only narrows the miss;
it did not go into a run.
