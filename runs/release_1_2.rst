Release 1.2
===========

The release run was ``make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--release``
in a clean clone of commit cf8a7a9 beside the lock folder, with an empty
HOME and its build folder linked to an empty folder under /var/cache, on
eight cores. It built release 1.0 from synthesis to GDS, ECO 1 on that
database, the 1228.8 MHz grade and release 1.2 from synthesis to GDS,
checked the final DEF and GDS of releases 1.0, 1.1 and 2.0 against their
recorded digests, ran the sign-off command with the release bars on the
four levels and the project's own four checks on the four blocks. It
took 102 minutes, and ended::

    SIGNOFF PASS babbitt_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_1229mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own-checks: 0 of 4 failed
    own-checks: 0 of 4 failed
    own-checks: 0 of 4 failed
    own-checks: 0 of 4 failed

With ``--release`` an open item fails, and ``signoff/pending`` is empty,
so nothing was left open. The clone stood beside the lock folder, so
``lock`` compared the project's copies on every level, and ``signoff
lock`` in the clone gave LOCK PASS. ``record`` passed 16 of 16 on release
1.2 against the row recorded at 13edb38. The console summary of the four
levels and the own checks is in ``release_1_2_summary.txt``.

``make handoff`` then ran in the same clone and passed (2 minutes, the
layouts being built). Release 1.2 is commit cf8a7a9. Later commits add
records, documents and the power analysis scripts, none of which is an
input of a stage or of the sign-off command.

Releases 1.0, 1.1 and 2.0
-------------------------

All three rebuilt byte for byte, and the check fails on a copy with one
cell of the ECO's DEF moved a database unit, as it must::

    final/babbitt_dpd.def: OK
    final/babbitt_dpd.gds: OK
    eco1/final/babbitt_dpd.def: OK
    eco1/final/babbitt_dpd.gds: OK
    grade_1229mhz/final/babbitt_dpd.def: OK
    grade_1229mhz/final/babbitt_dpd.gds: OK
    (the copy)  eco1/final/babbitt_dpd.def: FAILED

Release 1.2
-----------

Release 1.2's final DEF and GDS equal those of the working build, where
the closure, the recorded sign-off and the IDLE power ran (records
lp_closure and power_release_1_2)::

    9229619c3de7069a8ceb72ab7f32bff7c56c79a449a29d68c89787ab74384f14  build/lp/final/babbitt_dpd.def
    3770f9e4d7a47f23d06654bd5517edd3225da6390470ee5ecfa1d7194e93c968  build/lp/final/babbitt_dpd.gds

So its figures are those of record lp_closure: setup +9.4 ps at SS and
+283.6 ps at FF in func, +199.6 and +614.8 ps in shift; hold +27.7 ps at
SS and +9.4 ps at FF in both modes; 45.59 mW on the workload against the
50.0 mW goal; static drop 0.68%; 32,587 update cycles. Its own checks::

    check-scan: pass, 9 chains shift with the traced length and polarity (lengths 1060/1060/1060/1061/1060/1060/1060/1061/552)
    check-xstate: pass, 16 coefficients and 18 ring bytes offered after both resets, valids never unknown (clk 1.0000 ns, ring_clk 5.0000 ns, rst_n 32.000 ns)
    check-vt: pass, RVT 93.8%, LVT 6.2%, SLVT 0.0% of 48354 cells, SS leakage 147.6 uW
    check-layout: pass, utilization 54.4% over the L

The scan check left out the 24 spare flops by name and said so. Its
failing copies, run on release 1.2's final netlist in the working build
(``make lp-check-scan-fails``), each fail for their own reason::

    FAIL chain 2 on clk: traced 1060 flops non-inverting, simulation shows 883 non-inverting
    FAIL 1 scan flops are on no chain, such as ['u_basis.e_6[20]$_DFF_P_']
    FAIL spare_unchained_sdfh_0 matches the spare pattern spare_* and is on no chain, but is in use: D is driven from u_basis._16312_

Hand-off views
--------------

``build/lp/handoff`` holds the GDS, the abstract LEF, the SS and FF
Liberty (each written in a session of its own), the netlist, the SPEF at
SS and FF, the SDC of both modes and the Vt-mix report. The LEF
comparison with release 1.1's::

    handoff-lef-same: pass, outline, 218 pins (signal pins in order) and 17 obstruction shapes on M1 M2 M3 M4 M5 M6 M7 M8 OVERLAP equal the released LEF, 0 implant shapes differ

and it fails on a copy with ``coef_valid`` moved
(``FAIL pin coef_valid differs in direction, use or shape``). The LEF's
own check and the SDC's read-back check passed, each with its failing
copy. The Vt-mix report::

    RVT       45346   93.8%             104.03
    LVT        3008    6.2%              43.56
    SLVT          0    0.0%               0.00
    Total     48354  100.0%             147.59

DRC draws
---------

Two more draws of the DRC windows ran on release 1.2's GDS (the same
3770f9e4 digest) in the working build, each with its own output folder::

    signoff run signoff/babbitt_dpd_lp.toml -D build=build/lp -j 3 --only drc --seed 2 --out build/signoff/lp_drc_seed2
    PASS  drc          3 of 3 items passed, 1370 s
    signoff run signoff/babbitt_dpd_lp.toml -D build=build/lp -j 3 --only drc --seed 3 --out build/signoff/lp_drc_seed3
    PASS  drc          3 of 3 items passed, 1360 s

Each covers 64 of the 320 windows, so the three draws cover at most 192.
The RAMs are black boxes to the deck.

CI
--

CI passed 25 of 25 steps on 90c9984, whose flow, constraints and
change set are cf8a7a9's (record ci_lp).

Not run
-------

The workload power by our own method on release 1.2, the IDLE bench in
the four-state simulator, and any run on plain OpenROAD.
