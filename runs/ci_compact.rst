CI with release 3.0
===================

``make ci`` (through ``.ci/run``, with an empty HOME) on a clean clone of
cec711e. Release 3.0's steps through placement took the layout lane from
release 1.2's, and releases 1.2 and 1.3 keep only lock, design and bench,
as the levels before them. Each lane now has a build folder of its own:
the layout lane works in ``build`` and the checks lane in
``build/ci/checks``, so neither lane rewrites a content stamp of the
patched-source copies that the other reads. The checks lane builds its
own copies of the sources and its own synthesized netlists for the early
checks. The clone stood outside the project's workspace, so the lock
check had nothing to compare (N/A); the release run compares it.

=============================== ======= ==============================================
Step                            Start   Result
=============================== ======= ==============================================
lint, model-test, cases-check   06:42   3 steps pass
compact-place                   06:42   release 3.0 synthesized and placed
compact-function                06:43   design, bench, coverage, mutants and
                                        placement pass on the placed DEF (7 minutes)
compact-floorplan-check         06:50   pass, 65.9% at the start, 67.0% placed
compact-floorplan-check-fails   06:50   fails on the moved pin, as it must
compact-outline-check-fails     06:50   fails on the grown outline, as it must
compact-sources-check-fails     06:50   fails on the changed RTL file, as it must
compact-equiv                   06:50   placed netlist equal to release 1.3's RTL
compact-early                   06:51   the early sign-off passes on the placed DEF
unit-test, eco-unit-test,       06:42   every unit bench passes, on the sources and
lp-unit-test, eco2-unit-test            the copies of releases 1.1, 1.2 and 1.3
function, function-eco1,        06:48   lock, design and bench pass on releases 1.0,
function-1229mhz, function-lp,          1.1, 2.0, 1.2 and 1.3 (2.0 at 0.8138 ns)
function-eco2
early-synth, early-eco1,        06:52   the early sign-off passes on each release's
early-1229mhz                           synthesized netlist
=============================== ======= ==============================================

Result::

    ci: 23 passed, 0 failed
    Elapsed (wall clock) time: 15:42 (942 s), from .ci/run's start to its end

The layout lane ended at 06:54 and the checks lane at 06:58. The checks
lane is now the longer one, because its own build folder makes it
synthesize releases 1.0, 1.1 and 2.0 for their early checks (about 1.7
minutes each). The run shared the machine with clock tree trials and a
sign-off run of release 3.0, so an idle machine should be faster.

A second run on 9ca03db, the commit that records release 3.0, after the
release run and with the machine otherwise idle, also passed::

    ci: 23 passed, 0 failed
    Elapsed (wall clock) time: 15:30 (930 s)

Not in CI, and run by ``make signoff`` instead: the ECO 2 unit benches'
faulty copies (``make eco2-unit-faults``), whose first run found that the
crossing bench's message on COEF_WAIT appears only in the four-state
simulator's error lines, which the message check then did not read
(fixed at 0bb762d; the target now passes on its three copies).
