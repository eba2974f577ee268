Continuous integration on a clean clone
=======================================

``bash .ci/run`` with ``CI=true`` and no ``HOME``, in a fresh clone of commit
8668f54 with no ``build`` folder, 23 minutes 40 seconds wall time (58 minutes
of CPU). The function checks ran beside the flow::

    39 passed, 0 failed                      (model self-test)
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 65 s
    PASS  coverage     3 of 3 items passed, 66 s
    PASS  mutants      2 of 2 items passed, 326 s
    worst slack max 88.89                    (3_4_detail_place.log)
    tns max 0.00
    PASS  placement    2 of 2 items passed, 12 s      (signoff --early)
    PASS  exceptions   3 of 3 items passed, 107 s
    PASS  constrained  19 of 19 items passed, 107 s
    PASS  sdc          21 of 21 items passed, 108 s
    44 passed, 0 failed                      (floorplan and scan check)

The placed figures equal those of r04 to the last digit, so the flow repeats
at a fixed thread count. The ``lock`` check was not applicable in the clone,
which had no locked limits beside it; it passes in the working tree
(``signoff lock``). Two mutants of this draw survived, within the bars: the
vote bank's read enable held high in window states and the bank queue's head
left out of the reset. The verification plan says why no port shows either.

The four-state run (``make xsim``) joined CI after this run and adds about
20 seconds.
