Release 2.1: the grade with the narrowed pivot check, laid out afresh
=====================================================================

Release 2.1 is release 1.1's RTL with the pivot check of release 3.3
(``eco/grade_pivot.patch``: ``pivot_bad`` at ``pivot[30:23] > 8'd251`` in
``dpd_solve.sv``, and the model's ``pivot_ok`` on the same range), laid
out afresh with the grade's own stages and settings at a core period of
813.8 ps (``make grade-pivot-final``, build folder ``build/grade_pivot``).
The run of record is the first and only layout run, at 3d3a038, judged by
sign-off with ``--record`` at the same commit.

Why a new layout
----------------

Release 2.0 has no spare cells. In its final netlist the check of the
biased exponent above 252 is ``u_solve._4765_`` (AND2 of bit 30 with
``u_solve._2178_``), and the term for bits 1 and 0 comes from the OR
chain ``u_solve._2169_``, ``_2172_``, ``_2174_``, ``_2176_``, which also
feeds the reciprocal square root's exponent logic (``u_solve._6133_`` to
``_6136_``). Bits 7 to 2 alone, the new bound, are on no net of their own,
so no change of wiring among release 2.0's cells gives the range.

Layout
------

Flow estimates at SS in func, release 2.0's run (record grade_closure) in
brackets; placement with ideal clocks::

    stage                          setup            hold            worst setup endpoint
    placement                      -7.4  (-0.7)     +30.9 (+31.3)   u_basis.dg_high_4[16]
    clock tree, before repair      -161.5 (-135.6)  -23.7 (-24.1)
    clock tree, after repair       +22.3 (+19.9)    +8.2  (+8.1)    u_basis.cg_high_4[16]
    global route, after repair     +14.6 (+13.9)    +11.7 (+13.9)   u_lane_0.u_lane.ir_high[13]
    detailed route, extracted      +18.8 (+18.8)    +11.9 (+8.8)    u_lane_1.u_lane.rr_high[13]
    after recovery, final          +5.0  (+5.0)     +11.9 (+8.8)    u_solve.u_fma.s2_product[39]

The global route ended with one track over on one gcell edge and none
short of tracks, and the detailed route with no violation. The recovery
swapped 11,543 cells to RVT and took back 85 swaps to keep its 5 ps of
setup (``build/grade_pivot/layout/grade_recover.log``); the Vt mix went
from RVT 63.2%, LVT 36.8% and 337.0 uW of SS leakage before it to RVT
85.9%, LVT 14.1% and 211.9 uW (release 2.0: 65.6% RVT before, 86.3% and
203.3 uW after). No SLVT cell is placed. ``make
grade-pivot-layout-reports``: 1,839 hold buffers (release 2.0: 1,754),
12 on scan links, 578 on flop data, 161 on RAM inputs and 1,088 in other
logic; clk at SS 286.8 ps mean (275.9 to 293.8, skew 17.9 ps), the RAM
pins 284.7 ps mean; at FF 152.4 ps mean (144.3 to 156.4, 12.1 ps);
ring_clk 143.8 ps at SS and 76.7 ps at FF.

Verification
------------

=================================== ==================================================
Check                               Result
=================================== ==================================================
``grade-pivot-model-check``         20,328 of 28,576 pivots accepted, each within
                                    2.38e-7; both cases PIVOT_ERROR at row 0;
                                    0x7DFFFFFF updates coefficient 0 to 1.17550349,
                                    4.4e-9 from double precision
``grade-pivot-model-check-fails``   release 2.0's model (the project's own): 759
                                    accepted pivots wrong, 0x7E7FFD09 to
                                    0x7E7FFFFF; both cases LIMIT
``grade-pivot-cases-check``         release 2.1's model writes tests/pivot_range's
                                    cases unchanged
``grade-pivot-pivot-bench``         both cases pass on release 2.1's RTL at the
                                    grade's clocks
``grade-pivot-pivot-bench-fails``   both fail on release 2.0's RTL: the update is
                                    sent, ``unexpected coefficient transfer``
``grade-pivot-pivot-gates``         both cases pass on the final netlist, gate by
                                    gate
``grade-pivot-pivot-gates-fails``   both fail on release 2.0's final netlist, 10
                                    failed checks each
``grade-pivot-sources-check-fails`` fails on a copy with one byte of ``dpd_fma.sv``
                                    changed
``grade-pivot-unit-test``           the solve's nine unit benches pass on the patched
                                    copy
=================================== ==================================================

These ran in the working build at 3d3a038; the release run repeats them
with the own checks (record release_2_1).

Sign-off on the level at 3d3a038, with ``--record`` on seven cores, gave
(``runs/grade_pivot_summary.txt``)::

    SIGNOFF PASS babbitt_dpd_1229mhz_pivot: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS is +6.2 ps in func and +147.3 ps in shift, at FF +166.4 and
+498.8 ps; hold +37.9 ps at SS and +11.6 ps at FF (release 2.0 in its
release run: +2.8, +76.3, +164.2, +458.7; +32.5 and +8.0). The sign-off
extraction gives 1.2 ps more setup than the flow's (+5.0 ps). The bench's
eleven runs pass on the RTL and on both netlists from four starts at
0.814 ns, coverage is 98.9% of lines and 97.5% of branches, mutants 27 of
30 and 19 of 20, equivalence holds against the patched RTL's synthesized
netlist (9,048 next states) and the RTL check proves 7,906 of 9,048 next
states with 64 random runs of 20,000 cycles without a difference. Power on
the workload is 66.37 mW at 1228.8 MHz, of it 44.67 mW in the RAMs by
their typical-only views (estimate); the static drop is 1.39% VDD and
1.23% VSS; the DRC deck ran on its default draw of 64 windows.

An earlier full run with ``--release`` at the same block passed every
check but the record, which needs a row in runs/signoff.csv from a run
with ``--record``.

``doc/layout_routed_1229mhz_pivot.png`` is ``make
grade-pivot-picture-routed`` of the final DEF.
