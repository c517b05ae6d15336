Run 006: continuous integration on a clean checkout
===================================================

``.ci/run`` ran on a fresh clone of commit 4034b1f with an empty home
folder and 8 threads. It took 5 minutes 37 seconds of wall time and passed.

.. table:: Checks

   ==================================  =============================================
   Check                               Result
   ==================================  =============================================
   lock, design                        pass
   bench, 12 runs                      pass, compare rate 100%, fail latency 4
   coverage                            98.7% of lines, 97.0% of branches
   mutants                             26 of 30 (86.7%), 19 of 20 in control (95%)
   model tests, case regeneration      pass
   synthesis to global placement       pass, with the mode checks
   ``signoff run --early``             PARTIAL: lock, sdc, constrained, exceptions
                                       and placement pass
   floorplan and scan check            pass, 16 chains of 580 to 898 registers
   fault demonstrations                turned macro and cut chain caught
   ==================================  =============================================

The five mutants that survive are listed in the README with the reason each
was judged out of reach of the ports. None of them was proved equivalent.
