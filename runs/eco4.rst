ECO 4 on release 1.3: release 1.4
=================================

ECO 4 narrows the pivot check of the solve to biased exponents 2 to 251
on release 1.3's routed block, with metal and vias alone (``make eco4``,
build folder ``build/eco4``). The stage starts from release 1.3's final
DEF and GDS, whose digests ``eco/release_1_3.sha256`` holds. The run of
record is the stage at 3d3a038, judged by sign-off with ``--record`` on
that block (``babbitt_dpd_eco4``).

The change and the fit
----------------------

Release 1.3's ``dpd_solve.sv`` and model equal release 3.2's, so
``eco/eco3.patch`` applies to ECO 2's copy of the sources unchanged, and
the pivot range's model check, bench cases and case generator are release
3.3's. The patched RTL synthesized to 43,736 cells (release 1.3: 44,365)
and the same 9,052 registers; release 1.3's RTL through the same synthesis
gave release 1.3's netlist byte for byte, so the difference of 629 cells
comes from synthesizing the new bound. With the focus of ECO 3 the plan found the
same four changed endpoints, the data inputs of ``u_solve.phase[1]``,
``u_solve.done_q``, ``u_solve.result[0]`` and ``u_solve.result[1]``, and
checked 9,637 endpoints of the patched layout by simulation.

ECO 3's logic did not bind as it stands on release 1.3:

- the pivot sign flop drives only its inverted output ``u_solve._0821_``,
  and no released net carries the sign's true value;
- the RSQRT decode's own net ``u_solve._1317_`` has wires on M6, so the
  logic reads its complement ``u_solve._1318_``;
- the plan took ECO 2's used spares for free ones, and its simulation of
  the patched layout failed at ``u_ring.read_word[6]``, whose COEF_WAIT
  comes from ECO 2's spare flops under their spare names. The plan now
  takes only spares whose pins are all on their group's tie net, and
  ``held`` names ECO 2's four flops with their registers.

Timing
------

Each route was judged on the flow's extraction against the stage's bar of
+0.5 ps of setup and +3.0 ps of hold (SS, func). Release 1.3's arrivals
at SS: pivot bits 460 to 530 ps (their true values through release 1.3's
inverters 490 to 560 ps), the count decode 669 ps, the decode complement
697 ps, the drain end 674 ps, the reset term 814 ps and the four released
data nets 951 to 1,091 ps, against about 1,240 ps required::

    logic                                               setup      worst endpoint
    ECO 3's tree, decode complement at the check        -151.7 ps  u_solve.phase[1]
    pivot tree of five gates, then decode and count     -89.8 ps   u_solve.result[0]
    pivot tree of four beside the late tree of two      +5.2 ps    a lane's, as release 1.3

In the first, the decode's complement passed eight spare gates after
716 ps, and its new branch and route cost release 1.3's worst path in the
solve (``u_solve.ws_addr_q[5]``, 14.7 ps) 40 ps. In the second the
decode's seven slack loads had moved to a spare BUF (``move``), which
took ``ws_addr_q`` back to release 1.3's figures, but the pivot bits went
through ten gates. The logic kept gives the stop from a tree of four
gates on the pivot bits and one of two on the decode, the count and the
reset term, and phase[1] takes it through an AOI22 whose other pair holds
the released data's complement twice. After the first and later routes
the merge stopped three times at a released wire that the router had
moved to reach a new branch: on ``u_solve._0821_`` (M5), ``u_solve._1318_``
(M3) and ``u_solve._1377_``, the reset term (M4). Those are routed whole
(``whole``; the decode's complement also loses its moved loads).

Release 1.3's block and the ECO's at SS in func on the flow's extraction
(ps)::

    endpoint                     setup 1.3   setup 1.4   hold 1.3   hold 1.4
    u_solve.phase[1]             170.8       41.4        59.8       98.1
    u_solve.done_q               295.9       45.0        69.7       123.9
    u_solve.result[0]            246.5       45.5        64.8       104.2
    u_solve.result[1]            248.4       66.4        80.4       150.7
    u_solve.ws_addr_q[5]         14.7        14.8        34.5       34.5
    u_solve.ws_addr_q[6]         9.3         9.0         32.9       33.0
    whole block                  +5.5        +5.2        +8.9       +8.9

The 22 cells (8 NAND2, 6 NOR2, 6 INV, 1 AOI22, 1 BUF) took spares of
groups 2_0, 2_1, 3_0 and 3_1, within 59.2 um of every connection
(``build/eco4/plan.txt``). Spares left per master: 20 AOI22, 21 BUF, 38
INV, 35 NAND2, 39 NOR2 and 20 SDFH. No spare flop is used, so no chain
and no clock pin changes.

The route
---------

43 nets changed: 22 new nets, the tie nets of the four groups in use, and
17 released nets that gained a branch or lost a stub, three of them
routed whole. ``scripts/eco2_def.py diff`` of release 1.3's final DEF and
the ECO's::

    changed layers: M1 V1 M2 V2 M3 V3 M4 V4 M5
    components differ: no     special nets differ: no

The clock trees have release 1.3's 8,517 clk and 561 ring_clk sinks,
with every insertion figure within 0.1 ps of release 1.3's in every corner
and mode (``make eco4-reports``, ``clock_compare.txt``): clk 314.5 ps mean
at SS with 19.8 ps of register skew (release 1.3: 19.9), ring_clk
135.0 ps.
The Vt mix is release 1.3's: RVT 93.8%, LVT 6.2%, 147.6 uW at SS.

Verification
------------

=================================== ==================================================
Check                               Result
=================================== ==================================================
``eco4-model-check``                20,328 of 28,576 pivots accepted, each within
                                    2.38e-7; both cases PIVOT_ERROR at row 0;
                                    0x7DFFFFFF updates coefficient 0 to 1.17550349,
                                    4.4e-9 from double precision
``eco4-model-check-fails``          release 1.3's model: 759 accepted pivots wrong,
                                    0x7E7FFD09 to 0x7E7FFFFF; both cases LIMIT
``eco4-cases-check``                release 1.4's model writes tests/pivot_range's
                                    cases unchanged
``eco4-pivot-bench``                both cases pass on release 1.4's RTL
``eco4-pivot-bench-fails``          both fail on release 1.3's RTL: the update is
                                    sent, ``unexpected coefficient transfer``
``eco4-pivot-gates``                both cases pass on the ECO's final netlist, gate
                                    by gate
``eco4-pivot-gates-fails``          both fail on release 1.3's final netlist, 10
                                    failed checks each
``eco4-plan-fails``                 the plan stops without the result[1] endpoint
                                    and without the focus
``eco4-start-check-fails``,         fail on a start with one component moved, on a
``eco4-frozen-check-fails``,        plan with a moved clock pin and on a copy with
``eco4-sources-check-fails``        one byte of ``dpd_fma.sv`` changed
``eco4-unit-test``                  the solve's nine unit benches pass on the patched
                                    copy
=================================== ==================================================

These ran in the working build at 3d3a038; the release run repeats them
with the own checks (record release_1_4).

Sign-off on the ECO's level at 3d3a038, with ``--record`` on seven cores,
gave (``runs/eco4_summary.txt``)::

    SIGNOFF PASS babbitt_dpd_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the frozen table on release 1.3's final DEF (0 changes to base
layers, ports, pins, pin order, outline, clock tree and M6 to M9 and V5
to V8), goals of 0 cells added, removed, moved or resized and 43 nets
rerouted (at most 48), the equivalence check of the final netlist against
the patched RTL's synthesized netlist (9,058 next states) and the RTL
check against the patched RTL (7,920 of 9,058 next states proved, 64
random runs of 20,000 cycles without a difference), the bench's twelve
runs on the RTL and on both netlists from four starts, coverage 98.9% of
lines and 97.5% of branches, mutants 27 of 30 and 19 of 20, 45.59 mW on
the workload (goal at most 50 mW), a static drop of 0.68% VDD and 0.64%
VSS, and the DRC deck on its default draw of 64 windows. Setup at SS is
+9.4 ps in func and +178.8 ps in shift, at FF +277.5 and +606.5 ps; hold
+28.9 ps at SS and +9.4 ps at FF (release 1.3: +9.4, +183.0, +277.2,
+608.3; +27.8 and +9.4).

Hand-off
--------

``make eco4-handoff`` in the working build wrote release 1.4's views under
``build/eco4/handoff`` from the ECO's database, each corner in a session
of its own. The LEF equals release 1.3's byte for byte; its comparison
with release 1.3's passes on the outline, the 218 pins in their order and
the 17 obstruction shapes on M1 to M8 and OVERLAP, and fails as it must
on a copy with one pin moved; the notch and SDC checks fail on their bad
copies. The Vt mix is release 1.3's: RVT 93.8%, LVT 6.2%, 147.6 uW at SS.

``doc/layout_eco4.png`` is ``make eco4-picture`` of the final DEF: the
nets that the ECO routed whole or changed, over the cells of the solve's
corner east of the workspace RAM.
