Runs 027 and 028: clock trees round the SRAMs, and shift-mode hold
===================================================================

Run 025 lost most of its fast-mode setup between the tree stage and the
routed block. Its worst path met at global route except for one endpoint
(-0.34 ns), and read -0.97 ns at sign-off with 1.16 ns of clock skew against
it. The skew came from the trees' routes, not from their cells. Figures are
at ss in fast mode unless named, from the flow's single-mode reports of each
stage unless sign-off is named.

Cause
-----

The compare registers' clock arrivals on run 025's databases (fast mode,
ss, each stage's parasitics) were read from the test mux's output forward:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Database
     - Earliest, ns
     - Latest, ns
     - Mean, ns
   * - Tree stage, placement estimate
     - 4.056
     - 5.015
     - 4.747
   * - Detailed route, extracted
     - 4.108
     - 6.103
     - 4.935
   * - Final (after the ECO), extracted
     - 4.299
     - 6.142
     - 5.136

The registers that came late grew by up to 1.14 ns from the tree stage to
the detailed route (codeword queue entries, prefetch buffers), against 0.19
ns on average. Their delay grew at the binary tree's nodes, whose wires
were routed far longer than estimated:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Net
     - Estimate, fF
     - Routed, fF
     - After the ECO, fF
   * - ``clk_cmp_node_001`` (two loads)
     - 118
     - 397
     - 396
   * - ``clk_cmp_node_0011``
     - 388
     - 541
     - 458
   * - ``clk_cmp_node_0101``
     - 255
     - 435
     - 477
   * - ``clk_cmp_trunk_4``
     - 119
     - 185
     - 361

``clk_cmp_node_001`` sat at (1157, 473) um, south of
``front.prefetch.store_high``, and drove a node at (1156, 917) north of it.
Clock wires stay on met3 and met4, which the SRAMs block, so the router took
the wire west round the SRAM through the channel at x = 903 um. The global
route already showed it: clk_cmp's latest register came at 6.047 ns there,
against 5.015 ns at the tree stage. Node sites were the centroids of their
loads, pushed out of an SRAM to its nearest edge, and the groups were cut
by count across the longer side. In all, 33 of 3,827 tree wires had both
L-shaped paths across an SRAM (``make tree-crossings`` on run 025's tree).
The same reading showed the ECO's full reroutes adding 0.20 ns to the
average arrival.

Fix
---

From e90193d each node of the binary trees groups its loads by the halving
cut unless a cut between 35% and 65% across either axis makes the larger
group's length round the SRAMs 10% shorter. It sits where its longest wire
round the SRAMs is shortest, on a grid clear of the SRAMs with a 15 um
margin, and each trunk runs along the entry's row, a column, a row and the
root's column by the shortest path round them (specification, Clock trees).
The change was reviewed as Y1 to Y6 in the design review.

Tree-stage trials on run 025's placement, each with the tree's balancing:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Trial
     - Bottom nodes before balancing, ns
     - Registers after balancing, ns
     - Wires across an SRAM
   * - Run 025's tree
     - 4.436 to 5.032
     - 4.378 to 5.052
     - 33
   * - A: cut by the sum of both groups' lengths
     - 4.043 to 5.160
     - 4.044 to 5.182
     - not counted
   * - B: cut by the larger group's length, 10% gate
     - 4.457 to 4.804
     - 4.115 to 4.825
     - 4
   * - C: B with node sites clear of the margin (e90193d)
     - 4.481 to 4.874
     - 4.146 to 5.031
     - 3

Trial A put the compact north strip in one half and the rest of the core in
the other, so its halves differed by 0.5 to 0.7 ns at the bottom nodes.
Taken on through the global route it confirmed the cause: clk_cmp's latest
register came 0.13 ns later than at its tree stage (run 025: 1.03 ns), and
fast mode read +0.01 ns after the setup repair (run 025: -0.34 ns), with an
overflow of 198. Trial C left the fabric trunk clear of ``back.log.log0``,
which B's root, inside the SRAM's margin, could not reach without crossing.

After run 027's detailed route a tree-stage trial on the same placement
(trial D, not in a run) moved each branch whose wire from its bottom node
crosses an SRAM, with its margin, to the nearest bottom node that reaches
it clear: 14 compare branches moved, one wire still crossed (``make
tree-crossings``), and the registers after balancing spread as in trial C
(4.146 to 5.031 ns). Taken on through the global route from run 027's
placement, clk_cmp's latest register came 0.43 ns after the tree stage
(run 027: 0.52 ns); fast mode read +0.00 ns on clk_cmp and -0.10 ns on
clk_fab after the setup repair, slow mode met, and the overflow was 276.
It was not routed further.

Shift-mode hold
---------------

Run 025 missed hold in shift mode at ff (-0.14 ns, 86 ends) and tt (-0.11
ns, 20 ends), from 40 program FIFO slot words on the fabric tree through
the read select into the head stage on the compare tree. scan_clk reaches
the fabric registers about 0.6 ns before the compare registers at ff. Each
start drove only two gates of the select and the scan input of the next
register in its chain. From b0e28be a session of the ECO stage of its own
(``ECO_HOLD=shift``) puts a delay cell between each start of such a miss
and its select gates, and leaves the scan link on the register's output. In
fast and slow mode these paths are crossings under a max delay of one
compare period. On run 025's routed block, with the session's parasitics,
the first round found 433 starts at a margin of 0.1 ns and the second 35
more, since each head bit reads one word of every slot; shift-mode hold at
ff went from -0.17 to +0.02 ns.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Run
     - Commit
     - Result
   * - 027
     - b0e28be
     - From b0e28be; the stages up to placement were carried over by content
       hash from run 025's clone (same inputs), and the rest ran in a clean
       clone. 36,224 cells at synthesis. Tree stage (own check on the
       placement estimate): clk_cmp 4.107 to 4.849 ns at ss (0.741 ns),
       clk_fab 2.992 to 3.456 ns; 3 tree wires across an SRAM; setup and
       hold met in every mode after the tree. Global route: electrical
       repair 409 slew and 24 capacitance misses, 222 resized, 362
       buffers; fast mode -0.97 ns before setup repair and -0.08 ns after
       (the program FIFO's head stage, TNS -0.12 ns), slow mode -0.06 ns
       (the dump FIFO's read index to the AXI write data); clk_cmp's latest
       register 5.367 ns, 0.52 ns after the tree stage (run 025: 1.03 ns);
       overflow 281. Detailed route 1,066 s, 35,573 markers after the first
       pass and none after the last. On the detailed route's extraction
       (fast mode, ss, no derate) the compare registers came 4.023 to 5.620
       ns after the test mux (run 025: 4.108 to 6.103 ns), and fast mode
       read -0.87 ns from ``fab_alive_at_cmp_reg`` to the codeword queue's
       bank opcode. ECO: hold in fast mode changed 179 cells and in slow
       mode 2; the shift-mode session put 8 delay cells after dump FIFO
       read toggles and a reset flag (the program FIFO's slots did not miss
       on this tree); antenna rounds 897 nets (4,592 diodes), 362 (1,321),
       245 (817), 151 left, each reroute ending with no marker; 3,767 s.
       Sign-off below.
   * - 028
     - b0e28be with run 026's room change
     - From synthesis, beside run 027. 36,553 cells. Tree stage: clk_cmp
       4.152 to 4.905 ns after balancing, 6 tree wires across an SRAM,
       among them both of the root's (``clk_cmp_node_`` at (1343, 1091) um
       to nodes over ``back.log.log1`` and ``front.prefetch.store_high``).
       Global route: clk_cmp's latest register 5.950 ns (1.10 ns after the
       tree stage), fast mode -1.15 ns before setup repair and -0.76 ns
       after, from the codeword queue's head rows to the decompressor's
       hold length, the path that run 026 missed with the same change;
       overflow 480. Stopped in the detailed route. The room change stays
       off main.

Run 027's sign-off
------------------

``make signoff NUM_THREADS=8 SIGNOFF_RECORD=1`` gave SIGNOFF FAIL: the
clocks check passed, so the open item that held it failed as "nothing fails
under the pending row". With that row taken out of ``signoff/pending``,
``signoff run --record`` on the same layout gave SIGNOFF OPEN with
27 checks passing, and slack, electrical and antenna open
(``runs/r027_signoff_excerpt.txt``, worst paths in
``runs/r027_worst_paths.txt``). ``signoff run --release`` on the same layout
gave SIGNOFF FAIL on those three checks, with 28 passing (record among
them). Against run 025:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Run 025
     - Run 027
   * - Setup, fast mode, ss
     - -0.97 ns, 269 endpoints, TNS -68.9 ns
     - -1.65 ns, 166 endpoints, TNS -54.9 ns (``front.parser.ended_reg``
       through two long-wire repeaters to the codeword queue's bank rows)
   * - Setup, slow mode, ss
     - -0.18 ns, 1 endpoint
     - -0.11 ns, 9 endpoints (a program FIFO write toggle to the dump
       writer)
   * - Hold
     - shift mode -0.11 ns at tt (20 endpoints) and -0.14 ns at ff (86)
     - -0.085 ns at ss, -0.073 ns at tt and -0.059 ns at ff in every mode
       on one scan link in the prefetch (2 endpoints); the shift-mode
       crossings met
   * - Port register skew, ss
     - clk_cmp 0.759 ns (1 of 95 over 0.5 ns)
     - clk_cmp 0.383 ns, clk_fab 0.254 ns, scan_clk 0.456 ns: clocks check
       passed
   * - Register clock pin slew, tt
     - 143.2 ps
     - 143.7 ps
   * - Own clock-tree check, clk_cmp at ss
     - 4.41 to 6.14 ns (1.73 ns)
     - 3.96 to 5.76 ns (1.80 ns); 1.41 ns clock network slew at
       ``clk_cmp_leaf_308``
   * - Electrical, ss
     - 2,130 slew pins, 15 capacitance pins
     - 2,280 slew pins (worst 1.98 ns), 16 capacitance pins
   * - Antenna
     - 153 nets
     - 151 nets
   * - Cells, area
     - 742,492 um2, 52.6%
     - 742,580 um2, 52.6%
   * - Power, IR drop
     - 128.3 mW; 0.392%
     - 128.9 mW; 0.394% (7.09 mV)

The trees round the SRAMs took the latest routed compare register from
6.14 to 5.76 ns at ss and met the port register skew, but the spread did
not narrow. ``clk_cmp_branch_262``, which the balancing had stepped down to
clkbuf_2 for its two leaves on the estimate, drives 184 fF routed: 1.39 ns
of delay and 1.52 ns of slew at ss, so its registers come late. One of them,
``front.prefetch.buffer_low[35]``, captures the scan link that misses hold.
The ECO cost fast-mode setup 0.78 ns (-0.87 to -1.65 ns; run 025: 0.26
ns). The new worst path starts at a register driving 172 fF at 1.64 ns and
runs through two long-wire repeaters that the electrical repair at global
route inserted (0.79 and 1.04 ns), which the antenna rounds' diodes and
reroutes loaded further. The ECO repairs no setup (open item eco_stage).

The next steps are the branch moves of trial D, a guard on stepping down a
branch whose estimated wire is long, and setup repair after the antenna
rounds. None of them went into a run.

Checks not run
--------------

The tree-stage trials (A to D) and the ECO trial ran on run 025's
databases and were judged at the tree stage or the global route; trials A
and D went through a global route, and none further. Run 028 was stopped in the detailed
route, so its routed figures are unknown.

