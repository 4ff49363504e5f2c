CI with releases 1.4 and 2.1
============================

``.ci/run`` (``make ci``) with an empty HOME on a clean clone of 1a34eca
beside the project's workspace, so the lock checks compared the locked
files. The machine was otherwise idle. The third lane, now
``build/ci/pivot`` with three sign-off cores, takes release 3.3's steps
and then releases 1.4's and 2.1's; the layout and checks lanes are as
before, and the first steps lint releases 1.4's and 2.1's copies beside
the other levels'.

=============================== ======= ==============================================
Step                            Start   Result
=============================== ======= ==============================================
lint-levels, lint-levels-fails, 19:23   4 steps pass; releases 1.0, 1.1, 1.2, 1.3,
model-test, cases-check                 3.1, 3.3, 1.4 and 2.1 linted with their
                                        models, the faulty copy fails
release 3.3's ten steps         19:24   pass, as in record ci_eco3
eco4-sources-check, -fails      19:31   the copy is release 1.3 with eco/eco3.patch;
                                        fails on one changed byte of dpd_fma.sv
eco4-unit-test                  19:31   the solve's unit benches pass on the copy
eco4-model-check, -fails        19:31   pass on release 1.4's model; fails on release
                                        1.3's
eco4-cases-check                19:31   release 1.4's model writes the committed cases
eco4-pivot-bench, -fails        19:31   both cases pass on release 1.4's RTL and fail
                                        on release 1.3's
function-eco4                   19:34   lock, design and bench pass on release 1.4's
                                        RTL
early-eco4                      19:35   the early sign-off passes on its synthesized
                                        netlist
grade-pivot-sources-check,      19:38   the copy is release 1.1 with
-fails                                  eco/grade_pivot.patch; fails on one changed byte
grade-pivot-unit-test           19:38   the solve's unit benches pass on the copy
grade-pivot-model-check, -fails 19:38   pass on release 2.1's model; fails on the
                                        project's (release 2.0's)
grade-pivot-cases-check         19:38   release 2.1's model writes the committed cases
grade-pivot-pivot-bench, -fails 19:38   both cases pass on release 2.1's RTL at the
                                        grade's clocks and fail on release 2.0's
function-1229mhz-pivot          19:40   lock, design and bench pass on release 2.1's
                                        RTL
early-1229mhz-pivot             19:41   the early sign-off passes on its synthesized
                                        netlist
layout lane (15 steps)          19:24   pass, ended 19:42
checks lane (13 steps)          19:24   pass, ended 19:40
=============================== ======= ==============================================

The run ended ``ci: 62 passed, 0 failed`` and ``rc 0`` after 1270 s
(21.2 minutes), the third lane last at 19:44. The target is about 20
minutes; the third lane's 30 steps now take as long as the layout lane's.
