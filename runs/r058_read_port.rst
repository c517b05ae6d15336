Runs 058 and 059: the read-port mend and the hold count
========================================================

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
been stopped. It was running at the commit of this record.

What was run and what was not
-----------------------------

Run 058 ran to the ECO's antenna rounds and no check beyond its stage
reports. The bench of aa90f6c passes (twelve runs), and the copy with a
carry of 0 fails it. No proof of equivalence between the two forms of the
hold count was run. Run 059 had not reached the global route at this
record's commit.
