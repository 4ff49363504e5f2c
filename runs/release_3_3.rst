Release 3.3
===========

The release run was ``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--release``
in a clean clone of commit f38dafe beside the lock folder, with an empty
HOME and its build folder linked from the clone to an empty folder. It
built release 1.0 from synthesis to GDS, ECO 1 on that database, the
1228.8 MHz grade, release 1.2 from synthesis to GDS, ECO 2 on release
1.2's database, release 3.0 in its compact outline, release 3.1 with its
wide capture RAM, release 3.2 from release 3.1's synthesized netlist with
its own clock tree and hold repair, and ECO 3 on release 3.2's final
database. It checked the final DEF and GDS of releases 1.0, 1.1, 2.0,
1.2, 1.3, 3.0, 3.1 and 3.2 against their recorded digests and the starts
of ECO 2 and ECO 3 against releases 1.2 and 3.2, ran the sign-off command
with the release bars on the nine levels, the project's own four checks
on the nine blocks and the steps after them. It took 246 minutes (10:17
to 14:23 by the machine's clock), and the sign-off runs and own checks
ended::

    SIGNOFF PASS babbitt_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_1229mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_wide_cts: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own-checks: 0 of 4 failed      (each of the nine blocks: 1.0, 1.1, 2.0, 1.2, 1.3, 3.0, 3.1, 3.2, 3.3)

With ``--release`` an open item fails, and ``signoff/pending`` is empty,
so nothing was left open. The clone stood beside the lock folder, so
``lock`` compared the project's copies on every level. ``record`` passed
on every level, on release 3.3 against the row written in record eco3
(where it was not applicable, since that run wrote the row; hence 30
checks here against 29 there). The console summary is in
``release_3_3_summary.txt``.

The steps after the own checks passed too, among them release 3.3's::

    eco3: the start is release 3.2's final DEF and GDS
    wide_cts/final/babbitt_dpd.def: FAILED                    (the start with one cell moved, as it must)
    eco3 plan: 4 endpoints changed, 22 spares used, 22 new nets, 9601 endpoints checked by simulation
    eco3 frozen: the plan moves 0 clock pins, the frozen list excepts 0
    eco3 frozen: the plan moves 1 clock pins, the frozen list excepts 0   (a plan copy that moves one: the check fails, as it must)
    eco3 plan: FAIL, the patched netlist changes ['reg:u_solve.result[1]:D'], the ECO logic covers no less
    eco3 plan: FAIL, the patched netlist changes no more, the ECO logic covers [...]   (no focus)
    eco3: build/eco3/src is release 3.2 with eco/eco3.patch
    eco3: rtl/dpd_fma.sv of build/eco3/sources_fails is not release 3.2's
    pivot range: PASS, model of build/eco3/src
    pivot range: FAIL, model of build/wide/src                (release 3.2's model, as it must)
    damping_7e7ffd09: pivot          pass        0.2          (RTL of release 3.3)
    damping_7e7fffff: pivot          pass        0.2
    damping_7e7ffd09: pivot          FAIL        0.3          (RTL of release 3.2)
    damping_7e7fffff: pivot          FAIL        0.3
    damping_7e7ffd09: status 0, 0 failed checks, first BENCH PASS     (release 3.3's final netlist)
    damping_7e7fffff: status 0, 0 failed checks, first BENCH PASS
    damping_7e7ffd09: status 0, 10 failed checks, first BENCH FAIL pivot: unexpected coefficient transfer ...   (release 3.2's)
    damping_7e7fffff: status 0, 10 failed checks, first BENCH FAIL pivot: unexpected coefficient transfer ...

``make handoff`` then ran in the same clone in 10 minutes and passed.
Release 3.3 is commit f38dafe; its level's flow is that of 5092afe, and
the later commits up to f38dafe add records, the layout picture and
documents.

Releases 1.0 to 3.2
-------------------

All eight rebuilt byte for byte, release 3.2's from
``eco/release_3_2.sha256``, which joined the check with this release, and
the check fails on a copy with one cell of the ECO's DEF moved a database
unit, as it must.

Release 3.3
-----------

Release 3.3's final DEF and GDS equal those of the working build, where
the run of record eco3 ran::

    5cb81da87202b3dd42c8ad7760dd6062e381d0a2299b55f4c5d961e5c06c4551  eco3/final/babbitt_dpd.def
    0ddbdedf9d732a6962172159a29a4ef92e784644fd589c613639e78b46fbe6ca  eco3/final/babbitt_dpd.gds

``eco/release_3_3.sha256`` holds these two lines for the next change; the
release check of ``make signoff`` does not read it yet. The sign-off
figures of the level in this run equal those of record eco3::

    figures: bench_update_cycles=32587 synth_cells=44144 die_area_um2=24928 core_area_um2=24213 cell_area_um2=7555.2
        wire_length_um=2.5347e+05 power_mw=42.797 period_ns=1 setup_slack_ns=0.007942 hold_slack_ns=0.008957

So its figures are those of record eco3: setup +7.9 ps at SS in func;
hold +38.7 ps at SS and +9.0 ps at FF; 42.80 mW on the workload; release
3.2's cells, clock tree, Vt mix (RVT 93.0%, LVT 7.0%, no SLVT) and
leakage (151.1 uW at SS), as ``check-vt`` read on both blocks in this run.

Two more DRC window draws ran on the clone's release 3.3 GDS after the
release run, each with its own output folder::

    signoff run signoff/babbitt_dpd_eco3.toml -D build=build/eco3 -D start=build/wide_cts --only drc --seed 2 -j 3 --out build/signoff/eco3_drc_seed2
    PASS  drc          3 of 3 items passed, 1345 s
    signoff run signoff/babbitt_dpd_eco3.toml -D build=build/eco3 -D start=build/wide_cts --only drc --seed 3 -j 3 --out build/signoff/eco3_drc_seed3
    PASS  drc          3 of 3 items passed, 1301 s

Each covers 54 of the die's 270 windows, so the release run's draw and
these two cover at most 162.

Hand-off
--------

``make handoff`` rebuilt the views of releases 1.1, 2.0, 1.2, 1.3, 3.0,
3.1 and 3.2 and wrote release 3.3's to ``build/eco3/handoff/`` from its
final database, one corner a session. Release 3.3's LEF passes the
comparison with release 3.2's, and the comparison failed on the moved
pin, as it must::

    handoff-lef-same: pass, outline, 218 pins and 38 obstruction lines equal the released LEF
    FAIL pin coef_valid differs in direction, use or shape                       (pin moved by 0.144 um)
    view SS  worst slack max 5.6, min 36.5 (ps, the view's own session)
    view FF  worst slack max 269.3, min 7.7 (ps, the view's own session)
    check-vt: pass, RVT 93.0%, LVT 7.0%, SLVT 0.0% of 47420 cells, SS leakage 151.1 uW

The LEF is not byte for byte release 3.2's (``cmp`` differs at line 18):
its VDD and VSS pins come first, in the order of the final DEF from which
the ECO's database is read; the comparison holds the outline, the pins and
their order among the signals, and the obstructions equal. The views are
written from the mode's constraints without ``set_driving_cell``; their
session reads 7.7 ps of hold at FF, where the constraints' own check,
read with the driving cell, reads 9.0 ps as sign-off does. The notch and
SDC checks of the views failed on their bad copies as they must (no
OVERLAP polygon and an obstruction in the notch; a 10% faster clock
changes the slack).

CI, and what this run did not make
----------------------------------

CI record ci_eco3 is of 0d05ffe; f38dafe adds only the CI record and a
wording change in the specification, which no CI step reads. After this
record was written, CI ran once more through ``.ci/run`` on a clean clone
of a60e984 (two commits on: the latency probe and the document changes,
which no CI step reads) beside the lock folder, with an empty HOME and
the machine otherwise idle::

    ci: 42 passed, 0 failed
    rc 0 elapsed 1175 s (19.6 minutes)

No step failed or was skipped. The release run did not make the IDLE power, the
clock figures, the hold buffer census or the density figures; release 3.3
keeps release 3.2's cells and clock tree, and record eco3 gives the
figures of its working build, whose final DEF and GDS are the release's.
