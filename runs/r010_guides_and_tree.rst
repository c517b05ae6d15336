Run 010: reshaped guides and the structured clock trees
=======================================================

The parser guide became a squarer box over the middle of the prefetch row
(768 x 224 um), the log band shrank to 60 um, the fabric guide returned to
its run 005 size, and the target density went to 0.5. Placement gave
clk_pll -0.72 ns and clk_fab -0.90 ns (the dump FIFO's read index to the
write beat counter). Global routing (10 iterations, 0.45 and 0.35 on met1
and met2) still overflowed by 77,474. Counting the overflow by place showed
that 17,500 of it lay over the two prefetch macros, where nets between the
parser and the decompressor and compare logic crossed the macros rather than
the 60 um channel between them. Run 011 opens that channel.

Clock trees
-----------

``flow/cts.tcl`` now builds the compare and fabric trees by location with a
fixed number of stages below the entry: a clkbuf_16 root at the entry for each
hub, one clkbuf_16 repeater, the hub, a clkbuf_16 region buffer or a clock
gate, and a clkbuf_8 leaf for at most 32 sinks. The entry's buffers and NAND
gates are sized up and placement's repair buffers between the clock pins and
the switch are taken out. The trial of run 007 showed why: at ss every
clkbuf_16 stage cost 0.45 to 0.7 ns, the entry 1.0 to 1.5 ns, and its trunk
had eight stages to the register.

.. table:: Latest clock arrival at register clock pins, fast mode, ss, 5% late derate (ns)

   ========================================  =============  =============  ===========
   Tree                                      clk_cmp        clk_fab        Placement
   ========================================  =============  =============  ===========
   run 007 trial, tap trunk and tree builder 4.57 to 6.65   3.45 to 4.16   older RTL
   12 hubs, no span limit                    3.93 to 5.28   2.68 to 3.73   run 005
   8 hubs, leaves within 160 um              3.38 to 6.47   2.29 to 5.62   run 008
   8 hubs, leaves within 300 um              3.73 to 5.51   2.29 to 4.53   run 008
   12 hubs, leaves within 400 um, repaired   3.32 to 4.93   2.25 to 3.79   run 010
   ========================================  =============  =============  ===========

Tighter leaves split the gated registers, which the placer spreads over the
whole FIFO or counter area, into many leaves, and the clock gate then drove
them slowly. After the tree and repair, clk_cmp met setup (-0.19 ns before
the second repair pass) and clk_fab fell to -2.47 ns on the fetch unit's
20-bit line increment, whose cells hold repair had sized down. The repair
stage now repairs setup once more after hold. The limit of 3.5 ns is not met:
the entry and four stages cost about 3.3 ns before any wire, so the budget
of design review R8 needs one stage less or a shorter entry.
