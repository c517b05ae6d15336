Run 064: the layout with the diode-round mend
=============================================

Run 064 lays the block out anew with the diode rounds of 89b3df4, which
legalise only each round's new diodes and lock every cell and diode from
before. The RTL is run 061c's and run 063's, the views are ba3a23d's.
Run 063's build folder and run 063b's copy of it were gone with the
machine, so every stage ran again from synthesis.

How it ran
----------

A clone of cb1ec3f built synthesis to the detailed route with
``make route NUM_THREADS=14``. Before the ECO began, the clone took
26c18d0 (the kept-wires check and up to five diode rounds; no input of the
stages up to the route changed) and ran
``make signoff NUM_THREADS=14 ECO_THREADS=14 SIGNOFF_RECORD=1``. Fourteen
threads are one run's share of this machine's fifteen cores; run 063 used
8 and 10, so the two layouts differ from the global placement on.

The diode session's route stopped twice on a pin without an access point
(below), and its third attempt in the same process stuck at about 4,900
markers; the session was stopped in that route's tenth pass. 522066e
hands such a route over to a fresh session. The ECO recipe from the diode
session on (``make -n eco`` with the same thread counts, from
``rm -f build/flow/5_3_diodes.odb`` to the fill session) then ran by hand
on the same build folder with 522066e's ``flow/eco.tcl`` and
``mk/flow.mk`` (at most eight handovers; 76c4265 allows twenty); the
session used five. The rest of the ECO ran on without a stop. The ECO's
content hash was then written for 522066e's inputs (``make
build/flow/5_3_eco.hash``), so that make took the ECO as done, and
``make signoff NUM_THREADS=14 ECO_THREADS=14 SIGNOFF_RECORD=1
SIGNOFF_PARTS="views views-check flow-slack utilization"`` made the final
files and ran the sign-off command with those four own checks. The
clock-tree check, the scan flush, the four-state X check and the rate
switch with zero and with SDF delays ran beside it (the last once the
command had written its parasitics), and the tree stage's clock check
after it, each with its own make target and the same thread count. The
clone has no lock folder beside it, so the command's lock check compared
nothing.

Stages up to the ECO
--------------------

.. table:: Run 064 up to the ECO (wall time at 14 threads)

   ==================  ==========================================================
   Stage               Result
   ==================  ==========================================================
   synthesis           34 s
   floorplan           6 s
   global placement    109 s
   detailed placement  175 s
   clock tree          69 s, then 923 s of repair sessions
   global route        518 s (fast repair) and 195 s (slow repair), then the
                       route; overflow 159 (run 063: 83)
   detailed route      1,389 s, no marker; 885 nets over an antenna ratio
   ==================  ==========================================================

The ECO
-------

Antenna counts are check_antennas' on the flow's database with the
repaired views.

.. table:: Run 064's ECO

   ==========================  ==================================================
   Step                        Result
   ==========================  ==================================================
   hold sessions               482 cells changed in fast mode
   antenna round 1             852 nets, 4,483 diodes; route clean
   antenna round 2             413 nets, 2,121 diodes; route clean in 23 passes
                               over both rounds; 243 nets over a ratio after it
   close sessions, final       1,270, 3 and 4,308 cells changed (fast, slow,
   route                       shift); route clean in 11 passes; 249 nets over
                               a ratio
   size sessions, last route   650, 15 and 824 cells changed; route clean in
                               13 passes; 251 nets over a ratio
   diode round 1               251 nets, 785 diodes (4 on clock nets taken out
                               again); route clean in its third fresh session
   diode round 2               12 nets, 97 diodes (1 on a clock net taken out
                               again); route clean in its second fresh session
   diode round 3               3 nets, 33 diodes; route clean
   diode round 4               2 nets, 24 diodes; route clean; no net over a
                               ratio after it
   touch sessions              47, 0 and 18 cells changed (fast, slow, shift);
                               fast-mode setup on the diodes' extraction
                               -1.01 ns for clk_fab before them, +0.05 ns
                               (clk_cmp) and +0.06 ns (clk_fab) after them
   wires session               141 nets with a load over 0.70 ns at ss: 38
                               buffered, 57 split into 165 groups, 16 SRAM
                               outputs buffered, 71 to met3 and met4
   touched route               clean after 14 passes (3,790, 521, 377, 88, 80,
                               78, 78, 8, 8, 3, 2, 2, 1, 0), 54 minutes; the
                               fifth pass alone took 17
   touched diodes              25 nets, 77 diodes, route clean (782, 69, 40,
                               0); then 1 net, 1 diode, route clean; no net
                               over a ratio
   fill, final files           49 s, 76 s; GDS 18 s
   ==========================  ==================================================

In every diode round, every touch session and the wires session the
kept-wires check found no cell moved or turned with a wire kept.

The two nets left over a ratio after round 3, ``net8570`` into
``front.decompressor.table_low.macro/addr0[1]`` (side-area ratio 11,052
against 8,338 on met3) and ``net180`` (9,699 against 9,581 on met3, on a
net that reaches ``program_fifo.slot[4].word[128]_reg/SCD``), took round 4,
which three rounds would not have run.

The diode session's route
-------------------------

Round 1's route stopped on DRT-1231 at
``back.compare.pattern_q[1]_reg/RESET_B`` in its first pass. The router
then ran again in the same process without the wires of that pin's net
(``abort_sync.target_rst_n_tree_0_6_net``), as every ECO route did, began
at 10,660 markers, had 5,054 after one pass, and stopped on DRT-1231
again at ``back.compare.counter_group[0].chain[3].count_q[6]_reg/RESET_B``
(``net1221``). Its third attempt in the same process began at 11,299 and
held at 4,936, 4,917, 4,908, 4,908, 4,902, 4,902 and 4,897 markers
(shorts on met1 to met4) from its fourth pass to its tenth. Both pins are
RESET_B pins of compare registers; the kept-wires check had found no
cell moved.

With 522066e the session, run again from the last route, stopped on the
same first pin in its first session (340 s). The second session began its
route at 6,382 markers, had 776 after one pass and stopped on the second
pin (431 s); the third began at 6,415 and ended with no marker (1,118 s).
Round 2's route stopped on the first pin again in its first session, and
its second session routed it clean (355, 30, 21, 0). Rounds 3 and 4 ran
in one session without a stop (861 s). The diode session took 51 minutes
in all.

Sign-off
--------

The sign-off command gives SIGNOFF FAIL with 23 checks passing
(``runs/r064_signoff_excerpt.txt``,
worst paths in ``runs/r064_worst_paths.txt``). Figures are at ss in fast
mode unless stated.

- Antenna passes: no net over a ratio. Routing, LVS and parasitics pass
  on every item but their pending rows, which hold nothing now and are
  taken out: run 063's two open nets do not recur, and no net lacks
  parasitics.
- Setup fails: -1.160 ns in fast and in slow mode, from
  ``program_fifo.write_toggle[10]_reg`` to ``fetch.config_line[23]_reg``
  on clk_fab, 31 ends missing by 31.09 ns in all. The start's output runs
  through ``shift_touch_0_016131`` (a dlygate4sd3_1, 1.222 ns),
  ``shift_size_0_315643`` (0.317 ns) and ``shift_close_0_4513080``
  (0.204 ns), the shift-mode hold cells that the touch, size and close
  sessions put between that fabric-tree start and its loads, for its hold
  paths into the compare tree. No session holds them to the start's setup
  slack in the other modes. The fast touch session read clk_fab at
  +0.06 ns before the shift touch session added the last one. Shift mode
  meets setup.
- Hold fails in shift mode only: -0.134 ns at tt and -0.090 ns at ff from
  ``scan_in[2]`` to ``rate_ack_reg/SCD`` (2 ends), and output hold
  -0.085 ns at tt (49 of 242 outputs) and -0.074 ns at ff (115), worst
  at ``ctl_log_overflow``.
- Clocks fail on port skew of clk_cmp: 0.958 ns at ss in fast and slow
  mode and 0.552 ns at tt in fast mode, from
  ``program_fifo.head_stage.head[3][47]_reg``, which is clocked 0.958 ns
  after the mean of the 95 port registers.
- Electrical is open: 42 pins over the 0.75 ns slew limit at ss (worst
  ``clk_cmp_branch_21/A``, 0.944 ns), none at tt and ff, and
  ``front.prefetch.store_low.macro/dout1[17]`` over its capacitance limit
  at ss (28.96 fF against 27.56 fF) and tt.
- DRC (236 KLayout rules), power (129.4 mW at tt), IR (0.395%, 7.11 mV),
  equivalence, crossings, bench, gate simulation and the rest pass. LVS
  compared 381,984 instances, 57,366 nets and 533 ports, with no open and
  no short. Shift-mode setup is +4.797 ns and the clock pin slew at tt at
  most 137.2 ps.

Own checks
----------

The scan flush (all 16 chains, 11,218 registers, 1,898 cycles), the
four-state X check and the zero-delay rate switch (60 switches, 20 PLL
stops, shortest clk_cmp pulse 6.000 ns) pass. The clock-tree check fails:
clk_cmp 5.302 to 7.385 ns at ss (skew 2.083 ns, the latest sink
``front.codeword_queue.even_data[42]_reg``), 3.122 to 4.462 ns (1.341 ns)
at tt, 2.194 to 3.222 ns (1.029 ns) at ff; clk_fab 2.817 to 3.644 ns
(0.827 ns) at ss; the clock network slew 0.859 ns at ss at
``clk_cmp_branch_21/A``. The views, the views check (955 port checks
of each of the fast and slow models, all within their window), the flow's
slack (-1.160 ns at ss in fast and slow mode, +4.797 ns in shift mode,
-0.090 ns shift hold at ff, as sign-off) and utilization (55.50% final,
54.51% without taps) pass. The tree stage's clock check was still to run,
and the rate switch with SDF delays had not finished reading its SDF
after 55 minutes at either corner, when the session ended; neither gives
a verdict on run 064.

Run 064d: the diode session's block
-----------------------------------

Before run 064's touched route had ended, a copy of its build folder
(run 064d) took the diode session's block for its fill session, as the
flow does when the touched route ends with markers (its marker file set
to 1), without the touch and wires sessions' changes. Its final files
and ``signoff run --only antenna,parasitics,routing,lvs,drc,slack,
electrical,clocks -j 8`` followed. Antenna, routing, LVS and parasitics
passed but for their pending rows, setup missed by 1.014 ns at ss in fast
and slow mode from the same start, clocks failed on port skew
(0.945 ns), and electrical had 306 slew pins and 11 capacitance pins at
ss; DRC passed.
