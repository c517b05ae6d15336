Run 008: spread placement against routing overflow
==================================================

A global route of the run 005 placement (met1 to met4, adjustments 0.45,
0.35, 0.1 and 0.1, 10 iterations, no clock tree) overflowed by 73,300 with
45.7% average use. The overflow sat in the band between the prefetch row and
the log row and east of ``store_high``, where the placer had packed cells to
its target density of 0.6 while each guide was only a fifth full.

This run lowered the target density to 0.4, turned on routability-driven
placement, widened the dump and log guides and extended the fabric guide down
to the keep-out. The placer reported no gain from its own inflation::

   [INFO GPL-0056] Minimum observed routing congestion: 1.4435
   [INFO GPL-1012] Total routability artificial inflation: 5507.73 (+1.15%)

.. table:: Before and after (fast mode, ss, 5% OCV, ideal clocks)

   ======================  =========  =========
   Figure                  Run 005    Run 008
   ======================  =========  =========
   clk_pll worst slack     -0.04 ns   -0.87 ns
   clk_fab worst slack     +0.07 ns   +0.04 ns
   Global route overflow   73,300     62,143
   Total wire length       7.47 m     7.97 m
   ======================  =========  =========

The worst path is the mask update loop
(``front.codeword_queue.bank_row[13]`` to ``front.decompressor.hold_length[13]``),
which lost 0.8 ns to the wider spread. The overflow stayed in the same band,
now carried by the parser's select nets, each 30 to 50 pins spread over about
a millimetre of the 140 um tall parser band. Run 009 synthesized the netlist
again without ``and2_0`` and ``o21ai_0``, whose abutment breaks npc.2 in the
layout DRC of a placed copy (26 markers), at the same area (388,092 um2); with
the fabric guide extended the dump FIFO's read multiplexer then lost 1.5 ns
(clk_fab -1.52 ns, ``dump_fifo.read_index[1]`` to ``m_axi_wdata[105]``), so
the extension was taken back in run 010.
