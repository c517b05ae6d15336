Run 002: program bandwidth at four codewords per beat
=====================================================

The first bench run of the integrated RTL failed in ``workload`` and
``dense_bursts``::

   workload: pattern 11: seq_error 1 at its result, expected 0
   dense_bursts: pattern 0: seq_error 1 at its result, expected 0

At the first beat error ``mask_valid`` was low and the program FIFO was
empty, while the fetch unit was neither starved nor blocked: in 50 clk_fab
cycles it took 47 read beats, dropped 23 headers and wrote 24 lines. In
first-use order at four codewords per beat, EXPECT and MASK lines alternate,
so each one-kind packet was one or two lines long. ``dense_bursts`` had 751
headers in 2,163 lines. Each header costs a read beat, so the fabric carried
about 0.6 payload lines per fast cycle against the 1.0 needed.

The program format gained the STREAM packet, whose header holds a line map of
up to 16 mixed EXPECT and MASK lines. The generator packs runs of up to 16
lines and the fetch unit tags each line from the map.

.. table:: Headers before and after

   ==============  ================  ===============
   Case            Headers before    Headers after
   ==============  ================  ===============
   workload        949               288
   dense_bursts    745               83
   ==============  ================  ===============

After the change all 11 bench runs passed, with ``compare_rate_pct`` 100 in
the workload.
