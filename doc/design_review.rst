Loggerhead-ERC design review
============================

The plan of Loggerhead-ERC was reviewed against the requirements before design
work began, by reviewers who had no part in it. Each finding is a concrete
case worked through the plan that shows a fault. The first review found the
faults R1 to R11. A second review of the plan found S1 to S5, and S6 is a
limit found by reasoning about the mask decompressor. The specification
carries every fix listed here. Each row names the test or check that covers
it, and the results are kept in the run records.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Codewords had to arrive before the expected words of their cycle, and
       only about 44 fitted ahead of the first beat. A first pattern that
       changes its mask every 10 to 16 beats needs about 100 codewords for
       beats 0 to 511, and the parser stopped on a MASK line with 140 to 240
       words in the prefetch. ``seq_ready`` waited for a full prefetch and
       never rose.
     - high
     - The stream is placed in first-use order with expected words leading by
       the prefetch depth. The codeword queue holds 64 codewords, and
       ``seq_ready`` rises on any full destination or on END (see S3).
     - Bench runs ``sparse_first`` and ``dense_bursts``.
     - fixed, test
   * - R2
     - At four codewords per beat a 32-beat window needed 16 EXPECT, 16 MASK
       and 2 header lines, 34 lines against one line a cycle. The lead fell by
       two beats a window, and since the prefetch refills only as fast as it
       drains, it was never regained within a shift.
     - medium
     - The fetch unit drops EXPECT and MASK headers and carries the line's
       kind in the FIFO tag, and the parser takes two lines a cycle. The
       integration notes give the stall budget of a shift. A queue of 128
       codewords is not needed once the stream is in first-use order. The
       first workload run showed that dropped headers still cost a read beat
       each, and in first-use order at four codewords per beat nearly every
       payload line had its own header. STREAM packets now mix up to 16
       EXPECT and MASK lines under one header (run record 002).
     - Bench run ``workload`` and the sign-off check ``goals`` on
       ``bench_compare_rate_pct``.
     - fixed, test
   * - R3
     - The parser took each PATTERN header long before its first beat. With
       400-beat patterns the header of pattern 1 was loaded while pattern 0
       was at beat 100, and a fail there was logged under pattern 1. Waiting at
       each header instead left about six beats of every pattern uncompared.
     - high
     - The compare array counts beats and patterns itself and takes each shift
       length from a four-entry pattern queue that runs M beats ahead.
     - Bench run ``short_fails``.
     - fixed, test
   * - R4
     - A late MASK line at beat 40 of pattern 7 left that beat uncompared, and
       every later beat took the mask of the beat before. Pattern 8 then began
       under the last mask of pattern 7. An early ``unload_last`` had the same
       effect.
     - medium
     - Every beat takes the word and mask of its own number. A late entry
       updates the mask state and is then dropped, and the rest of a short
       pattern is dropped and reported as a beat error.
     - Bench run ``late_mask_early_last``.
     - fixed, test
   * - R5
     - A PLL stopped before its side's enable cleared left ``clk_cmp`` frozen,
       and no reset could free it. An asynchronous reset 1.0 ns after a
       ``clk_pll`` rise cut a 1.0 ns pulse. A state left by scan could enable
       both sides. The slow mode defined no ``clk_pll``, which left the
       PLL-side switch flops unclocked in timing.
     - high
     - Each enable changes only on a falling edge of its own clock, on reset
       too, and both are held low in test mode. A low ``pll_lock`` drops the
       PLL side's request, ``rate_ack`` shows the active source, and
       ``clk_pll`` is defined in the slow mode. A stopped PLL is handled as in
       S1.
     - Rate-switch netlist simulation, which reports the shortest ``clk_cmp``
       pulse (at least 6.0 ns). Bench run ``rates``. Sign-off check
       ``constrained`` in every mode.
     - fixed, test
   * - R6
     - A 0 shifted into the second stage of a reset synchronizer asserted the
       compare reset at that ``scan_clk`` edge and cleared the flops of 12
       chains.
     - medium
     - In test mode each synchronizer's output is replaced by its reset pin,
       and the shift mode holds both reset pins deasserted.
     - Scan shift simulation through every chain with random data.
     - fixed, test
   * - R7
     - Four 16-beat bursts went out before the CONFIG header had returned the
       program length, and a program at the top of a 64 KB memory read into
       unmapped space and got DECERR. A full dump of 6,272 bytes always
       crosses a 4 KB boundary, but only program reads were clipped. Response
       errors had no defined effect.
     - medium
     - The CONFIG header is read alone, and later program bursts are clipped to
       the program length and to 4 KB. Dump bursts are clipped too. An RRESP
       error ends the test and a BRESP error ends the dump, both with
       ``ctl_error``.
     - Bench runs ``edge`` and ``slverr``.
     - fixed, test
   * - R8
     - The dump FIFO storage on ``clk_cmp`` sat under the AXI pins at the
       north-east, 3.9 mm from the clock entry. With AND, OR and MUX cells in
       the switch (1.39 ns at ss), the insertion delay came to 4.26 ns with
       the derate, against 3.5 ns.
     - high
     - The north row is mirrored to put the AXI pins, the fetch unit and both
       FIFOs at the north-west, the unload and sequencer pins move to the
       lower half of the east edge, and the switch and test muxes use NAND2
       cells. The farthest sink is then 3.1 mm away and the budget is 3.2 ns
       with the derate.
     - Insertion and skew script on the routed layout at ss, at both rates
       and under ``scan_clk``. Sign-off check ``clocks``. After the clock
       tree with estimated parasitics, clk_cmp reaches 3.36 to 5.14 ns (run
       011): the entry and four clkbuf_16 stages cost about 3.3 ns at ss, so
       the budget's 0.75 ns entry and 1.3 ns trunk do not hold.
     - open, listed
   * - R9
     - At ss with 7 to 15 fF of load, buf_12 gives 0.043 to 0.056 ns and
       clkbuf_16 0.051 to 0.062 ns. Each of the 79 switching address and mask
       pins of the SRAMs misses their 0.04 ns slew limit.
     - medium
     - ``wmask0`` is tied high. OpenSTA takes a max transition only on ports,
       clocks and the design, so the SDC sets it on the design. The address
       and mask pins are listed under ``[[timing.macro_pin]]`` with that
       reason, where they are held to the SDC's limit, and their drivers are
       placed beside them.
     - Sign-off check ``electrical``.
     - fixed, sign-off check
   * - R10
     - The 512x32 macro has its port-0 control pins on the west face and its
       port-1 pins on the east and top faces. A log macro flush with the west
       and north edges could not reach its write port, and an unused port's
       ``clk1`` or ``csb1`` against the edge could not be tied.
     - medium
     - No log macro has its port-0 face on a side edge, and a 10 um margin
       between core and die carries the ties on faces flush with the core
       edge.
     - Floorplan check in CI (macro orientation and pin faces). Sign-off
       checks ``macros`` and ``routing``.
     - fixed, test
   * - R11
     - A per-entry round trip takes 66 to 88 ns, and six entries move only
       0.82 to 1.09 lines per fast cycle against the 1.0 needed at four
       codewords per beat.
     - medium
     - ``FIFO_DEPTH`` is still chosen within 6 to 16 for the cell count, but
       the chosen depth must keep full throughput in the sustained workload.
     - Bench run ``workload`` at the chosen depth, and the sign-off check
       ``goals`` on ``bench_compare_rate_pct``.
     - fixed, test

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - S1
     - A PLL that stops while it drives ``clk_cmp`` gives no further edge, and
       the PLL side's enable can clear only on a ``clk_pll`` edge.
       ``clk_cmp`` stays dead.
     - high
     - A ``clk_osc`` activity detector watches a divided ``clk_pll`` and clears
       the PLL side asynchronously after eight ``clk_osc`` cycles without a
       change. An asynchronous clear on a low ``pll_lock`` was rejected,
       because lock can fall just after a rising edge of a running PLL and
       would cut a 1 ns pulse.
     - Bench run ``rates`` and the rate-switch netlist simulation.
     - fixed, test
   * - S2
     - A reset of one domain alone cleared FIFO flops asynchronously while
       they fed running logic in the other domain, which could then capture a
       changing value.
     - medium
     - The surviving domain synchronizes both assertion and release of the
       other reset and applies it as a synchronous clear of its own FIFO side.
     - Bench run ``resets``.
     - fixed, test
   * - S3
     - Short patterns fill the four-entry pattern queue before the prefetch or
       the codeword queue is full, and the parser stops there. ``seq_ready``
       waited for a full prefetch, a full codeword queue or END, and never
       rose.
     - high
     - ``seq_ready`` rises once the configuration is loaded and the parser is
       stopped on any full destination, the pattern queue included, or has
       parsed END.
     - Bench run ``short_patterns``.
     - fixed, test
   * - S4
     - A reset of one domain alone returns its end of a toggle-encoded crossing
       to zero while the other end keeps its value. After an odd number of
       dumps the surviving side then sees a request that was never made.
     - medium
     - Either reset clears both ends of every toggle crossing, the far end
       through the synchronous clear of S2.
     - Bench run ``resets``.
     - fixed, test
   * - S5
     - A test that ends on an error leaves lines in the program FIFO and the
       parser's destinations, and reads still outstanding. The next program
       then stops behind them or takes them as its own.
     - high
     - An ending error clears every compare-side queue, the parser drops lines
       up to the next CONFIG payload, and the fetch unit drops the data of
       every outstanding read before it reports the end.
     - Bench run ``slverr`` followed by a new program.
     - fixed, test
   * - S6
     - After an early ``unload_last`` the masks of the rest of the pattern are
       still produced at one group a cycle, and the next pattern's MASK and
       PATTERN lines wait behind the EXPECT lines of the skipped beats, which
       the prefetch takes at one word a cycle. After k skipped beats the first
       beats of the next pattern can find no mask or pattern entry for up to
       k - M cycles and become beat errors.
     - low
     - None. The skipped groups still update the mask state and must be
       applied, and the prefetch write port is as fast as the beats. The case
       follows a beat error that has already set ``seq_error``, and a
       sequencer that waits k cycles avoids it.
     - None.
     - known limit

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Run
     - Content
     - Rows
   * - ``workload``
     - Sustained program with AXI read latency and a section at four
       codewords per beat, at the chosen ``FIFO_DEPTH``. It measures the
       compare rate and gives the activity for power.
     - R2, R11
   * - ``sparse_first``
     - First pattern at 0.2 codewords per beat.
     - R1
   * - ``dense_bursts``
     - Bursts of four codewords per beat.
     - R1
   * - ``short_fails``
     - Patterns shorter than 511 beats with one fail in each. The log records
       are checked against the reference model.
     - R3
   * - ``late_mask_early_last``
     - A MASK line moved late and an early ``unload_last``. The result of the
       next pattern is checked.
     - R4
   * - ``edge``
     - A program that ends at the top of memory and a log address of
       0x...0F80, eight lines below a 4 KB boundary.
     - R7
   * - ``slverr``
     - SLVERR injected on a program read and on a dump write, and a new
       program after the failed test.
     - R7, S5
   * - ``overflow``
     - More failing cycles than the log holds.
     - none
   * - ``short_patterns``
     - Patterns short enough to fill the pattern queue before the prefetch or
       the codeword queue.
     - S3
   * - ``resets``
     - Each reset alone and both together at the minimum length, from a
       random state, in mid-traffic and in each cycle of a transfer between
       the clocks. The run also resets one domain after an odd number of dumps
       and makes an access in the first cycle after each release.
     - S2, S4
   * - ``rates``
     - Rate changes between patterns, the PLL stopped after ``rate_ack``
       falls, and the PLL stopped while it is selected.
     - R5, S1
