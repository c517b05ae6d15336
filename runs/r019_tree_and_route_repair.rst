Run 019: leaf sizes, node balancing, test-enable trees, setup repair at global route
===================================================================================

Run 018's sign-off left the clock pin slew at tt (358 ps on 4,477 pins),
5,558 slew pins at ss (most on the clone test enables) and fast-mode setup
(-3.67 ns on the codeword queue's clone enables) open. The trials below ran
after run 018 on its own databases, each change judged at the tree stage or
at global route, and the changes that held went into run 019.

Tree stage
----------

All figures are from the placement estimate on run 018's placed block
(``3_place.odb``), at ss in fast mode for arrivals and at tt for the
register clock pin slew (limit 150 ps, specification, Clock trees).

The branch-only balancing of the previous trial still left 1,000 register
clock pins over 150 ps at tt (worst 0.218 ns). Measured per leaf, the slew
follows the register count:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Registers
     - Leaves
     - Mean slew at tt (ns)
     - Worst (ns)
   * - sdlclkp_4 clone
     - 3
     - 1,133
     - 0.087
     - 0.121
   * - sdlclkp_4 clone
     - 5
     - 122
     - 0.110
     - 0.140
   * - sdlclkp_4 clone
     - 6
     - 377
     - 0.127
     - 0.165
   * - sdlclkp_4 clone
     - 12
     - 42
     - 0.190
     - 0.218
   * - clkbuf_8 leaf
     - 15
     - 9
     - 0.128
     - 0.143
   * - clkbuf_8 leaf
     - 16
     - 158
     - 0.132
     - 0.180

A clone now drives at most five registers within 120 um, and a clkbuf_8
leaf at most fourteen within 150 um. The compare tree then has 1,710 clones
of 40 gates and the fabric tree 1,128 of 20 (run 018: about 2,000 in all).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Compare spread at ss (ns)
     - Fabric spread at ss (ns)
     - Clock pin slew at tt
     - Outcome
   * - G (after run 018)
     - branches balanced alone, leaves keep their drive
     - 0.91
     - 0.57
     - 0.218 ns, 1,000 pins over
     - kept
   * - I1
     - clones of five, leaves of fourteen within 180 um, test-enable trees
     - 0.99
     - 0.53
     - 0.188 ns, 16 pins over
     - kept
   * - I3
     - a clkbuf_16 stage after each early bottom node of the binary tree
     - diverged
     - diverged
     - not measured
     - dropped: each stage added about 0.6 ns, not the 0.25 ns assumed, and
       the regions' arrivals climbed from 3.59–4.05 ns to 4.10–4.48 ns in
       three rounds
   * - I4
     - bottom nodes stepped down to clkinv_8 and clkinv_4 before the branches
     - 0.78
     - 0.34
     - not measured
     - clkinv_4 gave 0.77 ns at its 18 branch inputs at ss (limit 0.75 ns)
   * - I5
     - bottom nodes to clkinv_8 only, leaves within 150 um
     - 0.78
     - 0.35
     - 0.157 ns, 1 pin over
     - kept

The bottom nodes of the compare tree reached their branches between 3.54
and 4.01 ns at ss, while the branches of one node stayed within 0.03 ns of
each other, so the node rounds act where the spread is made. After them the
earliest leaves hang on single-leaf clkbuf_2 branches and on the eight-leaf
clkbuf_8 branches of the earliest region, which the leaf-count guard kept
from stepping. For run 019 a branch may step to clkbuf_4 at eight leaves or
fewer, to clkbuf_2 at four and to clkbuf_1 at two; that guard was not tried
at the tree stage before the run.

The clones' test enables hung on their gate's leaf of the ``scan_en`` tree
(6.61 ns at ss in run 018, design review X9). With a buf_4 tree of at most
twelve loads on each gate's test-enable net they read 0.74 ns at tt. The
tree stage's electrical repair passes over nets that case analysis holds,
as the placement stage's did, so it now runs with the scan and reset case
analysis lifted: the test enables then read 0.46 ns at tt and 0.73 ns at
ss, and fast mode had no slew or capacitance violator left at ss (trial
I2 and I5).

``rst_fab_n`` gets its port buffer in the tree stage, since ``buffer_ports``
at placement passes over inputs that a mode holds by case analysis.

Global route
------------

All figures are the flow's own, at global route on run 018's tree
(``4_cts.odb``), with four threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Fast setup (ns)
     - Slow setup (ns)
     - Overflow
     - Stage time
   * - run 018
     - none
     - -2.01
     - -0.64
     - 203
     - 279 s (8 threads)
   * - J
     - ``global_route -critical_nets_percentage 10``
     - -2.01
     - -0.64
     - 203
     - dropped: the same wire length to the micron; the session has no
       timing before the route
   * - K
     - fast mode alone, setup repair, incremental reroute
     - -1.89 before repair
     - not read
     - not read
     - stopped: the incremental reroute had not ended after 15 minutes
   * - L
     - every mode, setup repair, legalisation, a fresh global route
     - -0.91
     - -0.40
     - 232
     - 675 s
   * - L, read again
     - as L, the constraints read again after the scenes exist
     - -0.04
     - not read
     - not read
     - placement estimate on L's database, fast mode alone

In trials K and L the worst endpoint during repair was ``scan_out[0]``,
at -0.85 ns, where sign-off read +3.57 ns on run 018's routed block. The
route stage read each mode's constraints once, before its scenes were
defined, and the output delays' ``-reference_pin`` latency was then left
out: the capture edge stopped at the switch's output. Hold read -4.03 ns
at ss on the input ports for the same reason. Read again once the scenes
exist, in a session of fast mode alone as the tree stage's repairs run, the
same database gave +4.20 ns on ``scan_out[0]`` and hold of +0.24 ns at ss
and +0.06 ns at ff. Trial L's repair still worked under the wrong port
budgets.

Run 019 read the constraints again with every mode loaded, and that did
not help: its global route read ``scan_out[3]`` at -1.82 ns (sign-off
+2.87 ns on run 018) and hold at -4.02 ns. From run 020 on the stage
repairs setup in a session of fast mode alone and then one of slow mode
alone, each with its own global route, and a last session routes the
repaired block with every mode loaded and reports. The reports of that
last session still carry the wrong port budgets and hold figures; the
repair sessions' own reports (``5_1_fast_*``, ``5_1_slow_*``) do not.

ECO stage
---------

The ECO stage repairs hold one mode a session from run 020 on. Each session
reads the extracted parasitics of the routed block into its mode's ss and
ff scenes, reads the mode's constraints again, holds the port nets out,
repairs hold with a 0.1 ns margin (sign-off times tt as well, where run
018 missed by 0.22 ns) and legalises only the new and resized cells; the
antenna rounds then route every signal wire again. On run 018's routed
block (``5_route.odb``) this took about a minute a mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Hold at ss before (ns)
     - Hold at ff before (ns)
     - Hold at ff after (ns)
     - Hold buffers
   * - fast
     - -0.07
     - -0.19
     - +0.10
     - 28
   * - slow
     - +0.21
     - -0.03
     - +0.10
     - not counted
   * - shift
     - +0.28
     - -0.22
     - +0.10
     - not counted

The same fast session with ``repair_design`` ahead of the hold repair
(trial M2) fixed 402 slew and 25 capacitance misses of 4,056 violator
rows, most of the rest on run 018's clone test enables, but its resizing
then took 217 hold buffers and changed 1,403 cells, so it was left out.
The SRAM outputs over their capacitance limit at tt and ff (sign-off
electrical) stayed over in that trial.

Run 019
-------

Run 019 was ``make signoff NUM_THREADS=8 SIGNOFF_RECORD=1`` in a clean
clone of 5f52659. The stages up to placement, and the chain report of
global placement, were carried over by content hash from run 018's clone,
and the tree stage started at 3e261d4, whose stage inputs are the same as
5f52659's. Its ECO stage has no hold repair.

Run 020
-------

Run 020 was ``make signoff NUM_THREADS=8 SIGNOFF_RECORD=1`` in a clean
clone of 76f0b32, with the stages up to the tree carried over by content
hash from run 019's clone (the tree stage's inputs are the same at both
commits). It differs from run 019 in the global route's repair sessions
and in the ECO stage's hold repair.
