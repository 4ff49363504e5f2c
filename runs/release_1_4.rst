Release 1.4
===========

Releases 1.4 and 2.1 come from one release run: ``make signoff-pivot
SIGNOFF_CORES=12 SIGNOFF_ARGS=--release`` and then ``make eco4-handoff
grade-pivot-handoff``, in a clean clone of commit cf9a65d beside the lock
folder, with an empty HOME and its build folder linked from the clone to
an empty folder. It built the nine earlier releases from their own
scripts, release 1.0 from synthesis to GDS and each later level from its
sources or its start, and checked the final DEF and GDS of releases 1.0,
1.1, 2.0, 1.2, 1.3, 3.0, 3.1, 3.2 and 3.3 against their recorded digests;
a copy with one filler moved in release 1.1's DEF failed the check, as it
must. It then ran ``make signoff-eco4`` and ``make signoff-grade-pivot``
(record release_2_1). The sign-off run took 97 minutes (17:40 to 19:17
by the machine's clock) and the hand-off 4 (to 19:21).

Release 1.4's part: ECO 4's start check (release 1.3's final DEF and GDS,
and a start with one component moved failing), the plan, the stages, the
reports, the frozen list's check and its failing copy, and the sign-off
command under the release bars::

    SIGNOFF PASS babbitt_dpd_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults

With ``--release`` an open item fails, and ``signoff/pending`` is empty,
so nothing was left open. The clone stood beside the lock folder, so
``lock`` compared the project's copies. ``record`` passed against the row
of the run of record (record eco4), where it was not applicable; hence 30
checks here against 29 there. The figures equal the run of record's:
setup +9.4 ps at SS and hold +9.4 ps at FF, 45.59 mW, 43 nets rerouted.
The console summary is in ``release_1_4_summary.txt``.

The steps after it passed::

    check-scan: pass, 9 chains shift with the traced length and polarity (lengths 1060/1061/1060/1061/1060/1061/1060/1061/554)
    check-xstate: pass, 16 coefficients and 18 ring bytes offered after both resets, valids never unknown (clk 1.0000 ns, ...)
    check-vt: pass, RVT 93.8%, LVT 6.2%, SLVT 0.0% of 48354 cells, SS leakage 147.6 uW
    check-layout: pass, utilization 54.4% over the L
    own-checks: 0 of 4 failed
    eco4 plan: FAIL, the patched netlist changes ['reg:u_solve.result[1]:D'], the ECO logic covers no less   (no endpoint, as it must)
    eco4 plan: FAIL, the patched netlist changes no more, the ECO logic covers [...]                          (no focus, as it must)
    eco4: build/eco4/src is release 1.3 with eco/eco3.patch
    eco4: rtl/dpd_fma.sv of build/eco4/sources_fails is not release 1.3's                                    (as it must)
    solve unit benches: 9 passed, 0 failed
    pivot range: PASS, model of build/eco4/src
    pivot range: FAIL, model of build/eco2/src                         (release 1.3's model, as it must)
    damping_7e7ffd09: pivot          pass        0.2                  (RTL of release 1.4)
    damping_7e7fffff: pivot          pass        0.2
    damping_7e7ffd09: pivot          FAIL        0.2                  (RTL of release 1.3)
    damping_7e7fffff: pivot          FAIL        0.2
    damping_7e7ffd09: status 0, 0 failed checks, first BENCH PASS     (release 1.4's final netlist)
    damping_7e7fffff: status 0, 0 failed checks, first BENCH PASS
    damping_7e7ffd09: status 0, 10 failed checks, first BENCH FAIL pivot: unexpected coefficient transfer ...   (release 1.3's)
    damping_7e7fffff: status 0, 10 failed checks, first BENCH FAIL pivot: unexpected coefficient transfer ...

The scan chains are release 1.3's, flop for flop in length, and the used
spare flops are ECO 2's, on their chains.

Digests
-------

Release 1.4's final DEF and GDS in the clone equal the working build's
(``eco/release_1_4.sha256``)::

    2d0bd0b2d726377aa1fbecf7be3de8b3fc84abda1da74464647dec4d44be7186  eco4/final/babbitt_dpd.def
    2f52c7d7e7fb7f8a9c2f3b1b724b14843b7c2cbf549a75e01b3370f83151e89c  eco4/final/babbitt_dpd.gds

Hand-off
--------

``make eco4-handoff`` wrote release 1.4's views under
``build/eco4/handoff`` from the ECO's database, one corner a session. The
LEF equals release 1.3's byte for byte; the comparison passes on the
outline, the 218 pins in their order and the 17 obstruction shapes on M1
to M8 and OVERLAP, with no implant shape different, and fails on a copy
with ``coef_valid`` moved, as it must; the notch and SDC checks fail on
their bad copies. The Vt mix is release 1.3's.

More DRC windows
----------------

Two more DRC window draws ran on the working build's release 1.4 GDS,
whose digest is the clone's::

    signoff run signoff/babbitt_dpd_eco4.toml -D build=build/eco4 -D start=build/eco2 --only drc --seed 2 -j 3 --out build/signoff/eco4_drc_seed2
    PASS  drc          3 of 3 items passed, 1799 s
    signoff run signoff/babbitt_dpd_eco4.toml -D build=build/eco4 -D start=build/eco2 --only drc --seed 3 -j 2 --out build/signoff/eco4_drc_seed3
    PASS  drc          3 of 3 items passed, 2809 s

Each covers 64 of the die's 320 windows, so the three draws cover at most
192, and fewer where they overlap.
