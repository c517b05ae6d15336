Runs 029 to 031: setup sizing in the ECO, and repairs placed round the SRAMs
============================================================================

Run 027 missed fast-mode setup by 1.65 ns at sign-off. The path ran from
``front.parser.ended_reg`` through two long-wire repeaters to the codeword
queue's bank rows. It read -0.87 ns on the detailed route, so the ECO stage,
which repaired hold but no setup, cost the other 0.78 ns with its antenna
rounds' reroutes. Figures are at ss in fast mode unless named, from the
flow's single-mode reports of each stage unless sign-off is named.

Causes
------

Three causes were read from run 027's databases.

- Repeaters thrown by the legaliser. repair_design and repair_timing place a
  repeater on the route's Steiner points, and some of those lie over an
  SRAM. The legaliser, allowed 2,000 um in the global route's sessions, then
  took it to the nearest site with room. On run 027's global route 340 of
  3,896 long-wire repeaters lay more than 30 um outside the box of the pins
  that they join, up to 920 um. On the worst path ``wire10213`` and
  ``wire10212`` took the 510 um connection from ``_29132_`` at (1634, 772)
  um to ``gain1150`` at (1434, 462) um round
  ``front.prefetch.store_high`` over about 1,150 um, 1.83 ns at sign-off.
- Long scan links on functional nets. 165 scan links were longer than 100
  um, up to 814 um where a chain's band crosses an SRAM.
  ``front.parser.ended_reg`` at (1618, 808) um linked to
  ``front.prefetch.store_high.p0_addr[7]_reg`` at (818, 821) um, and the
  repair put the register's fanout buffer ``gain3391`` 300 um towards that
  end, with the two functional loads back beside the register: 92 fF at
  1.23 ns on the detailed route, 164 fF at 1.60 ns after the ECO's
  reroutes.
- No setup repair after the detailed route. Only sizing keeps the routed
  nets, and the stage did none.

Fixes
-----

From 084dd6c the ECO's fast-mode and slow-mode sessions size cells and swap
pins to a 0.3 ns setup margin before their hold repair, on the routed
block's extracted parasitics. The session starts the global router's
incremental mode first: without it the first resize stopped with a
segmentation fault in the router's database callback
(``GlobalRouter::addDirtyNet``). On run 027's routed block the fast
session took setup from -0.87 to +0.24 ns on clk_cmp and -0.01 ns on
clk_fab, with 365 cells sized up and 57 pin swaps. Taken on through the
rest of the ECO in a trial at six threads, its three reroutes ended with
no marker, and the extracted result read +0.03 ns on clk_cmp and -0.62 ns
on clk_fab in fast mode (own reading): the reroutes move the worst paths
by about half a nanosecond either way.

From 4c02bc6 each cell that a repair leaves on a macro or in the keep-out
moves, before legalisation, to the side of the blocked box whose wires round
the macros are shortest (``clear_macro_cells``). From fed591e each scan link
over 80 um from a register with functional loads gets a buf_2 of its own
beside the register (216 links). The same commit range moves a branch whose
wire from its bottom node crosses an SRAM to a bottom node that reaches it
clear, and keeps a branch's drive where its wire to its leaves is long or
goes round an SRAM (the specification's Clock trees section as of
4c02bc6; design review Z1 to Z6). These three were reverted after run 029
(below).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Commit
     - Result
   * - 029
     - 084dd6c
     - New from global placement on (fed591e, 4c02bc6 and 084dd6c); the
       stages up to global route ran in a trial clone of the same content
       and were carried over by content hash. 216 scan links buffered. The
       repairs moved 1,804 cells off the macros before legalisation at
       placement (171,931 um in all), 54 after the tree's electrical repair
       and 60 in the global route's fast session; no cell was then
       legalised more than 30 um in that session. Tree: 3 compare branches
       moved to a clear bottom node, 18 branches kept their drive for
       their wire, the compare registers 4.111 to 4.866 ns after balancing
       on the estimate (run 027: 4.146 to 5.031 ns), 1 tree wire across an
       SRAM (``make tree-crossings``; run 027: 3). Global route: fast mode
       -3.38 ns before setup repair (the codeword queue's bank rows to the
       decompressor's hold length) and -0.02 ns after, slow mode -0.07 ns;
       clk_cmp's latest register 5.125 ns (run 027: 5.367 ns); overflow
       409 (run 027: 281). Detailed route: 25 markers after 24 passes,
       shorts of ``scan_en_tree_1_5_net`` with
       ``front.prefetch.store_high`` at its south-east corner. ECO: fast
       mode -0.78 ns routed (the program FIFO's head stage), -0.09 ns after
       the sizing (588 cells sized up, 89 pin swaps, 26 hold buffers); each
       of the three reroutes stuck at 39 markers at the same corner. On the
       ECO's database, extracted with the flow's rules (own reading, not
       sign-off): fast mode -0.35 ns on clk_cmp and +0.21 ns on clk_fab,
       slow and shift mode setup met, hold -0.07 ns at ff in shift mode on
       the prefetch's scan link that run 027 missed. Stopped before
       sign-off, since the routes were open.
   * - 030
     - 3a07e12
     - Run 027's stages up to the detailed route, carried over by content
       hash (the same inputs), with the ECO's setup sizing; the clone was
       made from a branch whose flow, constraints and RTL equal 3a07e12's,
       before that commit. ECO: fast mode
       -0.87 ns routed, +0.24 ns on clk_cmp and -0.01 ns on clk_fab after
       the sizing (365 cells sized up, 57 pin swaps, 16 hold buffers); slow
       mode 1 pin swap and 1 hold buffer; shift mode 16 delay cells. The
       first reroute ended with no marker, the second and third stuck at 49
       at the same corner of ``front.prefetch.store_high``. On the ECO's
       database, extracted with the flow's rules (own reading, not
       sign-off): fast mode -0.57 ns on clk_cmp (one SRAM output to the
       compare stage; the next ends at -0.12 ns) and -0.11 ns on clk_fab,
       TNS -0.86 ns; slow mode -0.11 ns; hold -0.10 ns at ff in shift mode
       on the same scan link. Stopped before sign-off.
   * - 031
     - 7da5c3b
     - Run 030 with the met3 obstruction over the SRAMs in the ECO's
       reroutes (design review X15), from run 030's stages up to the
       detailed route (run 027's, by content hash). The clone was made from
       a branch whose flow, constraints and RTL equal 7da5c3b's, before
       that commit. ECO as run 030 up to the reroutes; antenna rounds 863
       nets (4,600 diodes), 361 (1,417), 219 (739), 177 left; the first two
       reroutes ended with no marker, and the third left 18 on one net,
       ``net6141``, between long-wire repeaters round the same corner.
       Routing that net again alone on the final database, with the other
       wires kept, ended at 25 markers (a trial, not in the flow). Sign-off
       below.

What the placement changes did
------------------------------

Run 029 met fast-mode setup at global route (-0.02 ns after repair) and
improved it on the detailed route (-0.78 ns, against run 027's -0.87 ns),
and the worst path moved from the codeword queue's bank rows to the
program FIFO's head stage. Its tree lost two of run 027's three SRAM
crossings. But the cells moved off ``front.prefetch.store_high`` landed
along its east edge, in the corner channel between it and
``front.decompressor.table_high`` that the parser, the codeword queue and
the decompressor already crowd:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Window 1,540 to 1,720 um by 380 to 640 um, routed block
     - Run 027
     - Run 029
   * - Cells (no fill, tap or decap)
     - 1,317
     - 1,412
   * - Long-wire repeaters
     - 188
     - 270
   * - Global route overflow, whole block
     - 281
     - 409

The detailed route and all three of the ECO's reroutes then stuck at that
corner, on nets that the global router had led through the SRAM's open
met3 strip along its south edge (X15). Run 029's placement, tree and
repair changes were reverted (3a07e12), and the ECO's sizing was taken on
run 027's routed block alone (run 030), then with the strips closed (run
031). The repeaters that the legaliser throws far, and the long scan
links, stay open (design review X12 and X13).

Run 031's sign-off
------------------

``make signoff NUM_THREADS=8 SIGNOFF_RECORD=1`` gave SIGNOFF FAIL with 23
checks passing: routing, drc, lvs and clocks failed, and slack, electrical
and antenna were open. With rows for the four added to ``signoff/pending``,
``signoff run --record`` on the same layout gave SIGNOFF OPEN, with the
same 23 checks passing
(``runs/r031_signoff_excerpt.txt``; worst paths in
``runs/r031_worst_paths.txt``). Against run 027:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Run 027
     - Run 031
   * - Setup, fast mode, ss
     - -1.65 ns, 166 endpoints, TNS -54.9 ns
     - -0.39 ns, 15 endpoints, TNS -1.03 ns (the codeword queue's bank
       rows to the decompressor's hold length, through a mux4_4 of 1.94
       ns)
   * - Setup, slow mode, ss
     - -0.11 ns, 9 endpoints
     - -0.18 ns, 10 endpoints (a program FIFO write toggle to the dump
       writer)
   * - Hold
     - -0.085 ns at ss in every mode on one scan link
     - met in every mode at every corner (worst +0.008 ns at ff in shift
       mode)
   * - Routing, DRC, LVS
     - clean
     - one net, ``net6141``: 17 shorts and one met2 spacing miss at the
       south-east corner of ``front.prefetch.store_high``, one m2.2 DRC
       marker, one LVS short to VSS
   * - Register clock pin slew, tt
     - 143.7 ps
     - 178.6 ps on 3 of 11,140 pins (``front.prefetch.buffer_low[3]``)
   * - Port register skew, ss
     - clk_cmp 0.383 ns, clk_fab 0.254 ns, scan_clk 0.456 ns
     - clk_cmp 0.373 ns, clk_fab 0.353 ns, scan_clk 0.461 ns
   * - Electrical, ss
     - 2,280 slew pins, 16 capacitance pins
     - 2,139 slew pins (worst 2.23 ns), 17 capacitance pins
   * - Antenna
     - 151 nets
     - 177 nets
   * - Cells, area
     - 742,580 um2, 52.6%
     - 744,086 um2, 52.6%
   * - Power, IR drop
     - 128.9 mW; 0.394% (7.09 mV)
     - 129.2 mW; 0.395% (7.11 mV)

Of the own checks in ``make signoff``, the views, the views check (952,
952 and 956 port checks of the fast, slow and shift models), the flow's
slack per mode (equal to sign-off's), utilization (54.36%), the four-state
X check, the scan flush (16 chains, 1,882 cycles) and the zero-delay rate
switch pass. The clock-tree check fails as in run 027: clk_cmp 3.96 to
5.76 ns at ss routed (skew 1.80 ns), and 4.11 to 4.85 ns at the tree stage.
The rate switch with SDF delays fails on duty-cycle distortion alone: the
switch cuts no pulse (shortest shaped pulse 37.8 ns at ss, 36.8 ns at ff),
and steady clk_pll pulses reach ``clk_cmp_out`` 5.902 ns low at ss and
5.937 ns low at ff (run 027: 5.911 and 5.938 ns). ``make signoff`` took
8,204 s with the stages up to the detailed route carried over.

Not done
--------

The reroute of run 031's last round is not repeated when it ends with
markers, although its first two rounds ended with none. The clock pin
slew on ``front.prefetch.buffer_low[3]`` and the cause of the slow mode's
0.07 ns loss are not read. The placement fixes of run 029 wait for a way to
put the moved cells where the corner has room.
