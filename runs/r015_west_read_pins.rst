Run 015: the AXI read channel on the west edge
==============================================

Trial at global route
---------------------

Run 014's congestion report after the clock tree put 1,775 overflow units
in the 250 um square under the AXI pin field (about 420 pins in 490 um at
the west end of the north edge) and most of the rest in the band between
the prefetch row and ``log0``, where the fetch unit's wires run. A worktree
of commit d1a72c7 with the read channel's 133 pins (``m_axi_r*``) on the
upper half of the west edge, from 100 um above the die's middle to the
core's top, and scan chains 12 to 15 just below the middle, was placed with
``make place NUM_THREADS=4`` and routed globally as in run 014's trials:

.. table:: Global route of the placed block (runs 014 and 015 trials)

   ==============================  ========  ============  =========  =========  ==========
   Pins                            Overflow  Wirelength    clk_pll    clk_fab    TNS fast
   ==============================  ========  ============  =========  =========  ==========
   all AXI pins north (run 014)    6,518     6,367,872 um  -0.26      +0.08      -0.26
   read channel west (run 015)     259       5,759,043 um  -1.04      -1.12      -43.10
   ==============================  ========  ============  =========  =========  ==========

The fetch unit and the FIFO storage then spread down the west side of the
core beside ``store_low`` instead of packing under the pin field. Placed
timing is worse by about 1 ns, but the overflow falls by a factor of 25, so
the read channel moved to the west edge (commit 4144ce8; the floorplan check
holds it there and fails on run 014's placement).

The run through global route
----------------------------

``make signoff NUM_THREADS=8`` in a clean clone of commit 4144ce8 (router
bounded at passes 0 to 2, no antenna repair, no repair at global route):

.. table:: Run 015 before detailed routing (ss unless named)

   ==========================  ===============================  ===============================
   Figure                      After the tree, placement        Global route estimate
                               estimate
   ==========================  ===============================  ===============================
   fast setup                  clk_cmp -0.36, clk_fab -0.08,    clk_cmp -3.86, clk_fab -0.47,
                               TNS -10.08 ns                    TNS -2,834.5 ns
   slow setup                  clk_pll -8.78 ns                 clk_pll -8.77 ns
   hold, ss                    slow clk_pll -2.11 ns            clk_cmp -0.75, slow clk_pll
                                                                -2.11, TNS about -25 ns a mode
   clk_cmp latest arrival      5.23 ns, spread 2.08 ns          6.28 ns
   global route overflow       n/a                              1,458 (met1 155, met2 331,
                                                                met3 693, met4 279)
   stage times                 tree 22 s, repair 1,338 s        global route 382 s
   ==========================  ===============================  ===============================

Global route overflow after the clock tree is 1,458 against 13,753 in run
014 and 23,917 in run 013, and the route took 6 minutes instead of 10 to 15.
The worst fast path with the route estimate runs from the program FIFO's
head stage to the codeword queue entries (-3.86 ns). 214 of the 762 overflow
units in the congestion report lie in the square beside the new read pins
(x 250 to 500 um, y 750 to 1,000 um).

The slow mode's -8.78 ns is a scan path, not a functional one. With this
placement chain 6 starts on ``clock_switch.grant_echo_reg``, a falling-edge
register of the clock switch on clk_pll, so ``scan_in[6]``, whose delay the
slow mode gives on the compare clock (clk_osc there), reaches a clk_pll
register's scan input, a crossing that the slow constraints do not bound.
The clock tree stage's setup repair (22 minutes in all) reported that
endpoint as its worst, at -9.52 ns, through all its iterations; no sizing
or buffering can mend it. The
stitch rule of run 014 orders only the switch's rising-edge registers by
clock; its falling-edge registers still follow placement. This is listed
as open.

Detailed route, GDS and sign-off
--------------------------------

The router's three passes left 94,799, 65,823 and 64,573 markers (13, 12
and 11 minutes; run 014: 160,961, 144,409 and 140,068 in 17 to 20 minutes
each), and the route stage took 2,401 s. The final stage took 43 s and the
stream-out 7 s; the whole ``make signoff`` took 6,812 s, the sign-off
command 1,490 s. ``doc/images/routed.png`` is this layout. The sign-off
lines stand in ``r015_signoff_excerpt.txt``.

.. table:: Sign-off of runs 013, 014 and 015

   =====================  ======================  ======================  ======================
   Check                  Run 013                 Run 014                 Run 015
   =====================  ======================  ======================  ======================
   checks passed          21                      22                      22
   fast setup, ss         -6.92 ns                -21.53 ns               -6.62 ns, TNS -7,844
   fast setup, tt         n/a                     -8.11 ns                met but for scan_in[6]
                                                                          (-0.94 ns)
   slow setup, ss         -4.92 ns (port)         n/a                     -12.72 ns (scan_in[6])
   hold, ss               -0.37 ns                -1.89 ns                -1.16 ns (790
                                                                          endpoints)
   router markers         143,947                 140,068                 64,573
   sign-off routing       n/a                     n/a                     31,501 violations
   layout DRC             19 of 22 items fail     25,370 errors           12,702 errors
   antenna nets           1,546                   1,096                   1,083
   LVS shorts             435                     824                     1,050
   wires into SRAM met1   37,214                  18,405                  9
   clock pin slew, tt     467 ps                  278 ps                  278 ps
   power                  116.41 mW               109.85 mW               110.43 mW
   =====================  ======================  ======================  ======================

Passed: design, size, structure, bench, equivalence, crossings, placement,
grid, coverage, parasitics, corners, power, gate simulation, macros,
constraints, exceptions, sdc, ir, rtl and mutants. Failed: slack, clocks,
electrical, routing, antenna, drc, lvs and record (no ``runs/signoff.csv``).
The wires that touched the SRAMs' inner met1 fell from tens of thousands to
9 once the route was no longer pushed across the macros. LVS shorts rose
from 435 to 1,050; the routing check counts 13,059 met1 and 3,152 met2
short markers that the three passes left.

With the route estimate the worst fast path was -3.86 ns; extracted it is
-6.62 ns at ss, on the same path (program FIFO head stage to the codeword
queue's entries), and at tt the functional paths of the fast mode are met.
The slow and shift modes' worst setup is ``scan_in[6]`` into
``clock_switch.grant_echo_reg``, which the stitch order put first in chain 6
(see above). Hold misses at ss are the dump synchronizer and FIFO scan
inputs (-1.16 ns) and the output hold of ``scan_out[6]`` in shift
(-1.41 ns), and no hold repair ran after the clock tree stage.

Own checks on the final layout and netlist: views, utilization 52.59%
(51.56% without taps), the four-state X check, the scan flush (16 chains,
10,716 registers, 1,808 cycles) and the rate switch (shortest clk_cmp pulse
6.000 ns) pass. The clock-tree check fails: with extracted parasitics
clk_cmp reaches its registers in 3.01 to 5.78 ns at ss (skew 2.78 ns) and
clk_fab in 2.72 to 5.21 ns (2.48 ns).

IR drop with feed points at the die edges
-----------------------------------------

The sign-off configuration of run 015 gave no feed points, so the ir check
fed each supply over its block pins, which are the whole met5 straps, and
found 0.05% (0.91 mV). With the feed points that the integration notes
give, both ends of every met5 strap at the west and east die edges (now in
the sign-off configuration), ``signoff run --only power,ir`` on run 015's
layout found 0.323% on VDD (5.81 mV) and 0.322% on VSS, worst under
``store_low``, against 3%.

Record of the figures
---------------------

The record check failed in runs 013 to 015 for want of ``runs/signoff.csv``.
``signoff run signoff/loggerhead_erc.toml --record -j 8`` on run 015's layout,
with the configuration of commit 98bde9e (the feed points added), took
about 25 minutes, gave the same results as run 015's own sign-off run (22
checks pass; slack, clocks, electrical, routing, antenna, drc and lvs fail)
and wrote ``runs/signoff.csv`` (setup -12.72 ns, the worst of all modes, hold -1.41 ns,
power 110.43 mW, wirelength 4,948,144 um). The sign-off rows of
``signoff/pending`` now carry the block's name as their key, which the
command needs to hold a failing check open; ``signoff run --only antenna``
then reported the antenna check as OPEN.
