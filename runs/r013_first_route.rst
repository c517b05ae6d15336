Run 013: first pass to detailed routing
=======================================

``make signoff NUM_THREADS=8`` in a clean checkout, with the prefetch pair
30 um lower and placement at a density of 0.45 (run 012). The first attempt
(commit e3b28a6) stopped in the global route stage; the stages before it
were kept and the run went on from global routing with repair at global
route taken off (commit be02fcf), then, after the antenna repair at global
route had run for 25 minutes, with antenna repair off and the detailed router
bounded (commit 41874db). No stage before global routing reads the changed
files.

Clock tree
----------

.. table:: After the clock tree and repair, ss with 5% OCV, estimated parasitics (run 013)

   ==========================  ===========================================
   Figure                      Result
   ==========================  ===========================================
   clk_cmp insertion           3.19 to 5.13 ns, spread 1.94 ns (7,097 sinks)
   clk_fab insertion           2.26 to 3.75 ns, spread 1.48 ns (3,600 sinks)
   scan_clk insertion          2.31 to 4.85 ns (10,724 sinks)
   Setup, fast                 clk_cmp -0.46 ns (``scan_out[3]``), clk_fab
                               -0.21 ns (``m_axi_rdata[119]``), TNS -1.28 ns
   Setup, slow                 clk_fab -0.21 ns, TNS -0.82 ns
   Setup, shift                +4.47 ns
   Hold, ss                    fast and slow met, shift -0.13 ns
   Hold, ff                    clk_cmp -0.03 ns fast and slow, shift -0.21 ns
   Design area                 2,549,880 um2, 52%
   ==========================  ===========================================

The fetch line increment, -1.72 ns in run 011, now meets with the setup
repair on the legal placement. In the first try of this stage the setup
repair after hold repair removed 37 buffers, hold buffers among them, and
shift hold fell to -0.72 ns at ss; the setup repairs after hold repair now
keep buffers.

Stage times (8 threads): synthesis 22 s, floorplan 4 s, global placement
87 s, detailed placement and repair 215 s, tree 28 s, tree repair 266 s.

Global route
------------

With 15 congestion iterations the block overflowed by 23,917 (met1 9,235,
met2 8,005, met3 5,072, met4 1,605), against 31,982 for run 011's
placement. With the routed estimate, before any repair, the fast mode
missed clk_cmp by 4.65 ns (TNS -1,492 ns) from ``front.parser.prog_tag0``
to the codeword queue's clock gates and the prefetch buffer, and clk_fab by
1.39 ns; wires detour round the congested bands.

In the first attempt, repair at global route ran outside the router's
incremental mode: repair_design took 25 minutes (1,015 buffers for 979 slew
and 53 capacitance misses), and legalisation then failed on three of its
buffers (DPL-0036), which lay on wires that the router had taken across
macros, out of reach of the default displacement. The second attempt ran no
repair at global route; its antenna repair found 2,456 nets over the ratio,
inserted 4,193 diodes and was still routing 21,403 nets again after 25
minutes, and was stopped. The third attempt ran neither (global route 14.5
minutes, same overflow).

Detailed route
--------------

Track assignment put 536,000 wires on the tracks. The router's passes (8
threads) left:

.. table:: Detailed route markers (run 013)

   ====  =======================  ============  ============
   Pass  Markers                  Time          Wire length
   ====  =======================  ============  ============
   0     216,867                  15 min        6,921,013 um
   1     186,502                  20 min        6,895,568 um
   2     180,603                  21 min        n/a
   3     143,947                  45 min        n/a
   ====  =======================  ============  ============

The markers fell by 14%, 3% and 20% a pass: far from converging on this
placement, as global routing's overflow foretold. After routing, 1,546 nets
(1,989 pins) broke the antenna ratio, unrepaired in this run. Filling placed
296,679 filler cells. The final stage (OpenRCX, nominal rules) took 57 s and
the KLayout stream-out 9 s; the whole run took 6,630 s in detailed routing.
``doc/images/routed.png`` is the routed block of this run.

Sign-off
--------

The sign-off run that ``make signoff`` starts next had reported every check
but layout DRC when this record was written; its lines stand in
``r013_signoff_excerpt.txt``. Fast setup at ss is -6.92 ns (2,965
endpoints, the parser's tag registers into the codeword queue's clock
gates), slow setup -4.92 ns on ``m_axi_rdata[93]``, which carries the hold
repair's delay cells (see the README's port timing item); clock pin slew is
467 ps at tt on 10,119 of 10,716 register clock pins against 150 ps, and
12,491 pins miss the slew limit at ss. Power and IR drop stopped because the
configuration's workload named no bench run. LVS found 435 shorts and
37,214 places where wires touch the SRAMs' inner met1: the router took wires
across the macros.
The floorplan, not the router's settings, is the next change (see the
README's open items).

Sign-off completed
------------------

The landing of the session stopped that run before layout DRC reported. The
next session ran ``make signoff NUM_THREADS=8`` again in the same checkout:
every flow stage's inputs were unchanged, so only the sign-off command and
the own checks ran, with the sign-off configuration of commit 1b41de8 less
its scan-out crossing entry (the constant outputs and unread inputs listed,
the power workload mended). The command took 1,976 s; its lines and the own
checks' summary stand in ``r013_signoff_complete.txt``.

- Layout DRC (KLayout, the kit's rules): 19 of 22 items fail, with 12,093
  m1.2, 7,868 m2.2, 2,489 m3.2 and 464 m4.2 spacing errors, 2,555 m1.7 and
  1,493 m2.7 area errors and 110 mcon spacing errors among them, of the
  same kinds as the router's markers; the SRAMs are black boxes to this
  check and density was not checked.
- Power 116.41 mW with the sustained workload (the SRAMs' power is only
  what their Liberty states); static IR drop passes (2 of 2 items).
- Structure passes with the 24 constant outputs and 4 unread inputs listed.
- Crossings still fail on the pll reset synchronizer's register at the end of
  chain 1 into ``scan_out[1]`` in slow mode (listed from 1b41de8).
- The record check fails: ``runs/signoff.csv`` did not exist.
- Own checks on the routed layout: utilization 53.52% (52.49% without taps),
  the X check, the scan flush of the final netlist (16 chains, 10,716
  registers, 1,808 cycles) and the rate switch (shortest clk_cmp pulse
  6.000 ns) pass; the views are written. The clock-tree check fails: with
  extracted parasitics clk_cmp reaches its registers in 2.94 to 5.56 ns at ss
  (skew 2.62 ns) and clk_fab in 2.72 to 4.41 ns (1.69 ns), and at tt 1.69 to
  3.15 ns and 1.58 to 2.51 ns, against 3.5 ns and 0.6 ns.
