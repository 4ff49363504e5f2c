CI with the 1228.8 MHz grade
============================

``.ci/run`` ran in a fresh clone of commit 657ec93 with an empty HOME and
``CI=true``, its build folder linked to an empty folder under /var/cache.
All fifteen steps passed in 21 minutes 0 seconds::

    ci: 15 passed, 0 failed

The machine ran the grade's sign-off on eight cores and the grade's own
checks on four at the same time, so the time is an upper bound. A second
run, on commit d7a5c4d after the release, which adds only the hand-off
recipe's listing line and records, had the machine to itself and passed
all fifteen steps in 18 minutes 15 seconds.

The layout through placement, equivalence and the placed checks moved to
the grade, the design under work. Releases 1.0 and 1.1 keep their lock,
design and bench checks, and the early sign-off on their synthesized
netlists. The clone does not lie beside the lock folder, so the lock
check had nothing to compare (N/A) in every step that runs it; the
release run compares it.

=========================== ================================================================
Step                        Result
=========================== ================================================================
function                    release 1.0: design (14 items) and bench (15 items) pass
function-eco1               release 1.1: design and bench pass
early-synth                 release 1.0's synthesized netlist: sdc, constrained and
                            exceptions pass
early-eco1                  the same on the patched RTL's netlist
grade-place                 the grade synthesized at 813.8 ps and placed: -0.7 ps on one
                            endpoint with ideal clocks, 12,208 um2
grade-function              design, bench at 0.8138 ns (15 items), coverage, mutants,
                            placement and goals on the placed DEF: all pass
grade-floorplan-check       pass, utilization 54.0% over the L
grade-floorplan-check-fails the check fails on a copy with one capture pin off its edge, as
                            it must
grade-equiv                 the placed netlist equals the patched RTL (EQUIVALENT, exit 0)
grade-early                 sdc, constrained, exceptions and taps on the placed DEF pass
=========================== ================================================================

The mutant check took 7 minutes of the 21, now on the grade's level.
CI now synthesizes releases 1.0 and 1.1 and the grade, and places only
the grade, where it used to place release 1.0.
