Runs 033 to 035: sizing on the extraction of a route, and one more route
=========================================================================

Run 032 missed fast-mode setup by 0.55 ns at sign-off, through a clkbuf_1
that the ECO's second repair had added and timed on the placement
estimate, and 1,258 pins missed the slew limit at ss. Figures are at ss in
fast mode unless named. Trials were run on run 032's final block at six or
eight threads (named), outside the flow; runs 033 to 035 are the flow at
eight threads.

Cause
-----

The second repair (after the antenna rounds) buffers for slew,
capacitance and setup, and its new nets have no wires until the last
route, so it times them on the placement estimate. In run 032's sign-off
58 of the 128 drivers over the slew limit at ss were its buffers
(``wire*`` and ``load_slew*``, mostly clkbuf_1, up to 153 fF), and its
``wire10471`` took 0.64 ns on the worst path. A repair on the extraction of
the route that follows it sees those nets as routed.

Fix
---

From 1d40d0b, with 6edfbd8: the route after the second repair no longer
ends the ECO. Its block (``5_3_final``) is extracted as sign-off extracts
it, and a third repair runs one mode a session (``ECO_REPAIR=size``): in
fast mode slew and capacitance repair with a 20% margin on both, whose
buffers are then removed again so that only its resized drivers stay
(6edfbd8), then setup by sizing and pin swaps alone to the 0.1 ns margin,
and hold; in slow mode setup sizing and hold; in shift mode the delay cells
of the shift-mode hold repair. A last session (``ECO_LAST=1``) routes every
signal wire again from the kept guides, checks the antennas and fills.

Trials on run 032's final block
-------------------------------

Run 032's final block is the block that the flow's route after the second
repair gives: run 033's own ``5_3_final`` extracts to the same SPEF but for
its date and the filler cells, and its third repair's fast-mode report is
the same line for line.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Trial
     - Result
   * - Third repair with its electrical repair's buffers kept (1d40d0b;
       8 threads)
     - Fast mode: the electrical repair found 1,068 slew and 51
       capacitance violations with the margin, resized 506 cells and added
       527 buffers on 736 nets, and setup read -0.73 ns after it
       (``fab_alive_at_cmp`` to ``front.codeword_queue.bank_opcode[3]``);
       sizing took it to -0.19 ns; 2,926 cells changed. Slow: 2 cells.
       Shift: none. The last route from the kept guides began with 38,186
       markers and still had 158 after 11 passes and 139 after about 18,
       where run 032's last route had 49 after 11 and none after 15. It was
       stopped.
   * - The same, with one antenna round before the last route (6 threads)
     - 832 diodes on 188 nets; the route from the kept guides had 372
       markers after 10 passes. It was stopped.
   * - Third repair with the electrical repair's buffers removed again
       (6edfbd8; repairs at 8 threads, route at 6)
     - The 506 resized drivers stay: setup -0.25 ns after them, -0.17 ns
       after sizing (13 cells up, 11 pin swaps, 3 hold buffers), 532 cells
       changed. On the final block's parasitics 762 pins missed the slew
       limit at ss and 10 the capacitance limit, against 1,234 and 24
       after sizing alone. The last route ended with no marker after
       14 passes. Extracted as sign-off does: fast mode -0.28 ns (TNS
       -1.51 ns; ``fab_alive_at_cmp`` to
       ``front.codeword_queue.bank_opcode[3]`` and
       ``front.codeword_queue.bank_row[13]`` to
       ``front.decompressor.hold_length[7]``), slow and shift mode met;
       788 pins over the slew limit and 12 over the capacitance limit at
       ss; 230 nets over the antenna ratio.
   * - The third trial's repair, with one antenna round before the last
       route (6 threads)
     - 804 diodes on 188 nets; the route from the kept guides had 606
       markers after 8 passes. It was stopped.
   * - Third repair by sizing alone (repairs at 8 threads, route at 6)
     - -0.14 ns after sizing, 51 cells changed. The last route ended with
       no marker after 14 passes. Extracted: fast mode -0.23 ns (TNS
       -0.64 ns), slow and shift mode met; 1,261 pins over the slew limit and 26
       over the capacitance limit at ss; 231 nets over the antenna ratio.

The path from ``fab_alive_at_cmp`` runs through 12 logic gates and 11
buffers (11.1 ns at ss from its clock pin) to the codeword queue's bank rows and opcodes, and its capture
register's clock arrives 0.46 ns before the launch register's in run
034's sign-off (4.48 against 4.93 ns, 0.30 ns of it given back as
reconvergence credit): the compare tree's spread, which the own
clock-tree check fails on, is behind it. The third repair read these paths
with 0.13 ns or more to spare, and the last route took them to -0.28 ns;
the bank rows to the hold length stayed at -0.17 ns after sizing alone.

Run 033
-------

Run 033 is ``make signoff NUM_THREADS=8 SIGNOFF_RECORD=1`` in a clone of
1d40d0b with run 032's stages up to the detailed route carried over by
content hash (the same inputs, run 027's). Its ECO ran from the start:
the antenna rounds gave the same figures as run 032's (4,543 diodes on
859 nets, then 1,368 on 382, each reroute ending with 16 markers on
``net8425``) in 3,417 s, and its route after the second repair ended with
no marker (1,588 s). Its third repair then kept the electrical repair's
527 buffers, as in the first trial above, whose last route did not
converge; run 033 was stopped in its last route.

Run 034
-------

Run 034 is a clone of 6edfbd8, which changes only the third repair against
1d40d0b, so every session up to the route after the second repair runs the
same. Its build folder is a copy of run 033's after that route, with the
extractions of ``5_3_final``. The third repair's three sessions and the
last route were run with the recipe's own commands at eight threads, after
``make`` had written the ECO stage's content hash for 6edfbd8, and ``make
signoff NUM_THREADS=8 SIGNOFF_RECORD=1`` then went on from the ECO's
database. The fast-mode session's report equals the third trial's line
for line.

Its third repair: fast mode 532 cells changed (506 resized drivers, the
electrical repair's 527 buffers removed again, 13 cells sized up and 11
pin swaps for setup, 3 hold buffers), slow mode 2, shift mode none. The
last route from the kept guides ended with no marker after 17 passes
(36,983 markers at the first, 24 after the 14th to the 16th pass; 2,103 s for
the session). 232 nets break an antenna rule after it.

``make signoff`` gave SIGNOFF FAIL with 26 checks passing: clocks failed,
and slack, electrical and antenna were open. Against run 032:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Run 032
     - Run 034
   * - Setup, fast mode, ss
     - -0.55 ns, 13 endpoints, TNS -3.14 ns
     - -0.29 ns, 9 endpoints, TNS -1.49 ns
       (``front.codeword_queue.bank_row[13]`` to
       ``front.decompressor.hold_length[7]``, then ``fab_alive_at_cmp`` to
       the codeword queue's bank opcodes and rows; design review X21)
   * - Setup, slow mode, ss
     - met (+0.026 ns)
     - met (+0.066 ns)
   * - Hold
     - met in every mode at every corner (+0.033 ns)
     - met in every mode at every corner (+0.010 ns at ff, from
       ``front.group_parser.group_words[34]`` into
       ``front.decompressor.port_data[10]``'s scan input)
   * - Register clock pin slew, tt
     - 148.9 ps at most (``m_axi_araddr[28]``, behind
       ``clk_fab_leaf_30``)
     - 152.2 ps on the 14 registers behind ``clk_fab_leaf_30`` (a
       clkbuf_8, 85 fF), against 150 ps: the clocks check fails. The next
       leaf reads 142.1 ps.
   * - Electrical
     - 1,258 slew and 24 capacitance pins at ss, 193 and 12 at tt, 58 and
       1 at ff
     - 758 slew and 12 capacitance pins at ss (worst slew 1.78 ns at
       ``_30828_/B``; the capacitance misses are now led by SRAM outputs,
       ``front.decompressor.table_high`` ``dout0[3]`` 33.9 fF against
       27.56 fF), 102 and 10 at tt, 3 and 1 at ff
   * - Antenna
     - 228 nets
     - 232 nets
   * - Routing, DRC, LVS
     - clean
     - clean
   * - Power, IR drop
     - 129.2 mW; 0.395% (7.11 mV)
     - 129.1 mW; 0.395% (7.10 mV)

Of the own checks, the views, the views check (953, 953 and 956 port
checks), the flow's slack per mode, utilization (54.41%), the four-state X
check, the scan flush (1,882 cycles) and the zero-delay rate switch pass.
The clock-tree check fails as before: clk_cmp 4.01 to 5.63 ns at ss
routed (skew 1.62 ns).
The rate switch with SDF delays fails on duty-cycle distortion alone: the
switch cuts no pulse (shortest shaped pulse 37.8 ns at ss, 36.8 ns at ff),
and steady clk_pll pulses reach ``clk_cmp_out`` 5.903 ns low at ss and
5.937 ns low at ff (run 032: 5.899 and 5.936 ns).

With a row for clocks added to ``signoff/pending``, ``signoff run
--record`` on the same layout gives SIGNOFF OPEN with 26 checks passing,
and slack, clocks, electrical and antenna open
(``runs/r034_signoff_excerpt.txt``; worst paths in
``runs/r034_worst_paths.txt``).

Run 035
-------

The clocks check failed on one leaf, ``clk_fab_leaf_30``, a clkbuf_8 that
the tree stage sized on the placement estimate for 14 registers: 148.9 ps
at tt in run 032 and 152.2 ps in run 034, whose routes differ only by
run 034's last route; the next leaf read 142.1 ps. The ECO reads ss alone, where
that leaf read 0.249 ns, 1.64 times its tt figure. From 73860a2 the third
repair's fast-mode session gives every clkbuf_8 leaf over 0.23 ns at ss
(about 140 ps at tt) a clkbuf_16, after its hold repair, so that the other
repairs run as before.

Run 035 is a clone of 73860a2 whose build folder is a copy of run 034's up
to the route after the second repair, resumed as run 034 was. Its
fast-mode session sized up ``clk_fab_leaf_13`` (0.237 ns at ss) and
``clk_fab_leaf_30`` (0.244 ns); its report equals run 034's otherwise,
with 534 cells changed. Its last route from the kept guides ended with one
marker after 24 passes, a met2 spacing miss on ``net6925`` at (1595.8,
487.1) um, at the south-east corner of ``front.prefetch.store_high``
(design review X19), where run 034's ended with none after 17. The
fallback then ran for the first time in a run: every signal wire destroyed
and routed again from a fresh global route with 70% less capacity within
30 um of the marker. Its global route ended with 1,198 overflow (10, 9
and 1,198 in its report's three columns; the route stage's: 281), and the
detailed route still had 1,121 markers after 10 passes (the routes from
the kept guides had about 200 there), when run 035 was stopped. It gave no
sign-off, and run 034 stays the current layout.

The cause was read from the global route's resource report: it counted
3,552,581 resources (met3 83% over its raw capacity), where every global
route with the stage's layer adjustments counts about 1,915,600. A trial
on run 035's block before its last route (3 and 4 threads, global route
alone): with the layer adjustments and no region adjustment, 1,915,524
resources and 328 overflow; with the region adjustment round the marker,
3,552,581 and 1,166; with the layer adjustments set again after the
region adjustment, 3,552,581 again. ``set_global_routing_region_adjustment``
of the installed OpenROAD thus overrides the layer adjustments everywhere,
so from 60177b1 the fallback routes globally with the
route stage's settings alone, as the antenna rounds do. No run has used
that fallback yet.

Not done
--------

Fast-mode setup still misses (X21), and the last route from the kept
guides moves the worst paths by about 0.1 ns, against 8 ps in run 032's
trial: the third repair's margin of 0.1 ns did not cover it. The antenna
misses stand as in run 032: no antenna round follows the routes after the
rounds, since every trial of one ended with markers. The electrical
misses at ss are now led by SRAM outputs over their capacitance limit,
which the ECO leaves unbuffered (run 020), and by nets that resizing alone
could not bring under the slew limit.
