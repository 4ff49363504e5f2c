Release 2.0
===========

The release run was ``make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--release``
in a clean clone of commit 7aab4b6 beside the lock folder, with an empty
HOME and its build folder linked to an empty folder under /var/cache, on
eight cores. It built release 1.0 from synthesis to GDS, ECO 1 on that
database, and the 1228.8 MHz grade from synthesis to GDS, checked both
releases' final DEF and GDS against the recorded digests, ran the
sign-off command with the release bars on the three levels and the
project's own four checks on the three blocks. It took 86 minutes 33
seconds, and ended::

    SIGNOFF PASS babbitt_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_1229mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: 0 of 4 failed
    own-checks: 0 of 4 failed
    own-checks: 0 of 4 failed

With ``--release`` an open item fails, and ``signoff/pending`` is empty,
so nothing was left open. The clone stood beside the lock folder, so
``lock`` compared the project's copies on every level (3, 2 and 3 items),
and ``signoff lock`` gave LOCK PASS. ``record`` passed 16 of 16 on each
level against ``runs/signoff.csv``. The console summary of the three
levels and the own checks is in ``release_2_0_summary.txt``.

``make handoff`` in the same clone first stopped after every view and
check of both releases had passed, on the last line of its recipe, which
listed its prerequisites and met the grade's phony one. Commit 45ca021
lists only the view files; the clone was moved to it, and ``make
handoff`` passed in 19 seconds with every view up to date and every check
and failing twin run again. 45ca021 differs from 7aab4b6 in that recipe
line and in records and documents, none of which is an input of a stage
or of the sign-off command, so 45ca021 is release 2.0.

Releases 1.0 and 1.1
--------------------

Both rebuilt byte for byte, and the check fails on a copy with one cell of
the ECO's DEF moved a database unit, as it must::

    final/babbitt_dpd.def: OK
    final/babbitt_dpd.gds: OK
    eco1/final/babbitt_dpd.def: OK
    eco1/final/babbitt_dpd.gds: OK
    (the copy)  eco1/final/babbitt_dpd.def: FAILED

Their sign-off figures equal those of the release runs of 1.0 and 1.1:
setup +8.4 ps and hold +8.4 and +8.6 ps, 58.8 and 58.1 mW.

The grade
---------

The grade's final DEF and GDS equal those of the working build, where the
closure and the grade's first recorded sign-off ran (record
grade_closure)::

    e048d71e5161f6c14a916978b3038cfeb2a19b81d37dafee7e3c0a5d6fc4f5a2  build/grade_1229mhz/final/babbitt_dpd.def
    53c50049e345fbd63e3f5060ca88e4beb69a05da883e05dea3459f9d529aab9c  build/grade_1229mhz/final/babbitt_dpd.gds

=============================== ==================== ====================
Figure                          func                 shift
=============================== ==================== ====================
setup at SS                     +2.8 ps              +76.3 ps
setup at FF                     +164.2 ps            +458.7 ps
hold at SS                      +32.5 ps             +32.5 ps
hold at FF                      +8.0 ps              +8.0 ps
=============================== ==================== ====================

=============================== =========================================
Figure                          Grade
=============================== =========================================
clk period                      813.8 ps; crossing and reset bounds 813.8 ps
clk mean arrival                253.8 ps at SS, 135.8 ps at FF
ring_clk mean arrival           131.5 ps at SS, 70.8 ps at FF
clock skew, port skew           17.2 ps, 9.6 ps (sign-off's figures)
clock-pin slew                  30.6 ps at TT
power, TT workload              66.0 mW, of it 44.7 mW in the RAMs
static IR drop                  1.39% (9.7 mV) on VDD
cells                           46,347 synthesized, 50,251 placed
Vt mix, final                   RVT 86.3%, LVT 13.7%, SLVT 0%
SS leakage                      316.5 uW closed, 203.3 uW final
coverage                        98.9% lines, 97.5% branches
mutants                         27 of 30, 19 of 20
DRC                             0 violations; LVS passes, RAMs as black boxes
update time                     32,587 cycles, 26.5 us
=============================== =========================================

The own checks on the grade's block, the four-state reset at the grade's
clock with the minimum core reset of 32 cycles::

    check-scan: pass, 9 chains shift with the traced length and polarity (lengths 1060/1060/1060/1061/1060/1060/1060/1061/552)
    check-xstate: pass, 16 coefficients and 18 ring bytes offered after both resets, valids never unknown (clk 0.8138 ns, ring_clk 5.0000 ns, rst_n 26.048 ns)
    check-vt: pass, RVT 86.3%, LVT 13.7%, SLVT 0.0% of 50251 cells, SS leakage 203.3 uW
    check-layout: pass, utilization 55.1% over the L

The mutant draw on the grade's level has two survivors, ``fma:366`` and
``cdc:78``, both in release 1.0's logic and both listed in record
mutants.

Hand-off views of the grade
---------------------------

The grade's views are under ``build/grade_1229mhz/handoff``: GDS, LEF,
SS and FF Liberty at 813.8 ps, netlist, SPEF at both corners, the SDC of
both modes and the Vt-mix report. The timing views were written one
corner a session::

    view SS   worst slack max 5.0, tns max 0.0, worst slack min 32.5, tns min 0.0
    view FF   worst slack max 167.5, tns max 0.0, worst slack min 8.0, tns min 0.0

The LEF comparison with release 1.1's, and the failing twins::

    handoff-lef-same: pass, outline, 218 pins (signal pins in order) and 17 obstruction shapes on M1 M2 M3 M4 M5 M6 M7 M8 OVERLAP equal the released LEF, 0 implant shapes differ
    (pin moved)      FAIL pin coef_valid differs in direction, use or shape
    (notch blocked)  FAIL 0 OVERLAP polygons, expected one L-shaped outline
                     FAIL obstruction on M3 covers 400.000 um2 of the notch
    (clock 10% fast) slack differs

The obstruction count is 17 shapes on the routing and outline layers, and
the implant shapes (LVTN, LVTP, RVTN, RVTP) are the same as release 1.1's.
The grade places no SLVT cell, so no SLVTN or SLVTP layer appears. The
stand-alone SDC of each mode read back with the slack of its mode file.

DRC window draws
----------------

The whole run's DRC check took the default draw of 64 of the 320 windows.
Two further draws ran on the same GDS (digest above) in the working build,
each with its own output folder::

    signoff run signoff/babbitt_dpd_1229mhz.toml -D build=build/grade_1229mhz -j 3 --only drc --seed 2 --out build/signoff/grade_drc_seed2
    PASS  drc          3 of 3 items passed, 1450 s
    signoff run ... --seed 3 --out build/signoff/grade_drc_seed3
    PASS  drc          3 of 3 items passed, 1640 s

Each ran on 64 windows, so the three draws cover at most 192 of the 320.

Not checked
-----------

The RAMs' figures (RAM-path timing, power and IR) rest on their
typical-only views and are estimates; DRC and LVS take the RAMs as black
boxes. The grade's setup at SS in func is +2.8 ps at sign-off against
+5.0 ps on the flow's own extraction, so the recovery's 5 ps margin was
2.2 ps too thin to keep 5 ps at sign-off, and a chip that times the block
flat reads a few ps less.
