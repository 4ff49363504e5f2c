Release 2.1
===========

Release 2.1 comes from the release run of record release_1_4: ``make
signoff-pivot SIGNOFF_CORES=12 SIGNOFF_ARGS=--release`` and then ``make
eco4-handoff grade-pivot-handoff``, in a clean clone of commit cf9a65d
beside the lock folder, with an empty HOME and an empty build folder,
after the digest check of the nine earlier releases and release 1.4's
part. ``make signoff-grade-pivot`` laid out release 2.1 from synthesis to
GDS with the grade's stages and ran the sign-off command under the
release bars::

    SIGNOFF PASS babbitt_dpd_1229mhz_pivot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With ``--release`` an open item fails, and ``signoff/pending`` is empty,
so nothing was left open. ``lock`` compared the project's copies, and
``record`` passed against the row of the run of record (record
grade_pivot), where it was not applicable; hence 29 checks here against
28 there. The figures equal the run of record's: setup +6.2 ps at SS and
hold +11.6 ps at FF at 813.8 ps, 66.37 mW. The console summary is in
``release_2_1_summary.txt``.

The steps after it passed::

    check-scan: pass, 9 chains shift with the traced length and polarity (lengths 1060/1060/1060/1061/1060/1060/1060/1061/552)
    check-xstate: pass, 16 coefficients and 18 ring bytes offered after both resets, valids never unknown (clk 0.8138 ns, ring_clk 5.0000 ns, rst_n 26.048 ns)
    check-vt: pass, RVT 85.9%, LVT 14.1%, SLVT 0.0% of 50943 cells, SS leakage 211.9 uW
    check-layout: pass, utilization 55.6% over the L
    own-checks: 0 of 4 failed
    grade pivot: build/grade_pivot/src is release 1.1 with eco/grade_pivot.patch
    grade pivot: rtl/dpd_fma.sv of build/grade_pivot/sources_fails is not release 1.1's                        (as it must)
    solve unit benches: 9 passed, 0 failed
    pivot range: PASS, model of build/grade_pivot/src
    pivot range: FAIL, model of /work/release_1_4                      (release 2.0's model, the project's own, as it must)
    damping_7e7ffd09: pivot          pass        0.2                  (RTL of release 2.1, clk at 0.8138 ns)
    damping_7e7fffff: pivot          pass        0.1
    damping_7e7ffd09: pivot          FAIL        0.2                  (RTL of release 2.0)
    damping_7e7fffff: pivot          FAIL        0.2
    damping_7e7ffd09: status 0, 0 failed checks, first BENCH PASS     (release 2.1's final netlist)
    damping_7e7fffff: status 0, 0 failed checks, first BENCH PASS
    damping_7e7ffd09: status 0, 10 failed checks, first BENCH FAIL pivot: unexpected coefficient transfer ...   (release 2.0's)
    damping_7e7fffff: status 0, 10 failed checks, first BENCH FAIL pivot: unexpected coefficient transfer ...

Digests
-------

Release 2.1's final DEF and GDS in the clone equal the working build's
(``eco/release_2_1.sha256``)::

    ed3d3e444433426e9a6d097c0a5d271899497520292eb5cbb8190c831be5fb7e  grade_pivot/final/babbitt_dpd.def
    781dee464004530e3893fe2b42de041914b46293b265f305b3db4e9f53af234c  grade_pivot/final/babbitt_dpd.gds

Hand-off
--------

``make grade-pivot-handoff`` wrote release 2.1's views under
``build/grade_pivot/handoff``, one corner a session. The LEF comparison
with release 1.1's passes on the outline, the 218 pins in their order and
the 17 obstruction shapes on M1 to M8 and OVERLAP, with no implant shape
different, and fails on a copy with ``coef_valid`` moved, as it must; the
notch and SDC checks fail on their bad copies. The LEF equals release
2.0's byte for byte (``cmp`` with the working build's release 2.0 LEF).

More DRC windows
----------------

Two more DRC window draws ran on the working build's release 2.1 GDS,
whose digest is the clone's::

    signoff run signoff/babbitt_dpd_1229mhz_pivot.toml -D build=build/grade_pivot --only drc --seed 2 -j 3 --out build/signoff/grade_pivot_drc_seed2
    PASS  drc          3 of 3 items passed, 1760 s
    signoff run signoff/babbitt_dpd_1229mhz_pivot.toml -D build=build/grade_pivot --only drc --seed 3 -j 2 --out build/signoff/grade_pivot_drc_seed3
    PASS  drc          3 of 3 items passed, 2837 s

Each covers 64 of the die's 320 windows, so the three draws cover at most
192, and fewer where they overlap.
