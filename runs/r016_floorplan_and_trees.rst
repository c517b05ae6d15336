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

The run to sign-off
-------------------

``make signoff NUM_THREADS=8 SIGNOFF_RECORD=1`` ran in a clean clone of
commit 3f41628 through global route. Its stages up to global route were then
taken over by content hash into a second clone of the same flow files, in
which the detailed route, the final stages and sign-off ran (commit 90f7f4a;
the flow files equal those of 3f41628 but for the two changes below). The
stage times at 8 threads were 24 s for synthesis, 3 s for the floorplan,
46 s for global placement, 153 s for repair and detailed placement, 23 s for
the trees, 430 s for the electrical repair, the three modes' repairs and
the final legalisation, 264 s for global route and 1,081 s for detailed route.

.. table:: Run 016 through routing (ss, fast mode unless named)

   ==============================  =============================================
   Figure                          Value
   ==============================  =============================================
   Placed timing, ideal clocks     clk_pll +0.06 ns, clk_fab +0.31 ns
   After the tree and repairs      fast -0.01 ns (clock-gate enable), slow and
                                   shift met, hold met at ss and ff, placement
                                   estimate, each mode in its own session
   All modes rechecked             fast clk_fab -0.88 ns after the slow and
                                   shift sessions (the shift session added 52
                                   hold buffers)
   Global route after the tree     484 overflow (215 on met3)
   Detailed route                  31,449, 12,143, 10,728, 1,677, 240, 65, 6,
                                   3, 3, 0 markers after passes 0 to 9
   Antennas after routing          781 nets, 990 pins
   ==============================  =============================================

Setting B's 484 overflow came with 31,449 markers after the first pass, where
run 015's 1,458 at setting A came with 94,799, and the route converged.

Antenna repair after detailed routing inserted 2,364 diodes and 104 jumpers,
and the legaliser run after it moved enough cells that the second route
started at 89,267 markers and had 45,045, 35,851, 15,896 and 8,922 after the
next four passes, 55 minutes in all. The run was stopped, and the flow now
routes once without antenna repair (a repair at global route, before the
first detailed route, is the next attempt). A repair without the legaliser
stopped on a pin without an access point (DRT-1231).

The ECO stage first stopped on non-orthogonal wires (DRT-1010): extraction in
the same session changes the block's wires, so the parasitics now come from a
session of their own. Read that way, the fast mode showed setup -1.84 ns and
hold TNS -33.5 ns, and its round changed 2,867 cells (147 slew buffers, 605
hold buffers, 751 resized). The incremental route then stopped once on a
reset pin without an access point, ran again after that net's wires were
removed, and still had 15,534 markers after five passes, most of them met1
shorts beside resized cells. The ECO's repairs are off, and the routed
database goes to sign-off unchanged.

Sign-off
--------

``signoff run`` on run 016's layout (all modes, ss, tt and ff):

.. table:: Sign-off, runs 015 and 016

   ======================  ==================================  ==================================
   Check                   Run 015                             Run 016
   ======================  ==================================  ==================================
   slack, setup at ss      fast -6.62 ns (TNS -7,844), slow    fast -2.23 ns (TNS -201.7), slow
                           -12.72 ns                           -2.06 ns, shift +4.80 ns
   slack, hold             -1.16 ns at ss, -1.41 ns shift      -0.29 ns at ss, -0.22 ns at ff
   clocks                  278 ps at tt on 7,332 pins, port    169 ps on 258 pins, port skew
                           skew 1.31 / 1.17 ns                 0.72 / 0.89 ns
   electrical, ss          10,805 slew, 107 capacitance        2,645 slew, 37 capacitance
   routing                 31,501 violations                   clean
   drc                     12,702 errors                       clean
   lvs                     1,050 shorts, 9 SRAM-edge faults    clean
   antenna                 1,083 nets                          781 nets
   power, tt               110.4 mW                            108.7 mW
   ir                      0.323%                              0.356%
   ======================  ==================================  ==================================

The flow's own figures on the same database, one mode a session with
sign-off's parasitics (``make flow-slack``), stand beside sign-off's in
``runs/r016_signoff_excerpt.txt``.

The worst setup paths at ss end on clock-gate enables: the gates sit at the
taps, about 1.3 ns ahead of their registers, so a gate's enable has 1.3 ns
less than a register's data. The hold misses are scan links between program
FIFO slots whose clocks come from different gates.

Own checks on the final layout
------------------------------

.. table:: Own checks of run 016 (``make signoff``)

   =====================  ======  ===================================================
   Check                  Result  Figure
   =====================  ======  ===================================================
   views                  pass    LEF, GDS, netlist, SPEF and Liberty by mode and corner
   views-check            fail    955 of 956 port checks in their windows; ``ctl_start``
                                  setup in shift 1.01 ns below sign-off's
   flow-slack             pass    equal to sign-off's within 10 ps in every mode
   clock-tree-placed      fail    clk_cmp 4.43 to 6.10 ns at ss, tree stage estimate
   clock-tree             fail    clk_cmp 4.62 to 6.90 ns, skew 2.28 ns at ss, routed
   utilization            pass    53.05% of the core less the keep-out
   xcheck                 pass    no control output unknown after reset
   scan-flush             pass    16 chains, 10,716 registers, one bit a register
   rate-switch            pass    6.000 ns, zero-delay cells
   =====================  ======  ===================================================

The run's summary marked the command's SIGNOFF OPEN as a failure, since the
verdict line now carries the block's name after the verdict; the summary
reads the verdict's first words from the next run on.

``signoff run --release`` on the same layout, with the same configuration,
gave SIGNOFF FAIL: 26 checks pass, and antenna, slack, clocks and electrical
fail, since the release bars hold every open item as a failure.

Trials after the run
--------------------

Two trials on run 016's databases looked for the next route of the antenna
and hold repairs; neither reached a clean route, and the flow keeps both
off.

Antenna repair at global route (``repair_antennas`` with five iterations
and a ratio margin of 30 after the global route of run 016's tree database)
found 1,404 nets, then 1,015, inserted 2,947 diodes and stopped after
27 minutes with ``GRT-0232`` (routing congestion too high) in its
incremental reroute.

A hold-only ECO round in fast mode (``repair_timing -hold`` alone on the
routed database) inserted 4 hold buffers, but the buffers on wide nets moved
1,209 load pins to new nets. With those cells free to move in the legaliser
the incremental route stuck at 2,333 markers; with only new and resized
cells free (the ECO script now works that way) it fell from 7,032 to 2,193
markers in six passes and then stayed there for 18 more, met1 shorts and
spacing on nets that the round had not touched.
