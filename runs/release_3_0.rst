Release 3.0
===========

The release run was ``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--release``
in a clean clone of commit a9d63fa beside the lock folder, with an empty
HOME and its build folder inside the clone. It built release 1.0 from
synthesis to GDS, ECO 1 on that database, the 1228.8 MHz grade, release
1.2 from synthesis to GDS, ECO 2 on release 1.2's database and release 3.0
from synthesis to GDS in its own outline. It checked the final DEF and GDS
of releases 1.0, 1.1, 2.0, 1.2 and 1.3 against their recorded digests and
ECO 2's start against release 1.2's, ran the sign-off command with the
release bars on the six levels, the project's own four checks on the six
blocks and the steps after them. It took 156 minutes, and the sign-off
runs and own checks ended::

    SIGNOFF PASS babbitt_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_1229mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: 0 of 4 failed      (each of the six blocks: 1.0, 1.1, 2.0, 1.2, 1.3, 3.0)

With ``--release`` an open item fails, and ``signoff/pending`` is empty,
so nothing was left open. The clone stood beside the lock folder, so
``lock`` compared the project's copies on every level, and ``signoff
lock`` in the clone gave LOCK PASS. ``record`` passed 16 of 16 on every
level, on release 3.0 against the rows written in record compact_closure.
The console summary is in ``release_3_0_summary.txt``.

The steps after the own checks passed too: the scan check's copy with a
used spare off its chain, the wiring tool's tests, release 1.2's
assertions and port traces, ECO 2's port traces and faulty copies, and::

    eco2 unit faults: dpd_ring_tb fails on coef_wait_other_bit
    eco2 unit faults: dpd_cdc_tb fails on coef_wait_not_crossed
    eco2 unit faults: dpd_ring_tb fails on id_version_2
    rtl/dpd_ring.sv: FAILED                                   (the sources' copy, as it must)
    floorplan check: pass, utilization 67.0% over the L       (release 3.0, placed)
    floorplan check: FAIL, 1 faults, utilization 67.0% over the L      (pin off its edge, as it must)
    FAIL starting utilization 52.5% over the L is outside 67 +- 3%     (grown outline, as it must)

``make handoff`` then ran in the same clone in 4 minutes and passed.
Release 3.0 is commit a9d63fa. Later commits add records, documents and
two analysis scripts outside ``make signoff`` (``scripts/power_breakdown.py``
and ``scripts/floorplan_density.py``).

Releases 1.0, 1.1, 2.0, 1.2 and 1.3
-----------------------------------

All five rebuilt byte for byte, and the check fails on a copy with one
cell of the ECO's DEF moved a database unit, as it must (the lines are in
the summary). Release 1.3's digests joined the check with this release.

Release 3.0
-----------

Release 3.0's final DEF and GDS equal those of the working build, where
the run of record compact_closure and the two further DRC draws ran::

    a9b55b9604a6d1f0159308d5202b86bee4635df805937cffb1dc0bb9992f6dc7  compact/final/babbitt_dpd.def
    9fa7b48e4f58ee448e542eabd010c65398c755752c386592fa61e276c33b70e0  compact/final/babbitt_dpd.gds

``eco/release_3_0.sha256`` holds these two lines for the next change. So
its figures are those of record compact_closure: setup +10.7 ps at SS and
+312.8 ps at FF in func, +252.1 and +642.5 ps in shift; hold +26.9 ps at
SS and +12.8 ps at FF; 45.96 mW on the workload; 0.65% and 0.68% static
drop; 48,035 cells; RVT 93.2%, LVT 6.8%, no SLVT.

Two more DRC window draws ran on the working build's GDS, which is the
release's byte for byte, each with its own output folder::

    signoff run signoff/babbitt_dpd_compact.toml -D build=build/compact -j 2 --only drc --seed 2 --out build/signoff/compact_drc_seed2
    PASS  drc          3 of 3 items passed, 1649 s
    signoff run signoff/babbitt_dpd_compact.toml -D build=build/compact -j 2 --only drc --seed 3 --out build/signoff/compact_drc_seed3
    PASS  drc          3 of 3 items passed, 1582 s

Each covers 54 of the smaller die's 270 windows, so the release run's
draw and these two cover at most 162.

Hand-off
--------

``make handoff`` rebuilt the views of releases 1.1, 2.0, 1.2 and 1.3 and
wrote release 3.0's to ``build/compact/handoff/`` from its final database,
one corner a session. The LEF comparison with release 1.3's passed and
failed on the renamed and the resized pin, as it must::

    handoff-lef-same: pass, 218 pins equal the released LEF in name, direction, use, layer and shape size
        (signal pins in order), 196 of 216 signal pins moved
    FAIL pin coef_valid is missing / FAIL pin coef_vld is new                                   (renamed copy)
    FAIL pin coef_valid differs in layer or shape size: M4 0.084 x 0.168 against M4 0.084 x 0.024   (resized copy)
    view SS  worst slack max 5.5, min 25.6 (ps, the views' own session)
    view FF  worst slack max 312.3, min 13.5
    check-vt: pass, RVT 93.2%, LVT 6.8%, SLVT 0.0% of 48035 cells, SS leakage 152.0 uW

The notch and SDC checks of the views failed on their bad copies as they
must (no OVERLAP polygon and an obstruction in the notch; a 10% faster
clock changes the slack).

Not run
-------

CI did not run on a9d63fa itself; it ran on cec711e (record ci_compact),
and the commits between change the clock clustering, the case-message
filter, the IDLE bench's ID setting and the sign-off list, all of which
the release run exercised. The IDLE power and the density figures come
from the working build.
