Runs 036 to 039: the third repair on its own extraction, launch and capture clocks, and an antenna round after the last route
===============================================================================================================================

Run 034 missed fast-mode setup by 0.29 ns on 9 endpoints at sign-off,
failed the clocks check on one leaf (152.2 ps at tt), and left 758 pins
over the slew limit at ss and 232 nets over an antenna ratio. Run 035,
with the leaf sizing of 73860a2, stopped in its last route's fallback.
Figures are at ss in fast mode unless named. Trials were run outside the
flow at the thread counts named; runs 036 to 039 are the flow at eight
threads.

Cause: the third repair timed joined nets with the wire load model
-------------------------------------------------------------------

Run 034's third repair read the paths from ``fab_alive_at_cmp`` with 0.13
ns or more to spare, and sign-off read them at -0.28 ns after the last
route (design review X21). Its fast session adds the electrical repair's
buffers (527 on 736 nets) and removes them again. The nets that a buffer
split and that its removal joined again keep their names and pins, but
they lose the extraction that the session read: OpenROAD then times them
with the library's wire load model (EST-0027 in the session's log).
Trials on run 034's ``5_3_final`` block (2 and 4 threads; the session's
electrical repair and buffer removal on the extraction of that block,
without its incremental global route) timed ``fab_alive_at_cmp`` to
``front.codeword_queue.bank_opcode[3]``:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - State
     - Arrival at the end
     - Fast mode: worst, sum of misses
   * - After the buffers' removal, as the session saw it
     - 15.455 ns
     - -0.253 ns, -0.598 ns
   * - The same with the extraction read again (527 partly annotated
       drivers annotated again, 341 unannotated as before)
     - 16.012 ns
     - -0.263 ns, -2.073 ns
   * - Run 034's sign-off, after the sizing and the last route
     - 16.039 ns
     - -0.289 ns, -1.49 ns

With the extraction read again the session is within 27 ps of sign-off on
that path, where it was 0.58 ns kind. A variant that estimated every net
from the placement before reading the extraction gave -0.227 and -0.247
ns after the removal; it is not used, since it keeps an estimate where the
extraction is known.

Fix
---

From 8827992 the third repair's fast session, after the electrical
repair's buffers are removed:

1. reads the extraction of ``5_3_final`` again, at ss and ff;
2. gives each driver of a pin over the slew or capacitance limit the next
   bigger master of its kind, in up to four rounds while any is sized
   (clock tree cells, SRAMs and ports left alone; a report line that does
   not parse stops the session, seen on a made-up line);
3. sizes for setup as before (sizing and pin swaps, 0.1 ns margin);
4. sizes up, one step at a time from clkbuf_1 to clkbuf_16, the leaves and
   branches that clock the starts of paths within the margin, and keeps a
   step where the worst slack does not fall and the slack under the margin,
   summed over the ends, rises by 5 ps or more; a branch over a register
   on a port path (507 registers) is left alone;
5. repairs hold, and sizes the clock leaves over 0.23 ns at ss (73860a2).

From 3651d50 an end that still misses setup after step 4 gets a clock delay
cell between its leaf and its clock pin (``insert_buffer -load_pins``): of
a clkbuf_1, a clkdlybuf4s15_1 and a clkdlybuf4s25_1, the one that gains
the most, where the worst slack does not fall and the slack under the
margin rises by 5 ps or more. Each cell tried is taken out again through
the database, since ``remove_buffers`` stopped there on the incremental
global route (GRT-0703). Ends on port paths are left alone, and the hold
repair follows.

From fc38d6d a route from the kept guides gets up to 40 passes (the router
stops at the first clean one), in place of the reroute round the markers
that run 036 tried (below). From 9cae248 a last session puts one antenna
round on the last route and routes every signal wire again from the kept
guides; its result stands only if that route is clean, and otherwise the
last route's block goes on as it was.

Trials on run 034's blocks
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Trial
     - Result
   * - Launch clock sizing on run 034's final block with sign-off's
       parasitics (4 threads, timing only)
     - ``clk_cmp_branch_249`` to a clkbuf_8 and then a clkbuf_16 (the
       paths from ``fab_alive_at_cmp``), ``clk_cmp_branch_260`` to a
       clkbuf_2: fast mode from -0.289 ns (9 endpoints, -1.49 ns in all)
       to -0.263 ns (one endpoint). clkbuf_16 on the leaves and clkbuf_4
       on ``clk_cmp_branch_260`` made the worst slack fall and were undone.
   * - Third repair's fast session with launch clock sizing, without the
       extraction read again (4 threads)
     - Only ``clk_cmp_branch_260`` changed (-0.170 to -0.145 ns): the
       session saw the paths from ``fab_alive_at_cmp`` above the margin.
   * - The same with the extraction read again and the electrical sizing
       (8827992's session; 4 threads)
     - The electrical sizing took the pins over a limit from 772 to 407
       (51, 3, 2 and 2 drivers in four rounds; 94 drivers left, mostly
       clock tree nodes, buf_16 and clkbuf_16 on long wires, and mux4_4).
       Setup sizing began at -0.263 ns on 17 endpoints (sum -2.1 ns) and
       ended at -0.141 ns on 3 (26 cells up, 22 pin swaps); the launch
       clocks kept ``clk_cmp_branch_249`` as a clkbuf_8 and
       ``clk_cmp_branch_260`` as a clkbuf_2, -0.116 ns on one endpoint.
       Slow and shift sessions changed no cell. The same figures came in
       run 037 at eight threads.
   * - The same with one more ``repair_timing`` after the launch clocks
       that may buffer (4 threads)
     - It stopped with RSZ-0074 (no tree from the global routes for
       ``gain965/X``), after RSZ-0075 on the drivers of the worst path.
       With ``-sequence "split,clone"`` it changed no cell.
   * - The same with a clock delay cell before the clock pin of the end
       left (3651d50; 4 threads)
     - ``front.decompressor.hold_length[7]``: a clkbuf_1 took the worst
       slack from -0.116 to +0.068 ns, a clkdlybuf4s15_1 or a
       clkdlybuf4s25_1 to +0.109 ns (the next end), and the
       clkdlybuf4s15_1 was kept; 2 hold buffers followed, as before. The
       first attempt took the cells tried out again with
       ``remove_buffers``, which stopped with GRT-0703.

Run 036
-------

Run 036 is a clone of 2d380ab, whose ECO differs from 73860a2's only after
the last route: a route from the kept guides that ended with up to 50
markers first routed again only the nets whose guides passed within 10 um
of a marker, among the kept wires. Its build folder is a copy of run
035's up to the third repair, whose sessions are the same, and its last
session was run with the recipe's command after ``make`` had written the
ECO stage's content hash. The last route ended as run 035's, with one
marker after 24 passes. The wires of 77 nets round it were then
destroyed; the router began at 1,442 markers and still had 137 (shorts
and spacing misses on met1 to met4) after 10 passes, and run 036 was
stopped. The reroute round the markers was reverted (8bf1b77).

A trial that allowed the same last route up to 40 passes (fc38d6d) was
stopped after 7 passes to free the cores for run 038. Run 038 then showed
that 40 allowed passes change the router's order of passes: its passes 12
to 18 were all of the optimization kind, where with 24 allowed the guides
tiles and stubborn tiles kinds begin at pass 12 (runs 034, 035 and 037).
A route that converges with 24 would not run the same, so fc38d6d was
reverted too.

Run 037
-------

Run 037 is a clone of 8827992 whose build folder is a copy of run 034's up
to the route after the second repair (``5_3_final``) with its extractions;
the stages up to the detailed route are run 027's, carried over by content
hash, and the sessions up to ``5_3_final`` equal 8827992's. The third
repair's three sessions and the last route were run with the recipe's own
commands at eight threads, after ``make`` had written the ECO stage's
content hash, and ``make signoff NUM_THREADS=8 SIGNOFF_RECORD=1`` went on
from the ECO's database.

Its third repair: fast mode 598 cells changed (506 resized drivers, the
electrical repair's 527 buffers removed again, 58 drivers sized up for
slew and capacitance, 26 cells sized up and 22 pin swaps for setup,
``clk_cmp_branch_249`` a clkbuf_8 and ``clk_cmp_branch_260`` a clkbuf_2,
2 hold buffers, ``clk_fab_leaf_13`` and ``clk_fab_leaf_30`` clkbuf_16);
slow and shift mode none. The last route from the kept guides ended with
no marker after 20 passes (37,717 markers at the first; 1,932 s for the
session). 222 nets break an antenna rule after it.

``make signoff`` gave SIGNOFF FAIL with 26 checks passing: clocks passed
under its open item, which had nothing left to hold, and slack, electrical
and antenna were open. Against run 034:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Run 034
     - Run 037
   * - Setup, fast mode, ss
     - -0.29 ns, 9 endpoints, TNS -1.49 ns
     - -0.19 ns, one endpoint (``front.codeword_queue.bank_row[8]`` to
       ``front.decompressor.hold_length[7]``: a mux4_4 of 1.78 ns at 71
       fF and an o21ai_4 of 1.01 ns at 99 fF on the path, both the biggest
       of their kind, and the launch clock 0.80 ns after the capture
       clock's early arrival). The third repair's session read -0.12 ns
       before the last route.
   * - Setup, slow and shift mode, ss
     - met
     - met
   * - Hold
     - met in every mode at every corner (+0.010 ns at ff)
     - met in every mode at every corner (+0.020 ns)
   * - Register clock pin slew, tt
     - 152.2 ps on the 14 registers behind ``clk_fab_leaf_30``
     - 139.6 ps at most (``dump_fifo.read_toggle_sync.stage1_q[8]``), the
       clocks check passes; port register skew 0.349 ns clk_cmp, 0.256 ns
       clk_fab, 0.396 ns scan_clk at ss
   * - Electrical
     - 758 slew and 12 capacitance pins at ss, 102 and 10 at tt, 3 and 1
       at ff
     - 320 slew and 10 capacitance pins at ss (worst slew 1.77 ns at
       ``_30828_/B``; worst capacitance
       ``front.decompressor.table_high`` ``dout0[3]``, 31.9 fF against
       27.56 fF), 35 and 7 at tt, 3 and none at ff
   * - Antenna
     - 232 nets
     - 222 nets
   * - Routing, DRC, LVS
     - clean
     - clean
   * - Power, IR drop
     - 129.1 mW; 0.395% (7.10 mV)
     - 129.2 mW; 0.395% (7.11 mV)

Of the own checks, the views, the views check (953, 953 and 956 port
checks), the flow's slack per mode, utilization (54.42%), the four-state X
check, the scan flush (1,882 cycles) and the zero-delay rate switch pass.
The clock-tree check fails as before: clk_cmp 4.02 to 5.63 ns at ss
routed (skew 1.61 ns). The rate switch with SDF delays fails on
duty-cycle distortion alone: the switch cuts no pulse (shortest shaped
pulse 37.8 ns at ss, 36.8 ns at ff), and steady clk_pll pulses reach
``clk_cmp_out`` 5.904 ns low at ss and 5.939 ns low at ff (run 034: 5.903
and 5.937 ns). ``make signoff`` took 4,114 s from the ECO's database.

With the clocks row taken out of ``signoff/pending``, ``signoff run
--record`` on the same layout gives SIGNOFF OPEN with 27 checks passing,
and slack, electrical and antenna open (``runs/r037_signoff_excerpt.txt``;
worst paths in ``runs/r037_worst_paths.txt``).

Run 038
-------

Run 038 is a clone of 9cae248, which adds one session after the last
route: an antenna round on the last route's block, every signal wire
routed again from the kept guides with up to 40 passes and no fallback,
its result kept only if that route is clean. Its build folder is a copy of
run 037's, with run 037's final ECO database as the last route's block,
and the session was run with the recipe's command. The round put 713
diodes on the 222 nets. The route from the kept guides began at 37,980
markers, had 392 after 6 passes, 145 from pass 12 to pass 15, 142 at pass
16 and 314 at pass 17, with about 3 to 4 minutes a pass by then, and run
038 was stopped. Its passes 12 to 18 were all of the optimization kind
(X24). The session was reverted (8bf1b77), and run 037 stayed the current
layout until run 039.

Run 039
-------

Run 039 is a clone of 3651d50 whose build folder is a copy of run 037's up
to ``5_3_final`` (run 034's), resumed as run 037 was. Its fast session
equals run 037's up to the capture clocks and then gave
``front.decompressor.hold_length[7]`` a clkdlybuf4s15_1 before its clock
pin (worst slack -0.116 to +0.109 ns in the session), 600 cells changed in
all; slow and shift mode none. The last route from the kept guides ended
with no marker after 20 passes. 228 nets break an antenna rule after it.

``make signoff`` gave SIGNOFF FAIL with 27 checks passing, only because
slack passed under its open item, which had nothing left to hold;
electrical and antenna were open. Against run 037:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Run 037
     - Run 039
   * - Setup, fast mode, ss
     - -0.19 ns, one endpoint
     - +0.0002 ns (``fab_alive_at_cmp`` to
       ``front.decompressor.run_carry[0]``): met, by 0.2 ps. The session
       read +0.109 ns before the last route.
   * - Setup, slow and shift mode, ss
     - met (+0.115 ns slow)
     - met (+0.088 ns slow)
   * - Hold
     - met (+0.020 ns)
     - met in every mode at every corner (+0.014 ns)
   * - Register clock pin slew, tt
     - 139.6 ps
     - 139.7 ps; port register skew 0.350 ns clk_cmp, 0.257 ns clk_fab,
       0.393 ns scan_clk at ss
   * - Electrical
     - 320 slew and 10 capacitance pins at ss, 35 and 7 at tt, 3 and none
       at ff
     - 353 slew and 9 capacitance pins at ss (worst slew 1.75 ns at
       ``_30828_/B``), 35 and 7 at tt, 3 and none at ff
   * - Antenna
     - 222 nets
     - 228 nets
   * - Routing, DRC, LVS
     - clean
     - clean
   * - Power, IR drop
     - 129.2 mW; 0.395% (7.11 mV)
     - 129.2 mW; 0.395% (7.11 mV)

Of the own checks, the views, the views check (953, 953 and 956 port
checks), the flow's slack per mode, utilization (54.42%), the four-state X
check and the zero-delay rate switch pass. The scan flush failed within
``make signoff``: the resumed build folder lacked the stage reports of the
stages carried over, among them ``build/flow/reports/scan_chains.txt``,
which the flush reads. They were copied from run 037's folder, whose
stages up to the route after the second repair are the same, and ``make
scan-flush NUM_THREADS=8`` in the clone then passed (16 chains, 11,138
registers, 1,882 cycles). The clock-tree check fails as before: clk_cmp
4.02 to 5.66 ns at ss routed (skew 1.63 ns). The rate switch with SDF
delays fails on duty-cycle distortion alone: the switch cuts no pulse
(shortest shaped pulse 37.8 ns at ss, 36.8 ns at ff), and steady clk_pll
pulses reach ``clk_cmp_out`` 5.905 ns low at ss and 5.939 ns low at ff.
``make signoff`` took 4,088 s from the ECO's database.

With the slack row taken out of ``signoff/pending``, ``signoff run
--record`` on the same layout gives SIGNOFF OPEN with 28 checks passing,
and electrical and antenna open (``runs/r039_signoff_excerpt.txt``;
worst paths in ``runs/r039_worst_paths.txt``). Run 039 is the current
layout.

Not done
--------

Fast-mode setup is met by 0.2 ps: the last route moved the worst slack
from +0.109 ns in the third repair's session to +0.0002 ns at sign-off,
and a route that moves it by 0.11 ns more would miss again. The margin of
the third repair (0.1 ns) is about what the last route takes. The
electrical misses left at ss are on drivers that are already the biggest
of their kind, on clock tree nodes that the sizing leaves alone, and on
SRAM outputs; new buffers would relieve them, and the trials of runs 033
and 034 showed the last route failing with 527 of them. The antenna
misses stand, since no antenna round after the routes from the kept
guides has converged.
