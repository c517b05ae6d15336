Runs 044 to 049: diodes on the last route, touch sessions after them and a buffer for a shared launch register
==============================================================================================================

Run 042 met setup in every mode, fast mode by 17 ps, and left 231 nets
over an antenna ratio, 335 pins over the slew limit at ss and 7 over a
capacitance limit. Figures are at ss in fast mode unless named. Runs 044
to 049 are the flow at eight threads, each a clone of its commit whose
build folder is a copy of run 042's (runs 047 to 049: of run 045's or
047's), resumed as run 042 was: ``make`` writes the ECO stage's content
hash, the ECO sessions that the commit
changed run with the recipe's own commands, and ``make signoff
NUM_THREADS=8 SIGNOFF_RECORD=1`` goes on from the ECO's database. Trials
were run outside the flow at the thread counts named. The comments of the
ECO script name this record as the record of runs 044 to 047 and of runs
044 and 045, the runs it held when they were written; they were left so,
since run 049 ran that script as it stands.

Causes read on run 042
----------------------

**Antenna.** All 231 nets break the side-area ratio, 184 of them on met3,
27 on met2, 16 on met1 and 4 on met4, by a median of 1.53 times (58 by
more than twice). 229 of them were nets of the route stage already, and
178 carry no diode. Each earlier repair put its diodes on the nets of
the route before it and was followed by a route of every signal wire,
which broke the ratio on other nets: 181 of the 231 nets also broke it
after the route that follows the second repair, on the same kept guides
(``5_3_final``, 228 nets). The rule binds early on this kit: by the
ratio of 400 alone, a met3 segment of some 60 um that reaches a small
gate before the wire climbs to its driver breaks it (an estimate from the
rule, not a measured figure).

**Fast-mode setup.** The worst paths still start at
``fab_alive_at_cmp_reg`` (design review X29).

Fixes
-----

b84a75c adds two sessions after the last route. The diode session puts
diodes (``repair_antennas -diode_only``, a ratio margin of 10%) on the
nets over a ratio with every other cell locked, legalises the diodes
alone, and lets the detailed router connect them among the last route's
wires, which stay; up to three rounds. The fill session places the
fillers on that block, or on the last route without the diodes where the
diodes' route ended with markers. The last route's session writes
``5_3_last`` with its fillers, as before; the diode session takes them
out again.

5ad3357 takes the diodes on clock nets out again before they are placed
(trial A below).

d2db832 adds touch sessions after the diodes: the diodes' block is
extracted as sign-off extracts it, setup, launch clocks, a capture clock
delay cell and hold are repaired one mode a session to 0.05 ns, as the
third repair does, the nets on every changed cell lose their wires, and a
touched session routes them among the kept wires; the fill session then
takes that block, or the diodes' block where that route ended with
markers. 78d8b93 and 9071c4d move a procedure and a margin ahead of the
repair sessions, where run 047's first starts stopped on them. a8824a1
puts a delay cell before the data pin of each shift-mode hold miss from
the compare tree to the fabric tree in the shift touch session (run 048).
ac3dca2 makes the touch sessions size without pin swaps (run 047).

0353052 gives each register that starts the worst path of three or more
ends within the second repair's margin (0.1 ns) in fast mode, and whose
output net spans more than 300 um, a buf_8 beside it in the second
repair's fast session, which drives every load but its scan link (trial
C below).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Trial
     - Result
   * - A. b84a75c's diode session (three rounds, ratio margin 10%) on run
       042's ``5_3_eco`` block (8 threads)
     - Round 1: 484 diodes on the 231 nets; its route had 5,497 markers
       at the first pass, 93 at the fourth, 71 at the sixth and seventh,
       3 at the eighth and ninth, 1 at the tenth and none at the eleventh.
       Round 2: 7 diodes on the 3 nets left, clean after 5 passes. No net
       broke a ratio after it (the sign-off command's checker,
       ``check_antennas``), 58 minutes in all. Timed with sign-off's
       extraction (OpenRCX, the kit's max and min rules, one corner a
       session) and the flow's fast-mode scenes, the block read -0.020
       ns, where run 042's final block read +0.017 ns so, as at sign-off:
       ``clk_cmp_node_1000_net``, which carried a diode, was routed again
       with 41 fF less wire at ss, so that the 32 branches below it
       clocked 58 ps sooner, and ``front.decompressor.run_carry[0]``
       below them captured ``fab_alive_at_cmp``'s path that much sooner.
       The path's own arrival came 21 ps sooner. 10 of the 231 nets were
       clock nets.
   * - B. The same with a ratio margin of 0 and one round (8 threads,
       beside trial A's last passes)
     - 394 diodes on the 231 nets; 4,721 markers at the first pass, 46 at
       the fourth, 35 at the fifth and sixth, 1 at the seventh and eighth
       and none at the ninth, in 30 minutes; 2 nets still broke a ratio.
       It was not timed. A stop meant for it ended only its shell, so it
       ran to its end.
   * - C. The second repair's fast session with a buf_8 beside each
       register that starts the worst path of three or more ends within
       the margin, on run 042's ``5_3_antenna`` block (8 threads)
     - Two registers qualified. ``fab_alive_at_cmp_reg`` (7 ends) drives
       2 loads there, over 354 um; ``program_fifo.write_toggle[8]_reg``
       (6 ends) drives 4 loads within 25 um, and its paths to
       ``dump_writer.start_line`` went from +0.038 to -0.093 ns at the
       end of the session, so 0353052 leaves a register whose output
       spans 300 um or less. With that test, only
       ``fab_alive_at_cmp_reg`` got a buffer, and its worst path read
       +0.117 ns at the session's end against +0.105 ns in run 042's
       session (the session repairs to 0.1 ns either way).

   * - D. On run 042's ``5_3_eco`` block with its sign-off extraction:
       ``repair_design`` at its default margins with every mode loaded,
       the changed and new cells legalised with every other cell locked,
       the wires of every net on them destroyed, and those nets routed
       among every other wire (4 threads)
     - ``repair_design`` found 72 slew and 14 capacitance misses (it
       counts nets), repaired 86 nets with 14 buffers and resized none;
       with the buffers' neighbours moved by the legaliser 66 cells
       changed, and 128 nets lost their wires, which routed clean after 4
       passes (740, 89 and 59 markers at the first three). Extracted and timed as in trial A: 318 slew pins at ss
       (335 on run 042's block so), 7 capacitance pins, and fast-mode
       setup -0.475 ns at ``program_fifo.head_stage.head[2][61]``
       through the new buffers (run 042's block: +0.017 ns). Not in the
       flow; the way its 128 nets were routed among the kept wires is
       what the touch sessions of d2db832 use.
   * - E. Duty cycle: OpenSTA on run 042's final block, one corner a
       session (ss, ff) with sign-off's extraction, clock-only
       constraints (``clk_pll`` at 12 ns driven as the constraints drive
       it, the switch and the test mux held by case analysis to pass it),
       the high-pulse distortion from ``input3``'s input to the switch's
       output, the test mux's output and ``clk_cmp_out``, for every
       combination of nand2_2, nand2_4 and nand2_8 for the switch's and
       the test mux's two NAND gates each and six port buffer masters
       (486 combinations a corner)
     - As built: +6.6, -5.5 and +24.0 ps at ss, +9.5, -2.0 and +10.6 ps
       at ff; run 042's simulation with delays gave -1, -12 and +18 ps at
       ss and +13, +13 and +24 ps at ff, so the two disagree by up to 15
       ps. The best combination brought the largest of the six from 24.0
       to 14.7 ps (the switch's first gate a nand2_2, the test mux's a
       nand2_8), well within that disagreement, and the port buffer's
       master changed little once the gates were chosen. Not in the flow,
       and not counted as an attempt: a pulse of at least 6.0 ns both high
       and low at the three points needs no distortion at all.

Run 044
-------

Run 044 is a clone of b84a75c whose ``5_3_last`` is run 042's
``5_3_eco`` (the last route with its fillers, as b84a75c's last route
session writes it). Its diode session repeated trial A: 484 diodes on
the 231 nets, 11 passes to no marker, then 7 diodes on 3 nets and 5
passes, and no net over a ratio (4,467 s, against 58 minutes for the
trial, beside runs 045 and 046).

Sign-off (within ``make signoff``): SIGNOFF FAIL with 27 checks passing;
antenna and slack fail, electrical is open.

- Antenna: no net breaks a rule; the check failed only on its open item,
  which had nothing left to hold.
- Setup, fast mode: -0.020 ns on one endpoint, ``fab_alive_at_cmp`` to
  ``front.decompressor.run_carry[0]``, as trial A read it. Slow mode
  +0.151 ns. Hold +0.0075 ns (tt and ff; run 042: +0.025 ns).
- Electrical: 318 slew pins at ss (run 042: 335), 23 at tt (35), 3 at ff;
  9 capacitance pins at ss (7), 6 at tt, all SRAM outputs.
- Routing, DRC, LVS and clocks pass; 129.1 mW.

Run 045
-------

Run 045 is a clone of 5ad3357 (no diodes on clock nets), resumed as run
044. Round 1 put 471 diodes on the 231 nets (13 on the 10 clock nets taken
out again) and routed clean after 10 passes; 6 nets were then over a
ratio, 2 of them clock nets (8 of the 10 came out within it, routed
again by the rip-up), and round 2 put 9 diodes on them (4 on the clock
nets taken out) and routed clean; round 3 put 3 on the 2 nets left, and
no net broke a ratio after its route (5,527 s). Timed with sign-off's
extraction as in trial A, the block read -0.034 ns on the same path:
``clk_cmp_node_1000_net``, with no diode, came out with 41 fF less wire
as in trial A, and the capture clock of
``front.decompressor.run_carry[0]`` 66 ps sooner. Leaving the clock nets'
diodes out did not keep their wires.

Sign-off (within ``make signoff``): SIGNOFF FAIL with 27 checks passing.
No net breaks an antenna rule (the check failed on its open item alone).
Setup -0.034 ns on the same path; slow mode +0.151 ns. Hold -0.015 ns in
shift mode at ff, on 2 ends, from ``program_fifo.read_toggle[5]`` to
``program_fifo.read_toggle_sync.stage1_q[5]`` (run 044: +0.0075 ns). 331
slew pins at ss, 23 at tt, 3 at ff; 9 capacitance pins at ss.

Run 046
-------

Run 046 is a clone of 0353052 (5ad3357 with the buffer for shared launch
registers in the second repair), its build folder a copy of run 042's
down to ``5_3_antenna`` and its extraction, resumed from the second
repair. Its fast session gave ``fab_alive_at_cmp_reg`` a buf_8 (as trial
C) and changed 1,272 cells, as run 042's did. The route after it ended
with no marker, and the fast size session then met its 0.2 ns margin in
every group (run 042's: +0.181 ns at ``m_axi_wdata[64]``). Its last
route from the kept guides had 14 markers from pass 14 to 19, 7 and then
6 from pass 21, and ended with 6 after 24 passes, shorts on met1 and met2
at x 1,596 to 1,608 um, y 480 to 488 um, where most of trial B's markers
stood at its third pass. The fallback then routed every signal wire again from a fresh
global route (its first use in a run; 35,521 markers at its first pass).
Run 046 was stopped there, since it could not reach sign-off within the
session. 0353052 is not on main; branch ``main-046`` keeps it.

Run 047
-------

Run 047 is a clone of 78d8b93 (d2db832's touch sessions, with two
definitions moved ahead of the repair sessions after its first two
starts stopped on them), its build folder a copy of run 045's with the
diodes' block. The fast touch session read -0.034 ns before it, as trial
A's timing did; ``repair_timing`` then swapped the pins of 2 cells and
read +0.081 ns, no launch clock or capture clock changed, and 8 hold
buffers went in: 24 cells changed, and 38 nets lost their wires. Slow
mode changed 2 cells, shift mode none (146 shift-mode hold ends of other
kinds within its margin were left). The touched route ended with no
marker after 6 passes (767 s), and no net broke an antenna ratio.

Sign-off (within ``make signoff``): slack failed, on setup -0.049 ns (the
same path) and shift-mode hold -0.015 ns at ff (as run 045); no net broke
an antenna rule; 330 slew pins at ss. The sign-off command had reported
every check but drc, goals and faults when the run was stopped, so it
gave no verdict line. Timed against run 045's block on sign-off's extraction, the path's
clock was the same; its arrival came 15 ps later, 19 ps of it in
``_24549_``, the o2111ai_4 whose pins were swapped. A swap moves a net to
another pin, and the extraction read in the session still names the old
one, so the session read the swap wrongly. Run 047 was stopped in its own
checks once the verdict was known.

Run 048
-------

Run 048 is a clone of a8824a1 (run 047's flow with the delay cells before
the crossing ends in the shift touch session), resumed from run 047's slow
touch session. Its shift touch session put a dlygate4sd1_1 before the data
pin of 14 ends (13 ``program_fifo.read_toggle_sync.stage1_q`` bits and
``cmp_reset_seen.stage1_q``; worst miss with the 0.05 ns margin 0.065 ns);
28 cells changed and 57 nets lost their wires. It was stopped in its
touched route once run 047's sign-off had shown the swaps' cost, since
its fast-mode block was run 047's. a8824a1's first version took only
ends that were the sole load of their net and left all 14: their nets
carry diodes.

Run 049
-------

Run 049 is a clone of ac3dca2 (a8824a1 with the touch sessions' setup
repair by sizing alone, no pin swaps), its build folder a copy of run
047's down to the diodes' block and its extraction (run 045's diodes),
resumed from the touch sessions. In fast mode ``repair_timing`` sized up
4 cells and read +0.060 ns (from -0.034 ns), no launch clock or capture
clock changed, and 8 hold buffers went in: 25 cells changed, 33 nets lost
their wires. Slow mode changed 2 cells (4 nets). The shift session put the
14 delay cells of run 048 before the crossing ends (28 cells, 57 nets).
The touched route had 344, 59, 43 and 26 markers and none at its sixth
pass (667 s), and no net broke an antenna ratio; the fill session took
that block.

Sign-off (within ``make signoff``): SIGNOFF FAIL with 28 checks passing;
antenna failed only on its open item, which had nothing left to hold, and
electrical is open. With that item taken out of the open items and the
electrical item's figures brought up to date, ``signoff run --record`` on
the same layout gave SIGNOFF OPEN with 29 checks passing and electrical open (``runs/r049_signoff_excerpt.txt``).

- Setup is met in every mode: fast mode +0.061 ns, ``fab_alive_at_cmp``
  to ``front.decompressor.run_low[15]`` (run 042: +0.017 ns), slow mode
  +0.160 ns. Hold is met in every mode at every corner: +0.047 ns (shift
  mode at ff, ``scan_in[14]`` to a program FIFO scan input; run 042:
  +0.025 ns).
- Antenna: no net breaks a rule (run 042: 231).
- Electrical: 330 slew pins at ss (run 042: 335), 23 at tt (35), 3 at ff
  (3); 9 capacitance pins at ss (7), 6 at tt (5), none at ff, all SRAM
  outputs (``front.decompressor.table_high`` ``dout0[3]``, 32.65 fF
  against 27.56 fF).
- Clocks pass: 140.4 ps of clock pin slew at tt at most; port register
  skew at ss 0.336 ns clk_cmp, 0.241 ns clk_fab, 0.385 ns scan_clk.
- Routing, DRC and LVS clean; 129.1 mW at tt; IR drop 0.395% (7.10 mV).

Own checks on the final layout and netlist: the views, the views check
(LEF equal to the DEF, 533 pins; 953, 953 and 956 port checks of the
fast, slow and shift models within their windows), the flow's slack per
mode (fast mode +0.061 ns at ss, as sign-off), utilization (54.45%, 53.46%
without taps), the four-state X check, the scan flush (16 chains, 11,138
registers, 1,882 cycles) and the zero-delay rate switch (6.000 ns) pass.
The clock-tree check fails on the routed layout (clk_cmp 3.99 to 5.60 ns,
skew 1.62 ns at ss; clk_fab 2.83 to 3.54 ns, 0.71 ns) and at the tree
stage (4.11 to 4.85 ns, 0.74 ns), as before. The rate switch simulation
with SDF delays fails on duty-cycle distortion alone, as in run 042: the
switch cuts no pulse (shortest shaped pulse 37.9 ns at ss, 36.9 ns at
ff), and steady ``clk_pll`` pulses leave 5.985 ns low pulses at
``clk_cmp_out``, 5.988 ns high at the test mux and 5.999 ns high at the
switch at ss, and 5.977, 5.987 and 5.987 ns low at ff (run 042: 5.982 and
5.976 ns at ``clk_cmp_out``). It ended 58 minutes after it began.

make signoff was stopped once the sign-off command had reported, and the
own checks were run in three groups side by side with every stage file
held as made (``make -o``), at the run's thread count.
