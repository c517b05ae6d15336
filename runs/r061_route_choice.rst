Run 061: the codeword queue change laid out, and the ECO's route choice
========================================================================

Run 061 is the first layout of the RTL with the codeword queue change of
design review X47 (dcff255), with the ECO's route choice of X48 (cc95984).
The stages up to the detailed route are those of trial run 060 (65b44c4):
its inputs equal cc95984's, so its build folder was copied and make found
every stage to ``5_route`` up to date at ``NUM_THREADS=4``. The ECO stage
then ran in full with ``ECO_THREADS=10``, and the final files and sign-off
followed, as ``make signoff NUM_THREADS=4 ECO_THREADS=10 SIGNOFF_RECORD=1``.
The rate switch check with SDF delays ran beside the sign-off command.
Figures are at ss in fast mode unless stated.

The ECO
-------

Every route converged where run 059's had not. The antenna rounds put
4,235 diodes on 843 nets and 1,306 on 354, and both routes ended with no
marker. The route after the second repair took 18 minutes and the last
route 17, both from the kept guides with no marker, so no fallback ran.
The diode session put 447 diodes on 223 nets in three rounds, and each
round's route ended clean. Twelve of its diodes sat on clock nets and were
taken out again, which leaves one clock net over its ratio.

.. table:: Fast-mode setup in the flow's sessions, run 061 against run 059

   =======================================  ==================  ==================
   Session                                  Run 059             Run 061
   =======================================  ==================  ==================
   global route's repair                    -0.45 ns            -0.089 ns
   ECO, first repair (hold sessions)        -0.90 ns            -0.578 ns
   ECO, second repair (close sessions)      -1.11 ns            -0.217 ns
   ECO, size sessions                       n/a                 -0.235 ns
   ECO, touch sessions                      n/a                 -0.168 ns
   route markers after the second repair    1, fallback 1       0
   last route's markers                     1, fallback 20      0
   =======================================  ==================  ==================

The touched route, which routes the touch and wires sessions' changed nets
among the kept wires, ended with one marker after 24 passes::

   violation type: Short
       srcs: net:net6637 net:net9019
       bbox = (1596.3600, 486.9800) - (1596.5000, 487.1200) on Layer met1

This is X48's spot again, 1.8 um east of run 059's, in the corner where
the channel south of ``front.prefetch.store_high`` meets the one east of
it. The fill session therefore took the diodes' block, so run 061's final
block has none of the touch sessions' changes: no port register or capture
clock delay cell from them, no launch branch sizing, and none of the wires
session's buffers, load groups or SRAM output buffers.

Sign-off
--------

The sign-off command gives SIGNOFF FAIL with 25 checks passing
(``runs/r061_signoff_excerpt.txt``, worst paths in
``runs/r061_worst_paths.txt``). LVS, routing, DRC, power (129.01 mW) and IR
(0.394%) pass.

- Fast-mode setup misses by 0.191 ns, from
  ``front.codeword_queue.distance[13]`` to ``bank_row_copy[5]``, 15 of
  25,541 endpoints and 1.27 ns in all. The launch clock arrives at 6.18 ns
  behind ``clk_cmp_node_0011`` (a clkinv_16 with 0.76 ns of slew, no bigger
  size), the capture clock at 4.96 ns, so the path pays 1.22 ns of skew
  over 10.3 ns of data through 26 cells. Slow mode meets setup by 0.117 ns
  and shift mode by 4.79 ns. Hold is met in every mode and corner, the
  worst +0.048 ns at ff.
- Antenna fails on one net, ``clk_cmp_node_1110_net`` on met3 at
  ``clk_cmp_branch_277/A`` (ratio 571 against 400). The diode session puts
  no diode on a clock net, and the touched diodes session, which did not
  run, would not either.
- Clocks are open on port skew of clk_cmp in fast mode, 0.693 ns against
  0.5 ns, 6 of 95 port registers over. The worst, ``rate_ack_reg``, is
  late (5.817 ns against a mean of 5.124 ns). The port register step of
  X46 delays only early registers, and it ran in a touch session whose
  block was not kept.
- Electrical is open: 156 slew pins at ss (worst 1.744 ns at
  ``gain4179/A`` and the diode beside it), 3 at tt and 2 at ff, and 16 SRAM
  outputs over capacitance at ss (worst
  ``front.decompressor.table_low.macro/dout0[31]``, 36.2 fF against
  27.56 fF). The wires session had buffered those SRAM outputs, but its
  block was not kept.

Of the own checks, the views, the views check, the flow's slack,
utilization, the four-state X check and the zero-delay rate switch pass.
The clock-tree check fails as in every run since 027: clk_cmp reaches its
registers in 4.540 to 6.281 ns at ss (skew 1.741 ns) and clk_fab in 3.000
to 3.804 ns (0.804 ns). The scan flush fails
on chain 0 at position 51, ``front.codeword_queue.bank_row_copy[9]_reg``,
whose clock comes through a capture clock delay cell
(``capture_delay_7``) and whose scan input comes from
``front.codeword_queue.entry[309]``, a register behind a row clock gate.
The flush runs with zero cell delays, so a register whose clock passes
more cells than its neighbour's can take the neighbour's new bit in the
same step. That is the likely cause, since sign-off's shift-mode hold is
met with delays, but no timed flush was run to confirm it. The rate switch
with SDF delays, run beside the sign-off command, fails on duty-cycle
distortion alone, as in every run since 039: steady clk_pll pulses leave
a 5.994 ns high pulse at ``clk_cmp_out`` at ss and a 5.986 ns low pulse at
ff, and the switch cuts no pulse (shortest shaped pulse 37.9 ns at ss).

Run 061b: the markers session
-----------------------------

From c767ba2 a markers session follows a touched route that ends with
markers: the nets named at the markers lose their wires and are routed
again among the kept wires, and the touched block is replaced only where
that route ends clean. Run 061b ran it by hand on a copy of run 061's
build folder, then the touched diodes, fill, final and sign-off steps of
the recipe. The two nets (``net6637`` and ``net9019``) routed clean in five
passes, 6.4 minutes at 10 threads, so the final block kept the touch
sessions' changes.

The touched diodes session put 62 diodes on 22 nets and routed them clean.
Its second round found one net, a clock net, whose only diode was taken
out again, and the rounds stopped there without a route. The repair had
left that net in pieces, and sign-off found ``clk_cmp_node_1110_net`` open
in 31 pieces and ``clk_cmp_branch_277_net`` in 2 (routing, LVS and
parasitics fail). Hold then missed by 0.017 ns at ff on four scan inputs of
``back.dump.dump_line``, whose clock comes from that branch, and fast-mode
setup by 0.170 ns on six endpoints (SIGNOFF FAIL, 23 checks passing).
With the touch and wires sessions' changes kept, electrical fell to 52 slew
pins and 2 capacitance pins at ss, against run 061's 156 and 16, while port
skew of clk_cmp read 0.765 ns with ``rate_ack_reg`` late at 5.80 ns. From
b514d08 a round whose only diodes sat on clock nets still routes.

Run 061c: the layout
--------------------

Run 061c repeated run 061b's steps from run 061's touched route on a fresh
copy of run 061's build folder, with b514d08's diode rounds: the markers
session again routed the two nets clean, and the touched diodes session
routed its second and third rounds, each with only the clock net's diode,
which was taken out again. Its rounds ended with no marker and one net
over a ratio, that clock net. The ECO stage's hash was rewritten for
b514d08's script. Only the markers session and the diode rounds' condition
changed, and in run 061's diode session every round had diodes to route,
so a rebuild with ``make signoff NUM_THREADS=4 ECO_THREADS=10`` should run
the same sessions, but none was made.

The sign-off command gives SIGNOFF OPEN: every check that fails is held
open by a row of ``signoff/pending`` (``runs/r061c_signoff_excerpt.txt``,
worst paths in ``runs/r061c_worst_paths.txt``).

.. table:: Sign-off, run 061c against run 061

   ==========================  ===========================  ===========================
   Check                       Run 061                      Run 061c
   ==========================  ===========================  ===========================
   fast-mode setup at ss       -0.191 ns, 15 endpoints      -0.170 ns, 6 endpoints
   slow-mode setup at ss       +0.117 ns                    +0.105 ns
   hold, worst                 +0.048 ns at ff              +0.017 ns at ff
   port skew, clk_cmp, fast    0.693 ns, 6 registers over   0.737 ns, 1 register over
   slew pins at ss             156                          52
   capacitance pins at ss      16                           2
   antenna                     1 clock net                  1 clock net
   LVS, routing, DRC           clean                        clean
   ==========================  ===========================  ===========================

The fast-mode misses all run from ``front.codeword_queue.distance[13]``
to the bank row copies, launched behind ``clk_cmp_node_0011`` as in run
061. The one port register over the skew limit is ``rate_ack_reg``, late
at 5.80 ns against a mean of 5.063 ns. The worst slew pin is
``fab_test_mux.gate1/B`` (0.962 ns), and the two capacitance pins are
``front.prefetch.store_low.macro/dout1[9]`` and ``dout1[17]`` (32.8 and
29.8 fF against 27.56 fF). The clock net over its antenna ratio is
``clk_cmp_node_1110_net`` at ``clk_cmp_branch_185/A`` (551 against 400).

Of the own checks on run 061c, the views, the views check, the flow's
slack, utilization (54.70% by the own count), the four-state X check and
the zero-delay rate switch pass. The clock-tree check fails (clk_cmp 4.489
to 6.277 ns at ss, skew 1.788 ns), and the scan flush breaks chain 0 at
position 51 at the same bank row copy as in run 061. The rate switch with
SDF delays fails on duty-cycle distortion alone: a 5.992 ns high pulse at
``clk_cmp_out`` at ss and a 5.989 ns low pulse at ff, with no pulse cut.

Trial: an obstruction at the corner
-----------------------------------

Run 059's routes from the kept guides had each ended with one met1 short
at (1594.52, 486.98) um, 1 um outside ``front.prefetch.store_high``'s
south-east corner. The DEF of its route after the second repair shows some
fifteen nets turning there on met1 and met2, from the channel under the
macro's south edge into the channel along its east edge. A trial ran run
059's last route again from its size sessions' block, at 4 threads, with a
met1 obstruction over (1593.52, 485.02) to (1596.52, 488.02) um. It ended
with 3 markers after 24 passes, one of them on met2 at the same spot and
two on met1 within 7 um of it, and its fallback from a fresh global route
with 20, so cc95984's choice kept the 3. The obstruction moves the short
rather than removing it, and it is not used.

What was not done
-----------------

The stage hashes to the detailed route are run 060's at 4 threads, and the
ECO's at 10, so a rebuild with ``make signoff NUM_THREADS=4 ECO_THREADS=10``
repeats run 061, while the default of 8 threads gives another layout.
