Run 003: first mutant draw
==========================

``signoff run --only lock,design,bench,coverage,mutants`` passed lock,
design, bench and coverage and failed mutants::

   fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)

The survivors were a lag flag in the beat alignment, a late short pattern,
bit 14 of the pattern length, the abort toggle, the first stage of the fabric
reset synchronizer, two prefetch occupancy terms, two flops without reset and
the dump FIFO's view of the compare reset.

Better tests followed: a generated case ``long_skips`` (late pattern entries,
a pattern of 16,400 beats ended early), a second aborted program without a
reset in ``slverr``, and a start on the third clk_fab edge after a fabric
reset. The next draw caught 26 of 30 over all modules and 19 of 20 in control
logic. The remaining survivors were judged unreachable from the ports, with
the reasons listed in the README; none was proved.

.. table:: Mutants

   =========  ===============  ==================
   Draw       All (bar 26/30)  Control (bar 14/20)
   =========  ===============  ==================
   before     23               not passed
   after      26               19
   =========  ===============  ==================
