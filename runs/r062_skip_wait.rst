Run 062: the wait after an early ``unload_last``
=================================================

The specification's Beat alignment said that after an early ``unload_last``
of k beats the next pattern's masks can be up to k cycles late, that the two
beats that follow the skip back to back find no word, and that a sequencer
that waits k cycles avoids beat errors. Run 062 measures the wait on the RTL
of e84d22d (the RTL of run 061c) with ``runs/r062_skip_wait.sh``, which adds
the trials of ``runs/r062_skip_wait.diff`` to a copy of the bench. The copy
is built with Verilator 5.046 and the sign-off bench's options, with the
kit's functional cell models and the kit's SRAM models (the sign-off bench
takes its cell models from Liberty). The bench that sign-off runs is not
changed. The whole run takes about a minute and a half.

What was run
------------

Every trial starts a test with all chain enables set, read data on every
cycle and no fabric stall. Pattern 0 ends with ``unload_last`` after its
beat ``last``; the sequencer then drives no beat for the stated wait and
then every beat of pattern 1 back to back. In pattern 1, beats 0 to 9 and
every fifth beat after them fail one chain that no mask hides, so such a
beat leaves its record in the log only when it is compared with its own
word and mask. The trials judge nothing; each prints one line, read here.
Each case ran at the fast and at the slow rate, at the default
``FIFO_DEPTH`` only.

- Masks: patterns of 100 and 400 beats, a group on every beat (SET or
  CLEAR of chain 63, then HOLD 0), leads M = P = 26, k = 1, 2, 3, 5, 8, 10,
  20, 26, 27, 40, 60 and 89 skipped beats, a wait of k or k + 1 cycles,
  either before beat 0 of pattern 1 or after its first four beats.
- Words: patterns of 300 and 1,200 beats, one HOLD for every beat (so no
  mask is late), leads of 510, ``unload_last`` at beat 10, 60 or 150, a
  wait of 0, 1 or 2 cycles.
- Past the words held: patterns of 1,200 beats, one HOLD for every beat,
  leads of 510, k = 1,049, 1,100, 1,150 and 1,189, a wait of k or k + 1.

The tool's lines
----------------

.. code-block:: text

   WAIT masks fast k 26 wait 26 before beat 0: 0 of 88 failing beats of pattern 1 logged, not logged from beat 0 to beat 395, unexpected records 0, pattern results 2, seq_error 1
   WAIT masks fast k 26 wait 27 before beat 0: 88 of 88 failing beats of pattern 1 logged, not logged none, unexpected records 0, pattern results 2, seq_error 1
   WAIT masks slow k 1 wait 1 after beat 3: 0 of 88 failing beats of pattern 1 logged, not logged from beat 0 to beat 395, unexpected records 0, pattern results 2, seq_error 1
   WAIT masks slow k 1 wait 2 after beat 3: 84 of 88 failing beats of pattern 1 logged, not logged from beat 0 to beat 3, unexpected records 0, pattern results 2, seq_error 1
   WAIT words fast last at 60 wait 1: 246 of 248 failing beats of pattern 1 logged, not logged from beat 0 to beat 1, unexpected records 0, pattern results 2, seq_error 1
   WAIT words fast last at 60 wait 2: 248 of 248 failing beats of pattern 1 logged, not logged none, unexpected records 0, pattern results 2, seq_error 1

Findings
--------

.. table:: Failing beats of pattern 1 logged, run 062, both rates

   ==============================  ====================  ====================
   Case                            Wait of k             Wait of k + 1
   ==============================  ====================  ====================
   Masks, wait before beat 0       0 of 88 (24 runs)     88 of 88 (24 runs)
   Masks, wait after beat 3        0 of 88 (24 runs)     84 of 88 (24 runs)
   Past the words held             248 of 248 (8 runs)   248 of 248 (8 runs)
   ==============================  ====================  ====================

.. table:: Failing beats of pattern 1 logged, words case, run 062, both rates

   =================  ====================  ====================  ==================
   ``unload_last``    Wait of 0             Wait of 1             Wait of 2
   =================  ====================  ====================  ==================
   beat 10, 60, 150   246 of 248, beats 0   246 of 248, beats 0   248 of 248
                      and 1 not logged      and 1 not logged
   =================  ====================  ====================  ==================

- With a group on every beat and a wait of exactly k cycles, no beat of
  pattern 1 after the wait is compared, in every case and at both rates:
  the masks are up to k + 1 cycles late, not k. With k + 1 cycles every
  beat after the wait is compared. In the form with the wait after beat 3,
  the four beats that come right after the skip are not compared, as the
  specification gives for beats before the masks catch up.
- With no mask late, the two beats right after the skip find no word with
  no cycle and with one cycle without a beat, and are compared with two.
- A skip past the last word held gave no lost beat after a wait of k or
  k + 1 cycles; with one HOLD for every beat the masks are not late, and
  such a wait is far above the two cycles that the words need.
- No trial left a record other than those of the failing beats, so no beat
  was compared with a word that was not its own.

The bound k + 1 is measured over these cases, not derived. Not run: a
``FIFO_DEPTH`` of 6, k above 89 with a group on every beat, and a fabric
stall after the skip.

The change that followed
------------------------

The specification's Beat alignment, the README's known weakness and
design review S6 now give masks up to k + 1 cycles late, the next two beats
finding no word unless two cycles without a beat come first, beat errors
until up to k + 1 cycles without a beat have passed, and a sequencer that
waits k + 1 cycles after an early ``unload_last``. No RTL, constraint or
layout changed.
