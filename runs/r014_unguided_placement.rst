Run 014: placement without unit guides
======================================

Trials at global route
----------------------

Run 013's route did not converge (global route overflow 23,917 after the
clock tree, 143,947 router markers after four passes). Its routed picture
shows the west column and the band under the log row full of wires, and the
south-west and south-centre of the core almost empty. The placement guides
are fences in global placement, and the fetch unit and FIFO storage (12,734
cells, 206,125 um2) were held in the 628,048 um2 west column, the densest
guide at 32.8% of its area.

Each trial rebuilt the flow from synthesis to the placed block in a
worktree of commit f749742 with ``make place NUM_THREADS=4`` and one change,
and routed the placed block globally (15 congestion iterations, adjustments
0.2, 0.2, 0.1 and 0.1 on met1 to met4, signals on met1 to met4, clock nets
on met3 and met4). Timing is from the placement stage's reports: ss, 5% OCV,
ideal clocks.

.. table:: Global route of the placed block and placed timing (run 014 trials)

   ===============================  ========  ============  =========  =========  ===========
   Trial                            Overflow  Wirelength    clk_pll    clk_fab    TNS fast
   ===============================  ========  ============  =========  =========  ===========
   guides, density 0.45 (run 013)   about     n/a           -0.49      -0.94      -72.87
                                    17,000
   fabric guide down to the         16,698    8,198,987 um  -2.16      -1.64      -101.90
   keep-out, density 0.45
   no guides, density 0.45          6,518     6,367,872 um  -0.26      +0.08      -0.26
   no guides, density 0.40          5,050     6,713,727 um  -0.98      -0.71      -48.37
   no guides, density 0.35          2,333     6,750,642 um  -1.85      -0.10      -23.63
   no guides, density 0.30          835       6,860,587 um  -2.42      -2.32      -1,130.37
   ===============================  ========  ============  =========  =========  ===========

The run 013 row is the placed block of run 012's best trial (16,509) and of
run 013 itself (18,091 at 0.45 in run 012's density series). Without the
guides the placer keeps the cells in one region across the north-west and
the centre, spread over the band under the log row and around the prefetch
pair, and both the overflow and the placed timing improve. Lower densities
trade overflow for timing; at 0.45 the largest overflow of any global-routing
cell edge is four tracks (ten on the whole block's worst layer report), so
the overflow is spread thin rather than in hot spots. The flow now places
without guides at 0.45 (``placement_guides 0`` in the flow settings).

Clock leaf trials
-----------------

On run 013's placement, the clock tree stage alone was rerun with other
leaf settings, and a session of the project's own (ordinary OpenROAD
commands, tt Liberty, fast mode, placement parasitics) read the slew at
every register and clock-gate clock pin. The insertion figures are the
tree stage's own report (ss, fast mode, latest arrival at the register clock
pins).

.. table:: Leaf settings (run 014 trials, run 013 placement)

   ==========================  ==========  ============  ===========  ===========  ========
   Leaf                        Worst slew  Pins over     clk_cmp      clk_cmp      clk_fab
                               at tt       0.15 ns       max (ns)     spread (ns)  max (ns)
   ==========================  ==========  ============  ===========  ===========  ========
   clkbuf_8, 32 within 400 um  0.419 ns    10,043        5.179        1.987        3.762
   clkbuf_8, 16 within 200 um  0.390 ns    1,323         5.929        2.479        4.728
   clkbuf_8, 12 within 150 um  0.381 ns    12            6.210        2.830        5.327
   clkbuf_16, 24 within 300    0.430 ns    1,116         5.469        2.232        4.367
   clkbuf_16, 32 within 400    0.325 ns    6,296         5.176        1.970        3.785
   ==========================  ==========  ============  ===========  ===========  ========

Smaller leaves bring the register pins under 0.15 ns but give each clock
gate many more leaves to drive, and the gated registers' insertion grows by
about 1 ns; the worst slew is then at the clock gates' own pins, which the
hubs drive. clkbuf_16 leaves of 32 sinks keep the insertion delay and cut
the worst slew, so the flow now uses them. The sign-off limit of 0.15 ns at
tt is not met by this tree structure; a tree that meets it needs the gates
driven by buffers of their own at the region stage.

The run through global route
----------------------------

``make signoff NUM_THREADS=8`` in a clean clone of commit 1b41de8 (no guides
at 0.45, clkbuf_16 leaves, the new stitch order) took 29 s for synthesis,
5 s for the floorplan, 155 s and 204 s for global and detailed placement,
26 s for the tree and 358 s for its timing repair, and 629 s for global
route. Chain 1 now ends on the switch's clk_pll registers after its clk_osc
registers, whatever their places.

.. table:: Timing after the clock tree and at global route (run 014, ss unless named)

   ==========================  ===============================  ===============================
   Figure                      After the tree, placement        Global route estimate, before
                               estimate                         any repair
   ==========================  ===============================  ===============================
   fast setup                  clk_cmp +0.01, clk_fab -0.07,    clk_cmp -11.43, clk_fab -1.66,
                               TNS -0.19 ns                     TNS -3,082 ns
   slow setup                  clk_fab -0.07 ns                 clk_fab -1.66, TNS -23.6 ns
   hold, ss                    shift -0.48 ns                   clk_cmp -1.70, shift -1.70,
                                                                TNS about -747 ns a mode
   hold, ff                    clk_cmp -0.01 ns                 clk_cmp -0.68, shift -0.72 ns
   clk_cmp latest arrival      5.00 ns, spread 1.45 ns          7.56 ns, skew 4.75 ns
   global route overflow       n/a                              13,753 (met1 4,436, met2 4,344,
                                                                met3 3,510, met4 1,463)
   ==========================  ===============================  ===============================

After the tree the block is near timing for the first time (run 013: -0.46
and -0.21 ns). The overflow after the tree is 13,753 against 23,917 in run
013, but the global route estimate is worse than run 013's (-4.65 ns, TNS
-1,492 ns, clk_cmp skew 3.53 ns): the worst path, from the codeword queue's
bank row registers to the prefetch buffer, runs through three nets of about
1 pF whose pins span 0.7 to 1.3 mm in the band between the prefetch row and
``log0``, and the gated clocks of the codeword queue arrive 2.5 ns later
than the placement estimate gave. Of the overflow outside the macros (6,921
of 12,862 units in the congestion report), 1,775 lie in the 250 um square
under the AXI pin field at the north edge's west end and 4,855 in the band
between the prefetch row and the log row east of x = 500 um, most of it
west of x = 1,250 um; 3,535 lie over the prefetch pair
and 2,406 over the log macros (wires across the SRAMs). In run 013 the
same pin-field square held 2,030.

The first detailed router pass left 160,961 markers in 18 minutes (run 013:
216,867 in 18 minutes). Seven passes and an antenna round would not have
fitted the session, so that run was stopped at its second pass, the router
was bounded at passes 0 to 2 without antenna repair (commit d1a72c7), and
``make signoff`` was started in a new clean clone of that commit, whose
stages up to global route rebuilt identically (the same clock tree
database, byte for byte).

Repair at global route, tried on this layout
--------------------------------------------

A separate session ran the route stage with its repair block switched on
(4 threads) on run 014's clock tree database. Global route took 8 min 45 s;
repair_design found 674 slew and 67 capacitance violations, resized 432
cells and inserted 933 buffers in 695 nets, and the legaliser, now allowed
to move cells 2,000 sites and 400 rows, placed them (2% more wirelength, no
DPL-0036 failure as in run 013). The incremental global route after that
legalisation had not finished 40 minutes later, when the session was
stopped; the repair block stays off.

Detailed route and sign-off (commit d1a72c7)
--------------------------------------------

The clean clone of d1a72c7 rebuilt every stage to global route in the same
state as the first clone and routed in 55.5 minutes (8 threads): 160,961
markers after pass 0 (17 min), 144,409 after pass 1 (19 min) and 140,068
after pass 2 (20 min), against 143,947 after run 013's four passes. After
routing 1,096 nets broke an antenna rule (run 013: 1,546). The whole
``make signoff`` took 7,223 s; the sign-off command 1,773 s.

.. table:: Sign-off of run 014 (commit d1a72c7), against run 013's

   ===========================  ==================================  ==================================
   Check                        Run 014                             Run 013
   ===========================  ==================================  ==================================
   passed                       22 (crossings, structure,           21
                                exceptions, power and ir among
                                them)
   slack, fast setup ss         -21.53 ns, 2,812 endpoints          -6.92 ns, 2,965 endpoints
   slack, hold ss               -1.89 ns, 1,281 endpoints           -0.37 ns
   clocks, pin slew tt          278 ps, 7,347 of 10,716 pins        467 ps, 10,119 pins
   electrical, slew ss          13,496 pins                         12,491 pins
   antenna                      1,096 nets                          1,546 nets
   layout DRC                   25,370 errors in 17 rules           19 of 22 items fail
   LVS                          824 shorts, 18,405 SRAM-edge        435 shorts, 37,214 SRAM-edge
                                faults                              faults
   power                        109.85 mW                           116.41 mW
   ===========================  ==================================  ==================================

Own checks: views, utilization (52.52%), X check, scan flush and rate switch
pass; the clock-tree check fails with clk_cmp at 3.32 to 7.08 ns (skew
3.76 ns) and clk_fab at 2.51 to 5.19 ns (2.68 ns) at ss. The placement
without guides cut the markers of the first pass and the antenna nets, and
the stitch order passed crossings and exceptions, but the congested band
under the log row detoured the codeword queue's and prefetch's nets and
their clocks, so timing got worse. Run 015 follows with the read channel
on the west edge.
