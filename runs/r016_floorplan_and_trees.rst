Run 016: north AXI field, budgeted clock trees, repair by mode
==============================================================

Floorplan and placement trials
------------------------------

Run 015 had put the AXI read channel on the west edge, which the
requirements do not allow, and its picture showed the logic packed into the
west column with the east third of the core empty. In run 016 every AXI pin
is back in a 1,140 um field at the west end of the north edge, the log row
lies 200 um below that edge, and the prefetch pair sits west of the mask
tables, 300 um below the log row. Each SRAM has a 10 um halo and a met1 and
met2 blockage over its outline, the met4 straps are twice as far apart, and
nets of more than 200 pins get a buffer tree by location before the
electrical repair. ``repair_design`` with gain buffering had turned
``program_fifo.head_stage.head_first[0]`` (405 pins) into a chain of twelve
buf_12 stages, 8.7 ns long, which was the start of run 015's worst path.

Each trial was placed with ``make place`` in a worktree (4 or 8 threads)
and routed globally from the placed database with the layer adjustments
named below (``A``: 0.2, 0.2, 0.1, 0.1 on met1 to met4, the stock setting of
runs 013 to 015; ``B``: 0.45, 0.35, 0.1, 0.1; ``C``: 0.6, 0.45, 0.2, 0.15).

.. table:: Global route of the placed block and placed timing (fast, ss, ideal clocks)

   =======  ====================  ===========  ===========  ===========  =========  =========
   Density  Fanout trees from     Overflow A   Overflow B   Overflow C   clk_pll    clk_fab
   =======  ====================  ===========  ===========  ===========  =========  =========
   0.45     1,000 pins            2,389        not run      59,194       -0.38      +0.03
   0.35     1,000 pins            not run      12,225       not run      -0.61      -0.28
   0.30     200 pins              not run      81           1,781        -0.25      +0.31
   0.25     200 pins              not run      110          not run      -0.68      -0.19
   =======  ====================  ===========  ===========  ===========  =========  =========

Run 015 overflowed by only 1,458 at setting A after the tree, while the
detailed router's first pass left 94,799 markers, so setting A overstates
the room that the router has. Setting B is used from run 016 on, with a
density of 0.30. After the tree of the 0.30 trial, global route at B
overflowed by 370, 215 of it on met3, mostly west of the mask tables where
the decompressor's wires reach their west faces (x 1,500 to 1,750 um,
y 250 to 500 um). The pair of global-route overflow and first-pass markers
for setting B is recorded from run 016's own route below.

At 0.30 the placer puts the fetch unit and the dump logic under the AXI
field, the program FIFO in the band between the prefetch pair and the log
row, the codeword queue below the prefetch pair and the compare array east
between the log row and the mask tables (``doc/images/units.png``, drawn by
``scripts/unit_picture.py`` from run 016's placed database).

Clock tree trials
-----------------

The trees were built by ``flow/cts.tcl`` on the placed databases of the
trials above and timed with the placement estimate at ss with the 5% derate
(fast mode, latest rising arrival at the register clock pins):

.. table:: Clock arrival at the registers (ns, ss, placement estimate)

   ==  ===================================================  =======  ===========  ===========
   #   Arrangement                                          Density  clk_cmp      clk_fab
   ==  ===================================================  =======  ===========  ===========
   1   clkbuf_16 trunk and binary tree (4 levels), gate     0.45     4.77 - 7.33  3.04 - 6.70
       driving its leaves, clkbuf_4 matching buffer
   2   clkinv_16 trunk and tree (3 levels), one clkinv_16   0.45     4.18 - 5.45  2.65 - 4.56
       after each gate and matching buffer
   3   as 2, tree of 5 levels (clk_cmp) and 4 (clk_fab)     0.45     3.96 - 5.20  2.60 - 4.57
   4   as 3, gate driving clkinv_16 branches of 8 leaves,   0.45     3.92 - 6.40  2.60 - 5.44
       clkinv_8 leaves
   5   as 4 with clkbuf_16 branches, clkbuf_8 leaves        0.45     4.09 - 6.01  2.86 - 4.52
   6   as 5, one branch for each gate                       0.45     4.25 - 5.84  3.10 - 4.00
   7   as 5, one clkbuf_16 beside each gate driving its     0.45     4.29 - 5.18  3.08 - 3.84
       branches (kept)
   7   the same                                             0.30     4.31 - 6.03  2.86 - 4.01
   8   as 7 with a further level of 4 branches              0.30     4.48 - 6.17  3.07 - 4.15
   ==  ===================================================  =======  ===========  ===========

The entry from the ``clk_pll`` port to the test mux output takes 0.88 ns
(port buffer 0.24 ns, two NAND2 pairs 0.64 ns) against its 0.75 ns budget,
and run 015's 2.5 to 3.3 ns. The trunk takes 0.18 to 0.25 ns a clkinv_16
stage and each tree level 0.2 to 0.38 ns, so about 2.9 ns are spent before
the first gate. The spread at 0.30 comes from the buffer after a gate whose
registers lie up to 1 mm apart (``codeword_queue.storage[6]``, 0.77 pF,
0.95 ns). Arrangement 7 is kept. Neither the 3.5 ns insertion limit nor the
0.6 ns skew limit is met.

Repair by mode
--------------

With every mode loaded in one session, ``at_mean_arrival`` found no
reference register and the port budgets fell back to the ideal clock edge.
A mode alone in its session, with its constraints read again once the tree
has parasitics, counts them from the mean clock arrival: the minimum path
from ``unload_data[11]`` then had +0.11 ns of hold at ss against -3.74 ns
with the constraints read before the parasitics. The tree stage now runs
the electrical repair, then setup and hold repair in fast, slow and shift in
turn, each in its own session, and reports each mode's timing in a session
of its own. On the 0.30 trial this gave, with the placement estimate:

.. table:: After the tree and the repairs (0.30 trial, ss unless named)

   =====  ==========================  ==================================================
   Mode   Setup                       Worst
   =====  ==========================  ==================================================
   fast   clk_cmp -0.02, clk_fab      ``scan_in[0]`` to ``clock_switch.grant_echo_reg``
          +0.02, clk_pll -4.20        SCD, -4.20
   slow   clk_pll -14.40              the same link
   shift  scan_clk -1.47              scan links
   =====  ==========================  ==================================================

Hold at ff in fast mode was -1.05 ns on a scan link through the switch. The
remaining misses are the switch's scan links, which the stitch of the same
run changes (the switch's registers form a fixed segment inside the compare
chain nearest the clock pins).
