Run 012: continuous integration after the command-crossing fix
==============================================================

``bash .ci/run`` ran in a fresh clone of commit ecfdf4d, which holds the crossing rules found by the message model (commit ba8010b) and the bench scenarios for them. The flow steps all passed, and the function step failed on the mutants check.

::

    PASS  coverage     3 of 3 items passed, 67 s
    FAIL  mutants      1 of 2 items passed, 298 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
            note: survivor 17 (all): rtl/prefix_or.v:14: walker.misses.answerable[16] stuck at 0 in 'below | (below << shift)'
    placed timing
    worst slack max 140.7
    tns max 0.0
    worst slack min 12.9
    slew, capacitance and fanout violations: 0 0 0
    6 passed, 1 failed

Mutant 17, a bit of the miss table's answer arbiter, had been caught by ``test=random seed=1`` before the fix. The fix makes every command take a few cycles longer, which moves the random runs' timing, and the mutant no longer changed a response there. Commit 7d28074 adds the run ``test=random seed=4``, which catches it. That catch rests on the random traffic, not on a test aimed at the arbiter, so a later change of timing can lose it again.

The synthesized netlist grew to 47,579 cells and the detailed placer counted 52,010 placed cells. Setup slack at placement rose from +55.3 ps (run 011) to +140.7 ps with no change to the flow. The change in the command crossing is small, so most of this difference is the spread of the placer between netlists, which runs 004 to 011 also show.
