CI with release 1.3 under work
==============================

``make ci`` (through ``.ci/run``, with an empty HOME) on a clean clone of
1112487, the commit of release 1.3's release run, which ran beside it. ECO
2's steps sit at the end of the layout lane, after release 1.2's layout
steps, and release 1.2's assertion and port-trace steps have left CI for
``make signoff``. The clone stood outside the project's workspace, so the
lock check had nothing to compare (N/A); the release run compares it.

========================== ======= ================================================
Step                       Start   Result
========================== ======= ================================================
lint to eco2-sources       03:20   8 steps pass (release 1.0's netlist and
                                   floorplan, the ECO's, release 1.2's and
                                   release 1.3's sources)
lp-place                   03:20   release 1.2 placed
lp-function                03:21   design, bench, coverage, mutants and
                                   placement pass on the placed DEF (6 minutes)
lp-floorplan-check         03:27   pass
lp-floorplan-check-fails   03:27   fails on the moved pin, as it must
lp-equiv                   03:27   placed netlist equal to release 1.2's RTL
lp-early                   03:28   the early sign-off passes on the placed DEF
function-eco2              03:31   design and bench pass on release 1.3's copy,
                                   twelve runs
eco2-unit-test             03:32   20 unit benches pass on release 1.3's copy
early-eco2                 03:33   the early sign-off passes on release 1.3's
                                   synthesized netlist
unit-test, eco-unit-test,  03:20   every unit bench passes, on the sources, the
lp-unit-test                       ECO's copy and release 1.2's copy
function, function-eco1,   03:24   lock, design and bench pass on releases 1.0,
function-1229mhz                   1.1 and 2.0 (2.0 at 0.8138 ns)
early-synth, early-eco1,   03:27   the early sign-off passes on each release's
early-1229mhz                      synthesized netlist
========================== ======= ================================================

Result::

    ci: 26 passed, 0 failed
    933 s wall time, from .ci/run's start to its end

The layout lane ended at about 03:35 and the checks lane at about 03:32,
so the two lanes now end within three minutes of each other. An earlier
run on 29e44fc, before the twelfth bench run gained its write case, also
passed 26 of 26, in 931 s. Both ran while other sign-off runs used most
of the machine, so an idle machine should be faster.
