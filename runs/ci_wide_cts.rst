CI with release 3.2
===================

``make ci`` (through ``.ci/run``, with an empty HOME) on a clean clone of
fdc8381 beside the project's workspace, so the lock checks compared the
locked files. Release 3.2's steps take the layout lane: its placement
with the netlist, floorplan, macro and source checks, the function checks
with coverage and mutants of its RTL (release 3.1's, run once here),
equivalence and the early check. Release 3.1 keeps its lock and its early
check on its synthesized netlist, and every other level keeps its early
check as before. The first steps now lint every level's copy with its own
models, and see the lint fail on a faulty copy.

=============================== ======= ==============================================
Step                            Start   Result
=============================== ======= ==============================================
lint-levels, lint-levels-fails, 19:16   4 steps pass; releases 1.0, 1.1, 1.2, 1.3 and
model-test, cases-check                 3.1 linted with their models, the faulty copy
                                        fails
wide-cts-place                  19:17   release 3.2 synthesized, its netlist held to
                                        release 3.1's digest, and placed
wide-cts-function               19:18   lock, design, bench, coverage, mutants and
                                        placement pass on the placed DEF (4.6 minutes)
wide-cts-netlist-check-fails    19:22   fails on the changed netlist, as it must
wide-cts-floorplan-check        19:23   pass, 65.5% at the start, 66.6% placed
wide-cts-floorplan-check-fails  19:23   fails on the moved pin, as it must
wide-cts-macro-check-fails      19:23   fails on the capture RAM turned R0, as it must
wide-sources-check-fails        19:23   fails on the changed RTL file, as it must
wide-cts-equiv                  19:23   placed netlist equal to release 3.1's RTL
wide-cts-early                  19:23   the early sign-off passes on the placed DEF
lock-wide, early-wide-synth     19:26   release 3.1's lock, and its early sign-off on
                                        its synthesized netlist
function-compact                19:28   lock, design and bench pass on release 3.0
early-compact-synth,            19:29   the early sign-off passes on the synthesized
early-eco2, early-lp-synth              netlists of releases 3.0, 1.3 and 1.2
unit-test, eco-unit-test,       19:17   every unit bench passes, on the sources and
lp-unit-test, eco2-unit-test,           the copies of releases 1.1, 1.2, 1.3 and 3.1
wide-unit-test
function, function-eco1,        19:24   lock, design and bench pass on releases 1.0,
function-1229mhz, function-lp,          1.1, 2.0, 1.2 and 1.3
function-eco2
early-synth, early-eco1,        19:28   the early sign-off passes on each release's
early-1229mhz                           synthesized netlist
=============================== ======= ==============================================

Result::

    ci: 32 passed, 0 failed
    rc 0 elapsed 1008 s, from .ci/run's start to its end (16.8 minutes)

The layout lane ended at 19:33:29 and the checks lane at 19:33:01, so the
lanes are within half a minute of each other. The run shared the machine
with a power analysis of release 3.2 on four threads. Every level has an
early check: releases 1.0, 1.1 and 2.0 in the checks lane, releases 1.2,
1.3, 3.0 and 3.1 in the layout lane on their synthesized netlists, and
release 3.2 on its placed DEF.

Not in CI, and run by ``make signoff`` instead: the comparison bench of
release 3.1 against release 3.0 with its stream runs and faulty copy, the
own checks and hand-off views of every level, and release 3.2's netlist
and floorplan checks after its final layout. Later commits than fdc8381
change records and documents only.
