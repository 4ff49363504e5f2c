Release 3.2
===========

The release run was ``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--release``
in a clean clone of commit bb5db5d beside the lock folder, with an empty
HOME and its build folder linked from the clone to an empty folder. It
built release 1.0 from synthesis to GDS, ECO 1 on that database, the
1228.8 MHz grade, release 1.2 from synthesis to GDS, ECO 2 on release
1.2's database, release 3.0 in its compact outline, release 3.1 with its
wide capture RAM in the same outline, and release 3.2 from release 3.1's
synthesized netlist in release 3.1's floorplan with its own clock tree and
hold repair. It checked the final DEF and GDS of releases 1.0, 1.1, 2.0,
1.2, 1.3, 3.0 and 3.1 against their recorded digests and ECO 2's start
against release 1.2's, ran the sign-off command with the release bars on
the eight levels, the project's own four checks on the eight blocks and
the steps after them. It took 188 minutes (20:28 to 23:36 by the
machine's clock), and the sign-off runs and own checks ended::

    SIGNOFF PASS babbitt_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_1229mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_wide_cts: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: 0 of 4 failed      (each of the eight blocks: 1.0, 1.1, 2.0, 1.2, 1.3, 3.0, 3.1, 3.2)

With ``--release`` an open item fails, and ``signoff/pending`` is empty,
so nothing was left open. The clone stood beside the lock folder, so
``lock`` compared the project's copies on every level. ``record`` passed
on every level, on release 3.2 against the row written in record
wide_cts_closure (where it was not applicable, since that run wrote the
row; hence 29 checks here against 28 there). The console summary is in
``release_3_2_summary.txt``.

The steps after the own checks passed too, among them release 3.2's::

    synth/babbitt_dpd.v: OK                                   (release 3.1's synthesized netlist, before the floorplan)
    synth/babbitt_dpd.v: FAILED                               (the copy with one cell changed, as it must)
    floorplan check: pass, utilization 66.6% over the L       (release 3.2, placed)
    FAIL pin cap_data[0] at (0.030 59.958) is not on the notch_south edge        (pin off its edge, as it must)
    FAIL capture RAM u_capture.u_ram.u_macro is R0, not MY with its pins east     (capture RAM turned, as it must)
    check-scan: pass, 9 chains shift with the traced length and polarity (lengths 1060/1061/1060/1061/1060/1061/1060/1061/554)
    check-vt: pass, RVT 93.0%, LVT 7.0%, SLVT 0.0% of 47420 cells, SS leakage 151.1 uW
    check-layout: pass, utilization 67.6% over the L

and the comparison bench of release 3.1, with its two runs in which all
four streams differ, passed with release 3.1 beside release 3.0 and
stopped on the copy with u and v swapped in each of them::

    BENCH FAIL streams_noise: port coef_data differs at 78526.000 ns in run streams_noise: r31 36'h0c1dd3e02, r30 36'hea023f0bc
    BENCH FAIL streams_tones: port coef_data differs at 78526.000 ns in run streams_tones: r31 36'hfb210f7d6, r30 36'hff294c410
    BENCH FAIL workload: port coef_data differs at 78526.000 ns in run workload: r31 36'h00588f7b7, r30 36'hfc8a4f50a

``make handoff`` then ran in the same clone in 6 minutes and
passed. Release 3.2 is commit bb5db5d; its level's flow is that of
fdc8381, and the later commits up to bb5db5d add records and documents.

Releases 1.0 to 3.1
-------------------

All seven rebuilt byte for byte, release 3.1's from
``eco/release_3_1.sha256``, which joined the check with this release, and
the check fails on a copy with one cell of the ECO's DEF moved a database
unit, as it must.

Release 3.2
-----------

Release 3.2's final DEF and GDS equal those of the working build, where
the run of record wide_cts_closure and the two further DRC draws ran::

    bff6e96f1ec6010bdf7e479075ba8e49606fbf83a74a8cb0c9b5fb9ccaaf4545  wide_cts/final/babbitt_dpd.def
    7c6967bc14beec21c89a0754ae73c504a0d66a7fc741a558fa337ba1f1df300d  wide_cts/final/babbitt_dpd.gds

``eco/release_3_2.sha256`` holds these two lines for the next change; the
release check of ``make signoff`` does not read it yet. The sign-off
figures of the level in this run equal those of record wide_cts_closure::

    figures: bench_update_cycles=32587 synth_cells=44167 die_area_um2=24928 core_area_um2=24213 cell_area_um2=7555.2
        wire_length_um=2.528e+05 power_mw=42.796 period_ns=1 setup_slack_ns=0.007942 hold_slack_ns=0.008957

So its figures are those of record wide_cts_closure: setup +7.9 ps at SS
and +268.2 ps at FF in func, +321.2 and +674.6 ps in shift; hold +38.7 ps
at SS and +9.0 ps at FF; clk insertion 269.9 ps at SS with six levels and
12.9 ps of skew; 671 hold buffers; 42.80 mW on the workload; 0.75% and
0.76% static drop; 47,420 cells; RVT 93.0%, LVT 7.0%, no SLVT.

Two more DRC window draws ran on the working build's GDS, which is the
release's byte for byte, each with its own output folder::

    signoff run signoff/babbitt_dpd_wide_cts.toml -D build=build/wide_cts -D sources=build/wide --only drc --seed 2 -j 3 --out build/signoff/wide_cts_drc_seed2
    PASS  drc          3 of 3 items passed, 1045 s
    signoff run signoff/babbitt_dpd_wide_cts.toml -D build=build/wide_cts -D sources=build/wide --only drc --seed 3 -j 3 --out build/signoff/wide_cts_drc_seed3
    PASS  drc          3 of 3 items passed, 1023 s

Each covers 54 of the die's 270 windows, so the release run's draw and
these two cover at most 162.

Hand-off
--------

``make handoff`` rebuilt the views of releases 1.1, 2.0, 1.2, 1.3, 3.0 and
3.1 and wrote release 3.2's to ``build/wide_cts/handoff/`` from its final
database, one corner a session. Release 3.2's LEF is byte for byte
release 3.1's (``cmp`` in the clone, and the comparison below), and the
comparison failed on the moved pin, as it must::

    handoff-lef-same: pass, outline, 218 pins and 38 obstruction lines equal the released LEF
    FAIL pin coef_valid differs in direction, use or shape                       (pin moved by 0.144 um)
    view SS  worst slack max 5.6, min 36.5 (ps, the view's own session)
    view FF  worst slack max 269.3, min 7.7 (ps, the view's own session)
    check-vt: pass, RVT 93.0%, LVT 7.0%, SLVT 0.0% of 47420 cells, SS leakage 151.1 uW

The views are written from the mode's constraints without
``set_driving_cell``; their session reads 7.7 ps of hold at FF, where the
constraints' own check, read with the driving cell, reads 9.0 ps as
sign-off does. The notch and SDC checks of the views failed on their bad copies as they must
(no OVERLAP polygon and an obstruction in the notch; a 10% faster clock
changes the slack).

CI, and what this run did not make
----------------------------------

CI record ci_wide_cts is of fdc8381; bb5db5d adds only records and
documents, which no CI step reads. After this record was written, CI ran
once more through ``.ci/run`` on a clean clone of fe1a859 (this record's
commit) beside the lock folder, with an empty HOME and the machine
otherwise idle::

    ci: 32 passed, 0 failed
    rc 0 elapsed 1195 s (19.9 minutes); layout lane ended 00:07:27, checks lane 00:07:07

It took three minutes longer than the 1008 s of ci_wide_cts, spread over
both lanes; the cause was not looked into. No step failed or was
skipped.

The release run did not make the IDLE power, the clock figures, the hold
buffer census or the density figures. They come from the working build,
whose final DEF and GDS are the release's.
