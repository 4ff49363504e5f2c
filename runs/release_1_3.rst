Release 1.3
===========

The release run was ``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--release``
in a clean clone of commit 1112487 beside the lock folder, with an empty
HOME and its build folder inside the clone. It built release 1.0 from
synthesis to GDS, ECO 1 on that database, the 1228.8 MHz grade, release
1.2 from synthesis to GDS and ECO 2 on release 1.2's database. It checked
the final DEF and GDS of releases 1.0, 1.1, 2.0 and 1.2 against their
recorded digests and ECO 2's start against release 1.2's, ran the
sign-off command with the release bars on the five levels, the project's
own four checks on the five blocks and the steps after them. CI ran
beside it for its first 16 minutes (record ci_eco2). It took 127 minutes,
and the sign-off runs and own checks ended::

    SIGNOFF PASS babbitt_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_1229mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own-checks: 0 of 4 failed      (each of the five blocks: 1.0, 1.1, 2.0, 1.2, 1.3)

With ``--release`` an open item fails, and ``signoff/pending`` is empty,
so nothing was left open. The clone stood beside the lock folder, so
``lock`` compared the project's copies on every level, and ``signoff
lock`` in the clone gave LOCK PASS. ``record`` passed 16 of 16 on every
level, on release 1.3 against the row recorded in record eco2. The
console summary is in ``release_1_3_summary.txt``.

The steps after the own checks passed too::

    FAIL spare_3_2_sdfh_0 matches the spare pattern spare_* and is on no chain, but is in use  (the copy, as it must)
    eco2_def checks: PASS
    lp assertions: drop_ram_access fires ram_clock_open
    lp assertions: drop_converter_load fires converter_clock_open
    port trace: 11 runs, 11 the same, 0 different          (release 1.2 against 1.1)
    port trace: 11 runs, 0 the same, 11 different          (its delayed copy)
    port trace: 22 allowed differences in the read of 0x00, word byte 2, mask ff
    port trace: 5 allowed differences in the read of 0x09, word byte 0, mask 40
    port trace: 11 runs, 11 the same, 0 different          (release 1.3 against 1.2)
    port trace: 11 runs, 0 the same, 11 different          (its copy with STATUS bit 5 forced)
    eco2 faults: coef_wait fails on each of the 8 faulty copies

``make handoff`` then ran in the same clone and passed. Release 1.3 is
commit 1112487. Later commits add records and documents only.

Releases 1.0, 1.1, 2.0 and 1.2
------------------------------

All four rebuilt byte for byte, and the check fails on a copy with one
cell of the ECO's DEF moved a database unit, as it must::

    final/babbitt_dpd.def: OK
    final/babbitt_dpd.gds: OK
    eco1/final/babbitt_dpd.def: OK
    eco1/final/babbitt_dpd.gds: OK
    grade_1229mhz/final/babbitt_dpd.def: OK
    grade_1229mhz/final/babbitt_dpd.gds: OK
    lp/final/babbitt_dpd.def: OK
    lp/final/babbitt_dpd.gds: OK
    (the copy)  eco1/final/babbitt_dpd.def: FAILED

Release 1.3
-----------

Release 1.3's final DEF and GDS equal those of the working build, where
the run of record eco2 and the two further DRC draws ran::

    f77207d0172ba260aa8f0da0bc6b40aac3b715b36d58dbf5c4e0b8e7064f0915  eco2/final/babbitt_dpd.def
    bcd048fa3b1a7e55d102c060672996e0c3fb1161d5f8b6c0c4a329746d517261  eco2/final/babbitt_dpd.gds

``eco/release_1_3.sha256`` holds these two lines for the next change.
So its figures are those of record eco2: setup +9.4 ps at SS and +277.2 ps
at FF in func, +183.0 and +608.3 ps in shift; hold +27.8 ps at SS and
+9.4 ps at FF; 45.59 mW on the workload; 0.68% static drop; 55 nets
changed on M1 to M5 and V1 to V4; no cell added, removed, moved or
resized.

Two more DRC window draws ran on the working build's GDS, which is the
release's byte for byte, each with its own output folder::

    signoff run signoff/babbitt_dpd_eco2.toml -D build=build -j 3 --only drc --seed 2 --out build/signoff/eco2_drc_seed2
    PASS  drc          3 of 3 items passed, 1565 s
    signoff run signoff/babbitt_dpd_eco2.toml -D build=build -j 3 --only drc --seed 3 --out build/signoff/eco2_drc_seed3
    PASS  drc          3 of 3 items passed, 1593 s

Each covers 64 of the die's 320 windows, so the release run's draw and
these two cover at most 192.

Hand-off
--------

``make handoff`` took 3 minutes in the clone, after the release run. It
rebuilt the views of releases 1.1, 2.0 and 1.2 and wrote release 1.3's to
``build/eco2/handoff/`` from the ECO's final database, one corner a
session. The LEF comparison with release 1.2's passed and failed on the
copy with ``coef_valid`` moved, as it must::

    handoff-lef-same: pass, outline, 218 pins (signal pins in order) and 17 obstruction shapes on
        M1 M2 M3 M4 M5 M6 M7 M8 OVERLAP equal the released LEF, 0 implant shapes differ
    FAIL pin coef_valid differs in direction, use or shape      (the copy)
    view SS  worst slack max 5.5, min 26.8 (ps, the views' own session)
    view FF  worst slack max 277.7, min 8.4
    check-vt: pass, RVT 93.8%, LVT 6.2%, SLVT 0.0% of 48354 cells, SS leakage 147.6 uW

The notch and SDC checks of the views failed on their bad copies as they
must (no OVERLAP polygon; a 10% faster clock changes the slack).

Not run
-------

The release run did not repeat the ECO's layout reports beyond
``make eco2-reports`` (clock trees, wiring diff, Vt mix), which ran as a
prerequisite of ``make signoff``; the picture ``doc/layout_eco2.png`` comes
from the working build.
