Loggerhead-ERC integration notes
================================

Loggerhead-ERC is integrated as one hard block, ``loggerhead_erc``, next to
the SoC's PLL. It makes its compare clock from the
PLL or the safety oscillator in its own glitch-free switch and forwards that
clock to the test sequencer. It reads its test program and writes its log
dumps as a 128-bit AXI4 manager on the fabric clock, and it has one supply pair
fed from met5 at its west and east edges. The ports and their reset values are
listed in the interface specification.

Pins and keep-out
-----------------

.. list-table:: Pin placement
   :header-rows: 1
   :widths: 50 50

   * - Pins
     - Edge
   * - ``m_axi_ar*``, ``m_axi_r*``, then ``ctl_*``, ``clk_fab`` and
       ``rst_fab_n``, then ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``
     - north, a 1,140 um field from the west end, met2 and met4
   * - ``scan_in[15:12]``, ``scan_out[15:12]``
     - west, just below the middle, met3
   * - ``unload_*``, ``seq_*``, ``clk_cmp_out``
     - east, lower half, met3
   * - ``clk_pll``, ``clk_osc``, ``scan_clk``
     - south, within 20 um east of the PLL keep-out, met2 and met4
   * - ``rate_sel``, ``pll_lock``, ``rate_ack``, ``rst_cmp_n``,
       ``test_mode``, ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - south, between the clock pins and the mask tables, met2 and met4

The PLL keep-out is a 400 x 400 um square at the south-west corner of the
block. It contains no cells and no routing on met1 to met4, and only the
block's met5 power straps cross it. Signals inside the block use met1 to met4.

Compare clock and rate selection
--------------------------------

``clk_cmp`` is ``clk_pll`` (12.0 ns) at the fast rate and ``clk_osc``
(25.0 ns) at the slow rate. The switch has one enable chain in each source
domain and changes over without cutting a pulse, but ``clk_cmp`` stops for a
few cycles of each source while it does. ``rate_sel`` requests a source
(1 selects ``clk_pll``), ``pll_lock`` allows the PLL side to be enabled, and
``rate_ack``, the PLL side's enable synchronized to ``clk_cmp``
(specification, Clocks), shows that ``clk_pll`` drives ``clk_cmp``.
``rate_sel`` and ``pll_lock`` are synchronized inside the block, and the SoC
reads ``rate_ack`` through a synchronizer of its own.

The rate is changed only between patterns, after ``seq_pattern_done`` of one
pattern and before the first beat of the next, with ``unload_valid`` low. The
key-off self-test runs at the slow rate with the PLL stopped. To change to the
slow rate:

#. Clear ``rate_sel``.
#. Wait for ``rate_ack`` to fall. ``clk_pll`` then no longer drives
   ``clk_cmp``.
#. Stop the PLL.

To change to the fast rate:

#. Start the PLL and wait for ``pll_lock``.
#. Set ``rate_sel``.
#. Wait for ``rate_ack`` to rise before the first beat of the next pattern.

``rate_ack`` is 0 while the compare domain is in reset, and after the release
the switch follows ``rate_sel`` and ``pll_lock`` again.

If ``pll_lock`` falls while ``clk_pll`` drives ``clk_cmp``, the PLL side's
request drops, the switch changes to ``clk_osc`` through its usual handshake
and ``rate_ack`` falls. If the PLL stops instead, its enable cannot clear on a
``clk_pll`` edge. An activity detector on ``clk_osc`` then clears the PLL side
asynchronously once a divide-by-8 of ``clk_pll`` has not changed for eight
``clk_osc`` cycles. ``clk_cmp`` holds one level for at least that long before
``clk_osc`` takes over. Since the request follows ``rate_sel`` and
``pll_lock``, the switch would return to ``clk_pll`` as soon as the PLL is
locked again. The SoC therefore clears ``rate_sel`` when ``rate_ack`` falls
without having been asked to, and returns to the fast rate between patterns by
the sequence above.

The detector limits the PLL that the block accepts. A ``clk_pll`` slower than
about 20 MHz is cut as if it had stopped. A ``clk_pll`` that stops while it
drives ``clk_cmp`` and runs again about eight ``clk_osc`` cycles later can be
cut in mid-pulse (specification, Clocks). A PLL that stops must therefore stay
stopped until ``rate_ack`` has fallen.

Forwarded clock and port timing
-------------------------------

``clk_cmp`` leaves the block on ``clk_cmp_out``, which is driven from a leaf
of the same clock tree as the block's registers. The sequencer is clocked
from ``clk_cmp_out``. It launches the unload bus on a rising edge, and it
samples the ``seq_*`` outputs on the next. The specification's limits of
3.5 ns of insertion and 0.6 ns of skew are not met (design review X1 and
X2). Each clock gate of the RTL is cloned once for each group of nearby
registers, so a gated register sits one leaf below a clone (specification,
Clock trees). The figures of the routed block (run 055, extracted, with the
5% late derate; the register means are sign-off's reference latencies, from
which the port budgets count, the ranges the own clock-tree check's, and
``clk_cmp_out`` the rising arrival at its port buffer's output in OpenSTA with
sign-off's parasitics) are:

.. list-table:: Clock arrival at the ports and registers, ns
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Arrival
     - ss fast
     - ss slow
     - tt fast
     - tt slow
     - ff fast
     - ff slow
   * - ``clk_cmp_out``, from ``clk_pll`` or ``clk_osc``
     - 4.38
     - 4.38
     - 2.47
     - 2.48
     - 1.66
     - 1.66
   * - clk_cmp registers, mean
     - 4.57
     - 4.57
     - 2.58
     - 2.58
     - 1.72
     - 1.72
   * - clk_cmp registers, range
     - 3.97 to 5.57
     - 3.97 to 5.56
     - 2.32 to 3.25
     - 2.32 to 3.25
     - 1.64 to 2.29
     - 1.64 to 2.30
   * - clk_fab registers, mean
     - 3.12
     - 3.12
     - 1.74
     - 1.74
     - 1.16
     - 1.16
   * - clk_fab registers, range
     - 2.83 to 3.54
     - 2.83 to 3.54
     - 1.64 to 2.05
     - 1.64 to 2.05
     - 1.15 to 1.44
     - 1.15 to 1.44

``clk_cmp_out`` does not keep an exact 50% duty cycle: the falling edge
passes the clock path more slowly than the rising edge. In run 055's
rate switch simulation with delays a steady ``clk_pll`` of 12 ns gave
5.980 ns low pulses at ``clk_cmp_out`` at ss and 5.973 ns at ff (the
specification's 6.0 ns is missed by 20 and 27 ps; design review X27).
The sequencer uses only the rising edge.

The arrival and duty-cycle figures hold for the 10 fF that the constraints
put on every output. ``clk_cmp_out`` is driven by a clkbuf_1, chosen because
its edges are the most even at the port. By the ss 100 C 1.60 V Liberty, its
output slew is 0.205 ns at 10 fF and grows by 18 ps for each further fF. The
port showed 0.24 ns at ss with 10 fF (record of runs 040 to 043), so the
block's own wire adds about 2 fF. The slew therefore reaches the design's
0.75 ns limit with about 38 fF on the port, and the SoC may put at most 35 fF
on ``clk_cmp_out`` (0.70 ns at ss). Each fF above 10 fF delays the rising edge at the port by about 13 ps
at ss and the falling edge by about 8 ps, so at 35 fF the rising arrival is
about 0.32 ns later and the high pulse about 0.12 ns shorter than the figures
above.

.. list-table:: Port budgets outside the block
   :header-rows: 1
   :widths: 30 12 30 14 14

   * - Ports
     - Clock
     - Budget
     - Fast
     - Slow
   * - ``unload_valid``, ``unload_last``, ``unload_data``
     - clk_cmp
     - input delay, 45% of the period
     - 5.4 ns
     - 11.25 ns
   * - ``seq_*``
     - clk_cmp
     - output delay, 40% of the period
     - 4.8 ns
     - 10.0 ns
   * - ``m_axi_*``, ``ctl_*``
     - clk_fab
     - input and output delay
     - 5.0 ns
     - 5.0 ns

The budgets count from the mean arrival of the clock at the block's registers.
The unload budget covers the sequencer's clock insertion from ``clk_cmp_out``,
its clock-to-output delay and the wiring to the east edge. The ``seq_*``
budget covers the wiring and the sequencer's setup time, less its clock
insertion. The skew between ``clk_cmp_out`` and the registers is counted
against the sequencer's share. With minimum delays of zero, the block
guarantees hold only up to the clock edge at its registers. The sequencer's
clock insertion from ``clk_cmp_out`` must therefore be matched by hold margin
on its side, from wiring or hold buffers.

Timing exceptions
-----------------

The handed-off constraints of each mode (``make views``) hold the exceptions
below, each with its reason beside it. No path inside one clock carries a
multicycle or false path.

.. list-table:: Exceptions by mode
   :header-rows: 1
   :widths: 36 14 50

   * - Exception
     - Modes
     - Reason
   * - case analysis on ``test_mode`` and ``scan_en`` (0), and on the
       switch's gate inputs
     - fast, slow
     - functional mode with the switch settled on the mode's source
   * - case analysis on ``test_mode`` and ``scan_en`` (1), resets
       deasserted
     - shift
     - every register shifts on ``scan_clk``
   * - arc of the idle switch side disabled
     - fast, slow
     - the timer would otherwise keep both sources on every compare register
   * - max delay of one capturing period between clk_fab and clk_cmp, no
       hold
     - fast, slow
     - FIFO words and toggles cross through two-flop synchronizers, and a
       word is read only once its entry's flag is seen
   * - max delay of one capturing period between clk_pll and clk_osc, from
       clk_cmp to clk_osc (fast) and from clk_pll to clk_cmp (slow), no hold
     - fast, slow
     - the switch's enables and ``rate_ack`` cross through synchronizers,
       and the same bounds hold the switch's scan links
   * - max delay of 6.0 ns from ``rate_sel``, ``pll_lock``, ``rst_fab_n``
       and ``rst_cmp_n``, no hold
     - all
     - asynchronous pins into synchronizers
   * - generated clocks ``clk_cmp`` on the switch output and
       ``clk_cmp_out`` on the port
     - fast, slow
     - the compare clock is created once the tree is built, since two
       generated clocks on one mux pin stop the tree builder

Fabric stall budget
-------------------

The block never stalls the shift. A beat whose expected word or mask has not
arrived is not compared and becomes a beat error (specification, Beat
alignment). The fabric side must keep the program stream ahead of the shift.
At four codewords per beat, the densest program, a beat uses half an EXPECT
line and half a MASK line, about one program FIFO line per beat. The fabric
side supplies more than that, and during a steady shift the program FIFO is
full and the stream parser waits on a full prefetch.

Expected words lead the shift by about 510 beats and codewords only by the
codeword lead M, which therefore limits the stall. When the stall begins, the
compare side holds the lines that wait in the program FIFO and the read skid
buffer, and the codeword lead beyond the six cycles that a mask needs from the
stream parser's take to the compare stage. In a long pattern a MASK line is
taken M+2 cycles before its first beat (specification, Sizes and margins), so
M-4 cycles of that lead are spare. After the stall the first line needs
about 84 ns from its R handshake to the parser's take (the fetch unit's beat
register and skid buffer, the program FIFO's write stage, the three
compare-side stages of the entry's toggle and the load into the FIFO's head
ring), and the first MASK line comes one cycle after an EXPECT line. The
figures are for the fast rate, M = 12 and ``FIFO_DEPTH`` 16.

.. list-table:: Stall budget at four codewords per beat
   :header-rows: 1
   :widths: 64 12 24

   * - Item
     - Cycles
     - Time
   * - lines waiting ahead of the stream parser, one beat each (the FIFO's 16
       entries less those whose release is still crossing back, and up to two
       lines in the read skid buffer)
     - 15 to 16
     - 180 to 192 ns
   * - spare codeword lead, M+2 less the 6 cycles of the mask path
     - 8
     - 96 ns
   * - first line after the stall, R handshake to the take, and one cycle for
       the MASK line behind it
     - -8
     - -96 ns
   * - longest AXI read stall, derived
     - 15 to 16
     - 180 to 192 ns
   * - longest AXI read stall, measured
     -
     - 180 ns

A stall is the time in which the R channel returns no data while
``m_axi_rready`` is high, counted from a full program FIFO. The measured
figure comes from the RTL bench run ``test=leads`` (case ``long_dense``, the
stall starting at a beat from 560 to 639 that the seed chooses) with
``stall_ns`` from 150 to 260 ns in steps of 10 ns, each with ``seed`` and
``verilator+seed`` from 1 to 40. Every run held 180 ns, and so did seeds 41 to
200. At 190 ns 9 of the 40 runs gave beat errors, and at 200 ns all of them.
The phases of the clocks decide whether the last 10 ns fit. The sign-off
bench runs it with ``stall_ns=180``. A longer stall leaves beats without a
mask, and each of them is a beat error.

Lead lost to a stall is not made up while beats continue. The prefetch is
written one word a cycle, the rate at which the beats read it, and the
codewords lie in the stream beside the expected words. The parser cannot move
further ahead while a beat arrives every cycle. Lead comes back only in
cycles without a beat (capture and the gaps between patterns), up to one beat
for each such cycle. Stalls within one unbroken run of beats therefore add up
against the budget.

At lower codeword density the budget grows, because the program can use a
larger M and a FIFO line covers more beats. A program of very short patterns
uses a smaller pattern lead P. A PATTERN line is taken at least P+2 cycles
before its pattern's first beat and its entry needs 2 of them, so its spare
lead is at least P cycles against the codeword lead's M-4. Where P is below
M-4, each cycle of difference takes one fast cycle from the budget, and the
FIFO's lines cover fewer beats. Such patterns also need idle cycles between
them at the fast rate (specification, Sizes and margins). At the slow rate
every stored beat lasts a slow cycle and the budget is larger.

Resets
------

``rst_fab_n`` resets the fabric domain and ``rst_cmp_n`` the compare domain.
Each is asserted asynchronously and released through a two-flop synchronizer
in its own domain. Each reset must be held low for at least 500 ns, whether
it is asserted alone or together with the other (specification, Resets). The
length covers a fabric reset that falls into the gap in ``clk_cmp`` while the
switch hands over from a stopped PLL, and it assumes that ``clk_osc`` and
``clk_fab`` run while a reset is asserted. The time after each reset in which
``ctl_start`` and ``ctl_dump`` are dropped is given in the interface
specification, Requests that meet.

The interconnect port that serves the block is reset with ``rst_fab_n``,
because a fabric reset makes the fetch unit and the dump writer forget their
outstanding transactions.

A domain in reset accepts no transfer and holds its outputs at their reset
values. The other domain sees the reset through a synchronizer that carries
both assertion and release, and clears its own side of both FIFOs and of every
toggle-encoded crossing synchronously while the reset lasts.

.. table:: Reset of one domain alone

   ==============  =========================================  =========================================
   Reset           Reset domain                               Other domain
   ==============  =========================================  =========================================
   ``rst_fab_n``   Fetch unit, dump writer and control are    A running test ends with ``seq_error``
                   reset. ``ctl_*`` and the AXI outputs hold  and ``seq_test_done``, and a running dump
                   their reset values.                        stops. Counters, the log and the held
                                                              log address are kept.
   ``rst_cmp_n``   Configuration, counters, log, the held     Outstanding reads drain and their data
                   log address and mask state are cleared.    is dropped, and an open write burst ends
                   ``seq_*`` and ``rate_ack`` hold their      with WSTRB zero. ``ctl_error`` is set if
                   reset values and beats are ignored.        a test or dump was running.
   ==============  =========================================  =========================================

Power
-----

The grid has met1 rails along the cell rows, met4 straps every 54.28 um and
met5 straps every 27.2 um. The
met5 straps run over the macros down to their met4 rings and cross the PLL
keep-out, where the met4 straps stop. The macros' supply pins are ``vccd1``
and ``vssd1`` and the cells' are ``VPWR`` and ``VGND``, and the grid joins them
into one power net and one ground net.

The SoC joins every met5 strap at the west and east die edges. These joins are
the feed points of the block's IR analysis, whose limit is a static drop of 3%
of the supply on each rail. The analysis takes the cells' power from the
workload simulation and 6 mW for each of the seven SRAM macros. The SoC's own
drop up to the feed points adds to the block's and is budgeted at the SoC
level. On run 055's layout the block drops 7.10 mV (0.395%) and draws
129.2 mW at tt in the sustained workload, 61.5 mW of it in the SRAMs by
their Liberty, which is an estimate. Run 055's die is 2744.36 um wide, and
the analysis's east feed points still stand at x = 2737.58 um, the east
strap ends of the 2738.38 um die, 6.0 um short of the new ends.

Scan
----

The block has full scan with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``. Chains 0 to 11 hold compare-domain flops and chains 12 to
15 fabric-domain flops, balanced in length within each group. The chains are
stitched by location after placement, and their order and lengths are those
of the hand-off netlist. Every chain starts and ends on a flop of its domain's
clock tree, and none ends on the first stage of a synchronizer. The SoC does
not sample ``scan_out`` outside scan shift.

The clock switch's own flops form one segment inside the compare chain that
passes nearest the clock pins, whatever the placement. The segment holds the
oscillator side, then the PLL side, then the switch's flop on the compare
clock, so that the shift links across the rates run from the compare tree to
clk_osc, from clk_osc to clk_pll and from clk_pll back to the compare tree.
That chain is longer than the other compare chains by the segment (29 flops).

A shift cycle is one period of ``scan_clk`` (20 MHz) from a rising edge.
``scan_in`` changes after the rising edge and ``scan_out`` is read before the
next one. The three falling-edge flops, all in the clock switch, take their
bit on the falling edge of the same cycle. A falling-edge flop never follows a
rising-edge one directly, since it would then copy that flop's bit. A lockup
latch (``scan_lockup_*``) stands between them instead, transparent while the
clock of the flop before it is low. After every falling edge each flop holds
a bit of its own, so a chain of n flops shifts n bits, and ``scan_en``
changes only while ``scan_clk`` is low after the last shift cycle.

.. table:: Test controls

   ===============  =====  ===========================================================
   Input            Value  Effect
   ===============  =====  ===========================================================
   ``test_mode``    1      ``scan_clk`` clocks every flop, the clock switch's own
                           flops included, and both switch enables are held low. Each
                           reset synchronizer's output is replaced by its reset pin,
                           and the activity detector does not clear the PLL side, so
                           bits shifted through the switch's flops are kept.
   ``scan_en``      1      The chains shift. The clock gates' test enable is also on
                           and gated flops shift too.
   ===============  =====  ===========================================================

In the shift mode ``test_mode`` and ``scan_en`` are 1, and the SoC holds
``rst_fab_n`` and ``rst_cmp_n`` high to keep every shifted value away from the
resets. In capture (``scan_en`` 0) the reset pins act on the flops directly.
The test multiplexers are plain NAND2 multiplexers, and ``test_mode`` should
be changed only while ``scan_clk`` is stopped and both resets are asserted.
