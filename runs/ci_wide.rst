CI with release 3.1
===================

``make ci`` (through ``.ci/run``, with an empty HOME) on a clean clone of
cf67c88. Release 3.1's steps through placement took the layout lane from
release 3.0, and release 3.0 keeps lock, design and bench, like the
released levels before it. Every level now has an early check: releases
1.0, 1.1 and 2.0 in the checks lane and releases 1.2, 1.3 and 3.0 in the
layout lane, all on their synthesized netlists (release 3.0's is release
1.3's, from the same sources), and release 3.1 on its placed DEF. The
early checks of releases 1.2, 1.3 and 3.0 went to the layout lane because
that lane has already made their source copies, and each lane's sign-off
runs now take six cores. The clone stood outside the project's workspace,
so the lock check had nothing to compare (N/A); the release run compares
it.

=============================== ======= ==============================================
Step                            Start   Result
=============================== ======= ==============================================
lint, model-test, cases-check   12:25   3 steps pass
wide-place                      12:25   release 3.1 synthesized and placed
wide-function                   12:27   design, bench, coverage, mutants and
                                        placement pass on the placed DEF (6 minutes)
wide-floorplan-check            12:33   pass, 65.5% at the start, 66.6% placed
wide-floorplan-check-fails      12:33   fails on the moved pin, as it must
wide-macro-check-fails          12:33   fails on the capture RAM turned R0, as it must
wide-sources-check-fails        12:33   fails on the changed RTL file, as it must
wide-equiv                      12:33   placed netlist equal to release 3.1's RTL
wide-early                      12:34   the early sign-off passes on the placed DEF
function-compact                12:37   lock, design and bench pass on release 3.0
early-compact-synth,            12:39   the early sign-off passes on the synthesized
early-eco2, early-lp-synth              netlists of releases 3.0, 1.3 and 1.2
unit-test, eco-unit-test,       12:25   every unit bench passes, on the sources and
lp-unit-test, eco2-unit-test,           the copies of releases 1.1, 1.2, 1.3 and 3.1
wide-unit-test
function, function-eco1,        12:34   lock, design and bench pass on releases 1.0,
function-1229mhz, function-lp,          1.1, 2.0, 1.2 and 1.3
function-eco2
early-synth, early-eco1,        12:40   the early sign-off passes on each release's
early-1229mhz                           synthesized netlist
=============================== ======= ==============================================

Result::

    ci: 28 passed, 0 failed
    Elapsed (wall clock) time: 21:21 (1281 s), from .ci/run's start to its end

The layout lane ended at 12:45:01 and the checks lane at 12:46:53, so
the lanes are within two minutes of each other. The run shared the
machine with a sign-off run of release 3.1 on eight cores, a hand-off
build and the recovery margin sessions, so it is slower than an idle
machine would be. Before the lanes were balanced, the five new steps run
one after another in the checks lane's build folder took 9.3 minutes
(early-lp-synth 2.2, early-eco2 2.4, early-compact-synth 2.0,
function-compact 1.0, wide-unit-test 1.7), which would have put that lane
near 25 minutes.

Not in CI, and run by ``make signoff`` instead: the comparison bench of
release 3.1 against release 3.0 and its faulty copy (``make wide-compare``
and ``make wide-compare-fails``), release 3.1's own checks and its hand-off
views.
