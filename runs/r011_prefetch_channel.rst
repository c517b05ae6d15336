Run 011: 200 um channel between the prefetch macros
===================================================

The prefetch pair now stands 200 um apart, centred as before, with a soft
placement blockage in the channel, so the north-south traffic between the
parser and the decompressor and compare logic has a route of its own. Global
routing of the placement (no clock tree) gave:

.. table:: Global route overflow, placed block (run 011)

   ==============================  ==========  ========  =========
   Layer adjustments, met1-met4    Iterations  Overflow  Avg. use
   ==============================  ==========  ========  =========
   0.45 / 0.35 / 0.1 / 0.1          10          71,112    48.4%
   0.2 / 0.2 / 0.1 / 0.1            15          24,129    41.4%
   ==============================  ==========  ========  =========

With 0.2, met1 carried 10,595 of the overflow and met2 7,651. The remaining
hot spots lie east of ``store_high`` and between the prefetch row and
``log0``. ``flow/route.tcl`` now uses 0.2 on met1 and met2 and 30 iterations.

Placement gave clk_pll -0.91 ns (the mask update loop) and clk_fab
+0.02 ns. After the clock tree and repair (253 s, 8 threads):

.. table:: After the clock tree, ss with 5% OCV (run 011)

   ==========================  ====================================
   Figure                      Result
   ==========================  ====================================
   clk_cmp insertion           3.36 to 5.14 ns, spread 1.78 ns
   clk_fab insertion           2.28 to 3.70 ns, spread 1.42 ns
   clk_cmp_out                 4.08 ns
   Setup, fast                 clk_cmp +0.03 ns, clk_fab -1.72 ns,
                               TNS -18.98 ns
   Setup, slow                 clk_fab -1.72 ns, others met
   Setup, shift                +4.13 ns
   Hold, ss                    met in every mode
   Hold, ff                    +0.04 ns fast and slow, -0.11 ns shift
   ==========================  ====================================

The clk_fab misses are the fetch unit's line increment
(``fetch.request_line[9]`` to ``fetch.request_line[27]``), a 20-bit carry
chain that synthesis mapped as a ripple of and3 cells at the clk_fab period.
The shift hold miss is ``scan_in[13]`` into the first register of a fabric
chain, whose scan_clk arrives late through the fabric test mux.

The scan shift simulation (``make scan-flush``) passes on the placed netlist
and on the netlist after the clock tree: 16 chains, 10,716 registers, 1,808
cycles. On the clock tree trial's netlist it had broken chain 3 where a
switch register on its short clock branch fed ``rate_ack_reg`` on the
compare tree; the switch's rising-edge registers now end their chains.
