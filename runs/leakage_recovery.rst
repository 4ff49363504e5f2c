Leakage recovery on the routed block
====================================

The closed design of d2a2594 (record signoff_closure) held the Vt mix
with 79.9% RVT, 20.1% LVT and no SLVT, and 9,534 LVT cells gave 129.5 of
its 219.6 uW of slow-corner leakage. The block sits in a sealed,
passively cooled radio unit with 16 instances, so every LVT cell that
slack can spare was worth swapping. No recovery had run.

The stage
---------

``flow/recover.tcl`` runs on the routed database between detailed
routing and fill, on the flow's extraction at SS and FF, under the
sign-off constraints of ``func``. Every LVT or SLVT cell is swapped to its
RVT twin, most slack first, and a swap stays only if each pin of the cell
and each output that drives it keeps 5 ps of setup. Paths that then still
fall under 5 ps have their swaps taken back. ``flow/recover_check.tcl``
times the saved block again in ``func`` and in ``shift``, at both corners,
and stops the build if setup falls under 5 ps or hold under 2 ps.

A twin keeps the cell's footprint. The stage checks that for each of the
77 masters involved (width, height, site and every pin shape on every
layer), then that no cell moved or changed orientation, that the cell
count is unchanged and that only the swapped cells changed master, and
finally runs the router's own rule check on the whole block, which must
find nothing. The wires are not touched.

Margins. ``flow/endpoint_slack.tcl`` and ``scripts/slack_gap.py`` compared
the flow's extraction with sign-off's on the same database, endpoint by
endpoint, under the ``func`` constraints:

::

    d2a2594  extracted->signoff SS setup endpoints 273 under 80.0 ps: gap least 1.98, 1% 2.71, 5% 4.12, mean 6.74, largest 13.60 ps
    b7f23e3  extr->so SS setup endpoints 316 under 80.0 ps: gap least 1.07, 1% 1.20, 5% 1.87, mean 6.34, largest 12.68 ps
    d2a2594  extracted->signoff FF hold endpoints 180 under 20.0 ps: gap least -1.94, 1% -1.89, 5% -1.56, mean -0.60

Sign-off never found less setup slack than the flow, so the gap asks for
no setup margin. The stage keeps 5 ps, because a chip that times the
block flat reads it a few ps worse than the block alone. Hold was up to
1.9 ps worse at sign-off, so the checks ask for 2 ps of hold.

The first trial judged the swaps by the flow's own constraint set, which
leaves ``scan_en`` and ``test_mode`` free. It ended at +5.0 ps there, but
the ``func`` constraints read the same layout at -2.4 ps: with the scan
controls held at 0 the timer takes other conditional arcs, and one
OA332x1 on a basis path read 91.3 ps in place of 81.0 ps. The swaps are
therefore judged by ``func`` alone, and ``shift`` is checked after them.

Results
-------

Layout built from a clean clone of d7c7e08, the flow's own figures:

::

    recovery: 9534 LVT and SLVT cells, 77 masters with the same footprint and pins in RVT
    recovery: 6632 cells swapped to RVT, 2902 kept
    recovery: worst setup 3.8 ps, 28 swaps taken back
    recovery: 6604 cells changed master, none moved
    recovery: the router's check is clean
    recovered block, func: setup and hold keep their margins
    recovered block, shift: setup and hold keep their margins

=============================== ============= =============
Standard cells (own check)      Closed        Recovered
=============================== ============= =============
RVT                             37,784 (79.9%) 44,388 (93.8%)
LVT                             9,534 (20.1%) 2,930 (6.2%)
SLVT                            0             0
SS leakage, RVT cells (uW)      90.1          102.6
SS leakage, LVT cells (uW)      129.5         44.3
SS leakage, all (uW)            219.6         146.9
=============================== ============= =============

The recovery took a third of the standard cells' leakage at SS. The six
RAMs add 773 uW from their typical-only views, which no swap can reach.

Flow timing after recovery (extracted, both corners):

=================== ============= =============
Mode                Setup (ps)    Hold (ps)
=================== ============= =============
func                +5.0          +8.9
shift               +223.2        +8.9
=================== ============= =============

Worst setup paths in ``func`` after recovery, all inside a lane or the
basis generator:

::

    5.0 ps  u_lane_2.u_lane.alpha_re[5] -> u_lane_2.u_lane.rr_low[17]
    5.0 ps  u_lane_2.u_lane.beta_re[0] -> u_lane_2.u_lane.ir_low[22]
    5.1 ps  u_lane_2.u_lane.beta_im[15] -> u_lane_2.u_lane.ii_high[22]
    5.1 ps  u_basis.bb_low_2[3] -> u_basis.w_re_3[12]
    5.1 ps  u_basis.u_5[25] -> u_basis.bh_high_6[22]

In ``shift`` the worst setup path is the reset bypass, ``rst_n`` to
``u_solve.phase[1]``, at +223.2 ps, and the worst hold path in both modes
is ``cap_data[30]`` to ``u_capture.sample[30]`` at +8.9 ps.

Sign-off
--------

``make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` and then
``make handoff`` ran in a clean clone of d7c7e08, which builds through the
recovery stage, in 27 minutes. The sign-off command ended::

    SIGNOFF PASS babbitt_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the own checks passed, ``check-vt`` with ``RVT 93.8%, LVT 6.2%, SLVT
0.0% of 47318 cells, SS leakage 146.9 uW``. ``runs/signoff.csv`` holds the
figures of this run. Against the closed design (record signoff_closure):

================================= ============= =============
Sign-off figure                   d2a2594       d7c7e08
================================= ============= =============
Setup, func, SS / TT / FF (ps)    +41.8 / +247.5 / +305.9 +8.4 / +208.9 / +282.7
Setup, shift, SS / FF (ps)        +232.4 / +629.8 +232.6 / +629.9
Hold, both modes, SS / FF (ps)    +30.5 / +8.4  +30.5 / +8.4
Power at TT, workload (mW)        58.93         58.82
Leakage at TT, with the RAMs (mW) 0.786         0.782
Static IR drop, VDD               1.25%         1.25%
Placed cells, cell area (um2)     47,318, 7,502.6 47,318, 7,502.6
================================= ============= =============

The cell count, area, wires, clock tree and hold are unchanged, as a swap
of flavours should leave them. The same comparison of the flow's
extraction with sign-off's on the recovered block gave, under ``func``:

::

    recovered extracted->signoff SS setup endpoints 1209 under 80.0 ps: gap least -1.50, 1% 1.87, 5% 3.24, mean 6.93, largest 15.29 ps; reference worse at 4

Four endpoints now read up to 1.5 ps worse at sign-off than in the flow,
which the 5 ps cover. The least gap lies at ``u_coef_out.queue[0][33]``,
which has 49.7 ps of slack, and sign-off's worst endpoint is
``u_lane_0.u_lane.acc_im[47]`` at +8.4 ps. ``make handoff`` built every view
from this database, and its LEF and SDC checks passed and failed on their
bad copies as they should.

Not done
--------

The swaps go one way, to RVT, at the same drive. Swapping an LVT cell to
a larger RVT cell, or resizing its neighbours to free slack for it, was
not tried. The order is by slack alone, not by the leakage that a swap
saves.
