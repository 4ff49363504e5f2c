CI with release 1.2 under work
==============================

``make ci`` (through ``.ci/run``, with an empty HOME) on a clean clone of
90c9984. Release 1.2 is the design under work, so its layout through
placement, equivalence and the early sign-off run in CI. Releases 1.0,
1.1 and 2.0 keep the lock, design and bench checks and the early sign-off
on their synthesized netlists.

After the first seven steps, which build what the others share, two lanes
run side by side: release 1.2's layout steps, and the benches and checks
that need no layout. The clone stood outside the project's workspace, so
the lock check had nothing to compare (N/A); the release run compares
it.

========================== ======= ================================================
Step                       Start   Result
========================== ======= ================================================
lint to grade-design       00:23   7 steps pass (release 1.0's netlist and
                                   floorplan, the ECO's and release 1.2's sources)
lp-place                   00:24   placed, +36.4 ps ideal, hold +33.9 ps
lp-function                00:25   design, bench, coverage, mutants and
                                   placement pass on the placed DEF (7 minutes)
lp-floorplan-check         00:32   pass, 53.4% over the L, 24 spare flops left out
lp-floorplan-check-fails   00:32   fails on the moved ``cap_data[0]``, as it must
lp-equiv                   00:32   placed netlist equal to release 1.2's RTL
lp-early                   00:32   placement, constrained, exceptions and sdc pass
unit-test, eco-unit-test,  00:24   every unit bench passes, on the sources, the
lp-unit-test                       ECO's copy and release 1.2's copy
function, function-eco1,   00:28   lock, design and bench pass on releases 1.0,
function-1229mhz                   1.1 and 2.0 (2.0 at 0.8138 ns)
early-synth, early-eco1,   00:31   the early sign-off passes on each release's
early-1229mhz                      synthesized netlist
lp-assertions-fire         00:37   ``ram_clock_open`` and ``converter_clock_open``
                                   each fire on their faulty copy
port-trace                 00:39   11 runs, 11 the same
port-trace-fails           00:41   11 runs, 11 different, on the delayed copy
========================== ======= ================================================

Result::

    ci: 25 passed, 0 failed
    real    18m54.789s

The release run of release 1.2 (four levels at ``-j 8``) ran on the same
machine for all of it, so the wall time is that of a shared machine. The
first CI run of this layout, on 6521c4b, took 18 minutes and failed only
``lp-function``, whose goals then included the power goal, which needs
the final block; the goals are now left to ``make signoff``.

Not checked in CI: the goals (update cycles, die area and power) of
release 1.2, which ``make signoff`` judges, and the IDLE power.
