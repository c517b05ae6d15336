Run 012: global routing after the clock tree, and floorplan trials
==================================================================

Global route of run 011 after the clock tree
--------------------------------------------

Run 011's placement and clock tree (8 threads, rebuilt with the same
results) were routed globally by ``flow/route.tcl`` with adjustments of 0.2,
0.2, 0.1 and 0.1 on met1 to met4 and the clock nets on met3 and met4:

.. table:: Global route overflow after the clock tree (run 012)

   ==========================  ==========  ========  ============  ==========
   Clock net layers            Iterations  Overflow  Wirelength    Runtime
   ==========================  ==========  ========  ============  ==========
   met3-met4                   30          42,554    9,693,189 um  45 min
   met3-met4                   15          31,982    8,395,864 um  9 min
   met1-met4                   15          30,956    8,407,567 um  9 min
   ==========================  ==========  ========  ============  ==========

The extra 15 iterations made the overflow worse and took five times as long,
so ``flow/route.tcl`` now runs 15. Letting the clock nets use met1 and met2
changed little, so they stay on met3 and met4. In the 30-iteration route
met1 carried 16,787 of the overflow, met2 15,082, met3 7,355 and met4 3,330.

Where the overflow lies
-----------------------

In the placed block's route of run 011, 13,456 of 22,526 overflow units (as
the router's congestion report lists them) lay in global-routing cells of no
capacity over the SRAMs: wires pushed across macros when the bands around
them were full. Of the rest, most was east-west demand in the band between
the prefetch pair and the log row (about 900 nets cross any vertical cut of
it) and in the decompressor area above ``table_high``, where the cells stand
at 45 to 67% per 100 um bin. The south-west and south-centre of the core
hold almost no cells.

Floorplan and density trials
----------------------------

Each trial placed the block from synthesis (4 threads) and routed it
globally with 15 iterations and no clock tree. ``prefetch_drop`` lowers the
prefetch pair from the centre between the table row and the log row;
"decompressor west" gave the decompressor guide a second box along the south
edge between the keep-out and the mask tables and widened its first box to
the keep-out.

.. table:: Placed-block global route, trials (run 012)

   =====  ==============  =======  ===================  ========  ==============  ==============
   Trial  prefetch_drop   Density  Decompressor west    Overflow  clk_fab (ns)    clk_pll (ns)
   =====  ==============  =======  ===================  ========  ==============  ==============
   v0     0               0.50     no                   24,105    +0.02           -0.91
   v3     0               0.50     yes                  81,143    -0.52           -0.58
   v2     60              0.50     yes                  40,729    +0.07           -1.23
   v1     110             0.50     yes                  50,646    -0.70           -1.65
   v6     30              0.50     no                   16,509    -0.81           -0.70
   v4     60              0.50     no                   19,838    -1.24           -2.32
   v5     100             0.50     no                   22,840    -0.13           -1.60
   v9     30              0.45     no                   18,091    -0.94           -0.49
   v7     30              0.40     no                   15,590    -1.37           -2.56
   v8     30              0.35     no                   12,549    -2.40           -2.44
   =====  ==============  =======  ===================  ========  ==============  ==============

Slack is the fast mode at placement (ss, 5% OCV, ideal clocks). The wider
decompressor guide let the placer pull decompressor cells down beside the
mask tables, where the overflow rose from about 1,900 to over 11,000 units,
so it was dropped. Lowering the pair widens the band that carries the
east-west wires; 30 um did best. Lower density spreads the cells and cuts
overflow, but costs setup. The flow now lowers the pair by 30 um and places
at 0.45, the best setup of the trials at the pair's new height; no trial came
near zero overflow, so the floorplan itself (macros walling the logic into
bands, an empty south-west) stays the open cause.

Setup after the clock tree
--------------------------

A setup repair of run 011's clock tree database on its legal placement took
the fetch line increment from -1.72 ns to -0.01 ns, and -0.24 ns once
legalised again (largest move 34.8 um). In the clock tree stage the
legaliser had moved repaired cells up to 126.9 um after hold repair. The
clock tree and global route stages now repair setup once more on the legal
placement.
