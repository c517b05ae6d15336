Run 016: rate switching on the routed netlist with delays
=========================================================

The check was built on run 015's routed netlist and then run on run 016's
(section Run 016's layout below).

Until this run the rate switch was simulated with zero-delay cells, where
every clk_cmp pulse is exactly 6.000 ns or 12.500 ns and no delay of the
switch or the clock tree can show. Run 016 simulates run 015's routed
netlist (``6_final.v`` of ``6_final.odb``) with the delays of its extracted
layout at ss (1.60 V, 100 C) and ff (1.95 V, -40 C). ``make
rate-switch-sdf`` was pointed at run 015's database and netlist and at the
sign-off command's SPEF of each corner (``ss_100C_1v60``,
``ff_n40C_1v95``). It failed at both corners.

Method
------

``scripts/write_sdf.tcl`` reads the database, the corner's Liberty and the
corner's SPEF in a session of its own and writes the SDF. It stops on a net
that has loads but no parasitics. The 341 drivers without parasitics have
no load (unused SRAM outputs, tie cells and unconnected input bits). It
also stops on an SRAM in the fan-in of ``clk_cmp_out``, which holds 23 cells
and no SRAM. Icarus 13 then runs ``scripts/rate_switch_sdf_tb.sv`` on the
netlist with the kit's timing views and ``$sdf_annotate``. The ss run uses
the SDF's max delays and the ff run its min delays. Verilator has no SDF
reader, so the run stays on Icarus.

Three first attempts went wrong in Icarus, and the runner
(``scripts/rate_switch_sdf.py``) works around each:

* Icarus reads a dot in an SDF name as hierarchy even when it is escaped, so
  every instance of the flat netlist named after its RTL hierarchy was not
  found. The runner copies the netlist and the SDF with the dots in names
  replaced by underscores, after checking that no two names merge.
* The SRAMs' bus pin names (``dout0[0]``) stop the SDF parser, and then
  nothing at all is annotated. The SRAM cells are left out of the SDF, since
  their models have no delays to annotate.
* An empty typical field is skipped without a message, so the delays are
  chosen when the bench is compiled (``-Tmax``, ``-Tmin``).

Every SDF message that names a cell or a wire fails the run, except that
Icarus has no timing checks. So does an unparsed line, and so does a
simulated clock arrival that differs from the timer's by more than 0.02 ns.
These arrivals matched within 2 ps at every node, both edges and both
corners (for example clk_pll to ``clk_cmp_out`` at ss, rise 3.871 ns against
3.869 ns, fall 3.560 ns against 3.559 ns), which shows that the clock path
is annotated. Reading one SDF takes Icarus 20 to 27 minutes, because it
finds each of the 48,537 cells and 134,891 wires by a linear search, so the
two corners run side by side.

The bench runs 40 rounds with 80 switches, 30 PLL restarts, 10 PLL stops
while the PLL drives clk_cmp (half of them with ``pll_lock`` held high) and
10 requests withdrawn during the handshake, with unload beats between. Each
round moves the request by 1.9 ns against clk_osc, and each restart moves
clk_pll by 0.6 ns against clk_osc. A pulse is the switch's own when an
enable of the output mux shaped one of its edges or changed inside it. The
other pulses are steady pulses of the selected clock.

Results
-------

.. table:: Shortest pulses in ns, high and low (run 015's routed netlist)

   ======  ===========  ===============  ===============  ===============
   Corner  Node         Switch's own     Steady clk_pll   Steady clk_osc
   ======  ===========  ===============  ===============  ===============
   ss      switch mux   4.963, 38.134    5.931, 6.069     12.394, 12.606
   ss      test mux     4.899, 38.198    5.867, 6.133     12.330, 12.670
   ss      clk_cmp_out  4.721, 38.376    5.689, 6.311     12.152, 12.848
   ff      switch mux   216.537, 36.690  6.014, 5.986     12.508, 12.492
   ff      test mux     216.521, 36.706  5.998, 6.002     12.492, 12.508
   ff      clk_cmp_out  216.485, 36.742  5.962, 6.038     12.456, 12.544
   ======  ===========  ===============  ===============  ===============

.. table:: Shortest clk_cmp_out pulse before and after

   =======================================  ==========================
   Run                                      Shortest pulse
   =======================================  ==========================
   015, routed netlist, zero-delay cells    6.000 ns
   016, ss, SDF max delays                  4.721 ns switch's own,
                                            5.689 ns steady
   016, ff, SDF min delays                  5.962 ns steady
   =======================================  ==========================

The ss run's shortest pulse is the switch's own, at 1,152.060 ns at the
port. It is the first clk_pll pulse after the first change back to the
fast rate. The PLL side's enable register (``clock_switch.ack_sync.d_reg``,
on the falling clk_pll edge) reaches its mux gate through a nor2b_1
(``_49258_``) that drives 0.13 pF with a 3.78 ns slew and takes 2.94 ns.
The timer puts the enable's effect at the switch output 7.57 ns after the
falling edge that launches it, 1.57 ns into the next high phase, so that
high pulse starts late. The falling enable is quick and stays inside the
low phase, so switching away from clk_pll cuts nothing, and at ff the
rising enable also lands in the low phase. Placing the whole switch as one
group beside the clock pins removes the long wire. A bound on the path from
the enable registers to the mux gates, below half a fast period less the
registers' clock insertion, would let sign-off hold it in every run.

The steady clk_pll pulses miss by duty-cycle distortion alone. At ss the
timer's rise from clk_pll to ``clk_cmp_out`` takes 3.869 ns and its fall
3.559 ns. Of the 0.31 ns difference, 0.15 ns arises in the two NAND2 muxes
and 0.23 ns in the four clkbuf_16 stages of the trunk, less 0.07 ns in the
input, leaf and output buffers. At ff the difference is 0.04 ns at the port, and
the switch output's low pulse is 5.986 ns. The bench drives clk_pll at
exactly 50%, so any such difference takes one of the two pulses under
6.0 ns, which is exactly half the fast period. The limit stays as it is,
and the miss is listed as open with this cause. A trunk of inverting stages
in pairs would cancel most of the difference, but no tree can bring it to
zero at both corners.

``make rate-switch-sdf-fault`` delays the PLL side's enable register to
7.0 ns and gives the test mux's output gate an arc from a pin that its model
lacks. The ff run then fails with both:

.. code-block:: text

   error: not annotated: clock_switch.cmp_test_mux.merge: Unable to match ModPath C -> Y in rate_switch_sdf_tb.dut.clock_switch_cmp_test_mux_merge
   below 6.0 ns: switch_mux handover high pulse 2.370 ns at 599.538 ns

Not checked
-----------

* The seven SRAM instances have no delays in the simulation. None of them
  reaches ``clk_cmp_out``.
* Icarus has no timing checks, so the 10,776 cells' setup, hold, recovery
  and width checks in the SDF are not applied. A setup or hold violation
  at the switch's synchronizers gives no unknown value.
* The SDF holds one delay per arc, taken at the slowest (max) or fastest
  (min) slew that reaches its input. At the switch's NAND gates the slowest
  slew comes from the enable (0.46 ns at ``switch_mux.gate0/Y`` at ss), so
  the ss delays of those gates are pessimistic for the clock edges, as the
  timer's are.
* One seed, test mode off throughout, and no reset during a switch.

Run 016's layout
----------------

``make rate-switch-sdf`` on run 016's routed database and netlist with the
sign-off command's SPEF of each corner (50,137 cells and 136,493 wires
annotated, the seven SRAMs left out, no other cell unannotated). The clock
arrivals matched the timer within 1 ps at every node.

.. table:: Shortest pulses in ns, high and low (run 016's routed netlist)

   ======  ============  ================  ================  ================
   Corner  Node          Switch's own      Steady clk_pll    Steady clk_osc
   ======  ============  ================  ================  ================
   ss      switch mux    219.599 / 37.925  5.995 / 6.005     12.497 / 12.503
   ss      test mux      219.570 / 37.954  5.966 / 6.034     12.468 / 12.532
   ss      clk_cmp_out   219.611 / 37.913  6.007 / 5.993     12.509 / 12.491
   ff      switch mux    215.814 / 36.899  6.010 / 5.990     12.504 / 12.496
   ff      test mux      215.815 / 36.898  6.011 / 5.989     12.505 / 12.495
   ff      clk_cmp_out   215.834 / 36.879  6.030 / 5.970     12.524 / 12.476
   ======  ============  ================  ================  ================

The switch no longer cuts a pulse: with its cells held beside the clock
pins, the PLL side's enable reaches the output mux well inside the low
phase, and the shortest pulse that an enable shapes is 37.9 ns at ss. Every
miss is duty-cycle distortion of a steady clk_pll, whose 12.0 ns period
leaves a 6.0 ns half period with no margin: at ss the test mux gives
5.966 ns high and ``clk_cmp_out`` 5.993 ns low, at ff ``clk_cmp_out``
5.970 ns low. The check fails at both corners on these, and the limit stays
at 6.0 ns.
