ECO 3 on release 3.2: release 3.3
=================================

ECO 3 narrows the pivot check of the solve to biased exponents 2 to 251
on release 3.2's routed block, with metal and vias alone (``make eco3``,
build folder ``build/eco3``). The stage starts from release 3.2's final
DEF and GDS, whose digests ``eco/release_3_2.sha256`` holds; a clean
build rebuilt both byte for byte before the ECO. The run of record is the
stage at 5092afe, judged by sign-off with ``--record`` on that block
(``babbitt_dpd_eco3``). Its figures are below; the release run repeats
them on a clean clone.

The fault
---------

``tests/pivot_range/sweep_rsqrt.py`` put every pivot of five biased
exponents through the model's reciprocal square root, which is the same in
releases 3.2 and 3.3 (the check of the range is not part of it)::

    E=2: worst |r sqrt(s) - 1| = 1.457e-07 at 0178aba6; 0 above 2^-20
    E=3: worst |r sqrt(s) - 1| = 1.309e-07 at 01fefc80; 0 above 2^-20
    E=250: worst |r sqrt(s) - 1| = 1.457e-07 at 7d78aba6; 0 above 2^-20
    E=251: worst |r sqrt(s) - 1| = 1.309e-07 at 7dfefc80; 0 above 2^-20
    E=252: worst |r sqrt(s) - 1| = 5.000e-01 at 7e7ffd74; 759 above 2^-20, first 7e7ffd09 last 7e7fffff

With release 3.2's model, the case of ``tests/pivot_range/gen_cases.py``
(u random in +-6000, x = 2u, y = 0, STEP = 2^118, one update) gave
coefficient 0 0.1097 away from a double-precision solve of the same A and
b, and d_0 2.2499 times too large, at damping factors 0x7E7FFFFF and
0x7E7FFD09; at 0x7E7FFD08 and 0x7E7FFD00 it was within 5e-8. Release
3.3's model refuses both cases with PIVOT_ERROR at row 0.

The fit
-------

The patched RTL synthesized to 44,144 cells (release 3.2: 44,167) and the
same 9,052 registers. Uniform random patterns found no endpoint whose
function differs, since the change shows only at a pivot check of
exponent 252, a state of 21 registers. With those registers held in one
half of the 16,384 patterns (``focus`` in ``eco/eco3_nets.txt``) the plan
found four, which is what ``eco/eco3_logic.v`` rebuilds::

    reg:u_solve.done_q:D differs
    reg:u_solve.phase[1]:D differs
    reg:u_solve.result[0]:D differs
    reg:u_solve.result[1]:D differs

A first version of the logic set phase[1]'s data to 0 at the check; the
plan's simulation of the patched layout found that it differs from the
patched netlist, because a drain that ends in the same cycle gives SCALE
in the RTL. The logic keeps the released data in that case.

The pivot bits are bound to the nets that carry their true values
(``q(...)``), since the flops' own output nets of bits 31, 28, 25, 24 and
23 run on M6 or M7.
The 22 cells (8 NAND2, 8 NOR2, 5 INV, 1 BUF) took spares of groups 2_0,
2_1, 3_0 and 3_1, within 41.3 um of every connection
(``build/eco3/plan.txt``). Spares left per master: 24 AOI22, 23 BUF, 43
INV, 40 NAND2, 40 NOR2 and 24 SDFH. No spare flop is used, so no chain and
no clock pin changes.

The route
---------

Of the 51,456 nets, 43 changed (sign-off's ``nets_rerouted``): 22 new
nets, the tie nets of the four groups in use and the RSQRT decode's net
``u_solve._1225_`` routed whole, and the released nets that gained a
branch or lost a stub. ``scripts/eco2_def.py diff`` of release 3.2's final
DEF and the ECO's::

    changed layers: M1 V1 M2 V2 M3 V3 M4 V4 M5
    components differ: no     special nets differ: no

The scratch route left no violation, and the whole block then had no open
and no router violation. The merge listed the remnants that the router
dropped (vias and pieces of M2 under 0.1 um).

Timing
------

Four routes were made; each was judged on the flow's extraction against
the stage's bar of +0.5 ps of setup and +3.0 ps of hold (SS, func):

=================================================== ========= ======= ===========================
Logic and plan                                      setup     hold    worst endpoint
=================================================== ========= ======= ===========================
logic mapped by synthesis, 23 cells, spares by name -55.3 ps  +9.5    u_solve.result[0]
21 spare gates in arrival order, nearest first      -40.6 ps  +9.5    u_solve.ws_addr_q[5]
the decode's 15 slack loads moved to a spare BUF    -9.2 ps   +9.5    u_solve.phase[1]
phase[1]'s last gates take the nearest spares first +5.6 ps   +9.5    the lanes', as release 3.2
=================================================== ========= ======= ===========================

In the first route the late data nets (171 to 284 ps of setup in release
3.2) went through two gates each on spares up to 77 um away. In the second
the branch of the RSQRT decode ``u_solve._1225_`` to the check's gate,
37 um long, loaded release 3.2's worst path in the solve: the decode's
AND3x1 drives 16 loads, only one of which (``u_solve._3941_``, on the path
to ``u_solve.ws_addr_q``) had 10.6 ps of setup; the others had 121 ps or
more. A spare BUF now takes those 15 loads and feeds the check, so the
decode drives two loads. In the third the INV before phase[1]'s last gate
sat in group 3_0, 18 um from the flop. Between the second and third, with
the decode's net kept as a branch, the merge stopped: the router had moved
a released wire of it (``the route moved a released wire``). A net that
moved pins leave is now routed whole.

Sign-off's slack of the ECO's block beside release 3.2's (ps, release
run release_3_2):

========= =============== ============== =============== ==============
Mode      setup SS        hold SS        setup FF        hold FF
========= =============== ============== =============== ==============
func      +7.9 (+7.9)     +38.7 (+38.7)  +269.1 (+268.2) +9.0 (+9.0)
shift     +216.8 (+321.2) +38.7 (+38.7)  +631.4 (+674.6) +9.0 (+9.0)
========= =============== ============== =============== ==============

The worst setup path at SS in func is release 3.2's, in lane 0. The shift
path from ``rst_n`` now ends at ``u_solve.done_q`` through the solve's
reset term and three spare gates, which costs it 104 ps at SS; it keeps
216.8 ps. The clock trees are release 3.2's in every corner and mode, sink
for sink (``make eco3-reports``, ``clock_compare.txt``): clk 269.9 ps mean
at SS with 12.9 ps of register skew, ring_clk 131.2 ps.

Verification
------------

=================================== ==================================================
Check                               Result
=================================== ==================================================
``eco3-model-check``                20,328 of 28,576 pivots accepted, each within
                                    2.38e-7; both cases PIVOT_ERROR at row 0;
                                    0x7DFFFFFF updates coefficient 0 to 1.17550349,
                                    4.4e-9 from double precision
``eco3-model-check-fails``          release 3.2's model: 759 accepted pivots wrong,
                                    0x7E7FFD09 to 0x7E7FFFFF; both cases LIMIT
``eco3-pivot-bench``                both cases pass on release 3.3's RTL
``eco3-pivot-bench-fails``          both fail on release 3.2's RTL: the update is
                                    sent, ``unexpected coefficient transfer``
``eco3-pivot-gates``                both cases pass on the ECO's final netlist, gate
                                    by gate
``eco3-pivot-gates-fails``          both fail on release 3.2's final netlist, 10
                                    failed checks each
``eco3-plan-fails``                 the plan stops without the result[1] endpoint
                                    and without the focus
``eco3-start-check-fails``,         fail on a start with one filler moved, on a plan
``eco3-frozen-check-fails``,        with a moved clock pin and on a copy with one
``eco3-sources-check-fails``        byte of ``dpd_fma.sv`` changed
``eco3-unit-test``                  the solve's unit benches pass on the patched copy
``own-checks-eco3``                 scan (nine chains, release 3.2's lengths),
                                    four-state reset, Vt mix and layout pass
=================================== ==================================================

Sign-off on the ECO's level at 5092afe: the first run passed every check
but the record, which needs a run with ``--record``. The run of record,
with ``--record`` on eight cores, gave (``runs/eco3_summary.txt``)::

    SIGNOFF PASS babbitt_dpd_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the frozen table on release 3.2's final DEF (0 changes to base
layers, ports, pins, pin order, outline, clock tree and M6 to M9 and V5
to V8), the equivalence check of the final netlist against the patched
RTL's synthesized netlist and the RTL check against the patched RTL, the
bench's twelve runs on the RTL and on both netlists from four starts, coverage 98.9% of lines and 97.9% of
branches, mutants 27 of 30 and 19 of 20, 42.797 mW on the workload, a
static drop of 0.75% VDD and 0.76% VSS, and the DRC deck on its default
draw of 54 windows.

Hand-off
--------

``make handoff`` in the working build (08:06) wrote release 3.3's views
under ``build/eco3/handoff`` from the ECO's database, each corner in a
session of its own. The views' own sessions read setup +5.6 ps and hold
+36.5 ps at SS, +269.3 ps and +7.7 ps at FF, as release 3.2's views do.
The LEF comparison with release 3.2's passes on the outline, the 218 pins
in their order and the 38 obstruction lines, and fails as it must on a
copy with one pin moved; the notch and SDC checks fail on their bad
copies. The LEF holds release 3.2's lines with the supply pins VDD and
VSS first instead of last, the order of release 3.2's final DEF from
which the ECO's database is read. The Vt mix is release 3.2's: RVT 93.0%,
LVT 7.0%, 151.1 uW at SS.

``doc/layout_eco3.png`` is ``make eco3-picture`` of the final DEF: the
nets that the ECO routed whole or changed, over the cells of the solve's
corner west of the capture RAM.
