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
       route began and was not finished

Reading
-------

Run 056 places the mended RTL's netlist from scratch, so its tree, its
routes and its repairs are new. Three things stand out against run 027. The compare tree ends later on the
placement estimate: its latest registers (the chain counters of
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

Fast-mode setup after the second repair is -0.40 ns, from
``front.prefetch.dropped`` through the stream parser's take to the codeword
queue's room registers. The path existed before: at run 056's tree stage
it had no slack to spare (0.000 ns), and T5's mend takes the prefetch's
room out of the second line's take rather than adding to it. Why the tree
ends later, and whether the delay cells slowed the route after the second
repair, was not read.

What was run and what was not
-----------------------------

The bench, coverage and mutants of the current RTL ran in CI (``make ci``
on b69ecab, 392 s). The four-state check passes on the RTL. The zero-delay
rate switch passes on run 056's synthesized netlist (shortest pulse
6.000 ns, 60 switches and 20 PLL stops), and the scan flush on its placed
netlist (16 chains, 11,171 registers, 1,898 cycles). The own clock-tree
check on the tree stage fails, as on every run since run 016 (above).

The run did not reach the ECO's third repair, its last route, the diodes,
the touch and wires sessions, the final stage, the sign-off command or the
own checks on a routed layout, and none of them was run on the current
RTL. It was stopped in the fallback route, since the session that started
it could not have carried it to sign-off.
