Run 007: first clock tree and global route trial
================================================

``flow/cts.tcl`` was run on a copy of a placed database made by the same flow
on an earlier RTL than that of run 005
(4 threads). The first session places the clock input buffers, the clock
switch and the four test muxes beside the clock pins at the south-west and
clk_fab's test mux beside its pin at the north-west. It then places a trunk
of clkbuf_16 cells for clk_cmp (a root at the entry, one centre buffer, four
quadrant buffers and 16 taps, with repeaters on branches over 1,500 um), and
the tree builder works only below the taps. The second session reads the SDC
with ``::clock_tree_built`` set and repairs setup at ss and hold at ff.
Global routing was tried in scratch sessions on the result. ``flow/route.tcl``
and the detailed route have not run.

.. table:: Latest clock arrival at register clock pins, ss with 5% derate (ns)

   ==============  ======  =====  =======  =====  ======  ===========
   Clock           Sinks   Min    Median   Max    Spread  Limit
   ==============  ======  =====  =======  =====  ======  ===========
   clk_cmp         7,072   4.57   5.50     6.65   2.08    3.5 / 0.6
   clk_fab         3,600   3.45   4.03     4.16   0.71    3.5 / 0.6
   scan_clk        10,699  2.23   4.69     6.14   3.90    n/a
   ==============  ======  =====  =======  =====  ======  ===========

The clk_cmp_out port was reached at 4.86 ns. The stock tree from the switch
output gave 6.3 to 9.0 ns for clk_cmp. At ss each clkbuf_16 stage costs 0.35
to 0.65 ns, the path from the pin through the switch and the test mux takes
0.70 to 1.06 ns against the 0.75 ns budgeted, and a clock gate with its gated
tree takes 1.8 to 2.3 ns against the 1.0 ns budgeted for the local trees.
With this floorplan the insertion delay of clk_cmp is estimated to have a
floor near 4.5 ns, so the budget of the design review's R8 must be revisited
(a shorter path from the clock entry, fewer levels below the gates, or
gates at the taps).

After repair the worst setup slack was -6.36 ns in the fast mode and -9.35 ns
in the slow mode, and hold -3.37 ns at ss. The slow-mode figure is a path from
``scan_in[3]`` to ``clock_switch.ack_sync.d_reg/SCD``, launched by clk_cmp and
captured by clk_pll once clk_cmp exists, which repair cannot fix; it points
to a gap in the constraints of the scan inputs towards the switch flops.

.. table:: Global route overflow (scratch sessions)

   ================================  ==========  ===============
   Layer adjustments, met1 to met4   Iterations  Total overflow
   ================================  ==========  ===============
   0.3 / 0.2 / 0.1 / 0.1             2           53,207
   0.3 / 0.2 / 0.1 / 0.1             15          42,748
   0.15 / 0.1 / 0 / 0                34          stopped, still overflowing
   ================================  ==========  ===============

Average use was about 41%, so the congestion is local: over and around the
prefetch macro ``store_high`` and the lower west corner of ``log0``, where
the prefetch row stands between the parser and the compare logic, and less
so in the north-west fetch area. This calls for a floorplan change (wider
channels or a different prefetch position), not for routing settings. The
stage was stopped there, and detailed routing was not started.
