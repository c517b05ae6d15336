Loggerhead-ERC interface
========================

All ports of ``loggerhead_erc`` are listed below by interface. Inputs marked
asynchronous are synchronized inside the block. Reset values hold while the
port's domain is in reset.

Clocks, resets and clock control
--------------------------------

==============  =====  =====  ============  ===============================================
Port            Dir    Width  Clock         Function, reset value
==============  =====  =====  ============  ===============================================
clk_pll         in     1      ..            fast rate clock, 12.0 ns
clk_osc         in     1      ..            slow rate clock, 25.0 ns
clk_fab         in     1      ..            fabric clock, 10.0 ns
scan_clk        in     1      ..            scan shift clock, 50.0 ns
rst_fab_n       in     1      async         fabric domain reset, active low
rst_cmp_n       in     1      async         compare domain reset, active low
rate_sel        in     1      async         1 selects clk_pll for clk_cmp
pll_lock        in     1      async         PLL locked
rate_ack        out    1      clk_cmp       PLL side's enable synchronized to clk_cmp; 0
clk_cmp_out     out    1      ..            clk_cmp, forwarded to the sequencer
==============  =====  =====  ============  ===============================================

``clk_cmp_out`` stops low within one cycle of its source after ``rst_cmp_n``
falls and has no edges while ``rst_cmp_n`` stays low. After ``rst_cmp_n``
rises, its first rising edge comes within 125 ns at the slow rate and within
161 ns at the fast rate (clk_pll running and locked), plus the clock's
insertion delay. At the slow rate the oscillator side leaves reset at the
second clk_osc edge, its input synchronizer clears two edges later, and its
enable rises on the next falling edge, so the first rising edge comes at most
five clk_osc cycles after the pin. At the fast rate the oscillator side raises
its grant on that edge instead. The PLL side sees the grant after two clk_pll
edges and enables clk_pll on the next falling edge, which adds three clk_pll
cycles.

Unload bus and sequencer (clk_cmp)
----------------------------------

==================  =====  =====  ===============================================
Port                Dir    Width  Function, reset value
==================  =====  =====  ===============================================
unload_valid        in     1      beat valid
unload_last         in     1      last beat of the pattern, with unload_valid
unload_data         in     64     unloaded chain bits, bit c from chain c
seq_ready           out    1      test loaded and the first beat may be sent
                                  (specification, Program reads), falls when
                                  seq_test_done rises; 0
seq_pattern_done    out    1      one-cycle pulse, pattern result valid; 0
seq_pattern_fail    out    1      pattern failed, valid with seq_pattern_done; 0
seq_error           out    1      set by a beat error in cycle 3 of its beat
                                  (specification, Compare), so by its
                                  pattern's seq_pattern_done at the latest, or
                                  by an ending error, and held until the next
                                  CONFIG; 0
seq_test_done       out    1      test ended, until the next CONFIG; 0
==================  =====  =====  ===============================================

Control (clk_fab)
-----------------

==================  =====  =====  ===============================================
Port                Dir    Width  Function, reset value
==================  =====  =====  ===============================================
ctl_start           in     1      one-cycle pulse, starts a test when idle
ctl_prog_addr       in     32     program address, sampled with ctl_start
ctl_dump            in     1      one-cycle pulse, starts a dump when idle
ctl_busy            out    1      a test or dump runs; 0
ctl_done            out    1      the last test or dump ended, cleared when a
                                  test or dump starts; 0
ctl_error           out    1      the last test or dump ended on an error,
                                  cleared when a test or dump starts; 0
ctl_log_overflow    out    1      the last test's log overflowed; 0
==================  =====  =====  ===============================================

AXI4 manager (clk_fab)
----------------------

Bursts are INCR with 16-byte beats. IDs, locks, cache, protection, QoS and
regions are not used and have no ports, so the interconnect sees ID 0.

==================  =====  =====  ===============================================
Port                Dir    Width  Function, reset value
==================  =====  =====  ===============================================
m_axi_araddr        out    32     read address, 16-byte aligned
m_axi_arlen         out    8      beats less one, at most 15
m_axi_arsize        out    3      4 (16 bytes)
m_axi_arburst       out    2      1 (INCR)
m_axi_arvalid       out    1      0
m_axi_arready       in     1
m_axi_rdata         in     128
m_axi_rresp         in     2
m_axi_rlast         in     1
m_axi_rvalid        in     1
m_axi_rready        out    1      0
m_axi_awaddr        out    32     write address, 16-byte aligned
m_axi_awlen         out    8      beats less one, at most 15
m_axi_awsize        out    3      4 (16 bytes)
m_axi_awburst       out    2      1 (INCR)
m_axi_awvalid       out    1      0
m_axi_awready       in     1
m_axi_wdata         out    128
m_axi_wstrb         out    16     all ones, or zero to close a burst after a reset
m_axi_wlast         out    1
m_axi_wvalid        out    1      0
m_axi_wready        in     1
m_axi_bresp         in     2
m_axi_bvalid        in     1
m_axi_bready        out    1      0
==================  =====  =====  ===============================================

Test
----

==================  =====  =====  ===============================================
Port                Dir    Width  Function
==================  =====  =====  ===============================================
test_mode           in     1      scan_clk on every flop, reset synchronizers bypassed
scan_en             in     1      scan shift, also the clock gates' test enable
scan_in             in     16     chain inputs
scan_out            out    16     chain outputs, tied low in the RTL
==================  =====  =====  ===============================================

Chains 0 to 11 are in the compare domain and 12 to 15 in the fabric domain.

Parameter
---------

==============  =======  ========================================================
Parameter       Default  Function
==============  =======  ========================================================
FIFO_DEPTH      16       entries of the program FIFO and of the dump FIFO, 6 to 16
==============  =======  ========================================================

Requests that meet
------------------

The block runs one transfer at a time. The fabric control starts a test or a
dump only from idle, and each SRAM has one writer and one reader whose order
the control and the program fix. The table gives the outcome wherever two
requests can meet on one port, storage row or unit, with the RTL signal that
decides it. Where the outcome is not fixed, the table says so.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 28 50 22

   * - Case
     - Outcome
     - Decided by
   * - ``ctl_start`` or ``ctl_dump`` while ``ctl_busy`` is high
     - Dropped, not held. A pulse is taken when ``ctl_busy`` is low in the
       cycle after it, so a pulse in the last busy cycle starts the next
       transfer.
     - ``erc_fab_control``, ``start_request``, ``dump_request``, ``state``
   * - ``ctl_start`` and ``ctl_dump`` in one cycle when idle
     - The test starts and the dump is dropped.
     - ``erc_fab_control``, ``dump_start``
   * - ``ctl_start`` or ``ctl_dump`` in a fabric reset
     - Ignored, since the domain is in reset.
     - ``fab_rst_n``
   * - ``ctl_start`` or ``ctl_dump`` just after a reset
     - After ``rst_fab_n`` rises, a request sampled at the first three rising
       clk_fab edges is dropped and one sampled at the fourth or later is
       taken. After ``rst_cmp_n`` rises, requests are dropped for up to 195 ns
       at the slow rate and 205 ns at the fast rate. In that time
       ``clk_cmp_out`` starts again (Clocks, resets and clock control), the
       compare domain's reset synchronizer and running flag take two more
       ``clk_cmp`` cycles, and the fabric side's synchronizer takes up to two
       clk_fab cycles.
     - ``erc_fab_control``, ``cmp_reset``
   * - ``ctl_dump`` after ``rst_cmp_n`` falls and before the fabric side
       sees the compare domain in reset (two or three clk_fab cycles)
     - Refused as with no log address held. Nothing is written, and
       ``ctl_done`` and ``ctl_error`` rise. At the clk_fab edge at which
       ``rst_cmp_n`` falls the held flag can change within the edge's setup
       window, so the outcome of a request sampled at that edge is not fixed.
     - ``erc_fetch``, ``log_held``; ``erc_fab_control``, ``dump_refused``
   * - Unload beat while no test runs (before CONFIG, after
       ``seq_test_done``, in a compare reset)
     - Ignored. It is not compared, counted or logged.
     - ``erc_test_control``, ``accept``
   * - Unload beat after CONFIG and before ``seq_ready``
     - Compared like any other beat. A word or mask that has not arrived makes
       it a beat error (specification, Beat alignment).
     - ``erc_compare_array``, ``beat_valid_q``
   * - Log write and dump read on the log SRAMs
     - Never meet. The last record of a test is written before the compare
       side ends the test, and a dump starts only after the fabric side has
       seen that end. Beats are ignored while no test runs. The shared port
       would give the write priority.
     - ``erc_test_control``, ``accept``; ``erc_fail_log``, ``sram_write_q``
   * - Failing cycle with the log full
     - Not logged. ``ctl_log_overflow`` is set and the counters still count.
     - ``erc_fail_log``, ``full``, ``overflow_q``
   * - Parser write and compare read on one prefetch row
     - A row is read in the cycle in which it is written only while at most
       two words wait ahead of the head. That read is dropped and repeated,
       because a word counts as present from the cycle after its write. A
       write never reaches a row whose word has not been read.
     - ``erc_prefetch``, ``ahead``, ``room_next``
   * - Mask table write and a LOAD of that entry
     - Taken in stream order. A table line holds the group parser off for both
       of its write cycles, and is taken only while no group waits, so a LOAD
       behind it reads the new entry. A MASK line ahead of a MASKTABLE line
       breaks the program format, and the fetch unit rejects it only when a
       PATTERN line lies between them. Otherwise a LOAD from that MASK line
       reads the entry either before or after the write.
     - ``erc_mask_decompressor``, ``hold_off``, ``table_room``;
       ``erc_fetch``, ``pattern_seen``
   * - Two lines for one destination in one cycle
     - Taken in stream order.
     - ``erc_stream_parser``, ``prog_take``
   * - RRESP error or malformed line while read bursts are outstanding
     - No further read is issued, and an address already presented stays
       valid until it is accepted. ``m_axi_rready`` is high from the second
       rising clk_fab edge after the erroneous beat is taken, or after a
       malformed line reaches the head of the read skid buffer, and every beat
       of every outstanding burst is taken and dropped, error responses
       included. ``ctl_busy`` falls only after the last RLAST. The sequencer
       side is given in the specification, Errors.
     - ``erc_fetch``, ``leave_run``, ``outstanding``
   * - RRESP error or malformed line after the compare side has ended the
       test, before the fabric side has seen the end
     - ``ctl_error`` is set, and the sequencer outputs keep the result of the
       ended test. An error after the fabric side has seen the end is dropped
       with the remaining reads. Whether an error near the end falls before or
       after that point depends on the crossing, so the order is free.
     - ``erc_fab_control``, ``abort_event``, ``test_done_seen``;
       ``erc_test_control``, ``stop``
   * - BRESP error while write bursts are open
     - Every burst whose address has been issued completes with its data, and
       no further burst is issued. The remaining dump lines are dropped, and
       ``ctl_done`` and ``ctl_error`` rise once every B response is in.
     - ``erc_dump_writer``, ``failed``, ``responses_due``
   * - ``rst_fab_n`` during a dump
     - The dump stops, and the compare side drops its lines.
     - ``erc_dump_reader``, ``fab_reset``
   * - ``rst_cmp_n`` during a dump
     - The open burst is completed with WSTRB zero and no further burst is
       issued. ``ctl_error`` rises once every B response is in.
     - ``erc_dump_writer``, ``lost``
   * - ``rst_cmp_n`` during program reads
     - The reads drain as after an RRESP error, their data is dropped, and
       ``ctl_error`` is set.
     - ``erc_fetch``, ``cmp_reset``; ``erc_fab_control``, ``cmp_lost``
