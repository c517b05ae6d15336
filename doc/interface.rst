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
rate_ack        out    1      clk_cmp       1 while clk_pll drives clk_cmp; 0
clk_cmp_out     out    1      ..            clk_cmp, forwarded to the sequencer
==============  =====  =====  ============  ===============================================

Unload bus and sequencer (clk_cmp)
----------------------------------

==================  =====  =====  ===============================================
Port                Dir    Width  Function, reset value
==================  =====  =====  ===============================================
unload_valid        in     1      beat valid
unload_last         in     1      last beat of the pattern, with unload_valid
unload_data         in     64     unloaded chain bits, bit c from chain c
seq_ready           out    1      test loaded, beats may start; 0
seq_pattern_done    out    1      one-cycle pulse, pattern result valid; 0
seq_pattern_fail    out    1      pattern failed, valid with seq_pattern_done; 0
seq_error           out    1      a beat error or an ending error since CONFIG; 0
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
ctl_done            out    1      the last test or dump ended; 0
ctl_error           out    1      the last test or dump ended on an error; 0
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

=================================================  ==================================================
Case                                               Outcome
=================================================  ==================================================
ctl_dump while a test or dump runs                 ignored
ctl_start while a test or dump runs                ignored
ctl_start and ctl_dump in one cycle when idle      the test starts, the dump is ignored
failing cycle with 512 records logged              not logged, ctl_log_overflow set, counters count
ctl_start or ctl_dump in a fabric reset            ignored, the domain is in reset
ctl_start or ctl_dump while the compare domain     ignored, since the fabric side sees the compare
is seen in reset                                   domain in reset until three clk_fab cycles after
                                                   its own or the compare reset ends
rst_fab_n during a dump                            the dump stops, the compare side drops its lines
rst_cmp_n during a dump                            the open burst ends with WSTRB zero, ctl_error
rst_cmp_n during a program read burst              reads drain and their data is dropped, ctl_error
unload beat during a compare reset                 ignored
two lines for one destination in one cycle         taken in stream order
mask table write and a LOAD of that entry          the program order forbids it: tables load before
                                                   the first PATTERN
=================================================  ==================================================
