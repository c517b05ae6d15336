Runs 058 to 060: the read-port mend, the hold count and a codeword queue trial
==============================================================================

The prefetch's read port now reads two words past its base while beats
advance (design review T10), which changes the netlist, so the block is
laid out again from synthesis. Run 058 is ``make signoff NUM_THREADS=8
SIGNOFF_RECORD=1`` in a clean clone of ccf3df8 with an empty build folder.
Its ECO script was replaced by that of 4ca524d (the port register step of
design review X46, with a window of 0.3 ns) before the ECO stage began; no
session that ran reads the changed lines, but the ECO stage's hash is
d5534b1's. Figures are at ss in fast mode.

Run 058
-------

.. table:: Run 058 against run 056 by stage

   ===============================  ==================  ==================
   Stage                            Run 056             Run 058
   ===============================  ==================  ==================
   Synthesis                        36,213 cells        36,173 cells
   Compare tree, latest register    5.344 ns            4.758 ns
   Trunk inverters (clk_cmp)        5                   3
   Shift-mode hold cells, tree      1,572               5
   Global route overflow            579                 361
   Setup after the route's repair   -0.26 ns            -1.31 ns
   Detailed route markers           15                  32
   Setup after the ECO's first      -0.20 ns            -1.42 ns
   ===============================  ==================  ==================

On the new placement the root's cut gave the compare trunk three inverters,
as the specification gives, so the compare tree ends 0.59 ns sooner than in
run 056 and the shift session's delay cells fall from 1,572 to 5 (design
review X42 did not recur). The global route overflowed by 361.

Fast-mode setup was -1.31 ns after the global route's repair and -1.42 ns
after the ECO's first repair, all on one path:

.. code-block:: text

   -1.416  front.codeword_queue.bank_row[5]_reg/Q   front.decompressor.hold_length[13]_reg/D
   -1.304  front.codeword_queue.bank_row[5]_reg/Q   front.decompressor.hold_length[12]_reg/D

The path is design review X44's: the bank row selects the window, whose
HOLD codeword the group parser adds one beat to before its
``hold_length`` register. In run 058 it also pays 0.91 ns of clock skew
(launch 5.48 ns, capture 4.57 ns) and 2.12 ns through ``gain2777``, a
clkbuf_16 at the end of a long wire from a cloned buffer with 16 loads.
The add's carry chain takes about 2.6 ns of the path. The ECO's repairs
size cells and add buffers, which closed -0.40 ns in run 056 but not a
miss of this size, so run 058 was stopped in the ECO's antenna rounds.

The change
----------

The group parser now registers the HOLD count as coded (0 for a group
without a HOLD) in ``hold_count``, and the decompressor's run sum takes
the group's own beat as its carry in, where it had a constant 0 before.
The add of one beat thereby costs no gate: the run sum's adder already
has a carry input. The bench's twelve runs pass, and a copy whose run sum
keeps a carry of 0 fails all twelve (no run passed). Synthesis gives
35,959 cells, 214 fewer than run 058's.

Run 059
-------

Run 059 is ``make signoff NUM_THREADS=8 SIGNOFF_RECORD=1`` in a clean
clone of aa90f6c with an empty build folder, started once run 058 had
been stopped. It was in the ECO, past its second repair, at the commit
of this record.

.. table:: Run 059 by stage, against run 058

   ===============================  ==================  ==================
   Stage                            Run 058             Run 059
   ===============================  ==================  ==================
   Synthesis                        36,173 cells        35,959 cells
   Compare tree, latest register    4.758 ns            5.005 ns
   Trunk inverters (clk_cmp)        3                   5
   Shift-mode hold cells, tree      5                   29
   Global route overflow            361                 359
   Setup after the route's repair   -1.31 ns            -0.45 ns
   Detailed route markers           32                  0
   Setup after the ECO's first      -1.42 ns            -0.90 ns
   Setup after the ECO's second     not run             -1.11 ns
   ===============================  ==================  ==================

The HOLD count's path left the worst list. The compare trunk took five
inverters again: the tree follows the placement, which the smaller
netlist changed (design review X42). After the global route's repair the
worst fast-mode path ran from ``fab_alive_at_cmp`` to the codeword
queue's ``room`` registers (-0.45 ns), and after the ECO's first repair,
which sizes cells alone, the same path read -0.90 ns:

.. code-block:: text

   -0.898  fab_alive_at_cmp_reg/Q   front.codeword_queue.room[1]_reg/D
   -0.858  fab_alive_at_cmp_reg/Q   front.codeword_queue.room[0]_reg/D

It pays 1.45 ns of clock skew (launch 5.67 ns, capture 4.22 ns, 0.55 ns
of it given back as common path), and its data take 9.7 ns over 29
cells. The later repairs buffer, size the launch branches and delay
capture clocks, as they did for this register's paths in runs 034 to 039
(design review X21). The detailed route took 47 minutes and ended with
no marker. The antenna rounds put 4,364 diodes on 872 nets and 1,516 on
405, and their routes ended with no marker and with 23. After the second
repair, which may buffer and clone, the path read -1.11 ns (total -17.04
ns), so it grew worse; slow mode met setup by 0.148 ns.

Run 059's ECO and sign-off
--------------------------

A session stop ended run 059 in the ECO's route after the second repair
(the ECO_FINAL session). Its ECO was resumed by hand on the same build
folder in the order of the ECO stage's recipe: the ECO_FINAL session again
at 8 threads, and every session after it at 14 threads, with trial run
060 stopped to free the cores (the stage hashes keep 8 threads, so ``make
signoff NUM_THREADS=8 SIGNOFF_RECORD=1`` then built only the final files
and ran sign-off). The rate switch check with SDF delays ran beside the
sign-off command, once the command had written its parasitics, and not
after it within make.

.. table:: Run 059's ECO after the second repair

   =======================================  ==============================
   Session                                  Result
   =======================================  ==============================
   Route after the second repair            1 marker from the kept guides,
                                            1 from a fresh global route
                                            (119 minutes)
   Sizing sessions, fast setup              -0.493 ns (total -0.98 ns)
   Last route                               1 marker from the kept guides,
                                            20 from a fresh global route
                                            (68 minutes)
   Diode session                            570 diodes on 232 nets in its
                                            first round, route with 11
                                            markers, so the block without
                                            them was kept
   Touch sessions, fast setup               -1.044 ns (total -39.08 ns)
   Touched route                            11 markers; 248 nets over an
                                            antenna ratio
   =======================================  ==============================

The one marker of the routes from the kept guides stood at the same
place every time, (1594.52, 486.98) um on met1, 1 um east of
``front.prefetch.store_high``'s east edge, between two nets that differ
from route to route (``abort_sync.target_rst_n_tree_0_2_net`` and
``net6751``; the codeword queue's row 3 gate enable and ``net8350``). No
cell lies within 4 um of it: it is 1.1 um east and 1.2 um south of the
macro's south-east corner, where design review X19 found markers in
runs 032 and 033.
The fresh global route of the last route's fallback sent ``net5763``
along the macro's south-east edge, where the detailed router left it on
the macro's met2 and met3 obstructions and across VDD and VSS: 20
markers, of which 11 stayed through the diodes' route and the touched
route. Since the diodes' route ended with markers, the diode session
kept the block without its diodes, which had 20 markers itself, so the
final block has neither the diodes nor a clean route (design review
X48).

Sign-off of run 059
~~~~~~~~~~~~~~~~~~~

The sign-off command gives SIGNOFF FAIL (``runs/r059_signoff_excerpt.txt``,
worst paths in ``runs/r059_worst_paths.txt``):

- Setup fails in fast mode: -1.530 ns at ss from ``fab_alive_at_cmp`` to
  the codeword queue's ``room[1]``; 217 of 25,536 endpoints miss, by
  121.4 ns in all. The path's clocks arrive at 5.41 ns (launch) and 5.00
  ns (capture), so 12.3 ns of data path is the cause, not the skew of
  the ECO's second repair. Slow mode meets setup (+0.191 ns) and shift
  mode too (+4.81 ns); hold is met in every mode at every corner (worst
  +0.012 ns at ff).
- LVS fails: one short of VDD and VSS with ``net5763``, and three wires
  that touch ``front.prefetch.store_high``'s inner met2 at its south
  edge. Routing fails on the same net (19 rule markers and 2 shorts).
- Antenna fails: 232 nets break a rule (among them ``_00019_`` on met3
  at ``room[1]``'s input, ratio 1,439.65 against 400), as the block has
  no diode from the diode session.
- Clocks fail on port skew: clk_cmp 0.633 ns at ss in fast mode
  (``front.mask_fifo.head_low[15]_reg`` at 4.141 ns against a mean of
  4.775 ns; 3 of 95 port registers over 0.5 ns), although the fast touch
  session's port register step ran (design review X46). Slow mode
  passes the same skew against its 0.75 ns, and clk_fab reads 0.301 ns.
- 23 checks pass, DRC among them (KLayout with the kit's rules, the
  SRAMs as black boxes), and power (129.07 mW) and IR drop.
- Electrical stays open: 623 slew pins at ss (worst 3.468 ns at
  ``back.log.log0.macro/addr0[0]``), 17 at tt and 7 at ff, and 19, 12
  and 5 capacitance pins (worst ``front.decompressor.table_high.macro``'s
  ``dout0[0]``, 41.18 fF at ss).

Of the own checks on run 059's final layout and netlist, the views, the
views check in all three modes (954 port checks of each model), the
flow's slack per mode (equal to sign-off's), utilization (54.56% of the
core less the keep-out), the four-state X check, the scan flush (16
chains, 11,170 registers, 1,898 cycles) and the zero-delay rate switch
(shortest pulse 6.000 ns) pass. The clock-tree check fails routed
(clk_cmp 4.131 to 5.715 ns at ss, skew 1.584 ns; clock network slew
0.796 ns at ``clk_cmp_node_01/A``; clk_fab skew 0.738 ns) and at the tree
stage (clk_cmp skew 0.755 ns). The rate switch
with SDF delays, run beside the sign-off command, fails on duty-cycle
distortion alone, as in run 056: steady ``clk_pll`` pulses leave 5.953
ns low pulses at ``clk_cmp_out`` at ss and 5.961 ns at ff, against 6.0
ns, and the switch cuts no pulse (shortest shaped pulse 37.9 ns at ss).

The routed picture of run 059 is ``runs/r059_routed_small.png`` (the
tool's picture of its ``build/flow/6_final.odb``, made with
``flow/image.tcl`` as ``make routed-image`` makes it). The figures that
``--record`` wrote were not taken into ``runs/signoff.csv``, which keeps
run 056's: the record check holds later runs to them, and run 059 is
worse on every layout figure that fails here.

Run 060: a trial of the codeword queue's room and bank rows
-----------------------------------------------------------

Not on main. The paths that run 059 misses on both start in registers
whose load or whose late inputs the RTL can take off the path without a
change of behaviour:

- The codeword queue's ``room`` registers took the rows in use as the
  write lead plus the push count minus the read row, and compared that
  sum, so the add and the compare came after the push count and the
  clear, which arrive late through the stream parser's take (from
  ``fab_alive_at_cmp`` through the program FIFO's valid). The trial sums
  the rows in use for each of the four push counts from the registers
  alone, and the push count and the clear only select among the four
  compares.
- Each bank's row register selects one of 16 entries for all 16 bits of
  the bank's word (the path from ``bank_row`` to the group parser's
  ``hold_count``, -0.86 ns in run 059's second repair, passes 3.7 ns of
  buffer tree and wire before the select). The trial gives each four bits
  of a bank's word a copy of the bank's row of its own
  (``bank_row_copy``), loaded from the same next value, and the synthesis
  script keeps registers named ``*_copy`` from being merged (Yosys's proc
  first, then the keep attribute on their drivers). Synthesis gave 48 of
  the 64 copy bits a register of their own (none of the fourth slice's in
  banks 0 to 2; in bank 3 bits 59 to 62 have none); where the other 16 went was
  not traced.

The change is ``runs/r060_codeword_queue.diff`` (made by git diff in the
trial's clone). ``runs/r060_equiv.sh`` proves with Yosys (equiv_make,
equiv_simple and equiv_induct over two cycles, registers of the same name
paired, both row clock gates replaced by the same write enable) that the
trial's codeword queue equals that of f33927c at every output in every
cycle, and shows that a copy with one room bound changed fails. The
bench's twelve runs pass on the trial's RTL (``signoff run --only
design,bench``: 18 of 18 items).

Run 060 is ``make grt NUM_THREADS=4`` in a clone of f33927c with the
trial's two commits, every stage built from synthesis, and then ``make
signoff NUM_THREADS=4 SIGNOFF_RECORD=1`` on the same build folder.

.. table:: Run 060 against run 059 to the global route

   ======================================  ==================  ==================
   Stage                                   Run 059             Run 060
   ======================================  ==================  ==================
   Synthesis                               35,959 cells        35,931 cells
   Compare tree, latest register (place)   4.944 ns            5.325 ns
   Trunk inverters (clk_cmp)               5                   5
   Shift-mode hold cells, tree             29                  163
   Global route overflow                   359                 173
   Fast setup before the route's repair    -0.64 ns            -0.85 ns
   Fast setup after the route's repair     -0.45 ns            -0.09 ns
   Fast TNS after the route's repair       -1.25 ns            -0.30 ns
   Slow setup after the route's repair     -0.03 ns            +0.06 ns
   ======================================  ==================  ==================

The paths from ``fab_alive_at_cmp`` to ``room`` left the worst list. The
worst fast-mode paths after the global route's repair now run from the
read row (named ``count[0]`` after synthesis) to the bank row copies'
inputs, which carry three times the load of the bank rows' next value:

.. code-block:: text

   -0.089  front.codeword_queue.count[0]_reg/Q   front.codeword_queue.bank_row_copy[10]_reg/D
   -0.065  front.codeword_queue.count[0]_reg/Q   front.codeword_queue.bank_row_copy[25]_reg/D
   -0.028  dump_fifo.read_index[3]_reg/Q         m_axi_wdata[44]_reg/D

The compare tree ends 0.38 ns later than run 059's at the tree stage: its
trunk took a longer course (2,532 um against 2,303 um, five inverters in
both), which the placement decides (design review X42).

Its detailed route ended with no marker after 38 minutes at 4 threads
(run 059: 47 minutes at 8). After the ECO's first repair (sizing, then
hold) fast-mode setup read -0.578 ns with a total of -8.93 ns, against
run 059's -0.898 ns and -30.99 ns; the worst paths run from the read
row's ``distance`` register to the bank row copies:

.. code-block:: text

   -0.578  front.codeword_queue.distance[13]_reg/Q   front.codeword_queue.bank_row_copy[25]_reg/D
   -0.569  front.codeword_queue.distance[13]_reg/Q   front.codeword_queue.bank_row_copy[17]_reg/D

Run 060 was stopped in the ECO's first antenna round (4,235 diodes on
843 nets), so that run 059's last sessions and sign-off could have the
cores; its build folder keeps every stage to the ECO's hold sessions.

What was run and what was not
-----------------------------

Run 058 ran to the ECO's antenna rounds and no check beyond its stage
reports. The bench of aa90f6c passes (twelve runs), and the copy with a
carry of 0 fails it. No proof of equivalence between the two forms of the
hold count was run. Run 059 ran the whole sign-off command and
every own sign-off check on its final layout, the rate switch with SDF
delays beside the command rather than after it; its ECO sessions from
the route after the second repair on ran by hand at 14 threads, so a
rebuild at 8 threads will not repeat them exactly.
Run 060 ran to the ECO's first antenna round and was stopped there; its
figures are the flow's stage reports. Its
bench run and the proof of its codeword queue are the trial's own; no
proof covers the whole block of the trial against main's.
