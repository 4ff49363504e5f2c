CI with the ECO's level
=======================

``.ci/run`` ran in a fresh clone of commit 1feb278 with an empty HOME and
``CI=true``, its build folder linked to an empty folder under /var/cache.
All thirteen steps passed in 21 minutes 11 seconds::

    ci: 13 passed, 0 failed

The machine ran the release run of 1.1 on eight cores and a DRC window
draw on two at the same time. A second run, on commit 0227f05, which adds
only records and documents to 1feb278, had the machine to itself and
passed all thirteen steps in 19 minutes 1 second. Release 1.0's CI took 11
minutes 23 seconds with its release run beside it (record ci_release), so
the ECO's level adds about eight minutes, inside the aim of 20. A third
run, on a358972 after the wiring trace of the ECO moved into ``tools/``,
passed all thirteen steps in 17 minutes 1 second.

Release 1.0's level now runs lock, design, bench, placement and goals;
its coverage and mutant figures stand at the release (record
release_1_0). The ECO's level took over coverage and mutants, on the
patched RTL:

=================== ================================================================
Step                Result
=================== ================================================================
eco-unit-test       20 of 20 runs of the patched ring node, crossing and sequencer
                    benches
function-eco1       lock, design (11 runs), bench (15 items), coverage, mutants: all
                    pass; mutants 27 of 30 and 19 of 20, the same four survivors as
                    in record eco1
early-eco1          sdc, constrained and exceptions pass on the synthesized netlist
                    of the patched RTL, 19,052 timed endpoints
=================== ================================================================

The steps are not timed one by one; of the ECO level's partial sign-off
run, the mutant check ended 462 s after the run began.
