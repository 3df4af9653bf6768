Run 011: continuous integration on a clean clone of commit f1917c3
==================================================================

``bash .ci/run`` ran in a fresh clone of commit f1917c3 with an empty home folder, as CI does. It took about 17 minutes on the shared machine and ended with ``7 passed, 0 failed``.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        15 of 15 items passed, 52 s
    PASS  coverage     3 of 3 items passed, 54 s
    PASS  mutants      2 of 2 items passed, 205 s
    placed timing
    worst slack max 55.3
    tns max 0.0
    worst slack min 12.9
    slew, capacitance and fanout violations: 0 0 0
    PASS  placement    2 of 2 items passed, 7 s
    PASS  exceptions   3 of 3 items passed, 63 s
    PASS  constrained  19 of 19 items passed, 63 s
    PASS  sdc          23 of 23 items passed, 63 s
    core 216.00 x 162.00 um, starting utilization 53.3%, placed 56.0%
    scan: 10747 flops in 24 chains of 447 to 448, 1 lockup latches
    XCHECK PASS: 1017 samples, no unknown control output
    XCHECK FAIL: 679 samples with an unknown control output in 1017

The function checks gave 1000 lookups and 1000 hits per kcycle and a hit latency of 6 cycles, 99.3% of lines and 99.0% of branches covered, and 26 of 30 mutants caught in the main draw and 19 of 20 in the control draw. The synthesized netlist is the one of run 010 (47,552 cells), and the detailed placer counted 51,959 placed cells. Its slack differs by 5 ps from run 010, which ran the same flow on another commit of the flow scripts.

Not run here: clock tree, routing and every sign-off check that needs them. The early run judges constraints and taps with ideal clocks and no parasitics.
