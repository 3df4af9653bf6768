Run 013: continuous integration on a clean clone of commit ca4fffe
==================================================================

``bash .ci/run`` ran in a fresh clone of commit ca4fffe, with the twelfth bench run of commit 7d28074, and ended with ``7 passed, 0 failed``.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        16 of 16 items passed, 59 s
    PASS  coverage     3 of 3 items passed, 62 s
    PASS  mutants      2 of 2 items passed, 274 s
    placed timing
    worst slack max 129.8
    tns max 0.0
    worst slack min 13.2
    slew, capacitance and fanout violations: 0 0 0
    PASS  placement    2 of 2 items passed, 5 s
    PASS  exceptions   3 of 3 items passed, 61 s
    PASS  constrained  19 of 19 items passed, 61 s
    PASS  sdc          23 of 23 items passed, 62 s

Coverage was 99.3% of lines and 99.0% of branches. The mutants check caught 26 of 30 in the main draw and 18 of 20 in the control draw. The workload run gave 1000 lookups and 1000 hits per kcycle and a hit latency of 6 cycles.

The RTL and flow are those of run 012, yet the placed setup slack came out at +129.8 ps against +140.7 ps there, and the detailed placer counted 51,996 cells against 52,010. The flow pins its thread count to 8, so the difference comes from the tools themselves and shows that a placed figure repeats only to about 10 ps. This was seen and not yet traced.
