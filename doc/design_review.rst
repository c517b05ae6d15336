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
       the prefetch takes at one word a cycle. After k skipped beats the next
       pattern's masks can be up to k + 1 cycles late and its pattern entry up
       to k - P + 1 cycles late, and the next two beats find no word unless
       two cycles without a beat come first. With a group on every beat,
       every later beat is a beat error until up to k + 1 cycles without a
       beat have passed.
     - low
     - None. The skipped groups still update the mask state and must be
       applied, and the prefetch write port is as fast as the beats. The case
       follows a beat error that has already set ``seq_error``, and a
       sequencer that waits k + 1 cycles avoids it.
     - None.
     - known limit

Review of the revision after the first full pass
------------------------------------------------

The first layout to reach sign-off (run 015) missed on the pin plan, the
clock entry, the trees and routing. The revision was reviewed by one
reviewer with no part in it (V1 to V4), and run 015's reports gave the
findings F1 to F12. The revised specification was then reviewed again,
given only the requirements and the specification, by working concrete
cases through pins and area, the clock budget at ss and routing resources
(W1 to W14).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - V1
     - The compare sinks' centroid lies about 1.9 mm from the clock entry, so
       a trunk of clkbuf_16 repeaters at most 600 um apart costs at least
       three stages of about 0.38 to 0.40 ns at ss with the derate, 1.2 ns
       against the 0.7 ns budgeted, and 3.75 ns in all.
     - high
     - The trunk is an even count of clkinv_16 with the tree levels, each
       stage budgeted from the library at its load (specification, Clock
       trees).
     - Own clock-tree check at the tree stage and on the routed layout, at
       ss.
     - fixed in structure, limit open (run 018)
   * - V2
     - Region buffer, clock gate, buffer after the gate and leaf cost about
       0.38, 0.35, 0.33 and 0.33 ns at light load at ss, 1.46 ns with the
       derate.
     - high
     - The region level is dropped. The tree's taps feed the gates and
       matching buffers directly, and the specification lists every stage
       with its delay.
     - The same check, by stage, in the run record.
     - superseded from run 017: the gates are cloned and sit at the leaves; limit open (run 018)
   * - V3
     - Leaves sized for exactly 150 ps at tt give 227 to 239 ps at ss, and a
       clkbuf_16 driving 600 um gives 177 ps at the next repeater at ss.
     - medium
     - Leaves are clkbuf_8 for at most 16 sinks within 200 um, and trunk and
       tree stages are clkinv_16 driving at most about 700 um.
     - Sign-off check clocks and the own clock-tree check's slew columns.
     - fixed: 139.6 ps at tt at the register clock pins (run 021, sign-off clocks); 358 ps in run 018 (X3); 143.2 ps (run 025)
   * - V4
     - A switch register at a chain's end lies about 2.3 ns from the mean of
       the scan port registers, against 1.5 ns, and a falling-edge register
       right after a rising-edge one holds no bit of its own.
     - medium
     - The switch's registers form one segment inside chain 0, after a
       register on the compare tree, oscillator side first, with a lockup
       latch before each falling-edge register that follows a rising-edge
       one.
     - Scan flush (each chain shifts exactly its register count) and sign-off
       check clocks in shift.
     - fixed, test (run 016)

Findings from run 015
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - F1
     - The AXI read channel sat on the west edge, which the requirements do
       not allow, and the floorplan check had been changed to accept it.
     - high
     - Every AXI pin is in a 1,140 um field at the west end of the north
       edge, and the log row drops 200 um to free the band under it. The
       floorplan check fails on any AXI pin outside the field (133 on run
       015's layout).
     - Floorplan check in CI, global route of the placed block.
     - fixed, test (run 016)
   * - F2
     - The switch's enable registers and gates were placed away from its NAND
       gates, and the entry took 2.5 to 3.3 ns at ss.
     - high
     - The switch, the clock input buffers and the logic that feeds only them
       are held in a 120 x 60 um box beside the clock pins through global
       placement. The entry takes 0.88 ns at ss against its 0.75 ns budget.
     - Own clock-tree check and the rate-switch simulation.
     - fixed for the cut pulse (rate switch with delays, run 016);
       entry 0.93 ns at ss routed against 0.75 ns
   * - F3
     - Trees with equal stage counts but unequal wire gave clk_cmp 3.01 to
       5.78 ns at ss and a clock pin slew of 278 ps at tt.
     - high
     - Trees built to a stage budget (specification, Clock trees): an
       inverter trunk and binary tree, a buffer after each gate or matching
       buffer, branches and leaves of bounded size and span. Eight
       arrangements were tried (run 016 record).
     - Own clock-tree check before routing and on the routed layout, sign-off
       check clocks.
     - limits open: clk_cmp 4.41 to 6.14 ns at ss routed, skew 1.73 ns; clk_fab 2.90 to 3.51 ns, skew 0.61 ns at ss, within both limits at tt and ff (run 025); run 021: 4.08 to 5.61 ns (1.53 ns) and 2.83 to 3.47 ns (0.64 ns)
   * - F4
     - 10,805 pins over the slew limit at ss and 790 hold misses at ss, with
       no repair after the tree.
     - high
     - The electrical repair runs after the tree, and setup and hold repair
       run after it in every mode.
     - Sign-off checks electrical and slack.
     - hold fixed in fast and slow mode after the ECO's hold repair; shift mode misses 0.14 ns at ff from the program FIFO's slots to its head stage (run 025; met in run 021); open: 2,130 slew pins at ss with the electrical repair at global route (run 025), 3,887 without (run 021)
   * - F5
     - The flow timed ports from the ideal edge, and hold repair put about 6
       ns on m_axi_rdata[33] (run 013).
     - high
     - Each mode is repaired and reported in a session of its own, with its
       constraints read again once the tree has parasitics, so the port
       budgets count from the mean clock arrival.
     - The flow's worst slack per mode beside sign-off's in the run record.
     - fixed for the tree stage: the flow's worst slack per mode equals sign-off's within 10 ps at ss and ff (runs 016 to 018). Found again at global route, whose session held every mode: the port delays' ``-reference_pin`` latency was left out there (``scan_out[3]`` -1.82 ns against +2.87 ns, hold -4 ns), even with the constraints read again (run 019); from run 020 its setup repair runs one mode a session
   * - F6
     - Chain 6 started on the switch's falling-edge clk_pll register, and
       slow-mode scan_in[6] reached it unbounded (-12.72 ns).
     - high
     - As V4. Every cross-rate shift link is bounded in every mode.
     - Sign-off checks slack, clocks and constrained in slow and shift mode,
       and the scan flush.
     - fixed, test (run 016)
   * - F7
     - Global route at the stock capacity reported 1,458 overflow while the
       detailed router's first pass left 94,799 markers, and the west column
       was packed while the east third was empty.
     - high
     - The new floorplan, density 0.30, the router's met1 and met2 capacity
       lowered to 0.45 and 0.35, met4 straps at twice the pitch, and the
       detailed router run to zero markers rather than a fixed pass count.
     - Sign-off checks routing, drc and lvs.
     - fixed: routing, DRC and LVS clean (run 016)
   * - F8
     - 1,083 nets broke an antenna rule with no repair.
     - medium
     - Diodes are inserted after detailed routing and the nets routed again;
       the SRAM inputs carry a gate area in their run-time views.
     - Sign-off check antenna.
     - open: 153 nets after the ECO stage's three rounds, from 902 (run 025); 229 of 897 after two rounds (run 021)
   * - F9
     - Nine wires touched a 512x32 SRAM's inner met1 and met2 at its edge.
     - medium
     - A 10 um halo and a met1 and met2 blockage over each SRAM's outline and
       0.14 um beyond it.
     - Sign-off check lvs.
     - fixed: LVS clean (run 016)
   * - F10
     - program_fifo.head_stage.head_first[0] to the codeword queue lost 6.6
       ns between the tree and extraction.
     - high
     - The 405-pin select nets that gain buffering had chained through twelve
       buf_12 stages (8.7 ns) get a buffer tree by location, and the codeword
       queue now lies below the prefetch pair near the FIFO's read side.
     - Sign-off check slack, fast mode, ss.
     - fixed for that path; the codeword queue's writes are registered since run 025 (X10), and fast-mode setup misses 0.97 ns on the take into the queue's room register (run 025)
   * - F11
     - tb/models held trimmed copies of the kit's SRAM models.
     - medium
     - The bench and sign-off read the kit's own models; the Icarus runs read
       a build copy with the memory declared first.
     - Bench and gate simulation in sign-off.
     - fixed, test
   * - F12
     - The pending row on the locked cell limit could close.
     - low
     - The specification's cell-count section states that the locked 70,000
       is a ceiling at twice the estimate.
     - None needed.
     - fixed

Review of the revised specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - W1
     - The entry, trunk and tree reach the gates at 2.97 to 3.32 ns, and the
       four stages below cost at least 1.06 ns even at light load, so no
       register lies below about 4.0 ns against 3.5 ns; an AXI output then
       misses its budget by about 0.4 ns at the planned clk_fab arrival.
     - high
     - None in this revision. Fewer stages need gate cloning per leaf
       cluster, which changes the netlist that equivalence is proved on. The
       miss stands in the open items.
     - Own clock-tree check, sign-off checks clocks and slack.
     - tried: gate cloning per leaf group (runs 017 to 021); limit open (X1)
   * - W2
     - A gate whose registers span 1 mm adds 0.8 to 1.0 ns of skew in its
       lower stages, and nothing balances the groups.
     - high
     - As W1. Clustering a FIFO slot's registers would serve the skew but was
       not tried.
     - Own clock-tree check.
     - fixed for the groups: each clone drives at most 5 registers within 120 um (run 019); skew open (X2)
   * - W3
     - FIFO_DEPTH 16 was chosen for the cell count. Depth 8 already holds
       throughput, and the depth-16 storage does not fit the band under the
       AXI field.
     - high
     - None. The RTL is frozen at depth 16, and the requirements allow 6 to
       16. The reviewer also found that depths 6 and 7 fall short of full
       throughput, which the specification's FIFO row already states.
     - Bench run workload.
     - not changed
   * - W4
     - The forwarded clock clk_cmp_out has no row in the stage table.
     - medium
     - It is driven like a sink from a leaf of the compare tree, and its
       arrival is reported beside the registers'.
     - Own clock-tree check (clk_cmp_out row).
     - reported (run 016)
   * - W5
     - Eight of 16 taps of a tree spanning the core fall in a macro, halo or
       the keep-out.
     - medium
     - The tree script moves such a buffer to the nearest free edge before
       legalisation.
     - Clock-tree report after the tree stage.
     - known, listed
   * - W6
     - The met1 rails and met4 straps would cross the PLL keep-out.
     - medium
     - No rows exist under the keep-out, so no rails are drawn there, and
       met1 to met4 are blocked over it, which the grid generator respects.
       On run 016's floorplan only met5 supply shapes lie over it.
     - Floorplan check in CI (blockages); a count of supply shapes by layer
       over the keep-out.
     - checked
   * - W7
     - The east macros are flush with the core edge and carry port-1 pins
       there.
     - medium
     - Port 1 of the logs and tables is tied off; the 10 um die margin
       carries the ties (R10).
     - Sign-off checks routing and lvs.
     - as R10
   * - W8
     - Both log-row channels lie east of the AXI field, so dump FIFO lines
       detour.
     - medium
     - None in this revision; the placer puts the dump logic in the band and
       the channels carry its lines.
     - Global route congestion report.
     - open
   * - W9
     - The global route of the placed block still overflowed by 81.
     - medium
     - Zero overflow is the target before detailed routing; the route stage's
       figure is recorded.
     - Runs table.
     - open: 249 after the tree and the global route's repair sessions, routes converged (run 025); 292 in run 021
   * - W10
     - The keep-out starts at the core corner, leaving the 10 um die margin
       beside the PLL open.
     - low
     - None; the margin carries no routing in the layout.
     - Floorplan check.
     - not changed
   * - W11
     - The prefetch pair's spacing was not stated.
     - low
     - It is 120 um, now stated.
     - Floorplan report.
     - fixed
   * - W12
     - The east pin span overlapped the mask table's halo.
     - low
     - The pins start 10 um above the tables' top edge, now stated.
     - Floorplan check.
     - fixed
   * - W13
     - No clock-path slew limit is stated.
     - low
     - The SDC's 0.75 ns design limit holds every clock pin, and sign-off
       reads 150 ps at tt at register clock pins.
     - Own clock-tree check slew columns.
     - stated
   * - W14
     - scan_clk reaches clk_fab's test mux over 1.8 mm without a budget, and
       a chain crossing between the trees would miss hold.
     - low
     - No chain crosses between the trees (chains 0 to 11 compare, 12 to 15
       fabric), and scan_clk has two buffers of its own to the fabric mux.
     - Sign-off check slack in shift.
     - checked

Review of the cloned-gate trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees of run 017 clone each clock gate per group of nearby registers
and balance the skew by stepping down branch and leaf drives
(specification, Clock trees). The revised section was reviewed by one
reviewer given only the requirements and the specification, by hand
estimates from the Liberty tables (X1 to X8). Run 017's sign-off found X9.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - X1
     - The stages sum to 3.6 to 4.6 ns at ss against the 3.5 ns limit. The
       reviewer reads the entry as 0.76 to 0.91 ns, the branch as 0.40 to
       0.58 ns and a loaded clone as 0.60 to 0.73 ns, and the ten trunk and
       tree inverters cover 3.8 mm for a 3.9 mm reach.
     - high
     - The entry is 0.45 ns on the path report of run 017's tree trial
       (clk_pll port to the test mux output), which the table keeps. A tree
       built outward from the entry, with its upper levels as the trunk, and
       a NAND3 that merges the test mux into the switch's output gate are
       left for a later revision.
     - Own clock-tree check at ss.
     - open
   * - X2
     - Balancing to the latest leaf cannot lower the maximum, and a clone of
       three to six registers is hardly slower on sdlclkp_1 than on
       sdlclkp_4.
     - high
     - From run 019 the bottom nodes of the binary tree are balanced first
       (clkinv_16 to clkinv_8 where a region is early), then the branches,
       whose guard lets a branch step while it drives few leaves. Delay
       cells and matching stages: a clkbuf_16 stage after an early node
       added about 0.6 ns and diverged (record of runs 019 to 021, trial I3).
     - Own clock-tree check, skew over every sink at ss and ff.
     - improved, open: 0.84 ns (compare) and 0.33 ns (fabric) on the estimate at the tree stage of run 019, against 0.98 and 0.65 ns in run 018; routed, the trees spread wider (1.55 and 1.06 ns at ss in run 019, 1.53 and 0.64 ns in run 021 on the same tree); run 025: 0.68 and 0.41 ns at the tree stage, 1.73 and 0.61 ns routed; run 027 (trees round the SRAMs, X11): 0.74 and 0.46 ns at the tree stage, 1.80 and 0.71 ns routed
   * - X3
     - A clkbuf_2 leaf of 16 registers or an sdlclkp_1 leaf of 12 breaks the
       150 ps clock pin slew at tt and the 0.75 ns limit at ss.
     - high
     - From run 019 the leaves keep their drive, a clone drives at most
       five registers within 120 um and a clkbuf_8 leaf fourteen within
       150 um, sized from the slew per register count on the placement
       estimate (record of runs 019 to 021).
     - Sign-off check clocks, own clock-tree check's slew columns.
     - fixed: 139.6 ps at tt (run 021); 389 ps in run 017 and 358 ps in run 018, from the leaf steps; 143.2 ps (run 025)
   * - X4
     - A far clone's enable arrives about 2.3 ns after the edge at ss, and
       the clone's clock is now 0.5 to 0.65 ns ahead of its registers, so
       the setup gain and loss cancel; hold on the enable is about 0.27 ns
       at ff unbuffered. The clones add 1,948 test-enable pins.
     - medium
     - Hold is repaired after the tree in each mode and again in the ECO
       stage (fast and slow mode). Setup is repaired at global route with
       its parasitics, fast mode and slow mode each in a session of its own
       (from run 020). Every gate's test enable is ``scan_en``, held by case
       analysis in fast and slow and set in shift, so its transitions are
       not timed.
     - Sign-off check slack.
     - confirmed, fixed in RTL: setup -3.35 ns (run 017) and -3.67 ns (run 018) at ss in fast mode on the codeword queue clones' enables; -2.01 ns with setup repair at global route (run 019) and -1.81 ns with that repair one mode a session (run 021); the writes are registered since run 025, whose fast-mode miss (-0.97 ns) is elsewhere (X10)
   * - X5
     - Port registers can sit on early leaves, about 0.65 ns from the mean.
     - medium
     - None in this revision; port registers get no leaves of their own.
     - Sign-off check clocks.
     - met in run 027 (clk_cmp 0.383 ns, clk_fab 0.254 ns, scan_clk 0.456 ns at ss); clk_cmp 0.759 ns at ss, 1 of 95 port registers over (run 025); 0.512 ns, 2 of 95 (run 021); met in run 020; 0.59 ns in run 017
   * - X6
     - scan_clk reaches clk_fab's test mux about 2 mm from its pin, and the
       two trees see different insertion under scan_clk.
     - high
     - scan_clk has two buffers of its own to the fabric mux (W14), and no
       chain crosses between the trees, so the spread across trees is not
       limited.
     - Own clock-tree check in shift, sign-off check slack in shift.
     - as W14; shift port skew 0.63 ns against 1.5 ns (run 017)
   * - X7
     - The tap of clk_cmp_out, the SRAM clock pins and the entry delays of
       clk_fab, clk_osc and scan_clk are not in the stage table.
     - medium
     - The SRAM clock pins and clk_cmp_out are sinks of the compare and
       fabric trees like the registers; the clock arrivals by mode and
       corner stand in the integration notes.
     - Integration notes, Clocks.
     - open
   * - X8
     - About 1,950 clones add 37,000 to 44,000 um2 and 60 enable nets of
       120 to 150 mm in all, after the placed block's overflow was measured.
     - low
     - The global route after the tree is recorded for each run.
     - Runs table, global route overflow.
     - checked: 226 after the tree in run 017; with 2,838 clones of five registers, 292 after the global route's repair sessions (run 021); 249 in run 025; 281 in run 027
   * - X9
     - Found by sign-off, not by the review: each clone's test enable hangs
       on its gate's leaf of the ``scan_en`` buffer tree, so one leaf drives
       up to 40 clones over 2 mm (6.46 ns of slew at ss).
     - medium
     - Each gate's test-enable net gets a buf_4 tree by location, at most
       twelve loads a buffer, and the tree stage's electrical repair runs
       with the scan and reset case analysis lifted (from run 019).
     - Sign-off check electrical.
     - improved, open: the test enables read at most about 1.5 ns at ss (run 019), against 6.61 ns (run 018)
   * - X10
     - Found by sign-off and the flow's stage reports, not by the review: a
       decision made late in the cycle drove clock gate enables or shifting
       entries in the same cycle. The stream parser's take, which depends on
       every destination's room, became the codeword queue's row writes
       (run 021, -1.81 ns in fast mode) and the pattern queue's pushes (run
       024, -1.58 ns at global route); the program FIFO's write handshake
       became its slot writes (run 021, -0.22 ns in slow mode; run 022,
       -1.64 ns after the tree); the compare side's pattern pop shifted the
       pattern queue's entries (run 024, -2.24 ns before repair).
     - high
     - RTL changes, each with its report as the reason (specification, RTL
       freeze): registered write stages in the codeword queue and the
       program FIFO, the stream's end one cycle later, the codeword queue's
       room as a register, and the pattern queue as a ring without a clock
       gate (record of runs 022 to 026).
     - Sign-off check slack, fast and slow mode, ss.
     - improved, open: fast-mode setup -0.97 ns (269 endpoints) and slow-mode -0.18 ns (1 endpoint) at sign-off (run 025), against -1.81 and -0.22 ns (run 021); the take into the codeword queue's room register is the worst path, and the room made ahead for each push count met it at global route in run 026, which was not carried to sign-off; run 027 (trees round the SRAMs) read -1.65 ns in fast mode and -0.11 ns in slow mode, on the stream parser's end flag through two long-wire repeaters to the codeword queue's bank rows, after the ECO had cost 0.78 ns; the room change with those trees (run 028) missed by 0.76 ns at global route on the path that run 026 missed

Review of the trees round the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From run 027 the binary trees' nodes are grouped and placed so that their
wires clear the SRAMs, and the trunks turn round them (specification, Clock
trees). The change was found by reading run 025's routed trees (X11). The
revised section was reviewed by one reviewer given only the requirements
and the specification, by hand estimates from the Liberty tables and the
macro sizes (Y1 to Y6).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - X11
     - Found by reading run 025's routed database, not by a review: 33
       node-to-load wires of the trees crossed an SRAM, which blocks met3
       and met4. The router took them round it, up to 3.4 times the
       estimated length (``clk_cmp_node_001``: 118 fF estimated, 397 fF
       routed, round ``front.prefetch.store_high``). The compare registers
       behind them came up to 1.14 ns later at ss than at the tree stage,
       against 0.19 ns on average, so clk_cmp spread over 1.73 ns routed
       where the tree stage had balanced 0.68 ns, and the fast-mode worst
       path had 1.16 ns of skew against it.
     - high
     - Grouping and sites by the length round the SRAMs, and a trunk path
       round them (record of runs 027 and 028).
     - Own clock-tree check on the routed layout; sign-off check slack.
     - improved, open: 3 of 3,825 tree wires cross an SRAM on run 027's tree (33 in run 025); the latest compare register 5.76 ns at ss routed (run 025: 6.14 ns) and port register skew met (0.383 ns), but the spread is 1.80 ns, from a branch that the balancing stepped down (Y6)
   * - Y1
     - The stage table sums to 2.56 to 4.27 ns, while the text gives 1.6 ns
       for the entry and trunk where the table gives 1.02 to 1.17 ns. With
       the text's figures insertion is 4.2 to 4.7 ns at ss, over 3.5 ns.
     - high
     - The 1.6 ns included the compare trunk of five stages up to run 025;
       the table's rows are per stage. Insertion over 3.5 ns at ss is a
       listed miss (clock_tree in the open items), and a tree with fewer,
       wider levels is not tried.
     - Own clock-tree check at ss.
     - confirmed, open: clk_cmp 3.96 to 5.76 ns at ss routed (run 027)
   * - Y2
     - Cuts at 35% and 65% over five levels can leave bottom regions of 25
       branches and of one, about 1.1 and 0.44 ns from node to branch
       output, which node sizing (clkinv_16 or clkinv_8) cannot balance.
     - high
     - A cut off the halving one is taken only where it shortens the larger
       group's length round the SRAMs by 10%. On run 025's placement the
       compare tree's 16 bottom nodes drove 10 to 26 branches and reached
       them within 0.39 ns before balancing (run 025: 0.60 ns). Bounds by
       load on the lowest levels are not in the flow.
     - Tree stage's balance report; own clock-tree check.
     - checked on run 027's tree: bottom nodes within 0.39 ns before balancing; registers 4.11 to 4.85 ns at the tree stage
   * - Y3
     - Where the only clear column is the channel between the prefetch SRAMs,
       the trunk grows to about 2.3 mm, more than three stages of 700 um
       cover.
     - medium
     - The stage count follows the trunk's path round the SRAMs, with the
       even count kept (clk_cmp: 1,984 um in three stages on run 025's
       placement, by the channel at x = 815 um).
     - Tree stage's log; own clock-tree check.
     - checked: 1,984 um in three stages by that channel in run 027
   * - Y4
     - The detour rule goes round the nearer edge of an SRAM even where that
       edge is flush with the core's, as the mask tables' south edges are,
       and the PLL keep-out is not in the length rule.
     - medium
     - None in this revision. Where it matters, the remaining crossings
       show in the count below (Y6).
     - Crossing count at the tree stage (record of runs 027 and 028).
     - open
   * - Y5
     - A node can land in the 60 um channel between two log SRAMs, among
       their side pins and the dump lines, and take met4 tracks that the
       placement estimate does not count.
     - medium
     - None in this revision; the global route's overflow and the detailed
       route's markers are recorded for each run.
     - Runs table, overflow and markers.
     - open: four compare nodes sit in the channel between back.log.log0 and back.log.log1 on run 027's tree; overflow 281 (run 025: 249), and the detailed route and the ECO's reroutes ended with no marker
   * - Y6
     - Skew is still balanced on the plain L-shaped length, so a node wire
       that still crosses an SRAM is not seen by the balancing.
     - high
     - None in this revision. The crossings are counted at the tree stage:
       3 on run 027's tree, against 33 on run 025's.
     - Crossing count (record of runs 027 and 028); own clock-tree check.
     - confirmed, open: in run 027 clk_cmp_branch_262, stepped down to clkbuf_2 for two leaves on the estimate, drives 184 fF routed (1.39 ns at ss); the branch moves of trial D leave one crossing (record of runs 027 and 028), not in a run

Review of runs 029 to 031
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 027's databases gave three findings (X12 to X14), and the markers of
runs 029 and 030 a fourth (X15), each read from the reports named in it.
The two tree rules that run 029 added to the specification's Clock trees
section (a branch whose wire from its bottom node crosses an SRAM moves to
a bottom node that reaches it clear, and a branch steps down only while its
wire to its loads is at most 400, 150 or 60 um for clkbuf_4, clkbuf_2 or
clkbuf_1 and goes round no SRAM) were reviewed by one reviewer given only
the requirements and the specification, by hand estimates from the Liberty
tables and the macro sizes (Z1 to Z6). Run 029's placement, tree and repair
changes were reverted after it (record of runs 029 to 031), so those rules
are not in the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - X12
     - Found by reading run 027's global route: the repair places a
       repeater on the route's Steiner points, some of them over an SRAM,
       and the legaliser then took it to the nearest free site anywhere
       within 2,000 um. 340 of 3,896 long-wire repeaters lay more than 30
       um outside the box of the pins that they join, up to 920 um. On the
       fast mode's worst path two of them took a 510 um connection round
       ``front.prefetch.store_high`` over about 1,150 um (1.8 ns at ss).
     - high
     - From run 029 each cell that a repair left on a macro or in the
       keep-out moves first to the side of the blocked box whose wires
       round the macros are shortest.
     - Sign-off check slack; run record.
     - tried in run 029 and reverted: the cells moved off ``front.prefetch.store_high`` landed along its east edge (270 long-wire repeaters in a 180 x 260 um window at its south-east corner, against 188 in run 027), overflow rose from 281 to 409, and the routes stuck at 39 markers there; open
   * - X13
     - Found by reading run 027's placed block: 165 scan links were longer
       than 100 um, up to 814 um where a chain's band crosses an SRAM. The
       link hangs on the register's functional net, and
       ``front.parser.ended_reg`` drove 172 fF at 1.64 ns at ss on the fast
       mode's worst path, through a fanout buffer that the repair had put
       300 um away towards the link's far end.
     - medium
     - From run 029 each link over 80 um from a register with functional
       loads gets a buffer of its own beside the register (216 on run 029's
       placement).
     - Scan flush and floorplan check; sign-off check slack.
     - tried in run 029 (216 buffers) and reverted with its placement; open
   * - X14
     - Found by reading run 027's ECO: the stage repaired hold but no
       setup, and its antenna rounds' reroutes took fast-mode setup from
       -0.87 ns on the detailed route to -1.65 ns at sign-off.
     - high
     - From run 029 the fast and slow sessions size cells and swap pins to
       a 0.3 ns setup margin before their hold repair, which keeps every
       net. The global router's incremental mode is started first, since
       without it the first resize stopped with a segmentation fault.
     - Sign-off check slack.
     - improved: fast-mode setup -0.39 ns at sign-off in run 031 (run 027: -1.65 ns), slow mode -0.18 ns, hold met; run 032 with the repair after the antenna rounds: fast mode -0.55 ns (X18), slow mode met, hold met; open
   * - X15
     - Found by reading the markers of runs 029 and 030: the SRAMs' own
       met3 obstructions leave strips open inside each macro along its pin
       edges, which the global router counts as capacity. Through the
       congested corner south-east of ``front.prefetch.store_high`` it led
       wires into a strip, which the detailed router could leave only
       through the macro's met2. Run 029's three reroutes stuck at 39
       markers there and run 030's last two at 49.
     - high
     - From run 031 the ECO puts a met3 obstruction over each SRAM, 1.66 um
       inside its side edges and 1.2 um inside the others, clear of its
       pins, before the antenna rounds' reroutes. The detailed route stage
       itself is unchanged.
     - Sign-off checks routing, drc and lvs.
     - improved, open: run 031's first two reroutes ended with no marker and its third left one net with 18 markers at the same corner (run 029: 39, run 030: 49); run 032's two antenna rounds left 16 each on one net there (X19), and its last route from the kept guides none
   * - Z1
     - A moved branch takes its new node's arrival, which can differ from
       its old one by up to 0.47 ns (run 019's spread of the bottom nodes),
       and its wire adds load to that node, which then reaches all its
       leaves later.
     - high
     - None in this revision. Balancing runs after the moves, so its target
       and its steps see the moved branches on the estimate. A choice of
       the receiving node by its resulting arrival is not in the flow.
     - Tree stage's balance report; own clock-tree check.
     - not in the flow after run 029; run 029's tree moved 3 compare branches, and its branches' latest leaves spread 4.111 to 4.866 ns after balancing (run 027: 4.146 to 5.031 ns)
   * - Z2
     - The new wire of a moved branch can be longer than the detour that
       it replaces (a hand case under ``back.log.log1``: 650 um round the
       SRAM against 1,238 um to a clear node in the channel).
     - medium
     - None in this revision. A move only where the new wire is shorter
       than the old length round the SRAMs is the next step.
     - Tree stage's log.
     - open
   * - Z3
     - With eight leaves about 150 um apart a branch's summed wire is about
       1,200 um, so the limits would stop every full branch at clkbuf_8 and
       leave balancing about 0.16 ns of range.
     - high
     - None needed where branches are short. On run 027's tree the
       branches that balancing left at clkbuf_4 drove a median of 222 um
       (90% under 355 um), and the new limits held 18 branches at their
       drive on run 029's tree.
     - Tree stage's balance report.
     - checked on run 029's tree: 18 branches kept their drive and the spread after balancing was 0.755 ns (run 027: 0.885 ns); not in the flow after run 029
   * - Z4
     - The limits are set in wire length and leave the pin load out, and no
       clock slew limit at ss is given: eight leaves on 150 um give a
       clkbuf_2 about 46 fF, about 0.40 ns of slew at ss.
     - medium
     - None in this revision. A clock-path slew limit at ss turned into a
       load limit per drive from the ss library is the next step.
     - Own clock-tree check's slew columns.
     - open
   * - Z5
     - Node-to-node, trunk and full-drive branch-to-leaf wires can still go
       round an SRAM, and balancing does not see it.
     - medium
     - Node sites and the trunk are chosen round the SRAMs already; the
       remaining crossings are counted for each run (``make
       tree-crossings``). Balancing on lengths round the SRAMs is not in
       the flow (Y6).
     - Crossing count in the run record.
     - open: run 029's tree had one crossing, a node-to-node wire over ``back.log.log1`` (run 027: 3)
   * - Z6
     - The rules did not say what "nearest" and "cross" mean, nor what
       happens when no node reaches a branch clear.
     - low
     - The code takes the bottom node with the shortest length round the
       SRAMs among those whose wire crosses none, counts a wire as crossing
       when both its L-shaped paths do, and leaves a branch where no node
       qualifies. The definitions go into the specification with the rules
       if they return.
     - Specification, Clock trees.
     - open, with the rules out of the flow

Review of run 032
~~~~~~~~~~~~~~~~~

Run 031's databases gave four findings, each read from the reports named
in it (record of run 032).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - X16
     - Found by timing run 031's final block with the flow's own set-up on
       both extractions: the ECO's repairs read one extraction with the
       flow's nominal rules in every scene, and read fast-mode setup at
       -0.23 ns where sign-off, with the kit's max rules at ss, read
       -0.39 ns on the same path.
     - high
     - From run 032 the ECO extracts the routed block as sign-off does (ss
       with the max rules, ff with the min rules, the kit's cut
       resistances), one corner a session, and every repair reads those.
     - Own check flow-slack; sign-off check slack.
     - in the flow from run 032; its second repair read fast mode at -0.09 ns where sign-off read -0.55 ns, the difference lying in new nets that it timed without parasitics (X18); slow mode met at sign-off (run 031: -0.18 ns); open
   * - X17
     - Found by reading run 031's clock leaves and the reroutes of runs 029
       to 031: every reroute started from a global route of its own, which
       moved the worst paths by about 0.5 ns either way, and the last one
       led ``clk_cmp_leaf_225_net`` about 300 um round
       ``front.prefetch.store_low`` (178.6 ps of clock slew at tt against
       143.7 ps in run 027).
     - high
     - From run 032 a repair follows the antenna rounds on their extracted
       wires, and the last route destroys every signal wire and routes it
       again from the kept guides, with new guides only for the nets that
       the repair changed. A trial on run 031's block moved the worst path
       by 8 ps so.
     - Sign-off checks slack and clocks.
     - closed for the clock pins: run 032's register clock pins reach at most 148.9 ps at tt (run 031: 178.6 ps), and its last route from the kept guides ended with no marker; the worst path's loss between the second repair and sign-off came from that repair's unrouted new nets, not from the route; setup open
   * - X18
     - Found by reading run 031's electrical report: no slew or capacitance
       repair ran after the global route, and 2,139 pins at ss were over
       the limits on the routed wires.
     - high
     - From run 032 the fast session after the antenna rounds runs
       ``repair_design`` on the extracted wires before its setup and hold
       repair.
     - Sign-off check electrical.
     - improved, open: run 032 had 1,258 slew pins at ss (run 031: 2,139); the repair's new clkbuf_1 buffers, sized on nets without parasitics, lead the 24 capacitance pins (wire10502, 153.5 fF against 81.49 fF) and sit on the fast mode's worst path (wire10471); run 034's third repair, on the extraction of the route after the second, kept 506 resized drivers of its electrical repair and removed its buffers again: 758 slew pins and 12 capacitance pins at ss (X20), the capacitance misses now led by SRAM outputs; run 037's third repair reads the extraction again after removing those buffers and sizes up each driver over a limit: 320 slew pins and 10 capacitance pins at ss (X23)
   * - X19
     - Found by reading the markers of run 031's last reroute and of run
       032's two antenna rounds: one net between two long-wire repeaters
       round the south-east corner of ``front.prefetch.store_high``
       (``net6141``, ``net8425``) was left with shorts to the macro's met3
       supply ring and wires over its met2, although its global route kept
       clear of the macro. The channel south and east of the corner is the
       crowded one of X12 and X15.
     - high
     - From run 032 a last route from the kept guides that ends with
       markers routes again from a fresh global route with 70% less
       capacity on met1 to met4 within 30 um of each marker. The antenna
       rounds keep no such fallback. Room at the corner itself waits for
       X12.
     - Sign-off checks routing, drc and lvs.
     - open: both antenna rounds of run 032 ended with 16 markers on net8425; its last route from the kept guides ended with none, so the fallback did not run, and routing, DRC and LVS passed; run 033's antenna rounds ended the same, and run 034's two routes from the kept guides with none; run 035's last route ended with one marker on net6925 there, and its fallback with the capacity cut did not converge (X22); run 036's last route ended with that marker again, and routing again only the nets round it did not converge (X24); run 037's last route ended with none

Review of run 034
~~~~~~~~~~~~~~~~~

Run 032's sign-off, the trials on its final block and runs 034 and 035 gave
three findings,
each read from the reports named in it (record of runs 033 to 035).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - X20
     - Found by a trial of a repair on the extraction of run 032's final
       block: its electrical repair added 527 buffers on 736 nets, and the
       route from the kept guides that followed still had 139 markers
       after about 18 passes (run 032's last route: none after 15). With
       one antenna round before that route as well (832 diodes), 372
       markers remained after 10 passes.
     - high
     - From run 034 the ECO's third repair, on the extraction of the route
       after the second, keeps only the electrical repair's resized
       drivers and removes its buffers again, sizes for setup without new
       nets and repairs hold; the last route from the kept guides follows.
       No antenna round precedes it.
     - Sign-off checks routing, slack and electrical.
     - improved, open: in the flow from run 034, whose last route ended with no marker after 17 passes; fast-mode setup -0.29 ns at sign-off (run 032: -0.55 ns), 758 slew pins at ss (run 032: 1,258); the clocks check failed on one leaf at 152.2 ps at tt, which the third repair sizes from 73860a2 (run 035, stopped in its last route's fallback, X22); run 037, with the leaf sizing and X23's fixes, passes the clocks check (139.6 ps), its last route ended with no marker after 20 passes, and one antenna round after it did not converge (X25)
   * - X21
     - Found by reading run 034's worst paths at the third repair: from
       ``fab_alive_at_cmp`` 12 logic gates and 11 buffers (11.1 ns at ss
       from its clock pin) reach the
       codeword queue's bank rows and opcodes, and the capture registers'
       clock arrives 0.46 ns before the launch register's (4.48 against
       4.93 ns at ss in run 034's sign-off). The third repair read these
       paths with 0.13 ns or more to spare on the extraction of the route
       before it, and the last route took them to -0.28 ns. The codeword
       queue's bank rows to the decompressor's hold length, behind a mux4,
       stayed at -0.17 ns after sizing alone and ended at -0.29 ns.
     - high
     - None yet. The spread is the compare tree's (X2, Y6), and a change
       of the logic needs the RTL, which changes only with a report as the
       reason.
     - Sign-off check slack; own check clock-tree.
     - closed: X23 found why the third repair read these paths with time to spare; from run 037 it reads them on the extraction and sizes up their launch branch (``clk_cmp_branch_249`` a clkbuf_8), and they meet setup at sign-off; the bank rows to the hold length missed by 0.19 ns on one endpoint in run 037, which X26 answered; closed in run 039, whose worst path, from ``fab_alive_at_cmp``, meets setup by 0.2 ps
   * - X22
     - Found by reading the global route report of run 035's fallback
       route: after its last route from the kept guides ended with one
       marker at the south-east corner of ``front.prefetch.store_high``,
       the fresh global route with 70% less capacity round the marker
       counted 3,552,581 resources against about 1,915,600 with the route
       stage's layer adjustments, and ended with 1,198 overflow; its
       detailed route had 1,121 markers after 10 passes. A trial of the
       global route alone on the same block showed
       ``set_global_routing_region_adjustment`` overriding every layer
       adjustment, also when they were set again after it.
     - high
     - From 60177b1 the fallback routes globally with the
       route stage's settings alone (X19).
     - Sign-off checks routing, drc and lvs.
     - open: not yet used in a run (run 037's last route ended with no marker)

Review of runs 036 to 039
~~~~~~~~~~~~~~~~~~~~~~~~~

Trials on run 034's blocks, runs 036 to 039 and run 037's sign-off gave
four findings, each
read from the reports and logs named in it (record of runs 036 to 039).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - X23
     - Found by timing one path in a trial of the third repair's fast
       session on run 034's ``5_3_final`` block: once the electrical
       repair's 527 buffers were removed again, the 527 nets that they
       had split lost the extraction and were timed with the library's
       wire load model (EST-0027). ``fab_alive_at_cmp`` to
       ``front.codeword_queue.bank_opcode[3]`` read 15.455 ns of arrival
       there, 16.012 ns with the extraction read again, and 16.039 ns at
       run 034's sign-off after the last route. This is why the third
       repair read X21's paths with time to spare.
     - high
     - From 8827992 the fast session reads the extraction again after the
       buffers' removal, then sizes up each driver over a slew or
       capacitance limit to the next master of its kind, sizes for setup,
       and sizes up the leaves and branches that clock the starts of paths
       within the margin where the worst slack holds and the slack under
       the margin rises.
     - Sign-off checks slack and electrical.
     - improved: run 037 -0.19 ns on one endpoint (run 034: -0.29 ns
       on 9), the session reading -0.12 ns before the last route, and
       with X26 run 039 +0.0002 ns; electrical open: 320 slew pins at ss
       in run 037, 353 in run 039 and 335 in run 042 (run 034: 758)
   * - X24
     - Found by reading run 036's last session: its last route ended as
       run 035's with one marker after 24 passes, and routing again only
       the 77 nets whose guides passed within 10 um of it, among the kept
       wires, began at 1,442 markers and still had 137 after 10 passes.
       Allowing 40 passes changed the order of the router's passes (run
       038: passes 12 to 18 all of the optimization kind, where with 24
       the guides and stubborn tiles kinds begin at pass 12).
     - medium
     - Both reverted (8bf1b77): the fallback is 60177b1's fresh global
       route with the route stage's settings, untried in a run. Run 037's
       last route ended with no marker.
     - Sign-off checks routing, drc and lvs.
     - open
   * - X25
     - Found by run 038: one antenna round on run 037's last route (713
       diodes on 222 nets), routed again from the kept guides, had 145
       markers from pass 12 to 15 and 314 at pass 17, and was stopped.
     - medium
     - Reverted (8bf1b77); no antenna round follows the rounds before the
       second repair. A repair that places diodes without rerouting every
       wire has not been found (run 017's incremental route stuck at 7,138
       markers).
     - Sign-off check antenna.
     - open: 222 nets in run 037, 228 in run 039
   * - X26
     - Found by reading run 037's worst path: the one end left,
       ``front.decompressor.hold_length[7]``, misses by 0.19 ns through a
       mux4_4 (1.78 ns) and an o21ai_4 (1.01 ns at 99 fF) that sizing
       cannot grow, launched behind ``clk_cmp_branch_260`` 0.80 ns after
       its capture clock's early arrival; a bigger launch branch made the
       worst slack fall, and a buffering ``repair_timing`` in the session
       stopped with RSZ-0074 (trial).
     - high
     - From 3651d50 an end that still misses after the sizing and the
       launch clocks gets a clock delay cell before its clock pin where
       the worst slack holds and the slack under the margin rises; the
       hold repair follows.
     - Sign-off check slack.
     - closed in run 039: fast-mode setup +0.0002 ns at sign-off (+0.109
       ns in the session before the last route), hold +0.014 ns

Review of runs 040 to 043
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 039's sign-off, trials on its blocks and runs 040 to 043 gave three
findings, each read from the reports and logs named in it (record of runs
040 to 043).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - X27
     - Found by timing ``clk_cmp_out``'s rising and falling edges stage by
       stage on run 039's block: the falling edge arrives 100 ps later
       than the rising one (after half a period) at ss and 48 ps at ff, 48
       ps of it at ss from the port buffer, a buf_4; the nodes of the
       compare tree add 56 ps and the switch's NAND gates and the trunk
       take 44 ps off. The rate switch simulation with delays measured
       5.905 ns low pulses at ss.
     - medium
     - From 661980f the third repair gives the port buffer a clkbuf_1,
       whose slower rise offsets the tree's slower falling edge (+15 ps
       at ss and +7 ps at ff on run 039's block), for 65 ps more
       insertion delay on a clock that times no port. A 50% clock misses
       the 6.0 ns limit with any distortion left.
     - ``make rate-switch-sdf``
     - improved: run 042's simulation with delays 5.982 ns low pulses at
       ``clk_cmp_out`` at ss and 5.976 ns at ff (run 039: 5.905 and 5.939
       ns); the switch and the test mux still give 5.987 to 5.999 ns
   * - X28
     - Found by grouping run 039's slew misses by driver: 30 nets with
       98 of the pins have a driver under 0.6 ns at its own pin and far
       loads over 0.75 ns, the wire's resistance deciding (``wire10119``,
       a clkbuf_16, 0.81 and 1.50 ns over 956 um), mostly the flow's own
       buffer chains from earlier repairs; the rest are clock tree nodes,
       SRAM outputs and drivers that are the biggest of their kind.
     - medium
     - 91cef9c (run 043; run 040 ran the same change without the 0.2 ns
       margin) puts one buf_8 repeater halfway to the far loads of each
       such net (43 nets in the fast session). Run 040: 289 slew pins at
       ss (353), but fast-mode setup -0.104 ns and 16 SRAM outputs over
       their capacitance limit (9) after a route that went another way.
       Sizing the clock tree nodes one step moved the clock of the
       registers below by 0.31 ns (trial) and is not in the flow.
     - Sign-off check electrical.
     - open: reverted (47c35ce); 335 slew pins at ss in run 042, without
       the repeaters
   * - X29
     - Found by timing run 041's worst path from the third repair's
       database and from the final block: ``fab_alive_at_cmp`` to
       ``front.decompressor.run_carry[0]`` (about 22 gates, 10.9 ns)
       went from +0.086 to -0.001 ns, 61 ps of arrival and 23 ps of
       capture clock lost in the last route. Runs 039 and 041 read +0.109
       ns in the session and +0.0002 and -0.0008 ns at sign-off.
     - high
     - From 0272db0 the third repair's setup sizing, launch clocks and
       capture clock delay cells work to a margin of 0.2 ns, in place of
       0.1 ns.
     - Sign-off check slack.
     - improved: run 042 +0.017 ns at sign-off (+0.191 ns in the session),
       the same path as runs 039 and 041; the route's course still moves
       these paths by 0.1 to 0.2 ns

Review of runs 044 to 049
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 042's sign-off, trials on its blocks and runs 044 to 049 gave four
findings, each read from the reports and logs named in it (record of runs
044 to 049).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - X30
     - Found by comparing run 042's antenna report with the route before
       its last one: 229 of its 231 nets over a ratio were nets of the
       route stage, 178 without a diode, and 181 had broken the ratio
       after the route before too. Each antenna repair so far was
       followed by a route of every signal wire, which broke the ratio on
       other nets.
     - high
     - From b84a75c a diode session follows the last route: diodes on
       the nets over a ratio, every other cell locked, routed among the
       last route's wires, which stay; up to three rounds. A round whose
       route ends with markers leaves the block without diodes.
     - Sign-off check antenna.
     - closed: no net over a ratio in runs 044, 045, 047 and 048 (trial
       A: 484 and 7 diodes, clean after 11 and 5 passes)
   * - X31
     - Found by timing trial A's block on sign-off's extraction: fast-mode
       setup -0.020 ns, where run 042's block read +0.017 ns. The
       diodes' route rips up and routes again the wires round its
       markers, clock nets among them; ``clk_cmp_node_1000_net`` came
       out with 41 fF less wire, and the 32 branches below it clocked 58
       ps sooner.
     - high
     - 5ad3357 gives clock nets no diode; run 045 showed that this does
       not keep their wires (-0.034 ns, the same net rerouted the same
       way). From d2db832 touch sessions repair setup, launch clocks,
       capture clocks and hold once more on the diodes' extraction, one
       mode a session, to 0.05 ns, and the nets on changed cells are
       routed among the kept wires.
     - Sign-off check slack.
     - closed: run 049 +0.061 ns in fast mode at sign-off after the touch
       sessions sized 4 cells (runs 044, 045 and 047: -0.020, -0.034 and
       -0.049 ns; run 047's two pin swaps read wrongly on the extraction,
       so from ac3dca2 the touch sessions size alone)
   * - X32
     - Found by run 045's sign-off: shift-mode hold -0.015 ns at ff from
       ``program_fifo.read_toggle[5]`` (compare tree) to
       ``program_fifo.read_toggle_sync.stage1_q[5]`` (fabric tree), 2
       ends; run 047's shift touch session read 14 within its margin. The
       shift sessions delay only starts on the fabric tree, and leave
       crossings the other way.
     - medium
     - From a8824a1 the shift touch session puts a delay cell before the
       data pin of each such end (a synchroniser's first stage, which
       fast and slow mode hold to a max delay).
     - Sign-off check slack.
     - closed: run 049 +0.047 ns at the worst corner (14 delay cells)
   * - X33
     - Found by run 046: a buf_8 beside ``fab_alive_at_cmp_reg`` (0353052,
       the register at the start of every worst path of runs 039 to 045)
       changed the course of the last route from the kept guides, which
       ended with 6 markers at x 1,596 to 1,608 um, y 480 to 488 um,
       where most of trial B's markers stood at its third pass, and fell
       back to a fresh global route.
     - medium
     - None yet; 0353052 is not on main (branch ``main-046``). The spot
       south of ``front.prefetch.store_high`` is where the routes' last
       markers stand (X19).
     - The ECO's last route.
     - open

Review of runs 050 to 052
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 049's sign-off, trials on its blocks and runs 050 to 052 gave four
findings, each read from the reports and logs named in it (record of runs
050 to 052).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - X34
     - Found by reading run 049's 330 slew pins at ss by net: 154 of them
       hung on 42 nets whose driver was within the limit and whose far
       loads the wire slowed, routed for up to 1.6 mm on met1 and met2
       (about 0.9 ohm/um against 0.16 on met3 and met4); 176 on 40 nets
       whose driver was over the limit, 17 of them an a222oi_1, which has
       no bigger size, most with over 0.5 ns of setup slack.
     - high
     - From d355954 a wires session after the touch sessions buffers the
       drivers at or near the limit where every mode keeps 0.5 ns of
       setup slack, and routes the wire-bound nets again in the clock
       layer range (met3 and met4) where every mode keeps 0.5 ns of setup
       and 0.15 ns of hold slack at ff.
     - Sign-off check electrical.
     - open: run 055 45 slew pins at ss (run 052: 149, run 049: 330), 3
       at tt, none at ff, with setup and hold met; 2 SRAM outputs over
       their capacitance limit at ss (run 052: 13), with X38 to X41
   * - X35
     - Found by trial F: nets typed CLOCK and routed again by the
       incremental global route came out on their old layers. The
       incremental route routes a changed net again only where its pins
       moved, and otherwise keeps its guides. With one load disconnected
       before the route and connected inside it (trial G), the nets were
       routed again, but 56 of 94 still had most of their guides on met1
       and met2.
     - medium
     - d355954 disconnects one load of each such net before the route.
       Counting no met1 and met2 capacity for the reroute put all 94 on
       met3 and met4, and the route after it had not converged after 13
       passes (trial H); the signal layer range met3 to met4 for it put
       all 92 there, and its route ended with 2 markers after 24 passes,
       while the drivers of the moved nets then saw more of their
       capacitance and the slew pins at ss rose to 243 (trial I). Neither
       is in the flow: the nets left on met1 and met2, which carry most of
       the slew pins that remain, need a repeater rather than a layer.
     - Sign-off check electrical; the wires session's log.
     - improved, open: from run 053 such nets are split into groups
       (X38); in run 055, 12 slew pins at ss hang on long nets that the
       session split (or their groups) or routed again
   * - X36
     - Found by timing trial G's block: fast-mode setup -0.050 ns on
       ``fab_alive_at_cmp`` to ``front.decompressor.run_low[15]``. That
       net had been routed again on met3 and met4, and its register's
       clock to output grew by 89 ps: with less resistance in the wire,
       the driver sees more of its capacitance.
     - high
     - d355954 routes a net again only where every mode keeps 0.5 ns of
       setup slack through its driver.
     - Sign-off check slack.
     - closed: runs 050 and 052 +0.079 and +0.080 ns in fast mode
   * - X37
     - Found by run 050: the touched session's diode round stopped with
       signal 11 in ``repair_antennas``. The repair names a new diode
       ``ANTENNA_<n>`` from a count of the diodes in the block; the
       diodes that the diode session put on clock nets and took out again
       had left 17 gaps (6,394 diodes numbered up to 6,411), so the name
       was taken. Run 050 went on without the round and broke the
       antenna rule on 9 nets.
     - high
     - 45aedb6 numbers the diodes again without gaps before each round.
       In the touched session's own process the round's route then
       stopped on DRT-0206 (run 051: pins of three nets not reached), so
       21f026f runs the round in a session of its own.
     - Sign-off check antenna.
     - closed: run 052, 68 diodes on the 9 nets, clean after 4 passes,
       no net over a ratio

Review of runs 053 to 055
~~~~~~~~~~~~~~~~~~~~~~~~~

Run 052's sign-off, trials on its touch sessions and runs 053 to 055 gave
four findings, each read from the reports and logs named in it (record of
runs 053 to 055).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - X38
     - Found by reading run 052's slew pins by net (record of runs 053 to
       055): the nets that the wires session had routed again in the
       clock layer range and that still missed were buffer-tree nets, a
       buf_16 or clkbuf_16 driving 2 to 25 pins, many of them antenna
       diodes, over 800 to 1,500 um of span with 1.5 to 2.8 mm of wire,
       0.4 to 0.5 pF at ss. On met1 and met2 the far pins are slow, and
       on met3 and met4 the driver itself goes over the limit (trial I):
       the load is more than one driver carries within the limit.
     - high
     - 73ab404 splits such a net's far pins into groups of at most 250
       um, each behind a buffer at the pin nearest its centre, where
       every mode keeps 0.5 ns of setup slack, and routes a long trunk
       again on met3 and met4; dea7093 splits a trunk that still spans
       300 um once more into groups of at most 500 um behind a buf_8,
       where every mode keeps 1.0 ns.
     - Sign-off check electrical; the wires session's log.
     - improved, open: run 053 100 slew pins at ss (run 052: 149), run
       054 84, run 055 45 (with X41)
   * - X39
     - Found by runs 052 and 053: 13 and 14 SRAM outputs over their
       27.56 fF capacitance limit at ss. The touch sessions, timing the
       diodes' block, saw 9; the touched route changes wires near them.
     - medium
     - dea7093 puts a buf_4 beside each SRAM output over 24.8 fF at ss
       (90% of the limit) with 0.5 ns of setup slack in every mode, after
       every repair; the touched route routed the 22 such outputs of run
       054 clean.
     - Sign-off check electrical.
     - improved, open: run 054 4 capacitance pins at ss, 1 at tt, none at
       ff, and run 055 2, 1 and none, all ``front.prefetch.store_low``
       ``dout1`` outputs with 0.19 to 0.55 ns of setup slack, which the
       guard leaves
   * - X40
     - Found by reading the path through ``_39626_`` (an o21ai_4, the
       biggest of its kind) on run 053's block: it drove 100 fF at 1.10
       ns of slew, taking 1.02 ns itself and 0.42 ns in the gate after
       it, on a fast-mode path with 0.15 ns of setup slack, so the
       wires session's setup guard had left it.
     - low
     - dea7093 buffers a driver at 1.0 ns of slew or slower whatever its
       setup slack, since the buffer costs less than the slow edge.
     - Sign-off checks electrical and slack.
     - closed: run 054, ``_16425_``'s pins off the list, fast-mode setup
       +0.081 ns
   * - X41
     - Found by reading run 054's slew pins by net: 39 of 84 at ss hung
       on three compare tree nets, ``clk_cmp_node_0011_net`` (a clkinv_16,
       the biggest clock inverter, 19 pins over 1.4 mm),
       ``clk_cmp_node_0110_net`` (a clkinv_8, 16 pins) and
       ``clk_cmp_branch_262_net`` (a clkbuf_2, 4 pins). Timed in place on
       run 053's block, the clkinv_8 as a clkinv_16 left setup as it was
       and moved shift-mode hold at ff to -0.020 ns on a crossing from
       below it to the fabric tree.
     - medium
     - 6d094bd sizes each tree node or branch whose loads miss the slew
       limit at ss up one size in the fast touch session, ahead of the
       touch sessions' setup and hold repairs.
     - Sign-off checks electrical, slack and clocks.
     - improved, open: run 055, two cells sized, 20 pins off the list,
       hold +0.042 ns; ``clk_cmp_node_0011_net`` (19 pins) has no bigger
       driver and needs a second one or a split
   * - X42
     - Found by reading run 056's tree stage stage by stage against a
       rebuild of run 027's: the root's cut flipped from west and east to
       south and north on the new placement, the root moved to (1862,
       1170) um to clear ``back.log.log1``, and the trunk grew to 2,572
       um. Four inverters cover it at the 700 um spacing, and the rule
       that keeps the stage count even adds a fifth, 0.35 ns on every
       compare register (latest 5.344 ns at ss against 4.849 ns). The
       specification's Clock trees gives clk_cmp three.
     - high
     - None yet. Stepping the count down (trial A) spaces the inverters
       857 um apart; also cutting the root across x (trial B, run 057)
       gave a 2,170 um trunk in 3 inverters 723 um apart and 21 shift
       hold buffers at the tree stage, but split the codeword queue from
       the group parser across the root and put 1.69 ns of skew on the
       path between them (X44). A trunk within the spacing needs another
       root site or a stage that does not invert.
     - Own clock-tree check; sign-off check slack in shift mode.
     - open (record of run 056)
   * - X43
     - Found by reading run 056's worst fast-mode path after the ECO's
       second repair (-0.40 ns in the flow, -0.525 ns on the route after
       it): ``front.prefetch.dropped`` selects the prefetch's dead-line
       flags beside ``front.prefetch.store_high``'s write pins, and the
       result goes through the stream parser's take and the codeword push
       to the codeword queue's room, 15 gates over 3,180 um round the
       SRAM's south-east corner. The path is as deep in the RTL before
       T1 to T6.
     - medium
     - Proposed, not applied: the drop test built from its registers'
       next values and registered (the same value every cycle, three
       flops fewer); tried in a clone with a proof of equality in every
       reachable state and a passing bench. In run 057 the path left the
       worst list at the global route.
     - Sign-off check slack.
     - open; run 056's ECO repaired it by sizing (record of run 056)
   * - X44
     - Found by reading run 057's worst fast-mode path at the global
       route (-0.75 ns after the repair): ``front.codeword_queue``'s bank
       rows through the row select and the window rotation to the group
       parser's ``hold_length``, 11.1 ns of data path, of which the
       parser's add of one beat to the HOLD count takes 3.35 ns of logic
       at ss without wires. In run 056 the same path closed after the
       global route's repair (+0.001 ns) and read -0.51 ns once in the
       ECO before its repairs.
     - medium
     - aa90f6c: the parser registers the HOLD count as coded
       (``hold_count``), and the decompressor's run sum takes the group's
       own beat as its carry in. Run 058 had missed on this path by 1.31
       ns after the global route's repair (records of runs 056 and 058).
       No proof of equivalence was run.
     - Bench, and sign-off check slack.
     - fixed in the RTL; in run 059, its first layout, the path met
       setup after the global route's repair and missed by 0.86 ns after
       the ECO's second repair (design review X47)
   * - X45
     - Found by run 056's diode session: its first round took 4 diodes on
       clock nets out again, the second round numbered 197 diodes again
       to close the gaps, after the first round's route in the same
       process, and its route stopped with DRT-0297 on a diode's old
       name.
     - medium
     - d70e985 numbers the diodes again only in the first round, before
       and after its repair, ahead of any route in the process. 1bdf790,
       which numbered them after each round's repair, still stopped in
       round 3: the second round's repair had named its diodes past the
       highest number, and they were renamed after their route.
     - The diode session's own route.
     - fixed: run 056's diode session ran three rounds to no marker
   * - X46
     - Found by run 056's sign-off: port skew of clk_cmp 0.763 ns at ss
       (limit 0.5 ns in fast mode, 0.75 ns in slow mode), from
       ``back.compare.beat_last_q_reg`` alone, the one register behind a
       clkbuf_1 branch under an early node of the new tree. No step of the
       flow read the port registers' spread.
     - high
     - The fast touch session gives each port register more than
       port_clock_window ahead of its tree's mean clock arrival a delay
       cell before its clock pin. With 0.35 ns on run 056's diode block
       (trial 056b, record of run 056) it took the register from 0.60 to
       0.11 ns ahead of the flow's mean, with four fabric registers, and
       sign-off's clocks check passed (clk_cmp 0.441 ns, clk_fab 0.290
       ns at ss). Since sign-off read 0.441 ns on a register that the
       session had read inside its window, the window is 0.3 ns.
     - Sign-off's clocks check.
     - open: it held on trial 056b's layout, but run 059, the first full
       run with the step, failed clocks on port skew of clk_cmp again
       (0.633 ns at ss, ``front.mask_fifo.head_low[15]_reg`` 0.63 ns
       ahead of the mean, 3 of 95 port registers over 0.5 ns; record of
       runs 058 to 060). In run 061c no register is early past the limit,
       and the one over it, ``rate_ack_reg``, is 0.737 ns late, which the
       step does not treat (record of run 061)
   * - X47
     - Found by reading run 059's worst fast-mode paths after the ECO's
       second repair: from ``fab_alive_at_cmp`` to the codeword queue's
       ``room`` (-1.11 ns), where the rows in use are added and compared
       after the push count and the clear, which come late through the
       stream parser's take; and from ``front.codeword_queue.bank_row[4]``
       to the group parser's ``hold_count`` (-0.86 ns), where one bank row
       register selects for all 16 bits of its bank's word behind 3.7 ns
       of buffer tree and wire.
     - high
     - Applied in dcff255 (``runs/r060_codeword_queue.diff``): the rows
       in use summed for each push count from the registers, with the
       push count and the clear only selecting, and a copy of each bank
       row for each four bits of the word, kept by synthesis. Proven
       equal at the codeword queue's outputs (``runs/r060_equiv.sh``), and
       the bench passes. Run 060, a trial from synthesis, read -0.09 ns
       in fast mode after the global route's repair against run 059's
       -0.45 ns, with an overflow of 173 against 359, and -0.58 ns
       against -0.90 ns after the ECO's first repair, on the bank row
       copies' inputs (record of runs 058 to 060).
     - Sign-off check slack.
     - fixed in the RTL; run 061 is its layout (record of run 061)
   * - X48
     - Found by reading run 059's ECO routes and sign-off: each route
       from the kept guides ended with one marker at the same place,
       (1594.52, 486.98) um on met1, 1 um east of
       ``front.prefetch.store_high``'s east edge, between nets that
       change from route to route. The fallback from a fresh global route
       then gave the last route 20 markers, on ``net5763`` along the
       macro's south-east edge, on its obstructions and across VDD and
       VSS. The diode session keeps the block without its diodes when
       the diodes' route ends with markers, on the premise that the last
       route is clean; here that block had 20 markers, so the final block
       lost its diodes and kept the short (sign-off: LVS, routing and
       antenna fail).
     - high
     - cc95984 keeps the route from the kept guides unless its fallback
       ends with fewer markers, and keeps the diodes' block unless its
       route ends with markers and not fewer than the last route's. A met1
       obstruction 3 um square outside the corner, tried on run 059's last
       route at 4 threads, ended with 3 markers round the corner against
       run 059's 1, so it is not used. In run 061 every route up to the
       diodes' ended clean, and the touched route ended with one met1
       short 1.8 um east of run 059's spot, so the fill session took the
       block without the touch sessions' changes. From c767ba2 a markers
       session routes the nets at the touched route's markers again among
       the kept wires (runs 061b and 061c: 2 nets, no marker), and run
       061c's final block, with the touch sessions' changes, is clean in
       LVS and routing. No cause in the
       floorplan has been worked on: the channels south and east of the
       macro meet at that corner.
     - Sign-off's routing, LVS and antenna checks.
     - mitigated by the route choice and the markers session; the
       corner itself is open (records of runs 058 to 061)
   * - X49
     - Found in run 063's sign-off, the first layout with the repaired
       antenna views: ``net605`` and ``net6181`` open (routing, LVS and
       parasitics fail) although every ECO route ended without a marker.
       Read in each saved database, the diodes on them from the antenna
       rounds (``ANTENNA_1424``, ``ANTENNA_2015``) stood still up to the
       last route and had moved 0.92 and 8.16 um in the diode session,
       whose legalisation set every unlocked diode free while every wire
       stayed. The router routed only the new diodes, so the moved ones
       kept wires that no longer reached their pins.
     - high
     - 89b3df4: the diode rounds lock every cell and diode from before
       the round, so only the round's new diodes move. 26c18d0: every
       session that keeps wires (the diode rounds, the touch sessions and
       the wires session) stops if a cell moved or turned with a wire
       kept on one of its nets; no other legaliser of the ECO keeps wires.
     - Sign-off's routing, LVS and parasitics checks; the kept-wires check
       in the flow, and CI's fault check of it (a cell moved by 10 um
       with a met1 wire kept).
     - closed: run 064, the first layout with both, passed sign-off's
       routing, LVS and parasitics checks (record of run 064)
   * - X50
     - Found in run 064's diode session: its route stopped on DRT-1231
       (a pin without an access point, ``back.compare.pattern_q[1]_reg/
       RESET_B``), and run again in the same process without that net's
       wires it stopped on a second such pin; the third attempt in that
       process began at 11,299 markers and held at about 4,900 shorts
       from its fourth pass on. Run 032's incremental route had likewise
       stuck at 105 markers after one such retry.
     - high
     - 522066e: in the diode rounds, the net's wires go, the block is
       written and a fresh session (``ECO_RETRY``, mk/flow.mk) runs that
       route and hands the next round to another fresh session. Other
       routes of the ECO still retry in their own process.
     - The diode session's routes: run 064's rounds 1 to 4 ended without
       a marker, over five sessions.
     - mended for the diode rounds (record of run 064)
   * - X51
     - Found in run 064's sign-off: fast- and slow-mode setup -1.160 ns
       at ss on 31 clk_fab ends, from ``program_fifo.write_toggle[10]``
       to ``fetch.config_line[23]``, which run 063 had met. Each repair
       session times one mode. The shift sessions' delay cells after a
       fabric-tree start (``shift_hold_round``) drove every load of the
       start's net, and no session held them to the setup of the other
       modes: three of them after that start (``shift_close``,
       ``shift_size`` and ``shift_touch``, 1.74 ns at ss) lay on its
       setup paths to the CONFIG lines. The fast and slow sessions' hold
       repair was likewise timed in its own mode alone. The same run's
       clk_cmp port skew, 0.958 ns, came from one late port register
       (``program_fifo.head_stage.head[3][47]``), and the port register
       step delays only early ones.
     - high
     - 2e15822: every repair session writes the setup slack at ss of each
       input pin in its mode, two record sessions write those of slow
       and shift mode on the routed block, and after the hold repair of
       a fast or slow session and after the shift sessions' delay cells,
       each added buffer chain whose delay at ss would leave a pin
       behind it under the phase's setup margin in another mode (or
       under its slack there, if less) is taken out again
       (``flow/hold_guard.tcl``). The shift sessions' cell goes before
       the start's loads on a path within the hold margin only. A port
       register late against its tree's mean gets the next bigger clock
       buffer at its leaf, then at its branch, where that brings it
       nearer the mean without another port register leaving the window
       or the worst setup slack falling.
     - CI's check-hold-guard-fault (a delay cell before a pin with a
       stand-in record of 0.05 ns must go, one before a pin with 5 ns
       must stay); sign-off's slack and clocks checks.
     - closed: run 065b met setup and hold in every mode and corner
       (fast +0.014 ns, hold +0.050 ns at ff) and port skew (0.423 ns),
       and passed slack and clocks (record of runs 065 and 065b)
   * - X52
     - Found in run 065's ECO: the wires session put a group buffer at
       ``front.decompressor.table_low.macro/csb1`` on the macro's south
       edge for ``net598``, a tie cell's net, and the legaliser set it
       406 um from its place, which stopped the session. The touched
       diodes session's five rounds then left ``net8576``, into that
       macro's ``addr0[7]`` on met3, over its side-area ratio; each of
       its last three rounds raised the required ratio by about 1,910.
     - medium
     - f28da95: the wires session leaves a tie cell's net, through which
       no path runs. f7275b3: the diode rounds may run eight rounds.
     - Run 065b's wires session and touched diodes session; sign-off's
       antenna check.
     - closed: run 065b passed antenna (record of runs 065 and 065b)

Review of the RTL against the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Simulation of the RTL against the specification, the interface and the
integration notes gave the findings T1 to T11. T1 to T6 and T10 changed
the RTL or the program format. Run 056 is the layout of the RTL with T1 to
T6, and run 058 the first with T10 as well.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 20 8

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - T1
     - A test ends normally with log address X, ``rst_fab_n`` is low for
       200 ns, and a dump follows. The log address lived only in the fetch
       unit's configuration register, which the fabric reset clears, so the
       kept log was written from address 0.
     - high
     - The log address of the last CONFIG that started a test is held in
       clk_fab registers that ``rst_cmp_n`` clears through their own reset
       synchronizer, so that it lives as long as the log. A dump with no
       address held writes nothing and ends with ``ctl_error``.
     - Bench run ``edge,log_address``.
     - fixed, test
   * - T2
     - A one-pattern program read with data on every cycle, the sequencer
       driving beat 0 in the cycle after the first ``clk_cmp_out`` edge at
       which ``seq_ready`` is 1. ``seq_ready`` rose from the parser's END
       three cycles before the first group reached the mask FIFO's head, so
       beat 0 was a beat error.
     - high
     - ``seq_ready`` also waits for the compare array's registered status
       that the next beat's step, word and mask are present.
     - Bench run ``overflow,first_beat``.
     - fixed, test
   * - T3
     - 500 patterns of 4 beats with M = 3 at the slow rate, no stall. A
       MASK line is taken M+1 or M+2 cycles before its first beat and the
       mask path from the take to the compare takes 6, so beats found no
       mask. Runs of one-beat patterns forced M to 3 or less through the
       PATTERN-line rule.
     - high
     - The codeword lead M is at least 6, and PATTERN lines have a lead P
       of their own, at least 1 (specification, First-use order), with the
       idle cycles that short patterns need between them.
     - Bench run ``leads`` (case ``short_dense``), the model's unit tests.
     - fixed, test
   * - T4
     - A test ends at its last ``unload_last`` while more than four of its
       PATTERN lines and its END line are still in the stream. The stream
       parser kept routing the ended program into queues that no longer
       drained, and the next test's CONFIG waited behind them for ever.
     - high
     - A normal end clears the queues and drops the stream up to the next
       CONFIG payload, as an ending error does.
     - Bench run ``slverr,stream_behind``.
     - fixed, test
   * - T5
     - A skip whose last dead EXPECT line was taken beside the first live
       one. The prefetch counted the registered drop into its write address
       only after the next write, so beat 700 was compared with the word of
       beat 188.
     - high
     - The stream parser holds a live EXPECT line for a cycle behind a
       dropped one, so the drop is counted before the next write. The
       assertion ``drop_spacing`` in the prefetch states it.
     - Bench run ``late_mask_early_last,skip_store,skip_recover``.
     - fixed, test
   * - T6
     - The program FIFO's head tags and ``m_axi_wdata`` loaded from FIFO
       entries that were not full, which the other clock could be writing,
       while the crossing reason said that words are read only from full
       entries.
     - medium
     - They load only from full entries, the write data only on a beat.
     - Sign-off check crossings (structure only); every bench run.
     - fixed
   * - T7
     - The PLL stops while it drives ``clk_cmp`` and ``rst_fab_n`` is low
       for 200 ns 10 to 80 ns later. ``clk_cmp`` has no edge for up to 350
       ns, so the compare side missed the reset, and the next test hung or
       dumped wrong counters.
     - high
     - Each reset is held for at least 500 ns (specification, Resets).
     - Bench run ``resets``, four steps with the PLL stopped.
     - fixed, test
   * - T8
     - ``clk_pll`` stops while it drives ``clk_cmp`` and runs again about
       eight clk_osc cycles later. The activity detector's asynchronous
       clear then lands while clk_pll runs, and ``clk_cmp`` high pulses as
       short as 0.5 ns were seen.
     - medium
     - None in the RTL. A stopped PLL must stay stopped until ``rate_ack``
       has fallen (integration notes), and the limit is listed in the
       specification, Clocks.
     - No committed test.
     - open, listed
   * - T9
     - The integration notes gave 244 ns as the longest read stall at the
       fast rate. A 190 ns stall in a steady dense shift gave beat errors.
     - medium
     - The budget is derived from the lines waiting ahead of the parser and
       the spare codeword lead (180 to 192 ns) and measured (180 ns).
     - Bench run ``leads`` with ``+stall_ns=180``.
     - fixed, test
   * - T10
     - Found by a trace of ``skip_store`` on the RTL before T1 to T6, and
       read in the prefetch's read port, which T5 leaves as it was. After a
       skip, or a beat whose word has not arrived, ``fetch_next`` is 0, and
       while a beat advances the head in every cycle it is loaded from
       ``load_advance``, which needs it to be 1. No word then shows valid
       until a cycle without a beat, so every later beat of a back-to-back
       shift is a beat error, although the words are in the prefetch (290
       words held and 190 beat errors in the trace).
     - high
     - While beats advance, the read port reads two words past the base
       and marks the fetch as the next word, so a head that found no word
       is loaded again two beats later (ccf3df8).
     - Bench run ``late_mask_early_last,skip_store,skip_recover``: a skip of
       289 beats into a back-to-back 1,200-beat pattern, at both rates,
       with leads of 40 and 510 and a read stall after the skip. On the RTL
       before the mend no failing beat of the second pattern is logged
       (135 of 135 missing at leads of 40).
     - fixed, test
   * - T11
     - Found by the ``skip_recover`` trials: after a read stall that starves
       the prefetch, beats find no word until it holds three words ahead of
       them. Six cycles without a beat brought the compare back after a
       3,000 ns stall and five did not, before and after the T10 mend.
     - low
     - None. The stall budget of the integration notes keeps the prefetch
       from starving in a steady shift.
     - No committed test.
     - open, listed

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
   * - ``late_mask_early_last``
     - A MASK line moved late and an early ``unload_last``. The result of the
       next pattern is checked. Then long skips, and two streams whose last
       PATTERN lines follow each other (cases ``pattern_pairs`` and
       ``pattern_pairs_shifted``), so that the parser takes two in one cycle
       at each entry of the pattern queue's ring; added for a surviving
       mutant of the ring's second write index. Then ``skip_store``: a skip
       whose last dead EXPECT line is taken beside the first live one, with
       pattern 1's first beat 0 to 50 cycles after its PATTERN line is read.
       Then ``skip_recover``: a skip of 289 beats into a back-to-back
       pattern of 1,200 beats with every seventh beat failing one chain, at
       both rates, with leads of 40 and 510 and once with a 180 ns read
       stall after the skip; every failing beat of the second pattern from
       beat max(0, k - P) + 6 on must be logged and counted, which allows
       one beat more than the four cycles after a late entry and four more
       than the two beats after the skip that the specification gives.
     - R4, T5, T10
   * - ``edge,log_address``
     - A program that ends at the top of memory and a log address of
       0x...0F80, eight lines below a 4 KB boundary. Then ``log_address``: a
       dump after a fabric reset alone, a dump after a compare reset, which
       writes nothing, and a dump after a new test. Its check of a dump
       before any CONFIG runs only with ``+test=log_address`` alone.
     - R7, T1
   * - ``slverr,stream_behind``
     - SLVERR injected on a program read and on a dump write, and a new
       program after the failed test. Then patterns shorter than 511 beats
       with one fail in each, whose log records are checked against the
       reference model (case ``short_fails``). Then ``stream_behind``: a test
       that ends with its stream behind (beats before ``seq_ready``, an
       early ``unload_last``, a read stall), followed by a test that must
       load, give its results and dump.
     - R3, R7, S5, T4
   * - ``overflow,first_beat``
     - More failing cycles than the log holds. Then ``first_beat``: beat 0
       in the cycle after the first ``clk_cmp_out`` edge at which
       ``seq_ready`` is 1, with ``seq_ready`` raised by END and by a full
       prefetch, codeword queue and pattern queue, at both rates.
     - T2
   * - ``short_patterns``
     - Patterns short enough to fill the pattern queue before the prefetch or
       the codeword queue.
     - S3
   * - ``resets``
     - Each reset alone and both together at the minimum length, from a
       random state, in mid-traffic and in each cycle of a transfer between
       the clocks. The run also resets one domain after an odd number of dumps
       and makes an access in the first cycle after each release, and four
       steps that stop the PLL 10 to 80 ns before a fabric reset.
     - S2, S4, T7
   * - ``rates``
     - Rate changes between patterns, the PLL stopped after ``rate_ack``
       falls, and the PLL stopped while it is selected.
     - R5, S1
   * - ``leads``
     - Case ``short_dense`` at the slow rate with the PLL stopped (patterns
       of 1 to 16 beats at four codewords per beat, M 6 and P 1, with the
       idle cycles that the specification asks for), then case
       ``long_dense`` at the fast rate with a read stall of ``stall_ns``
       (180 ns) once the program FIFO is full.
     - T3, T9
