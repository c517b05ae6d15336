Run 001: first synthesis and the FIFO depth
===========================================

The full RTL was synthesized by ``make synth`` (Yosys, flat, mapped to the
sky130hd ss 100 C 1.60 V library) at the default depth of 8 and again at 16.

.. table:: Cell count at the first synthesis

   ==========  =============================  ======================
   FIFO_DEPTH  Cells (Yosys stat, 7 SRAMs in)  Standard-cell area
   ==========  =============================  ======================
   8           26,103                         279,948 um2
   16          31,548                         345,374 um2
   ==========  =============================  ======================

Each entry of the two FIFOs adds about 680 cells, so the planned 35,000 cells
would need a depth of about 21, outside the allowed 6 to 16. Depth 16 comes
nearest and was chosen. The count stays about 3,500 cells short of the plan
with the parameter at its limit, and nothing was added to make up the
difference. The bench passes at depth 16, and the depth also leaves more
margin over the 1.0 line per cycle needed at four codewords per beat.
