Run 005: placement guided by the data flow
==========================================

With only wirelength to follow, the global placer packed every standard cell
into a band across the north-west and the centre at a density of 0.60. The
mask tables at the south-east and the east unload pins were left far from the
decompressor and the compare array, and the worst paths ran across that
distance::

   fast clk_pll -2.66  back.compare.seen_q[14] -> front.decompressor.run_carry[0]
   fast clk_fab -0.82  program_fifo.write_toggle[3] -> fetch.burst_plan[0]

The global placement stage now places each unit's cells inside a guide box
beside the macro or pin field that it talks to: the compare array and the
prefetch read side east of the prefetch pair, the decompressor above the
mask tables, the stream parser and the program FIFO's head stage over the
prefetch write port, the dump reader and the dump FIFO's clk_cmp side at the
west end of the log band, and the fetch unit, the FIFO storage and the dump
writer in the north-west. Only registers and kit cells keep their module
names after flat synthesis, so every other cell joins the guide of its
nearest named cell through nets of 16 pins or fewer. The guides act only in
global placement; they are removed before scan stitching and legalization,
so repair buffers and the legalizer are unconstrained. A first attempt in
thin bands split the prefetch control over the macro and made the fast mode
worse (-6.75 ns), and moving the program FIFO storage into the parser's
guide filled that guide to 62% and lost 0.4 ns, so both were dropped.

In parallel the RTL was changed where the paths were logic rather than wire:
the compare array decides its stream steps from registers, the mask FIFO
has a middle entry, the codeword queue keeps its head opcodes in registers,
and the decompressor and prefetch select among precomputed sums.

.. table:: Placed timing at ss, 5% OCV, ideal clocks (ns)

   ====================  ========  =========  =========  ========
   Figure                Start     Guides     Final      Target
   ====================  ========  =========  =========  ========
   fast, clk_pll         -2.66     -0.95      -0.04      -0.6
   fast, clk_fab         -0.82     +0.16      +0.07      -0.5
   fast, TNS             -251.3    -13.8      -0.07      n/a
   slow, worst           -0.82     +0.16      +0.07      -0.6
   shift, scan_clk       +2.49     +2.22      +2.53      -2.5
   hold, worst           +0.33     +0.32      +0.31      0
   utilization, placed   50%       50%        51%        n/a
   ====================  ========  =========  =========  ========

The "final" column is ``make place image NUM_THREADS=8`` on commit 73e3ad8,
whose RTL is that of 4034b1f (35,931 cells at synthesis, die 2738.38 x
1832.40 um, 46.0% utilization at floorplan). A run on an intermediate RTL
with a registered codeword-queue room flag in the parser gave -0.57 ns, so
that change was not kept. The report excerpt::

   mode fast  setup: asynchronous 4.90  path delay 5.03  clk_fab 0.07  clk_osc 8.29  clk_pll -0.04
              hold:  asynchronous 0.42  clk_fab 0.31  clk_osc 0.72  clk_pll 0.40
              tns setup -0.07 ns, hold 0.00 ns
      -0.042  program_fifo.head_stage.fill_index_next[1]_reg/Q  program_fifo.head_stage.head[3][16]_reg/D
      -0.027  program_fifo.head_stage.fill_index[0]_reg/Q       program_fifo.head_stage.head[1][28]_reg/D
   mode slow  setup: asynchronous 7.09  path delay 5.03  clk_fab 0.07  clk_osc 0.78  clk_pll 3.65
       0.065  m_axi_wready  m_axi_wdata[124]_reg/D
   mode shift setup: path delay 5.03  scan_clk 2.53   hold: scan_clk 0.31
       2.529  scan_in[1]  clock_switch.osc_enable_reg/SCD

The worst paths left are the program FIFO's head-stage fill select and the
AXI write data register behind ``m_axi_wready``. Hold is judged with ideal
clocks and says little before the clock tree. Slack at placement comes from
estimated parasitics, and every figure that touches an SRAM rests on its
typical-only view with a 10% derate.
