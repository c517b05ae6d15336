Run 004: first placement
========================

``make place`` took the depth-16 netlist through global placement, scan
stitching, ``repair_design``, detailed placement and timing repair. The first
attempt never finished ``repair_timing``. Before timing repair the worst
slacks at ss with 5% OCV were::

   fast   clk_pll -7.30  program_fifo.read_index -> front.codeword_queue.bank_row
          clk_fab -5.74  fetch.request_left -> fetch.request_line
          recovery -612  cmp_reset_sync.release_sync -> back.compare.* RESET_B
   slow   clk_fab -5.74, recovery -600
   shift  scan_clk +0.73

The recovery figure came from nets that were never buffered: ``scan_en``
(7,771 loads) and the two resets (1,722 and 435 loads). ``repair_design``
skips a driver that case analysis holds constant, and each of these nets is
constant in some mode. The placement stage now lifts the case analysis on
those ports while ``repair_design`` runs and builds a placed buf_8 tree for
nets of over 1,000 pins first, which also cut ``repair_design`` from about
13 minutes to 4.

The logic paths were fixed in the RTL: the fetch unit checks each line as it
enters its read queue and plans bursts a cycle ahead, and the program FIFO
presents registered copies of its oldest entries to the parser.

.. table:: Worst setup slack at ss, 5% OCV (ns)

   ==================  ==========  ==========  ===========
   Figure              Before      After       Target
   ==================  ==========  ==========  ===========
   fast, clk_pll       -7.30       -2.66       -0.6
   fast, clk_fab       -5.74       -0.82       -0.5
   recovery            -612        +5.98       0
   fast TNS            n/a         -251.3      n/a
   hold, worst         not run     +0.33       0
   ==================  ==========  ==========  ===========

The "before" column is before timing repair and the "after" column after it.
The cell count at synthesis was 34,118 after the RTL changes.
