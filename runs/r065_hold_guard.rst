Runs 065 and 065b: the layout with the hold guard
=================================================

Run 065 lays the block out anew with the ECO's hold guard of 2e15822
(design review X51): every repair session writes the setup slack at ss of
each input pin in its mode, and each cell that a session adds for hold is
taken out again where its delay would leave a pin behind it under the
phase's setup margin in another mode's newest record; the shift sessions'
delay cell goes before the start's loads on a path within the hold margin
only; and a port register late against its tree's mean gets bigger clock
buffers above it. The diode-round mend of 89b3df4 to 76c4265 stays. The
RTL is run 061c's, 063's and 064's. Run 064's build folder was gone with
the machine, so every stage ran again from synthesis. Run 065b is a copy
of run 065's build folder whose ECO went on from the touched route with
up to eight diode rounds (f7275b3); it is the current layout.

How it ran
----------

A clone of 2e15822 built synthesis to the detailed route with
``make route NUM_THREADS=8``, as run 063 did (run 064 used 14 threads),
and then ran ``make signoff NUM_THREADS=8 ECO_THREADS=14
SIGNOFF_RECORD=1`` into the ECO. Run 063's records give no stage figures
to hold these stages to, and they did not repeat run 063's: the global
route ended with an overflow of 127 (run 063: 83), while the detailed
route left 879 nets over an antenna ratio, as run 063's did.

- The wires session stopped on its own displacement check: it had put a
  group buffer at ``front.decompressor.table_low.macro/csb1``, on the
  macro's south edge, for ``net598``, a conb_1 480 um away that ties the
  pin high (0.710 ns at the pin at ss, under the 0.75 ns limit), and the
  legaliser set the buffer 406 um from its place. f28da95 leaves a tie
  cell's net, since no path runs through it. The ECO recipe from the
  wires session on ran by hand on the same build folder, with f28da95's
  ECO and make's own macros (``make -f Makefile -f`` a file holding those
  recipe lines).
- The touched diodes session ended its five rounds with ``net8576``, into
  ``front.decompressor.table_low.macro/addr0[7]`` on met3, over its
  side-area ratio: rounds 3 to 5 gave it 11 diodes each and raised the
  required ratio from 6,425 to 8,338 and 10,251 against 14,650. Run 065's
  final files and sign-off followed (below); f7275b3 allows eight rounds.
- Run 065b: a copy of run 065's build folder ran the recipe again from
  the touched route with f7275b3's ECO, by hand as above. The touched
  route gave the same block (34 nets over a ratio, no marker), and the
  touched diodes session met ``net8576``'s ratio in its seventh round.
  With the ECO's content hash written for f7275b3's inputs (``make
  build/flow/5_3_eco.hash``), ``make signoff NUM_THREADS=8
  ECO_THREADS=14 SIGNOFF_RECORD=1 SIGNOFF_PARTS="views views-check
  flow-slack utilization"`` made the final files and ran the sign-off
  command, at 13 jobs (``SIGNOFF_RUN``), so that the own checks could run
  beside it. The clone has no lock folder beside it, so the command's
  lock check compared nothing.

A run of ``make signoff NUM_THREADS=8 ECO_THREADS=14`` from synthesis
with f7275b3 in one go has not been made. The inputs of every stage up to
the wires session are the same at 2e15822 and f7275b3 but for the tie-net
rule and the round cap, which acted first in the wires session and in the
touched diodes session, so such a run is expected to give run 065b's
block; that is reasoned, not run.

Stages up to the ECO
--------------------

.. table:: Run 065 up to the ECO (wall time at 8 threads)

   ==================  ==========================================================
   Stage               Result
   ==================  ==========================================================
   synthesis           18 s
   floorplan           3 s
   global placement    43 s
   detailed placement  92 s
   clock tree          32 s, then 464 s of repair sessions
   global route        253 s (fast repair) and 95 s (slow repair), then 178 s
                       for the route; overflow 127 (run 063: 83, run 064: 159)
   detailed route      844 s, no marker; 879 nets over an antenna ratio
   ==================  ==========================================================

The tree stage's clock check (``make clock-tree CLOCK_NAME=
clock_tree_placed`` on ``4_cts.odb`` with its fast-mode estimate) fails
at ss, clk_cmp 4.281 to 5.050 ns (skew 0.769 ns) and clk_fab skew
0.648 ns against 0.6 ns, and passes at tt (clk_cmp skew 0.471 ns) and ff
(0.349 ns).

The ECO
-------

.. table:: Runs 065 and 065b's ECO (14 threads)

   ==========================  ==================================================
   Step                        Result
   ==========================  ==================================================
   record sessions             144,122 input pins each in slow and shift mode
                               on the routed block, 37 and 42 s
   hold sessions               439, 12 and 2,121 cells changed (fast, slow,
                               shift); the guard kept the fast session's 58 and
                               the slow session's 6 hold buffers, and kept 1,257
                               of the shift session's delay cells and took out
                               3 (behind each, a pin with 0.53 to 0.56 ns of
                               fast-mode setup slack that about 0.48 ns of delay
                               would have left under 0.1 ns)
   antenna rounds              850 nets, 4,310 diodes; 415 nets, 2,191 diodes;
                               both routes clean
   close sessions              1,017, 8 and 0 cells changed; the guard kept all
                               12 hold buffers; final route clean
   size sessions               581, 2 and 0 cells changed; fast-mode setup
                               +0.06 ns (clk_cmp) and +0.23 ns (clk_fab) in the
                               fast session's own timing; last route clean
   diode session               4 rounds, 235, 14, 4 and 2 nets (799, 106, 44 and
                               22 diodes; 6 on clock nets taken out again), every
                               route clean in one session, none over a ratio
                               after it
   touch sessions              45, 4 and 12 cells changed; the guard kept
                               all 11, 2 and 6 hold and shift-mode cells (in
                               all, over the ECO, it kept 1,354 cells and
                               took out 3); the late port
                               register step gave clk_cmp_leaf_155,
                               clk_cmp_leaf_41, clk_cmp_branch_46 and
                               clk_cmp_branch_246 a clkbuf_16 (head[3][83] from
                               5.538 to 5.515 ns, head[3][40] from 5.735 to
                               5.561 ns and rate_ack_reg from 5.671 to
                               5.586 ns, against a mean of 5.190 ns); fast-mode
                               setup +0.03 ns (clk_cmp) and +0.21 ns (clk_fab)
   wires session               153 nets with a load over 0.70 ns at ss: 37
                               buffered, 58 split into 167 groups, 22 SRAM
                               outputs buffered, 75 to met3 and met4 (50
                               trunks); net598 left as a tie cell's net
   touched route               clean, 220 s; 34 nets over a ratio
   touched diodes              run 065: rounds of 34, 4, 1, 1 and 1 nets, 1 net
                               over a ratio after five; run 065b: the same and
                               two more rounds on net8576, none over a ratio;
                               every route clean
   fill, final files           20 s; final files and GDS about 1 minute
   ==========================  ==================================================

In every diode round, every touch session and the wires session the
kept-wires check found no cell moved or turned with a wire kept. Every
route of the ECO ended without a marker and without a stop on a pin
without an access point.

Sign-off
--------

Run 065's sign-off (the block with ``net8576`` over its ratio) gave
SIGNOFF FAIL with 25 checks passing: antenna failed on ``net8576``
(14,650 against 12,163), slack and clocks failed only on their pending
rows, which held nothing, electrical was open as in run 065b, and LVS,
routing and DRC passed.

Run 065b's sign-off gives SIGNOFF FAIL with 26 checks passing
(``runs/r065b_signoff_excerpt.txt``, worst paths in
``runs/r065b_worst_paths.txt``). Figures are at ss in fast mode unless
stated.

- Slack and clocks fail only on their pending rows, which hold nothing
  now and are taken out. Setup is met in every mode and corner: fast
  +0.014 ns (``front.prefetch.store_low.macro`` to
  ``back.compare.exp_word[23]``, clk_cmp), slow +0.230 ns, shift
  +4.785 ns. Hold is met in every mode and corner, the worst +0.050 ns at
  ff; shift mode +0.320 ns at ss and +0.123 ns at tt. Port skew 0.423 ns;
  clock pin slew at tt at most 141.4 ps.
- Antenna, routing, LVS, parasitics and DRC pass.
- Electrical is open: 31 pins over the 0.75 ns slew limit at ss in every
  mode (worst ``wire7478/A`` 1.413 ns, the end of a 711 um two-pin net
  from the buf_16 ``wire10611``), 1 at tt (the same pin, 0.969 ns), none
  at ff; ``front.prefetch.store_low.macro/dout1[1]`` (38.54 fF) and
  ``dout1[9]`` (28.95 fF) over their 27.56 fF limit at ss, ``dout1[1]``
  at tt and ff. The wires session had left both nets of the worst slew
  pins (setup 0.431 and 0.249 ns through them, under its 0.5 ns guard)
  and both SRAM outputs (0.149 and 0.192 ns).
- Power 128.9 mW at tt, IR 0.393% (7.08 mV), 767,795 um2 of cells.

Run 064's misses and their cause, read on this layout: its setup miss
came from the three shift-mode hold cells after
``program_fifo.write_toggle[10]``; here that start's cell drives only the
loads on its missing hold paths, and the close and size sessions' shift
sessions added no cell. Its shift-mode hold misses at tt and ff were on
port paths (``scan_in[2]`` to ``rate_ack_reg/SCD``) and port outputs.
The shift constraints hold every port to the mean clock arrival of the
port registers (zero minimum input and output delay), so a port register
clocked late misses input hold and one clocked early output hold; the
ECO holds port nets out of its repairs and times ss and ff only. Run
064's port registers spread 0.958 ns, and ``rate_ack_reg`` is one of the
late ones here too (5.586 ns against a mean of 5.190 ns after the touch
session); this layout's spread of 0.423 ns meets every such hold. Why
run 064's placement and tree spread wider was not traced.

Own checks
----------

- Pass: the scan flush (all 16 chains, 11,218 registers, 1,898 cycles),
  the four-state X check, the zero-delay rate switch (shortest clk_cmp
  pulse 6.000 ns).
- The clock-tree check fails: clk_cmp 4.237 to 5.809 ns at ss (skew
  1.572 ns), 0.972 ns at tt, 0.719 ns at ff; clk_fab 2.779 to 3.643 ns
  (0.864 ns) at ss; the clock network slew at most 0.638 ns at ss, within
  its limit (run 063: clk_cmp 1.382 ns and clk_fab 0.780 ns at ss).
- The rate switch with SDF delays ran beside the sign-off command, 18
  minutes for both corners side by side, and fails on duty-cycle
  distortion alone: the switch cuts no pulse (shortest shaped pulse
  37.9 ns), but steady clk_pll pulses leave a 5.990 ns high pulse at
  ``clk_cmp_out`` at ss and a 5.992 ns low pulse at ff (5.986 ns at
  ``test_mux``), against 6.0 ns. Every clock node's simulated arrival
  lies within 3 ps of the timer's. Run 064's simulation was still reading
  its SDF after 55 minutes; here the SDF held 53,263 cells and 146,084
  wires, and a trial on run 065's routed block (before the ECO, with the
  ECO's own ss extraction) took 16 minutes at ss and gave 5.878 ns.
- The views, the views check (955 port checks of each of the fast, slow
  and shift models, all within their window), the flow's slack (fast
  +0.007 ns at ss against sign-off's +0.014 ns, hold +0.050 ns at ff) and
  utilization (54.85% final, 53.85% without taps) pass.
- With the pending rows of slack and clocks taken out, ``signoff run
  --only slack,clocks`` on run 065b's build folder passed both (66 of 66
  and 21 of 21 items). The full command was not run again with them out.

Left as found
-------------

The global route's overflow (127) is worse than run 063's (83), the slew
pins (31) and capacitance pins (2) are more than run 063's (24 and none),
and the own clock-tree check's clk_cmp skew (1.572 ns) is wider than run
063's (1.382 ns). The overflow and the tree's skew are set by the stages
up to the detailed route, which this run did not change, and the worst
slew and capacitance pins lie on nets that the wires session's setup
guard left (above). Why the stages up to the route, at the same thread
count and inputs as run 063's, gave another overflow was not traced.
