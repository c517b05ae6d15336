Runs 053 to 055: load groups, SRAM output buffers and clock nodes
=================================================================

Run 052 met setup and hold in every mode and broke no antenna rule; its
one open sign-off item was electrical, with 149 pins over the 0.75 ns
slew limit at ss, 5 at tt and none at ff, and 13 SRAM outputs over their
capacitance limit at ss. Figures are at ss in fast mode unless named.
Runs 053 to 055 are the flow at eight threads, each a clone of its
commit whose build folder is a copy of run 052's, resumed as run 052
was: ``make`` writes the ECO stage's content hash, the ECO sessions that
the commit changed run with the recipe's own commands, and ``make
signoff NUM_THREADS=8 SIGNOFF_RECORD=1`` goes on from the ECO's database.
Trials were run outside the flow at the thread counts named, timed with
the flow's own extraction (OpenRCX with the kit's max and min rules, one
corner a session) and the flow's scenes, one mode a session. On run 052's
touched block that reading gives sign-off's 149 slew pins and 13
capacitance pins at ss, and on run 053's its 100 and 14. Slew pins are
read by net with the flow's scenes on the final block and sign-off's
extraction, each pin's net and driver and the net's wire by layer taken
from the database.

Causes read on run 052
----------------------

The 82 slew pins on nets that run 052's wires session had routed again
in the clock layer range hang on 21 nets, read on the touch sessions'
block and on run 052's final block (each net's pins, masters and routed
wire by layer from the database):

- They are buffer-tree nets: a buf_16, buf_12 or clkbuf_16 (the repairs'
  ``wire``, ``load_slew`` and ``gain`` buffers) driving 2 to 25 pins over
  800 to 1,500 um of span, with 1.5 to 2.8 mm of wire. ``net9677`` has
  755 um of met1, 855 um of met2 and 170 um of met3 for 14 pins;
  ``net5544`` 2.8 mm for 11.
- Many of their pins are antenna diodes along the wire. ``net7890``
  drives two SRAM address pins about 900 um apart and 22 diodes, 12 of
  which missed the limit; ``net7888`` two address pins and 12 diodes. The
  SRAM pins themselves are held to their own limit, but the diodes beside
  them count.
- Routed on met3 and met4, such a net's far pins are quick, but its
  driver goes over the limit (trial I: ``net9677``'s buf_16 from 0.42 to
  0.82 ns). A buf_16 reaches 0.75 ns at ss at about 0.45 pF (the
  library's table), and these nets carry 0.4 to 0.5 pF: the load is more
  than one driver carries within the limit, whatever the layer.

Of the drivers that the setup guard left, ``_39626_`` (``_16425_``, an
o21ai_4, the biggest of its kind) drove 100 fF at 1.10 ns of slew,
taking 1.02 ns itself and 0.42 ns in the o21ai_1 after it, on a path
with 0.15 ns of setup slack. A buf_8 beside it drives that load in about
0.3 ns from an edge of about 0.2 ns, so a buffer there gains time rather
than costing it.

The 13 capacitance pins are SRAM outputs (``dout0`` and ``dout1``) with
27.56 fF of limit, driving two to four pins over 30 to 100 um. Their
setup slack is over 1 ns in every mode but for ``front.prefetch.store_low``'s
``dout1``, with 0.19 to 0.55 ns. Run 020 had put a buffer on each such
output in its hold sessions, ahead of two more repairs and routes, and
its last route then stuck beside an SRAM's pin edge; those buffers went
out again.

Fixes
-----

73ab404 splits the wire-bound nets in the wires session (run 053):

- A net with four or more pins past its driver, spanning 150 um or more,
  whose driver is within the limit or is a buffer at it, with 0.5 ns of
  setup slack through the driver in every mode, nets into an SRAM
  included, is split. Its pins farther than 100 um from the driver are
  cut in two at the median of the longer side of their box until each
  group spans at most 250 um (half-perimeter); each group gets a buffer
  (buf_4, or buf_8 for more than four pins) at the pin nearest its centre
  of gravity, since a centre may fall on an SRAM. The driver keeps the
  near pins and drives the groups' buffers. After legalising, no buffer
  may stand more than 40 um from where it was asked for, or the session
  stops. That check stopped a first version, which put each buffer at
  its group's centre of gravity and read an SRAM pin's place as the
  SRAM's centre: one buffer came to stand 229 um from its place.
- A trunk (the driver's net after the split) that still spans 300 um is
  routed again in the clock layer range, where its hold slack allows, as
  d355954 does for the other wire-bound nets.

dea7093 adds, for run 054:

- A second level: a trunk that still spans 300 um, on a net with 1.0 ns
  of setup slack in every mode (two buffers on a path), has its far pins
  (the groups' buffers) cut into groups of at most 500 um, and each group
  of two or more gets a buf_8.
- A buffer beside each driver at 1.0 ns of slew or slower, whatever its
  setup slack (``_39626_`` alone in run 052's records).
- A buf_4 beside each SRAM output over 24.8 fF at ss, 90% of its limit,
  with 0.5 ns of setup slack in every mode, driving the net's pins. The
  touch sessions write these outputs with their slacks, as they write the
  slew records. The margin is there because the touched route changes
  wires near them: the touch sessions of run 052 see 9 outputs over the
  limit, and run 053's sign-off 14.

Trials
------

Each trial ran the wires session of the commit named on run 052's touch
sessions (their block and records), then the touched and touched diodes
sessions, then the flow's extraction and timing.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Result
   * - K. 73ab404's wires session (8 threads); run 053 repeats it
     - 66 drivers buffered, 67 nets split into 213 groups (buffers at
       most 27.6 um from their places), 101 nets to met3 and met4, 63 of
       them trunks. The touched route had 3,697, 744, 569, 32, 1 and 1
       markers and none at its seventh pass, and left 35 nets over an
       antenna ratio; the diode rounds put 118 diodes on them and 5 on 4
       more, each route clean. 100 slew pins at ss (run 052: 149), none at
       ff; 14 capacitance pins at ss. Fast-mode setup +0.076 ns, hold
       +0.038 ns (shift mode at ff).
   * - L. K with a second level of groups on trunks that still span 300
       um (buf_4 or buf_8 by the group's pins; 6 threads)
     - 266 groups, 96 nets to met3 and met4. The touched route was clean
       at its seventh pass, the diode rounds after 12 and 4 passes. 74
       slew pins at ss; fast-mode setup +0.082 ns, hold +0.040 ns. Two
       second-level buf_4 groups over 500 um carried 7 of the 74 (worst
       1.29 ns at a group buffer's input), so dea7093 gives the second
       level buf_8. Capacitance pins at ss 16.
   * - M. K with a buffer beside ``_39626_`` and a buf_4 beside the 11
       SRAM outputs over their limit with 0.5 ns of setup slack (records
       made from the flow's timing of trial K's block; 4 threads)
     - The touched route was clean at its seventh pass (26 nets over a
       ratio), the diode rounds after 6 and 5. 90 slew pins at ss, 3
       capacitance pins (the ``store_low`` outputs that the setup guard
       left); fast-mode setup +0.073 ns, hold +0.039 ns. ``_16425_``'s
       pins are off the list. The worst slew pin became
       ``fab_test_mux.gate1/B`` (1.15 ns), on ``net9683``, a buf_16 with
       two pins 1,339 um apart that the route took another way.
   * - N. Run 055's touch sessions with a second clkinv_16 beside
       ``clk_cmp_node_0011`` in the wires session, driving the half of
       its 18 pins whose centre lies farther from it (6 threads)
     - The wires session's incremental global route stopped with
       GRT-0232 (congestion too high): the new pin put the parent clock
       net ``clk_cmp_node_001``'s output and both halves among the changed
       nets, which that route takes to the clock layer range. Not timed,
       not in the flow.

Run 053
-------

Run 053 is a clone of 73ab404, its build folder a copy of run 052's,
resumed from the wires session. Its wires, touched and touched diodes
sessions repeated trial K exactly: 66 drivers buffered, 67 nets split into
213 groups, 101 nets to met3 and met4 (63 trunks); the touched route
clean at its seventh pass with 35 nets over a ratio, and the diode
rounds' 118 and 5 diodes routed clean.

Sign-off (within ``make signoff``): SIGNOFF OPEN with 29 checks passing;
electrical is open.

- Electrical: 100 slew pins at ss (run 052: 149), none at tt (5) or ff;
  14 capacitance pins at ss (13), 8 at tt (7) and 1 at ff (1), all SRAM
  outputs (worst ``back.log.log1`` ``dout0[0]``, 35.24 fF against 27.56
  fF). Read by net on sign-off's extraction, the 100 slew pins hang on 20
  nets: 39 on the three clock tree nets, 12 on ``net5544`` (its trunk, a
  buf_16 at 0.77 ns driving eight group buffers over 1 mm), 12 on
  ``net10579`` (a clkbuf_16 driving one scan input and 11 diodes over
  1.1 mm of met1, which run 052 had just within the limit), 13 on drivers
  that the setup guard left (``net2861``, ``fab_alive_at_cmp``,
  ``_16425_``, ``_15625_``), 19 on nine long nets that the session split
  (five, whose trunks it routed again) or routed again (three) or left
  (``net9186``, 0.74 ns in the records), with ``net9677`` and
  ``scan_en_tree_0_176_net`` 5 each, 4 on ``_09832_`` (a mux4_4 that the
  touch sessions read at 0.715 ns) and 1 elsewhere.
- Setup is met in every mode: fast mode +0.076 ns (run 052: +0.080 ns),
  slow mode +0.156 ns. Hold is met in every mode at every corner, +0.032
  ns (shift mode at ff).
- Antenna, clocks (140.4 ps at tt; port register skew 0.331, 0.247 and
  0.386 ns), routing, DRC and LVS pass; 129.1 mW; IR drop 0.395%.

Own checks on the final layout, in three groups after make signoff was
stopped: the views, their check, the flow's slack, utilization, the
four-state X check, the scan flush and the zero-delay rate switch pass;
the clock-tree check fails at the tree stage and on the routed layout as
before; the rate switch with SDF delays fails on duty-cycle distortion
alone (the switch cuts no pulse; ``clk_cmp_out``'s low pulses 5.980 ns at
ss and 5.973 ns at ff, the test mux's high pulses 5.993 ns at ss, and the
switch's and the test mux's low pulses 5.987 ns at ff).

Run 054
-------

Run 054 is a clone of dea7093, its build folder a copy of run 052's,
resumed from the touch sessions, since they now write the SRAM records.
They repeated run 052's (25, 2 and 28 cells changed). The wires session
read 30 SRAM outputs over 24.8 fF in each mode and buffered 22 of them
(8 ``store_low`` ``dout1`` outputs had under 0.5 ns of setup slack), put
a buffer beside 67 drivers (``_39626_`` among them), split 67 nets into
266 groups and routed 96 nets again on met3 and met4 (58 trunks); no
buffer stood more than 27.8 um from its place. The touched route had
3,682, 761, 623, 45, 18, 17 and 17 markers and none at its eighth pass,
and left 29 nets over a ratio; the diode rounds put 117 diodes on them, 1
and 1 more, each route clean (9, 4 and 4 passes).

Sign-off (within ``make signoff``): SIGNOFF OPEN with 29 checks passing;
electrical is open.

- Electrical: 84 slew pins at ss (run 053: 100), 2 at tt, none at ff; 4
  capacitance pins at ss (14), 1 at tt (8), none at ff (1), all
  ``front.prefetch.store_low`` ``dout1`` outputs that the setup guard
  left (worst ``dout1[8]``, 29.31 fF). Read by net on sign-off's
  extraction, the 84 slew pins hang on 23 nets: 39 on the three clock
  tree nets, 12 on ``net10579``, 11 on drivers that the setup guard left
  (``net2861`` 7, ``fab_alive_at_cmp`` 4), 2 on ``_15625_``, and 20 on 16
  nets with one or two each, among them ``net9515`` (a buf_12 trunk, 1.344
  ns at the input of a group buffer, the worst pin) and ``net9683`` (a
  buf_16 with two pins 1,339 um apart, 1.131 ns at
  ``fab_test_mux.gate1/B``). ``net5544`` and ``_16425_`` are off the
  list.
- Setup is met in every mode: fast mode +0.081 ns, slow mode +0.156 ns.
  Hold is met in every mode at every corner, +0.032 ns (shift mode at ff).
- Antenna, clocks (140.4 ps at tt; port register skew 0.330, 0.249 and
  0.383 ns), routing, DRC and LVS pass; 129.15 mW; IR drop 0.395%.

Own checks, as for run 053: the views, their check, the flow's slack,
utilization (54.54%), the X check, the scan flush and the zero-delay rate
switch pass; the clock-tree check fails (clk_cmp 3.96 to 5.54 ns at ss,
skew 1.58 ns); the rate switch with SDF delays fails on duty-cycle
distortion alone (``clk_cmp_out``'s low pulses 5.982 ns at ss and 5.973
ns at ff; the switch cuts no pulse, shortest shaped pulse 37.9 ns).

Run 055
-------

In run 054, 39 of the 84 slew pins at ss hung on three compare tree nets:
``clk_cmp_node_0011_net`` (a clkinv_16, the biggest clock inverter, 19
pins), ``clk_cmp_node_0110_net`` (a clkinv_8, 16 pins) and
``clk_cmp_branch_262_net`` (a clkbuf_2, 4 pins). Timed on run 053's final
block with sign-off's parasitics and the cells replaced in place,
``clk_cmp_node_0110`` as a clkinv_16 took its branches' inputs from 0.81
to 0.57 ns and left setup as it was in every mode, but moved shift-mode
hold at ff from +0.038 to -0.020 ns, on a crossing from
``program_fifo.read_toggle[3]`` (below that node) to the fabric tree;
with ``clk_cmp_branch_262`` as a clkbuf_4 too, fast-mode hold at ff came
to +0.028 ns. 6d094bd therefore sizes each tree node or branch whose
loads miss the slew limit at ss up one size, where its kind has one, in
the fast touch session ahead of its setup and hold repairs, so that the
slow and shift sessions repair hold after it.

Run 055 is a clone of 6d094bd, its build folder a copy of run 052's,
resumed from the touch sessions. The fast session made
``clk_cmp_node_0110`` a clkinv_16 and ``clk_cmp_branch_262`` a clkbuf_4
and found no bigger size for ``clk_cmp_node_0011``; it changed 17 cells,
the slow session none and the shift session 32, with 16 delay cells
before crossing ends (run 054: 14). The wires session read 196 nets with
a load over 0.70 ns, buffered 67 drivers and 22 SRAM outputs, split 67
nets into 266 groups and routed 96 nets again on met3 and met4 (58
trunks). The touched route had 3,610, 846, 667, 35, 6 and 6 markers and
none at its seventh pass, and left 29 nets over a ratio; the diode
rounds put 118 diodes on them and 3 on 3 more, each route clean (4
passes each).

Sign-off (within ``make signoff``): SIGNOFF OPEN with 29 checks passing;
electrical is open (``runs/r055_signoff_excerpt.txt``).

- Electrical: 45 slew pins at ss (run 054: 84), 3 at tt (2), none at ff;
  2 capacitance pins at ss (4), 1 at tt (1), none at ff, the
  ``front.prefetch.store_low`` outputs ``dout1[8]`` (29.57 fF against
  27.56 fF) and ``dout1[31]``, which the setup guard left. Read by net,
  the 45 slew pins hang on 17 nets: 19 on ``clk_cmp_node_0011_net``; 8
  on drivers that the setup guard left (``net2861`` and
  ``fab_alive_at_cmp``, 4 each) and 2 on ``_15625_`` (an a222oi_1 at
  0.765 ns with 0.44 ns of setup slack); 2 on ``net7827`` (a buf_12 with
  two loads 735 um away, which the session routed again and which has
  the worst pin, 1.197 ns at ``_30415_/B``), 4 on the trunks of two split
  nets (``net9477`` and ``net10485``), and 10 on ten nets with one each,
  among them ``net9683`` (two pins 1,339 um apart, routed again, 1.13 ns
  at ``fab_test_mux.gate1/B``) and three log write data registers that
  drive their SRAM's ``din0``.
  ``clk_cmp_node_0110_net``, ``clk_cmp_branch_262_net`` and ``net10579``
  are off the list.
- Setup is met in every mode: fast mode +0.075 ns (run 054: +0.081 ns),
  ``fab_alive_at_cmp`` to ``front.decompressor.run_low[15]``, slow mode
  +0.153 ns. Hold is met in every mode at every corner, +0.042 ns (shift
  mode at ff; run 054: +0.032 ns) (``runs/r055_worst_paths.txt``).
- Antenna: no net breaks a rule.
- Clocks pass: 140.4 ps of clock pin slew at tt at most; port register
  skew at ss 0.326 ns clk_cmp, 0.245 ns clk_fab, 0.377 ns scan_clk.
- Routing, DRC and LVS clean; 129.15 mW at tt; IR drop 0.395% (7.10 mV);
  752,432 um2 of cells (52.8%).

Own checks on run 055's final layout and netlist, run in three groups
side by side after make signoff had been stopped once the sign-off
command had reported, with every stage file held as made (``make -o``):
the views, the views check (LEF equal to the DEF, 533 pins; 953, 953 and
956 port checks of the fast, slow and shift models within their
windows), the flow's slack per mode (fast mode +0.075 ns at ss, as
sign-off; shift mode hold at ff +0.041 ns), utilization (54.53%, 53.54%
without taps), the four-state X check, the scan flush (16 chains, 11,138
registers, 1,882 cycles) and the zero-delay rate switch (6.000 ns) pass.
The clock-tree check fails on the routed layout (clk_cmp 3.97 to 5.57 ns,
skew 1.59 ns at ss; the clock network slew 0.862 ns at ss at
``clk_cmp_branch_55/A``, below ``clk_cmp_node_0011``; clk_fab 2.83 to
3.54 ns, 0.71 ns) and at the tree stage (4.11 to 4.85 ns, 0.74 ns), as
before. The rate switch simulation with SDF delays fails on duty-cycle
distortion alone: the switch cuts no pulse (shortest shaped pulse 37.9
ns at ss, 36.9 ns at ff), and steady ``clk_pll`` pulses leave 5.980 ns
low pulses at ``clk_cmp_out`` and 5.993 ns high pulses at the test mux
at ss (the switch 6.000 ns), and 5.973 ns low at ``clk_cmp_out`` and
5.987 ns low at the switch and the test mux at ff (run 052: 5.984 and
5.977 ns at ``clk_cmp_out``). The integration notes' clock arrivals at
``clk_cmp_out`` were read with OpenSTA on the final layout and sign-off's
parasitics, one mode and one corner a session (4.38 ns at ss in fast
mode; run 054: 4.37 ns).

Open
----

- ``clk_cmp_node_0011_net`` (19 slew pins at ss): its clkinv_16 has no
  bigger size. A second driver beside it needs the parent clock net
  routed again, which the wires session's global route could not do
  (trial N); a split at the tree stage, or a twin placed in a session
  that times it, is the next lever.
- ``net2861`` and ``fab_alive_at_cmp`` (8 pins) sit on the paths with
  the least fast-mode setup slack, which the setup guard protects.
- The 2 capacitance pins at ss are ``front.prefetch.store_low``
  ``dout1`` outputs with under 0.5 ns of setup slack.
- 12 pins on long nets that the wires session split or routed again:
  their trunks or two-pin routes still run mostly on met1 and met2
  (``net7827``, ``net9683``).
