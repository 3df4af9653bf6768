Run 016: continuous integration on a clean clone of commit c130c84
==================================================================

``bash .ci/run`` ran in a fresh clone of commit c130c84 with an empty home folder and ended with ``7 passed, 0 failed`` after 12 minutes.

::

    PASS  bench        16 of 16 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 79 s
    PASS  mutants      2 of 2 items passed, 307 s
    placed timing
    worst slack max 90.6
    tns max 0.0
    worst slack min 13.4
    PASS  placement    2 of 2 items passed, 7 s
    PASS  constrained  19 of 19 items passed, 64 s

The placed setup slack came out at +90.6 ps, against +140.4 ps for the same netlist and flow in the build of run 015. Placed slack has now differed by up to 50 ps between runs with the thread count pinned, which is not yet traced.
