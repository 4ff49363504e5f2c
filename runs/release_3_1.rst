Release 3.1
===========

The release run was ``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--release``
in a clean clone of commit 6735eeb beside the lock folder, with an empty
HOME and its build folder linked from the clone to an empty folder. It
built release 1.0 from synthesis to GDS, ECO 1 on that database, the
1228.8 MHz grade, release 1.2 from synthesis to GDS, ECO 2 on release
1.2's database, release 3.0 in its compact outline and release 3.1 with
its wide capture RAM in the same outline. It checked the final DEF and
GDS of releases 1.0, 1.1, 2.0, 1.2, 1.3 and 3.0 against their recorded
digests and ECO 2's start against release 1.2's, ran the sign-off command
with the release bars on the seven levels, the project's own four checks
on the seven blocks and the steps after them. It took 201 minutes,
and the sign-off runs and own checks ended::

    SIGNOFF PASS babbitt_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_1229mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: 0 of 4 failed      (each of the seven blocks: 1.0, 1.1, 2.0, 1.2, 1.3, 3.0, 3.1)

With ``--release`` an open item fails, and ``signoff/pending`` is empty,
so nothing was left open. The clone stood beside the lock folder, so
``lock`` compared the project's copies on every level. ``record`` passed
on every level, on release 3.1 against the row written in record
wide_closure. The console summary is in ``release_3_1_summary.txt``.

The steps after the own checks passed too, among them release 3.1's::

    wide: build/wide/src is release 1.3 with eco/wide.patch
    rtl/dpd_ring.sv: FAILED                                   (the sources' copy, as it must)
    floorplan check: pass, utilization 66.6% over the L       (release 3.1, placed)
    FAIL pin cap_data[0] at (0.030 59.958) is not on the notch_south edge        (pin off its edge, as it must)
    FAIL capture RAM u_capture.u_ram.u_macro is R0, not MY with its pins east     (capture RAM turned, as it must)
    compare bench: twelve runs of release 3.0's bench pass with release 3.1 beside release 3.0
    BENCH FAIL workload: port coef_data differs at 78526.000 ns in run workload   (u and v swapped, as it must)

``make handoff`` then ran in the same clone in 5 minutes and
passed. Release 3.1 is commit 6735eeb. Later commits add records,
documents and the power analysis's limits for the level, which ``make
signoff`` does not run.

Releases 1.0 to 3.0
-------------------

All six rebuilt byte for byte, and the check fails on a copy with one
cell of the ECO's DEF moved a database unit, as it must. Release 3.0's
digests joined the check with this release.

Release 3.1
-----------

Release 3.1's final DEF and GDS equal those of the working build, where
the run of record wide_closure and the two further DRC draws ran::

    5cd2895042717bad4f3a6b8d60a8c7e502429342922d9c2303f851430b5aea4a  wide/final/babbitt_dpd.def
    d2e56775c8bca55db340e50a19b5bee7eb625a72b3be59d81dc224fa3317e317  wide/final/babbitt_dpd.gds

``eco/release_3_1.sha256`` holds these two lines for the next change. So
its figures are those of record wide_closure: setup +9.9 ps at SS and
+270.7 ps at FF in func, +304.3 and +667.3 ps in shift; hold +37.5 ps at
SS and +8.5 ps at FF; 43.16 mW on the workload; 0.90% and 0.91% static
drop; 49,042 cells; RVT 93.1%, LVT 6.9%, no SLVT.

Two more DRC window draws ran on the working build's GDS, which is the
release's byte for byte, each with its own output folder::

    signoff run signoff/babbitt_dpd_wide.toml -D build=build/wide --only drc --seed 2 -j 2 --out build/signoff/wide_drc_seed2
    PASS  drc          3 of 3 items passed, 2014 s
    signoff run signoff/babbitt_dpd_wide.toml -D build=build/wide --only drc --seed 3 -j 2 --out build/signoff/wide_drc_seed3
    PASS  drc          3 of 3 items passed, 1960 s

Each covers 54 of the die's 270 windows, so the release run's draw and
these two cover at most 162.

Hand-off
--------

``make handoff`` rebuilt the views of releases 1.1, 2.0, 1.2, 1.3 and 3.0
and wrote release 3.1's to ``build/wide/handoff/`` from its final
database, one corner a session. Release 3.1's LEF is byte for byte
release 3.0's, and the comparison failed on the moved pin, as it must::

    handoff-lef-same: pass, outline, 218 pins and 38 obstruction lines equal the released LEF
    FAIL pin coef_valid differs in direction, use or shape                       (pin moved by 0.144 um)
    view SS  worst slack max 5.5, min 8.8 (ps, the views' own session)
    check-vt: pass, RVT 93.1%, LVT 6.9%, SLVT 0.0% of 49042 cells, SS leakage 156.4 uW

The notch and SDC checks of the views failed on their bad copies as they
must (no OVERLAP polygon and an obstruction in the notch; a 10% faster
clock changes the slack).

Not run
-------

CI did not run on 6735eeb itself; it ran on cf67c88 (record ci_wide),
and 6735eeb adds only the level's sign-off row, which no CI step checks,
and the bus wire length script. The IDLE power, the bus lengths and the density figures come from
the working build.
