CI with release 3.3
===================

``.ci/run`` (``make ci``) with an empty HOME on a clean clone of 0d05ffe
beside the project's workspace, so the lock checks compared the locked
files. Release 3.3's steps take a third lane of their own, in
``build/ci/eco3`` with three sign-off cores; the layout and checks lanes
are release 3.2's, and the first steps lint release 3.3's copy beside the
other levels'. The run shared the machine with the first, building part
of the release run of the same commit.

=============================== ======= ==============================================
Step                            Start   Result
=============================== ======= ==============================================
lint-levels, lint-levels-fails, 08:08   4 steps pass; releases 1.0, 1.1, 1.2, 1.3,
model-test, cases-check                 3.1 and 3.3 linted with their models, the
                                        faulty copy fails
eco3-sources-check, -fails      08:09   the copy is release 3.2 with eco/eco3.patch;
                                        fails on one changed byte of dpd_fma.sv
eco3-unit-test                  08:09   the solve's unit benches pass on the copy
eco3-model-check, -fails        08:09   pass on release 3.3's model; fails on release
                                        3.2's (759 pivots, both cases solved)
eco3-cases-check                08:09   the two cases equal their generator's output
eco3-pivot-bench, -fails        08:09   both cases pass on release 3.3's RTL and fail
                                        on release 3.2's
function-eco3                   08:10   lock, design and bench pass on release 3.3's
                                        RTL
early-eco3                      08:11   the early sign-off passes on its synthesized
                                        netlist
layout lane (15 steps)          08:09   release 3.2's placement, function checks with
                                        coverage and mutants, equivalence and early
                                        check, and the early checks of releases 3.1,
                                        3.0, 1.3 and 1.2, as in record ci_wide_cts
checks lane (13 steps)          08:09   unit benches, function checks of releases 1.0
                                        to 1.3 and early checks of 1.0, 1.1 and 2.0
=============================== ======= ==============================================

Result::

    ci: 42 passed, 0 failed
    rc 0 elapsed 695 s, from .ci/run's start to its end (11.6 minutes)

The third lane ended at 08:13:16, the checks lane at 08:18:37 and the
layout lane at 08:20:05. Not in CI, and run by ``make signoff`` instead:
the ECO's layout, its own checks, plan, start and frozen checks, the
gate-level pivot runs and the hand-off views, as for the earlier levels.
