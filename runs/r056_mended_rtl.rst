Run 056: the mended RTL from synthesis
======================================

Simulation of the RTL against the specification, the interface and the
integration notes found five defects and a program-format limit (design
review T1 to T6, with T7 to T10 on the documents and the prefetch). The
RTL mends and the new line positions change the netlist, so run 056 builds
every stage again: ``make signoff NUM_THREADS=8 SIGNOFF_RECORD=1`` in a
clean clone of 2102bb4, with an empty build folder, on a machine that held
no earlier build. The commits after 2102bb4 change no file that a flow
stage reads. Figures are at ss in fast mode unless named.

The mends
---------

- The log address of the last CONFIG that started a test is held in
  clk_fab registers that ``rst_cmp_n`` clears through their own reset
  synchronizer, and a dump with no address held writes nothing and ends
  with ``ctl_error`` (T1). Before, ``rst_fab_n`` cleared it with the fetch
  unit, and the kept log went to address 0.
- ``seq_ready`` waits for a registered status from the compare array that
  the next beat's step, word and mask are present (T2).
- A normal end clears the queues and drops the stream up to the next
  CONFIG payload, as an ending error does (T4).
- The stream parser holds a live EXPECT line for a cycle behind a dropped
  one, so that the prefetch counts the drop before its next write (T5).
  The assertion ``drop_spacing`` states it. Writing at the write address
  plus twice the drop, the other way out, would have put an adder on the
  write address into both SRAMs.
- The program FIFO's head tags and ``m_axi_wdata`` load only from full
  entries (T6).
- MASK lines keep the codeword lead M, now at least 6, and PATTERN lines
  take a lead P of their own, at least 1 (T3). This changes the generator
  and the cases, not the RTL.

Each mend has a test that fails on the RTL of 0143ca0 and passes on the
mended RTL (design review, Bench runs). With the bench of 25a5df4, the four
runs that carry them (``late_mask_early_last,skip_store``,
``edge,log_address``, ``slverr,stream_behind``, ``overflow,first_beat``)
fail on 0143ca0's RTL and pass on the mended RTL, and the other eight pass
on both. The leads run fails on cases built with the old positions. Line
coverage is 99.5%, branch coverage 97.9%, and 26 of 30 mutants (19 of 20
in control) are killed.

Stages
------

.. list-table:: Run 056 by stage, against run 027 (the stages that runs 031 to 055 carried over)
   :header-rows: 1

   * - Stage
     - Run 027
     - Run 056
   * - Synthesis
     - 36,224 cells, 398,331 um2
     - 36,213 cells, 397,962 um2 (21 s)
   * - Floorplan
     - 2744.36 x 1832.40 um, 46.1%
     - the same
   * - Placement (ideal clocks)
     - setup met
     - setup met, +0.03 ns (3 s, 43 s and 134 s for the floorplan, global
       and detailed placement)
   * - Tree stage
     - setup and hold met in every mode
     - fast mode -0.18 ns (the program FIFO's head stage), slow mode met,
       hold met (11.2 minutes)
   * - Global route
     - fast mode -0.97 ns before its setup repair and -0.08 ns after,
       overflow 281
     - fast mode -1.71 ns before its setup repair and -0.26 ns after
       (``front.prefetch.store_high.p0_en_reg`` to the codeword queue's
       room), overflow 579 (16.6 minutes)
   * - Detailed route
     - none left after its last pass, 1,066 s
     - 15 markers left after 24 passes, 2,247 s
   * - Tree stage, own check on the placement estimate at ss
     - clk_cmp 4.107 to 4.849 ns (skew 0.741 ns), clk_fab 2.992 to 3.456
       ns
     - clk_cmp 4.408 to 5.344 ns (0.937 ns), clk_fab 2.885 to 3.464 ns
       (0.579 ns); clock network slew 0.890 ns at
       ``dump_fifo.slot[2].gate.gate_clone_22/CLK``
   * - ECO, hold sessions on the detailed route's extraction
     - fast mode 179 cells, slow mode 2, shift mode 8 delay cells
     - fast mode 639 cells (setup -0.20 ns after it), slow mode 16, shift
       mode 1,572 delay cells, each after a start register of a crossing
       from the fabric tree to the later compare tree, most of them
       program FIFO slot words (2,938 cells changed in all)
   * - ECO, antenna rounds, each routed again from a fresh global route
     - 897, 362 and 245 nets, 151 left
     - 986 nets (5,004 diodes) and 373 (1,364), each route ending with no
       marker, 192 nets left; 83 minutes with the hold sessions
   * - ECO, second repair on the rounds' extraction
     - none in run 027's ECO
     - fast mode 1,184 cells changed, -0.40 ns after it (from
       ``front.prefetch.dropped`` to the codeword queue's room registers),
       slow mode met, shift mode 304 delay cells
   * - ECO, route of every signal wire from the kept guides
     - none in run 027's ECO; no marker in run 034's, which runs 040 to
       055 carried over
     - 1 marker after 24 passes (55 minutes), a met2 short at
       (1714.1, 409.0) um, the north-west corner of
       ``front.decompressor.table_high``; its fallback from a fresh global
       route (overflow 820) ended with no marker after 24 passes (44
       minutes)
   * - ECO, third repair on that route's extraction
     - none in run 027's ECO
     - fast mode 834 cells changed, +0.007 ns after it in the session;
       slow mode 24, shift mode 58 and no delay cell
   * - ECO, last route from the kept guides
     - none in run 027's ECO
     - 57 markers after 24 passes, and 57 again after its fallback from a
       fresh global route (overflow 783), 2 h 22 min in all; 49 shorts and
       8 spacing markers, 56 of them on ``_04338_`` at the north-west corner
       of ``front.decompressor.table_high``, where a met2 and met3 wire
       runs 40 um into the SRAM's obstruction on its way from a mux2_8 at
       (1799, 530) um round the corner to three loads at (1549 to 1620,
       296 to 305) um
   * - ECO, diodes routed among the last route's wires
     - none in run 027's ECO
     - round 1: 542 diodes on 240 nets, no marker after its route, which
       also cleared the last route's 57 markers; round 2: 15 diodes on 12
       nets, no marker; the session stopped twice with DRT-0297 on a
       renamed diode (see below) and was running a third time

Reading
-------

Run 056 places the mended RTL's netlist from scratch, so its tree, its
routes and its repairs are new. Three things stand out against run 027.
The compare tree ends later on the placement estimate: its latest registers (the chain counters of
``back.compare.counter_group[2]``) are clocked 5.344 ns after the port,
0.50 ns later than run 027's latest, while the fabric tree's earliest
registers come at 2.885 ns. In shift mode, where ``scan_clk`` drives both
trees, a crossing from a fabric register to a compare register therefore
needs up to 0.6 ns more hold than in run 027, and the shift-mode hold
session put 1,572 delay cells after program FIFO slot words and other
fabric start registers, where run 027's put 8. The global route overflowed
by 579 (run 027: 281), and the detailed route ended with 15 markers after
its 24 passes (run 027: none). The ECO's antenna rounds, each from a fresh
global route, still routed clean.

Why the compare tree ends later
-------------------------------

The netlists give the trees the same work: 39 clock gates in both, 2,607
free compare registers against 2,606, 1,542 gate clones against 1,671
and 263 branches against 284, with the same mean leaf delay (0.444 ns).
The delay was read stage by stage on the tree stage's database, at ss in
fast mode on the placement estimate, from the compare test mux's output,
and set against a rebuild of run 027's tree stage (6d094bd, with 4 threads
in place of 8, so not identical to run 027: clk_cmp 4.107 to 4.861 ns
against run 027's 4.107 to 4.849 ns, clk_fab the same).

.. list-table:: clk_cmp by stage at its latest register, ns
   :header-rows: 1

   * - Stage
     - Run 056
     - Run 027 rebuilt
   * - Trunk
     - 1.142 (5 inverters, 2,572 um)
     - 0.791 (3 inverters, 1,984 um)
   * - Root and four node levels
     - 1.557
     - 1.551
   * - Bottom node
     - 0.606
     - 0.479
   * - Branch
     - 0.698
     - 0.706
   * - Leaf gate and wire
     - 0.505
     - 0.511
   * - Arrival after balancing
     - 5.344
     - 4.861

Two discrete choices of the tree script flipped on the new placement. The
root's cut, which takes the better of the cuts across either axis by the
larger half's wire length round the SRAMs, went south and north (91,130
um against 102,295 um across x), where run 027's went west and east
(115,695 against 120,806 um). Both halves then lie near x = 1650 um, the
root is pushed to (1862, 1170) um to clear ``back.log.log1``, and the
trunk from the south-west entry grows to 2,572 um. Four inverters cover
that at the 700 um spacing, and the rule that makes the stage count even
adds a fifth rather than taking one away, which puts 0.35 ns on every
compare register. The south-north cut also leaves the south-west quarter at
the end of a zigzag of nodes, so that the bottom nodes' inputs spread over
3.375 to 3.853 ns against 3.145 to 3.303 ns. Balancing then aims at the
latest leaf, as in run 027, and only slows cells down. The specification
(Clock trees) gives clk_cmp three trunk inverters for about 2.0 mm, which
run 056's tree does not follow.

Trials at the tree stage on a copy of run 056's placement (full tree
recipe with its check sessions, 4 threads; not routed):

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk
     - clk_cmp, ns
     - Fast mode, ns
     - Shift hold buffers
     - Tree wires across an SRAM
   * - Run 056's script (reproduces run 056)
     - 2,572 um, 5
     - 4.408 to 5.344
     - -0.18
     - 236
     - 5
   * - A: the even count steps down
     - 2,572 um, 3
     - 4.247 to 5.184
     - -0.01
     - 68
     - 5
   * - B: A and the root cut across x only
     - 2,118 um, 3
     - 4.031 to 4.922
     - -0.02
     - 9
     - 3

B brings the shift-mode crossing need (the compare tree's latest minus the
fabric tree's earliest arrival from ``scan_clk``) from 0.987 to 0.562 ns,
against 0.411 ns in the run 027 rebuild. Its trunk stages are 706 um apart,
over the specification's 700 um, and its level-one wire from
``clk_cmp_node_0`` crosses ``back.log.log0``. The own clock-tree check
still fails on every version (skew 0.89 to 0.94 ns against 0.6 ns).

The fast-mode path
------------------

The worst fast-mode path after the second repair (-0.489 ns on the repair's
database with the parasitics extracted before it, -0.525 ns from
``front.prefetch.dropped[1]`` on the route after it) starts at
``front.prefetch.dropped``, selects the prefetch's dead-line flags, passes
the stream parser's take of its second line and the codeword push, and ends
in the codeword queue's room adder. It is 15 gates deep in both netlists,
and the current RTL adds no level to it (T5 only takes ``expect_room`` out
of one case of the second line's take). Timed without wires it is 8.64 ns
of the 11.45 ns. The rest comes from its course: the dead flags, the buffer
count and the write enable sit beside ``front.prefetch.store_high``'s write
pins at its south edge (y 375 to 395 um), and ``dropped``, the parser and
the codeword queue east and north of it at x 1620 um, so the path runs
3,180 um round the SRAM's south-east corner and ends 14 um from where it
starts, with eight repeaters on the way.

The drop test is a function of four registers, so it can be built from
their next values and registered, with the same value in every cycle and
three flops fewer. Such a change was tried in a clone and not applied: a
proof (sby, abc pdr) that the registered test equals the old one in every
reachable state passes and fails on a broken copy, the bench passes (18 of
18 items), and synthesis gives 36,323 cells. It changes the RTL, so it
needs a layout of its own.

Run 057, a trial to the global route
------------------------------------

Run 057 took trial B's tree script and the registered drop test together
through synthesis, placement, the tree and the global route (``make grt
NUM_THREADS=4`` in a clone of 2dbfce8 with both changes, not on main). Its
trunk came out at 2,170 um in 3 inverters (723 um apart), the compare tree
at the tree stage spread over 3.309 to 4.979 ns (run 056: 3.657 to 5.344
ns), and the shift-mode hold session of the tree stage added 21 buffers.
The global route overflowed by 216 (run 056: 579). The path from
``front.prefetch.dropped`` left the worst list, but fast-mode setup after
the global route's repair was -0.75 ns (run 056: -0.26 ns), every worst end
from ``front.codeword_queue.bank_row[13]`` to the group parser's
``hold_length`` registers.

That path was read on both runs' databases. Its data path is 0.28 ns
shorter in run 057 (11.11 against 11.39 ns), but the root's cut across x
puts ``bank_row`` in the west half of the tree and ``hold_length`` in the
east half, whose node chains reach their leaves 2.24 ns apart. Only 0.56 ns
of that returns as common-path credit, so the path pays 1.69 ns of skew,
where in run 056 both ends share the tree down to ``clk_cmp_node_0010``.
Trial B's root cut therefore moves skew onto the paths that cross it. Its
other half, the even count that steps down, spaces the inverters of a
2,572 um trunk 857 um apart, against the specification's 700 um.

The same path also has a long logic cone of its own: the group parser adds
one beat to the HOLD count before its ``hold_length`` register (3.35 ns of
the path's logic at ss without wires). Registering the count as coded and
adding the beat ahead of the decompressor's ``update_length`` register
gives the same value on the same edge and takes the parser's part to 0.78
ns. That change was tried in a clone, not applied: the bench passes (18 of
18 items), a copy without the added beat fails all 12 bench runs, and
synthesis gives 36,188 cells. No proof of equivalence was run on it.

Resumed ECO
-----------

The run was stopped in the fallback of the route after the second repair
and resumed in a later session on the same build folder, with every
session's output as it had been saved. The kept-guides route that had
ended with one marker was not run again: its fallback alone ran, by the
same commands as in ``flow/eco.tcl`` (``reroute`` from a fresh global
route), and the recipe's sessions followed it as ``mk/flow.mk`` gives
them. The fallback routed clean, and the third repair left fast-mode
setup at +0.007 ns in its session. The last route then ended with 57
markers, 56 of them on one net at the north-west corner of
``front.decompressor.table_high``, the corner of the first marker and of
the global route's worst congestion (x 1,400 to 1,800 um, y 200 to 600
um, between ``front.prefetch.store_high`` and the mask table), and its
fallback from a fresh global route ended with 57 again. The
diode session's first round then put 542 diodes on 240 nets, and its route
among the kept wires ended with no marker, the 57 included.

The diode session's second round stopped in its route with DRT-0297
(``ANTENNA_6914`` not found). The first round had taken 4 diodes on clock
nets out again, and the second renumbered 197 diodes to close the gaps
after the first round's route in the same process, and the router then
looked for a diode by a name that no longer existed. With 1bdf790, which
numbered the diodes again right after the clock nets' diodes were out,
the session ran again on the last route's block: its first round (542
diodes) and second round (15 diodes on 12 nets) each routed to no
marker, and its third round stopped the same way, since the second
round's repair had named its 15 diodes past the first round's highest
number and the third round renamed them after they were routed. From
d70e985 the diodes are numbered again only in the first round, before
any route of the process. No session before the diode session reads the
changed lines, so the diode session and the sessions after it were
started a third time on the last route's block with d70e985, and the
hash of the ECO stage was written again by hand for the changed script.
The session ran three rounds (542, 15 and 3 diodes), each routed to no
marker, in 49 minutes.

The touch sessions sized four clock nodes and branches up, delayed two
capture clocks and changed 56 cells in fast mode and none in slow and
shift mode. The wires session buffered 67 drivers, split 81 nets into
288 groups, buffered 26 SRAM outputs and sent 118 nets to met3 and met4
(1,331 cells changed). The touched route ended with no marker after
6,254 at its first pass, and the touched diodes (52 on 26 nets) routed
to no marker. The fill, final and sign-off steps then ran as make gives
them.

Sign-off
--------

The sign-off command gave ``SIGNOFF FAIL`` with 27 checks passing,
clocks failed and electrical open (``runs/r056_signoff_excerpt.txt``):

.. code-block:: text

   fail port_skew/fast/ss_100C_1v60/clk_cmp: 0.76314 ns (at most 0.5), back.compare.beat_last_q_reg/CLK at 4.371, mean 5.135; 1 of 95 port registers over
   fail port_skew/slow/ss_100C_1v60/clk_cmp: 0.76314 ns (at most 0.75), back.compare.beat_last_q_reg/CLK at 4.358, mean 5.121; 1 of 95 port registers over
   fail slew/fast/ss_100C_1v60: 89 pins over; worst _30341_/B1 2.393 ns (at most 0.75), _30800_/B2 2.39 ns (at most 0.75)
   fail capacitance/fast/ss_100C_1v60: 1 pins over; worst front.prefetch.store_low.macro/dout1[5] 32.32 fF (at most 27.56)

.. table:: Run 056 against run 055 at sign-off

   ===============================  ==================  ==================
   Figure                           Run 055             Run 056
   ===============================  ==================  ==================
   Setup, fast mode (ss)            +0.075 ns           +0.017 ns
   Setup, slow mode (ss)            +0.153 ns           +0.074 ns
   Hold, worst (ff)                 +0.042 ns           +0.045 ns
   Port skew, clk_cmp               passed              0.763 ns
   Slew pins at ss, tt, ff          45, 3, 0            89, 19, 8
   Capacitance pins at ss           2                   1
   Cell area                        752,432 um2         779,426 um2
   Utilization (sign-off)           52.8%               53.3%
   Power, workload at tt            129.2 mW            128.8 mW
   IR drop                          0.395%              0.391%
   ===============================  ==================  ==================

Antenna, routing, DRC, LVS, slack in every mode and corner, power, IR
drop, gate simulation, equivalence and mutants pass. The worst fast-mode
path runs from ``front.codeword_queue.distance[13]`` to
``front.codeword_queue.bank_row[11]``, and the worst slow-mode path from
``dump_fifo.read_index[3]`` to ``m_axi_wdata[1]``
(``runs/r056_worst_paths.txt``).

The port skew miss is one register. ``back.compare.beat_last_q_reg`` is
the only register behind ``clk_cmp_branch_260``, a clkbuf_1 that the
balance rounds had already stepped down, under ``clk_cmp_node_0110``,
whose registers the new tree reaches about 0.5 ns before the others. No
step of the flow looked at the port registers' spread, which the
balance rounds had kept within the limit on every run before. From this
record the fast touch session gives each port register more than
port_clock_window ahead of its tree's mean a delay cell before its clock
pin (the one that brings it nearest the mean, where the worst setup
slack holds).

Trial 056b ran that step on run 056's diode block, with a window of 0.35
ns: the touch sessions and every session after them again in a build
folder of their own whose earlier stages link to run 056's, at 4 threads
against run 056's 8, then the final stage and the sign-off command's
clocks, slack, electrical, antenna and routing checks alone. The fast
touch session read the compare tree's 95 port registers at a mean of
5.219 ns and gave ``back.compare.beat_last_q_reg`` (4.621 ns) a
clkdlybuf4s25_1 (5.110 ns), and four ``m_axi_wdata`` registers of the
fabric tree, 0.46 to 0.47 ns ahead of its mean of 3.391 ns, a clkbuf_1
or clkdlybuf4s cell. The touched route and the touched diodes' route
ended with no marker.

.. table:: Trial 056b against run 056 at sign-off

   =============================  ==================  ==================
   Figure                         Run 056             Trial 056b
   =============================  ==================  ==================
   Port skew, clk_cmp (ss)        0.763 ns, failed    0.441 ns
   Port skew, clk_fab (ss)        0.471 ns            0.290 ns
   Setup, fast mode (ss)          +0.017 ns           +0.001 ns
   Setup, slow mode (ss)          +0.074 ns           +0.112 ns
   Hold, worst (ff)               +0.045 ns           +0.042 ns
   Slew pins at ss, tt, ff        89, 19, 8           90, 21, 9
   Capacitance pins at ss         1                   2
   =============================  ==================  ==================

Clocks, slack, antenna and routing pass in the trial, and electrical stays
open. Its worst compare-tree port register,
``back.compare.beat_data_q[52]``, read 0.441 ns ahead of sign-off's mean
of 5.131 ns, where the session, with a mean 0.09 ns later, had read it
inside its window, so from this record the window is 0.3 ns. The trial's
fast-mode setup of +0.001 ns comes from the touch and wires sessions at 4
threads, not from a delay cell: the path from ``beat_last_q_reg`` had
0.85 ns of slack. The trial is not a run of main: it ran no DRC, LVS,
power or own check, and its layout is of the RTL before the read-port
mend.

Six of the slew pins over 2 ns hang on one net, ``net11098``: a
clkbuf_16 inserted by the electrical repair (``wire11099``) drives six
a22oi inputs 700 um away and a buffer beside it, with 0.48 pF of wire,
so the route runs far longer than the pins' spread. Those loads lie at x
1,480 to 1,570 um, y 925 to 1,045 um, east of ``front.prefetch.store_high``.
The other pins hang on buffer-tree and wire nets across the congested
region between ``front.prefetch.store_high`` and
``front.decompressor.table_high`` and on SRAM address pins. The wires
session left 55 nets near the limit for their setup slack or their
length. These were read and not worked on.

The own checks: views, views-check (955 port checks), flow-slack,
utilization, xcheck, scan-flush and rate-switch pass. The clock-tree
check fails as on every run (clk_cmp 4.394 to 6.038 ns at ss, skew 1.644
ns; run 055: 3.97 to 5.57 ns, 1.59 ns), and the check of the tree stage
too. The rate switch with SDF delays fails on duty-cycle distortion
alone: steady clk_pll pulses leave 5.989 ns low pulses at
``clk_cmp_out`` at ss and 5.981 ns at ff (run 055: 5.980 and 5.973 ns).

What was run and what was not
-----------------------------

The bench, coverage and mutants of the current RTL ran in CI (``make ci``
on b69ecab, 392 s). The four-state check passes on the RTL. The zero-delay
rate switch passes on run 056's synthesized netlist (shortest pulse
6.000 ns, 60 switches and 20 PLL stops), and the scan flush on its placed
netlist (16 chains, 11,171 registers, 1,898 cycles). The sign-off command
and every own check ran on run 056's final layout (above). Run 057 ran no
check beyond its stage reports.

Run 056's RTL lacks the prefetch read-port mend (design review T10),
which changes the netlist, so its sign-off figures do not belong to the
current RTL.
