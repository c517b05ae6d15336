Runs 017 and 018: cloned clock gates, antenna rounds in the ECO stage
=====================================================================

Clock trees
-----------

In run 016 each clock gate of the RTL drove its whole register group
through a buffer and two branch levels. A FIFO slot's registers lie in
every bit column of the datapath, 1.7 to 2.3 mm apart, so they came 1.8 to
2.5 ns after their gate at ss, the buffer after the gate saw 1.2 ns of slew,
and the gate's enable lost that time. The taps of the compare tree arrived
at 3.2 to 3.6 ns and its registers at 4.4 to 6.1 ns:

.. code-block:: text

   program_fifo.slot[8].gate.gate         tap 2.053 min 3.811 max 3.990 sinks 131 span 1701
   front.codeword_queue.storage[7].gate   tap 3.564 min 5.793 max 6.098 sinks 128 span 2218
   dump_fifo.slot[1].gate.gate            tap 3.627 min 5.396 max 5.546 sinks 128 span 1676

From run 017 on, each gate is cloned once for each group of at most 12
nearby registers within 160 um. The clones share the gate's enable and test
enable and drive their groups as leaves, the free registers get clkbuf_8
leaves, clkbuf_16 branches collect up to 8 leaves within 400 um, and the
binary tree of clkinv_16 feeds the branches (specification, Clock trees).
On run 016's placement this gave 1,153 clones of 40 gates in the compare
tree and 795 of 20 in the fabric tree. The skew is then balanced on the
placement estimate by stepping down the drive of early branches and of
early, lightly loaded leaves, taking back any step that overshoots.

.. table:: Clock arrival at the registers at the tree stage (ns, ss, fast mode, placement estimate, ``make clock-tree-placed``)

   ===============================  ===============  ===============  ===========  ===========
   Tree                             clk_cmp          clk_fab          slew at ss   tt, ff
   ===============================  ===============  ===============  ===========  ===========
   run 016                          4.43 to 6.10     2.85 to 3.99     1.21 FAIL    both fail
   cloned gates, run 016 placement  4.24 to 5.09     2.75 to 3.29     0.54         both pass
   run 017, balanced                4.10 to 5.08     2.66 to 3.31     0.68         both pass
   ===============================  ===============  ===============  ===========  ===========

Balancing narrowed the bulk (95% of the compare registers within 0.40 ns,
against 0.62 ns unbalanced) but not the extremes. The earliest compare
register, ``back.log.log0.p0_wdata[23]_reg``, sits alone on its clone and
its branch, 0.18 ns ahead of the next, and the compare tree's skew at ss is
0.98 ns against 0.6 ns. A fifth tree level for the compare tree, which
takes one trunk inverter away, changed nothing (0.86 ns before balancing).
Giving each leaf a drive by its register count before balancing made the
spread worse (0.91 ns) and was dropped.

Setup after the tree
--------------------

After all three modes' repairs at the tree stage of run 017, fast mode
missed setup by 1.11 ns (TNS -229.6 ns) on the program FIFO's slot gate
enables, although the fast session had left -0.01 ns. The shift session
had put a 1.19 ns hold buffer (``dlygate4sd3_1``) ahead of the fanout buffer
of ``program_fifo.write_toggle[14]``, which drives both the crossing into
the compare domain and the slot enables. In shift mode scan_clk clocks both
trees, so that crossing becomes a path of one clock and misses hold, and
the shift session does not see the fast mode's setup. Each such hold end
that a register reaches through buffers alone now gets a buffer of its own
before the shift session's hold repair (21 ends on run 017's tree). On run
017's tree database this took fast-mode setup after all repairs to -0.05 ns
(TNS -0.08 ns) and slow mode to 0, with hold met in every mode. Run 018
carries the change.

Antennas and the ECO stage
--------------------------

Three trials on run 016's routed block (``5_route.odb``):

.. table:: ECO and antenna trials on run 016's routed block

   ==  =====================================================  ==============================  ==========================
   #   Trial                                                  Route                           Result
   ==  =====================================================  ==============================  ==========================
   A   one antenna repair (2,278 diodes for 781 nets), every  incremental, 921 nets: 21,602   stuck at 7,138 markers
       other cell locked                                      after one pass, 7,138 from the  (shorts on met1 to met4)
                                                              eighth to the 24th
   B   repair_design, hold and setup repair with every mode   every signal wire destroyed:    stuck at about 100 markers
       loaded, port nets held (4,640 cells changed, 1,536     36,582, 2,735 after four        after 19 passes, stopped
       hold buffers)                                          passes, 108 from the 13th
   D   as A, then every signal wire destroyed and a fresh     30,657, 1,587 after four        0 markers; 370 nets over
       global route                                           passes, 0 after 14 (13 min)     the ratio; three diodes in
                                                                                              a tie cell's padding
   ==  =====================================================  ==============================  ==========================

With every mode loaded, trial B read the hold slack at ss in fast mode as
-4.14 ns, against -0.29 ns with one mode loaded as sign-off times it, so most
of its 1,536 hold buffers mended misses that sign-off does not see. The
ECO's timing repairs therefore stay off. The ECO stage now runs two antenna
rounds as in D, with diodes also on nets within 30% of the ratio, and
legalises the diodes against the tie cells' padding (the repair leaves them
FIRM), since D's placement check failed there.

Runs 017 and 018
----------------

Run 017 is ``make signoff NUM_THREADS=8 SIGNOFF_RECORD=1`` in a clean clone of
commit 774f6f0, run 018 the same in a clean clone of commit 5bd3459, which
adds the hold split of the shift session; the views check's change (commit
50f4739) came into run 017's clone before its views stage. Both took their
stages up to placement over by content hash from run 016's clone, whose
placement files they share. The chain report that global placement writes
(``reports/scan_chains.txt``) was not carried over into run 017's clone, so
its scan flush stopped on the missing file; it was copied into run 018's
clone from run 016's first clone, whose global placement has the same
content hash, before run 018's scan flush ran. The detailed route reached zero markers in ten
and thirteen passes, and each of the ECO's two reroutes in 10 to 14 passes.

.. table:: Sign-off on the routed block (extracted, fast mode unless named)

   ==================================  ==================  ==================  ==================
   Figure                              run 016             run 017             run 018
   ==================================  ==================  ==================  ==================
   Global route overflow after tree    484                 226                 203
   Setup at ss, fast                   -2.23 ns (289)      -3.35 ns (1,167)    -3.67 ns (848)
   Setup at ss, slow                   -2.06 ns (61)       -1.68 ns (576)      -0.83 ns (262)
   Hold at ss                          -0.29 ns (54)       -0.28 ns (9)        -0.20 ns (4)
   Port skew at ss, clk_cmp, clk_fab   0.72, 0.89 ns       0.59, 0.27 ns       0.57, 0.26 ns
   Clock pin slew at tt                169 ps (258 pins)   389 ps (4,475)      358 ps (4,477)
   Slew over 0.75 ns at ss             2,645 pins          5,589 pins          5,558 pins
   Antenna nets                        781                 220                 212
   Cell area, utilization              676,171 um2, 51.3%  690,641 um2, 51.6%  690,808 um2, 51.6%
   Power at tt                         108.7 mW            116.6 mW            116.6 mW
   ==================================  ==================  ==================  ==================

Routing, DRC and LVS stay clean, and 26 checks pass in both runs (lock
passes now that the clone sits beside the locked files). ``signoff run
--release`` on run 018's layout, after the recording run, gives SIGNOFF FAIL
on antenna, slack, clocks and electrical, with 27 checks passing (record
among them). The trees' spread
at the port registers is within its limit for clk_fab at every corner and
for clk_cmp at tt and ff, and hold misses on a handful of codeword queue
scan links. Three figures got worse, each with its cause read from the
reports:

- Fast-mode setup misses on the codeword queue's gate clones. The enable
  from ``front.parser.prog_tag0[2]`` runs through the write decode and then
  a chain of repair buffers to about 40 clones of each bank's gate over
  2 mm, 2.6 ns after its last logic gate (``runs/r018_worst_paths.txt``).
  The clone's clock comes about 1.5 ns later than the old gate's, which
  does not make up for it.
- The clock pin slew. Balancing stepped 653 clones down to sdlclkp_1 and
  965 to sdlclkp_2, and 178 branches to clkbuf_2 while they still drive up
  to eight leaves. The trials after run 018 below show the leaf steps to be
  the cause.
- The slew over the limit at ss. Each clone's test enable was connected to
  the net of its gate's test enable, one leaf of the scan_en buffer tree,
  which then drives up to 40 clones over 2 mm (6.6 ns at ss). The enable is
  constant in every mode, so no path is timed through it.

The shift-mode hold split took slow-mode setup from -1.68 to -0.83 ns. The
remaining slow-mode misses end at the program FIFO's slot gate clones.
``rst_fab_n`` reaches logic without a port buffer in every run since 016
(sign-off's electrical check), which was not noticed before.

On the routed and extracted block of run 017 the own clock-tree check read
clk_cmp at 4.11 to 5.89 ns (skew 1.77 ns) and clk_fab at 2.79 to 3.47 ns
(0.67 ns) at ss, against 4.62 to 6.90 ns and 2.85 to 4.69 ns in run 016.
Run 018's figures stand in the README.

The rate switch with SDF delays on run 018's netlist shows no pulse that
the switch cuts (the shortest pulse an enable shapes is 37.9 ns at ss and
36.9 ns at ff). The steady clk_pll clock loses 32 ps of its high phase up to
the test mux, as in run 016. The compare tree then delays falling edges by
95 ps more than rising ones, so ``clk_cmp_out`` carries 5.937 ns low pulses
at ss and 5.948 ns at ff against 6.0 ns. Icarus also could not insert 51 wire delays, from
``m_axi_rdata`` ports into the antenna diodes that the ECO put on those port
nets, and the check fails on that alone:

.. code-block:: text

   clk_pll  test_mux     rise      0.887     0.887   0.886
   clk_pll  test_mux     fall      0.855     0.855   0.854
   clk_pll  clk_cmp_out  rise      4.216     4.216   4.213
   clk_pll  clk_cmp_out  fall      4.279     4.279   4.274
   error: the simulator could not insert 51 wire delays, see sim.err
   error: not annotated: m_axi_rdata[0] ANTENNA_4100: Could not find intermodpath!
   below 6.0 ns: clk_cmp_out pll low pulse 5.937 ns at 505.216 ns

Trials after run 018
--------------------

Two changes were tried at the tree stage on run 018's placement, in a copy
of the tree script that the flow does not use yet, and measured with the
placement estimate at tt (fast mode's constraints, ``tt_025C_1v80``), with
the spread of the registers' clock arrival at ss after balancing as the
tree stage reports it:

.. table:: Slew at the tree stage at tt, placement estimate

   ==================================================  ====================  ===============  ==============  ==============
   Tree                                                register clock pins   test enables     clk_cmp spread  clk_fab spread
                                                       worst, over 150 ps    worst            at ss           at ss
   ==================================================  ====================  ===============  ==============  ==============
   run 016                                             0.205 ns, 367         0.42 ns          1.68 ns         1.15 ns
   run 018, balanced by branch and leaf                0.363 ns, 4,920       3.12 ns          0.95 ns         0.63 ns
   test enables buffered by location, branch steps     0.362 ns, 6,341       0.62 ns          0.94 ns         0.62 ns
   only while the leaves stay few
   the same, balanced by branch alone                  0.218 ns, 1,000       0.62 ns          0.91 ns         0.57 ns
   ==================================================  ====================  ===============  ==============  ==============

A buffer tree by location on each gate's test-enable net (fanout 12, buf_4)
takes the clones' test enables from 3.1 ns to 0.62 ns at tt. The slew at the
register clock pins comes from the leaf steps (clones down to sdlclkp_1 and
sdlclkp_2), not from the branch steps: balancing by branch alone, with a
branch stepping to clkbuf_4 only at four leaves or fewer and to clkbuf_2 at
two, brings it back to the unbalanced tree's figure and also narrows the
spread. Neither change has run through routing and sign-off.
