Runs 040 to 043: clk_cmp_out's buffer, long-wire repeaters and the third repair's setup margin
=============================================================================================

Run 039 met setup in every mode, fast mode by 0.2 ps, and left 353 pins
over the slew limit at ss, 9 over a capacitance limit and 228 nets over
an antenna ratio; the rate switch simulation with delays failed on the
duty-cycle distortion of a steady clock at ``clk_cmp_out`` (5.905 ns low
pulses at ss, 5.939 ns at ff). Figures are at ss in fast mode unless
named. Runs 040 to 043 are the flow at eight threads, each a clone of its
commit whose build folder is a copy of run 039's up to ``5_3_final``
(run 034's sessions up to there, which the four commits leave as they
are), resumed as run 039 was: ``make`` writes the ECO stage's content
hash, the third repair's three sessions and the last route run with the
recipe's own commands, and ``make signoff NUM_THREADS=8
SIGNOFF_RECORD=1`` goes on from the ECO's database. Trials were run
outside the flow at the thread counts named.

Causes read on run 039
----------------------

**Slew.** Timed again on run 039's final block with sign-off's extraction
(OpenROAD, fast mode, ss and ff loaded; one thread), the pins over a limit
hang on 93 drivers. 30 nets, with 98 of the pins, have a driver whose own
slew is under 0.6 ns while their far loads are over 0.75 ns: the wire's
resistance decides there, and a bigger driver does not help
(``wire10119``, a clkbuf_16, 0.81 ns at its pin and 1.50 ns at its far
loads over 956 um of half-perimeter; ``load_slew7891``, a buf_16, 0.33 and
1.06 ns over 778 um). Most are the flow's own buffer chains from earlier
electrical repairs (``wire*``, ``load_slew*``, ``gain*``), the scan
enable tree's ``scan_en_tree_0_176`` among them. Clock tree nodes drive 44 pins
(``clk_cmp_node_0110`` and ``clk_fab_node_000``, clkinv_8;
``clk_cmp_node_0011``, a clkinv_16 already; ``clk_cmp_branch_262``, a
clkbuf_2), SRAM outputs 9, and the rest (211) hang on drivers that are
the biggest of their kind and slow at their own pin: sdfxtp_4 registers
with 13 to 14 loads, mux4_4, a31oi_4, a211o_4 and single a222oi_1 cells
(the only size there is).

**Duty cycle.** On the same block, the falling edge of clk_pll reaches
``clk_cmp_out`` 100 ps later than the rising edge, after half a period, at
ss and 48 ps at ff (OpenSTA, one corner loaded, no derate). Stage by stage
at ss (the falling output edge's extra delay, in ps, with the sign of
each stage's own difference):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stages
     - Cells
     - Extra delay of the falling edge
   * - ``clk_pll`` port and ``input3``
     - clkbuf_8
     - +6
   * - the switch's and the test mux's NAND gates
     - nand2_4, nand2_8
     - -23 (+5, -16, +6, -18)
   * - the trunk
     - three clkinv_16
     - -21 (-19, +9, -11)
   * - the five tree nodes
     - clkinv_16
     - +56 (+26, +12, -4, -3, +25)
   * - ``clk_cmp_branch_283`` and ``clk_cmp_leaf_312``
     - clkbuf_1, clkbuf_8
     - +34 (+25, +9)
   * - ``output256``, the port buffer
     - buf_4
     - +48
   * - in all
     -
     - +100

The port buffer gives the most. Timed in its place on the same block
(ss, ff): buf_2 +96 and +36 ps in all, buf_6 +91 and +44, clkbuf_2 +51
and +29, clkbuf_4 +61 and +37, clkbuf_8 +73 and +40, clkbuf_1 or buf_1
+15 and +7 (output slew 0.24 ns at ss), clkdlybuf4s25_1 +38 and +19,
clkdlybuf4s50_1 -30 and -15, dlygate4sd and dlymetal6s cells +135 to
+357 at ss. A bigger ``clk_cmp_branch_283`` or ``clk_cmp_leaf_312`` made
it worse at ss. ``clk_cmp_out`` times no port (no output delay refers to
it), so the buffer moves only its own latency. A clock of 50% duty misses
the specification's 6.0 ns with any distortion, so the switch's own small
figures (5.996 ns high at ss and 5.988 ns low at ff) stay as they are.

Fixes
-----

661980f gives ``clk_cmp_out``'s port buffer a clkbuf_1 in the third
repair's fast session (the session reads +0.065 ns on the rising edge's
arrival and -0.020 ns on the falling one's).

402715a (run 040) gives each net whose driver's own slew is under 0.6
ns but whose loads over 0.6 ns include one over the limit one buf_8 repeater, placed
halfway between the driver and those loads, which it then drives. Clock
tree, SRAM and port nets are left alone, and so is a net whose driver has
less than 0.5 ns of setup slack in the session. It runs in the fast
session after the extraction is read again and before the drivers are
sized. 91cef9c (run 043) is the same change on top of 0272db0; 47c35ce
reverts it after runs 040 and 043 (below), and 402715a, whose run 040
preceded 0272db0, is not on main.

0272db0 makes the third repair's sessions size for setup, size launch
clocks and place capture clock delay cells to a margin of 0.2 ns, in
place of 0.1 ns (``size_setup_margin``), after run 041 (below).

Trials on run 039's ``5_3_final`` block
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Trial
     - Result
   * - The fast session with a second ``repair_design`` at zero margins
       after the driver sizing, its buffers kept (8 threads)
     - 12 cells added; the pins over a limit fell from 356 to 315 on the
       session's reading (the new nets on no parasitics), so most of the
       misses stayed. It is not in the flow.
   * - The same session with the clock tree nodes over a limit one size
       up, each kept only where the worst setup slack held, hold stayed
       met and the clock of the registers below moved by 0.05 ns at most
     - ``clk_cmp_node_0110`` and ``clk_fab_node_000`` as clkinv_16 and
       ``clk_cmp_branch_262`` as a clkbuf_4 moved the clock of the
       registers below by 0.31 to 0.32 ns, and all three were undone. It
       is not in the flow.
   * - The fast session of 402715a (8 threads)
     - 43 nets got a repeater (for 1 to 24 loads each; the flow's buffer
       chains ``net3848`` to ``net3856`` and ``net7888`` to ``net7902``
       among them). Right after the repeaters the session's worst slack
       read -10.8 ns, which the session's database, read again with the
       same extraction, did not repeat (+0.037 ns); its cause was not
       read. The later sizing went as in run 039.

Run 040
-------

Run 040 is a clone of 402715a (the repeaters and ``clk_cmp_out``'s
clkbuf_1). Its fast session gave 43 nets a repeater, sized 26, 3, 2 and 2
drivers (284 pins over a limit on the session's reading, against 407
without the repeaters), and then went as run 039's: ``clk_cmp_branch_249``
a clkbuf_8 and ``clk_cmp_branch_260`` a clkbuf_2, a clkdlybuf4s15_1 before
``front.decompressor.hold_length[7]``'s clock pin, two clock leaves
clkbuf_16; 874 cells changed, worst slack +0.109 ns. Slow and shift mode
changed none. The last route from the kept guides had 82 markers from
pass 14 to 18, 10 at pass 16 and 2 from pass 19, and ended with none after
24 passes (2,991 s for the session).

Sign-off (within ``make signoff``): SIGNOFF FAIL with 27 checks passing;
slack, electrical and antenna fail.

- Setup, fast mode: -0.104 ns on 3 endpoints (-0.18 ns in all), from
  ``fab_alive_at_cmp`` to ``front.decompressor.run_low[15]``, through
  another set of gates than run 039's worst path and no repeater. Slow
  mode +0.096 ns. Hold +0.017 ns (shift mode, ff).
- Electrical: 289 slew pins at ss (run 039: 353), 12 at tt (35), none at
  ff (3); 16 capacitance pins at ss (9), 13 at tt (7) and 1 at ff (none),
  all SRAM outputs, led by ``front.decompressor.table_high`` ``dout0[3]``
  (33.7 fF against 27.56 fF) and ``front.decompressor.table_low``
  ``dout0[8]`` (28.25 fF at ff); the route lengthened those outputs'
  wires.
- Antenna: 238 nets (run 039: 228).
- Clocks pass: 141.5 ps of clock pin slew at tt; port register skew 0.353
  ns clk_cmp, 0.257 ns clk_fab, 0.399 ns scan_clk at ss.
- Routing, DRC and LVS clean; 129.2 mW; IR 0.395% (7.11 mV).

Run 040 was stopped during its own checks once its sign-off had shown the
setup miss, to free the cores for runs 042 and 043. Its processes shared
one process group with run 041's, so that stop also ended run 041's
``make signoff`` during the rate switch simulation with delays.

Run 041
-------

Run 041 is a clone of 661980f: run 039's flow and ``clk_cmp_out``'s
clkbuf_1, the only change against run 039 in its sessions. Its fast
session changed 601 cells (run 039: 600) and read +0.109 ns, as run 039's
did. The last route had 73 to 85 markers from pass 12 to 15, 8 from pass
16 and 5 from pass 19, and ended with none after 21 passes (2,542 s; run
039: 20 passes). One changed cell was enough to give the router another
course.

Sign-off: SIGNOFF FAIL with 27 checks passing; slack, electrical and
antenna fail.

- Setup, fast mode: -0.0008 ns on one endpoint, ``fab_alive_at_cmp`` to
  ``front.decompressor.run_carry[0]``, run 039's worst path (+0.0002 ns
  there). Slow mode +0.084 ns. Hold +0.021 ns (ff).
- Electrical: 360 slew pins at ss, 37 at tt, 3 at ff; 10 capacitance pins
  at ss, 7 at tt.
- Antenna: 229 nets.
- Clocks pass: 143.1 ps at tt; port register skew 0.352 ns clk_cmp, 0.256
  ns clk_fab, 0.395 ns scan_clk.
- Routing, DRC and LVS clean; 129.2 mW; IR 0.395% (7.11 mV).

Its own checks passed up to the zero-delay rate switch; the run ended in
the rate switch simulation with delays (above), so it has no duty-cycle
figure.

Timed again from the fast session's last database (``5_3_size_shift``,
read with ``5_3_final``'s extraction) and from the final block with
sign-off's extraction (OpenROAD, one thread), the path from
``fab_alive_at_cmp`` to ``front.decompressor.run_carry[0]`` had +0.086
and -0.001 ns: the route took 61 ps from its arrival (15.624 to 15.685
ns, the worst path running through other gates after the route) and 23
ps from its capture clock (16.215 to 16.192 ns). The paths from
``fab_alive_at_cmp`` pass about 22 gates in 10.9 ns of the 12 ns period,
and in run 040 another of them missed by 0.104 ns after a session that
read +0.109 ns at its worst. The third repair
worked to a margin of 0.1 ns, which is too little for the last route's
moves, so 0272db0 makes it 0.2 ns.

Run 042
-------

Run 042 is a clone of 0272db0 (``clk_cmp_out``'s clkbuf_1 and the 0.2 ns
margin, no repeaters). Its fast session sized the drivers as run 041's
did (407 pins over a limit on the session's reading), and then for setup
to the new margin: ``clk_cmp_branch_249`` and ``clk_cmp_branch_252`` became
clkbuf_8 and ``clk_cmp_branch_260`` a clkbuf_2, and a clkdlybuf4s15_1
before ``front.decompressor.hold_length[7]``'s clock pin took the worst
slack from -0.116 to +0.201 ns; 632 cells changed (run 041: 601), and the
session's report read +0.191 ns at its worst after the hold repair. Slow
mode changed one cell, shift mode none. The last route from the kept
guides had 87 markers at passes 12 and 13, 11 at pass 14 and 3 from pass
16, and ended with none after 19 passes (2,653 s).

``make signoff`` gave SIGNOFF OPEN with 28 checks passing; electrical and
antenna are open. Against run 039:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Run 039
     - Run 042
   * - Setup, fast mode, ss
     - +0.0002 ns (``fab_alive_at_cmp`` to
       ``front.decompressor.run_carry[0]``)
     - +0.017 ns, the same path; the session read +0.191 ns at its worst
       before the last route
   * - Setup, slow and shift mode, ss
     - met (+0.088 ns slow)
     - met (+0.153 ns slow)
   * - Hold
     - met in every mode at every corner (+0.014 ns)
     - met in every mode at every corner (+0.025 ns)
   * - Register clock pin slew, tt
     - 139.7 ps
     - 139.6 ps; port register skew 0.348 ns clk_cmp, 0.250 ns clk_fab,
       0.395 ns scan_clk at ss
   * - Electrical
     - 353 slew and 9 capacitance pins at ss, 35 and 7 at tt, 3 and none
       at ff
     - 335 slew and 7 capacitance pins at ss (worst slew 1.77 ns at
       ``_30828_/B``), 35 and 5 at tt, 3 and none at ff
   * - Antenna
     - 228 nets
     - 231 nets
   * - Routing, DRC, LVS
     - clean
     - clean
   * - Power, IR drop
     - 129.2 mW; 0.395% (7.11 mV)
     - 129.2 mW; 0.395% (7.11 mV)

``make signoff`` was stopped in its own checks. A ``make routed-image
NUM_THREADS=4``, started by hand in the same clone for the picture while
``make signoff`` was in its views, found the content hashes of the global
placement and the placement changed (the thread count is part of them),
rebuilt both and began the tree stage; the views check's make then found
the tree stage's hash changed again and began to rebuild it at eight
threads. Both were stopped, the rebuilt stage files were put back from
run 039's folder (the same stages, run 027's), and the own checks were
run one by one with ``make PART SCAN_DB=build/flow/6_final.odb
RATE_NETLIST=build/flow/6_final.v NUM_THREADS=8``, every stage file held
as made (``make -o``). The views had been made before from the final
database, which nothing rebuilt, and the picture was made again the same
way.

Of the own checks, the views (made within ``make signoff`` before the
stop) and the views check (953, 953 and 956 port checks), the flow's
slack per mode (equal to sign-off's: +0.017, +0.153 and +4.822 ns setup),
utilization (54.42%), the four-state X check, the scan flush (16 chains,
11,138 registers, 1,882 cycles) and the zero-delay rate switch pass. The
clock-tree check fails as before: clk_cmp 4.01 to 5.62 ns at ss routed
(skew 1.62 ns; 2.35 to 3.29 ns at tt, 1.67 to 2.33 ns at ff), clk_fab
2.88 to 3.56 ns (0.68 ns), clock network slew 0.864 ns at
``clk_cmp_branch_55/A``; at the tree stage 4.11 to 4.85 ns (0.74 ns).
The rate switch with SDF delays fails on duty-cycle distortion alone
(2,951 s): the switch cuts no pulse (shortest shaped pulse 37.9 ns at ss,
36.9 ns at ff), and steady clk_pll pulses reach ``clk_cmp_out`` 5.982 ns
low at ss and 5.976 ns low at ff (run 039: 5.905 and 5.939 ns). The
clkbuf_1 took 77 ps of the distortion off at ss and 37 ps at ff, about as
OpenSTA had put it (85 and 41 ps). What is left comes before the port
buffer: the switch gives 5.999 ns high pulses at ss and 5.987 ns low ones
at ff, and the test mux 5.988 ns high at ss and 5.987 ns low at ff.

With the electrical and antenna rows of ``signoff/pending`` brought up to
run 042's figures, ``signoff run --record`` on the same layout gives
SIGNOFF OPEN with 28 checks passing, and electrical and antenna open
(``runs/r042_signoff_excerpt.txt``, 1,537 s; worst paths in
``runs/r042_worst_paths.txt``). Run 042 is the current layout.

Run 043
-------

Run 043 is a clone of 91cef9c: run 042's flow with 402715a's repeaters.
Its fast session gave the same 43 nets a repeater and changed 898 cells;
the capture clock cell before ``front.decompressor.hold_length[7]`` came
out a clkdlybuf4s25_1. The last route ended with none after 22 passes
(2,661 s). Sign-off: SIGNOFF FAIL with 27 checks passing. Fast-mode setup
missed by 0.046 ns on one endpoint, ``fab_alive_at_cmp`` to
``front.decompressor.run_low[15]``, as in run 040; slow mode +0.092 ns;
hold +0.014 ns. Electrical: 274 slew and 19 capacitance pins at ss, 13
and 13 at tt, none and 1 at ff (``back.log.log0`` ``dout0[19]``, 28.8
fF). Antenna: 223 nets. Clocks pass (140.1 ps at tt). Run 043 was stopped
after its sign-off, in its own checks.

The repeaters took 61 slew pins off at ss in both pairs (360 to 289 with
the 0.1 ns margin, 335 to 274 with 0.2 ns), but both times the route that
followed put ``front.decompressor.run_low[15]`` under setup and added 6 to
12 SRAM outputs over their capacitance limit. 47c35ce reverts them, so
the flow on main is again 0272db0's, file for file, and run 042 is the
current layout.

Not done
--------

Fast-mode setup is met by 17 ps at sign-off after a session that worked
to 0.2 ns; the last route still takes 0.1 to 0.2 ns from the paths from
``fab_alive_at_cmp``, and which of them it takes depends on the route's
course, which one changed cell alters. Electrical stays open: the
repeaters that relieve the slow wires cost the route, and the rest of
the misses hang on clock tree nodes (sizing moves their registers'
clocks by 0.3 ns), SRAM outputs (unbuffered since run 020) and drivers
that are the biggest of their kind. On every worst path of these runs
``fab_alive_at_cmp`` itself, an sdfrtp_4 (the biggest scan register with
a reset), drives 198 fF at ss with 0.85 ns of slew and takes 1.33 ns from
clock to output, and ``wire8675`` after it 0.74 ns more; a register that
drives less at that point, or a copy of it for some of its loads, has
not been tried in a run. The register sits at x = 535 um and its loads
(``wire8675``, ``clone10591``, a clkbuf_16 at x = 1,242 um, and a diode) up
to 700 um east of it. Timed on run 042's final block with the placement
estimate for every net (OpenROAD, fast mode, ss; 4 threads), a buf_8
beside the register driving those loads took the worst path from
``fab_alive_at_cmp`` from +0.433 to +0.584 ns (the estimate reads these
paths kinder than sign-off's +0.017 ns). Antenna stays open (223 to 238 nets
in these runs). The own clock-tree check fails as before.
