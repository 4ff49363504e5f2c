Scratch timing of release 1.1 at 813.8 ps
=========================================

Before the 1228.8 MHz grade's closure we timed release 1.1's routed block
at the grade's period, with its real clock tree and the flow's extraction,
and tried Vt swaps on it in the same session to see which means close
which cones and what they cost in cells and leakage. Nothing was saved:
the swaps lived in the session, and no database or DEF was written.

The run of record is ``flow/grade_scratch_timing.tcl`` at bdc5f8c, on
release 1.1's final database ``build/eco1/layout/12_eco_final.odb`` and
its extraction ``12_eco_final.spef``::

    LAYOUT_RESULTS=build/eco1/layout CORE_PERIOD_PS=813.8 \
        GRADE_SCRATCH_DIR=/var/cache/babbitt/scratch1229 \
        $(PNR) -exit flow/grade_scratch_timing.tcl

with ``PNR`` as ``tools/tools.mk`` gives it and ``PLATFORM_DIR`` as the
Makefile exports it. ``make grade-scratch-timing`` runs the same command,
with the scratch folder under ``build/grade_1229mhz``. It took 1 minute 31 seconds on 4 threads. The script
stops unless the stage's DEF carries release 1.1's recorded final digest
(``eco/release_1_1.sha256``), the SPEF is no older than the database, clk
reads 813.8 ps after ``constraints/func.sdc`` and every driver without
parasitics drives nothing (137 such drivers, all unloaded). Each of these
checks was seen to stop the script once: with release 1.0's final DEF in
place of the stage's, with a SPEF dated before the database, without
``CORE_PERIOD_PS`` (clk at 1000 ps) and with the net of ``cap_data[0]``
cut from a copy of the SPEF. Timing is under the sign-off constraints of
``func``, setup at SS and hold at FF, with propagated clocks.

Release 1.1 at 813.8 ps
-----------------------

=================== ============= =============
Figure              1000 ps       813.8 ps
=================== ============= =============
Setup, SS           +5.0 ps       -181.2 ps
TNS, SS             0             -225,572.8 ps
Failing endpoints   0             1,979
Hold, FF            +8.9 ps       +8.9 ps
Setup, FF           +276.0 ps     +89.8 ps
Hold, SS            +29.0 ps      +29.0 ps
=================== ============= =============

The 1000 ps column comes from a second session that loaded the block the
same way with ``CORE_PERIOD_PS`` unset. The block was closed at 1000 ps
down to the recovery's 5 ps margin, so every path that recovery left near
the margin now misses by the whole 186.2 ps: the worst endpoints of 60 of
the 97 failing register groups lie within 5 ps of -181.2 ps.

We group the failing endpoints by register, with the lane number left
open (``u_lane_N``). The full list is ``base/cones.txt`` in the scratch
folder, with the worst path of each group under ``base/paths``. By unit:

===================== ====== ======= ========== ===============================================
Cone                  Groups Failing Worst (ps) Worst path
===================== ====== ======= ========== ===============================================
lane products         2      116     -181.2     ``rr_low[0]`` to ``product_re[30]``, lane 1
lane partial products 8      389     -181.2     ``alpha_re[5]`` to ``rr_low[17]``, lane 2
u_basis               38     563     -181.1     ``bb_low_2[3]`` to ``w_re_3[12]``
u_solve.u_fma         17     396     -181.0     ``s4_normalized[70]`` to ``result[0]``
lane accumulators     2      128     -180.9     ``first_3`` to ``acc_re[23]``, lane 1
u_solve, other        10     58      -179.3     ``row[1]`` to ``plan_row[2]``
u_coef_out            7      185     -179.2     ``shifted_im[2]`` to ``coef_data[32]``
u_int2fp              3      58      -179.0     ``select_lane[1]`` to ``magnitude_1[43]``
u_seq                 5      40      -151.2     ``timeout_count[0]`` to ``timeout_count[22]``
lane alpha, beta      4      42      -95.9      ``alpha_index[0]`` to ``alpha_im[7]``, lane 1
ports                 1      4       -55.8      ``u_lane_2.u_lane.bus[196]`` to ``scan_out[3]``
===================== ====== ======= ========== ===============================================

The partial products are the stage-2 registers ``rr_low`` to
``ir_high``. The worst path is the product sum, a ripple of full adders
from ``rr_low[0]``, 24 logic cells of which 14 RVT and 10 LVT::

    Fanout    Cap   Slew  Delay   Time   Description
         3    2.2   49.2  103.9  388.4 v u_lane_1.u_lane.rr_low[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         1    0.6   57.9   32.9  472.6 ^ u_lane_1.u_lane._06219_/CON (FAx1_ASAP7_75t_R)
    ...
         1    1.2   66.9   33.9  845.5 ^ u_lane_1.u_lane._06231_/CON (FAx1_ASAP7_75t_L)
    ...
         2    1.9   34.4   63.7 1163.6 v u_lane_1.u_lane._06431_/Y (OR3x1_ASAP7_75t_R)
         1    0.6   17.6   52.2 1215.7 v u_lane_1.u_lane._06432_/Y (AO32x1_ASAP7_75t_R)
    ...
                          -18.3 1034.6   library setup time
    ...
                                -181.2   slack (VIOLATED)

The partial products start at the operand registers, whose outputs fan
out to the multiplier's rows through large inverters, and the slowest
cells are full-adder sum outputs under load::

    Fanout    Cap   Slew  Delay   Time   Description
         1    2.2   43.7  110.9  395.2 v u_lane_2.u_lane.alpha_re[5]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
        31   28.2  119.5   57.8  453.0 ^ u_lane_2.u_lane._06550_/Y (INVx4_ASAP7_75t_R)
        21   21.5  108.8  102.6  555.6 v rebuffer2392/Y (INVx3_ASAP7_75t_R)
    ...
         2    3.1  149.2  158.9  967.4 v u_lane_2.u_lane._07816_/SN (FAx1_ASAP7_75t_R)
    ...
         1    0.5   24.9   31.8 1209.3 ^ u_lane_2.u_lane._07937_/Y (XOR2x1_ASAP7_75t_R)
    ...
                                -181.2   slack (VIOLATED)

The worst paths of the basis generator, the FMA and the output queue look
alike: a launch at about 280 ps of clock latency, 99 to 117 ps of
clock-to-output in an RVT scan flop, and 16 to 24 logic cells, most of
them RVT (15 of 16 on ``u_solve.u_fma.result``, 17 of 20 on
``u_coef_out.coef_data``). The port path misses because the port budgets
stay in ps (``scan_out`` at 450 ps of 813.8), and the worst path of
``u_seq.timeout_count`` holds 19 RVT cells and nothing else.

Vt what-ifs
-----------

Each step is applied on the one before, and the branch starts again from
the base. A logic swap takes every logic cell on the worst path of each
failing setup endpoint at SS, never a flop, latch, clock gate or cell on a
clock net, to its twin with the same footprint and pins (width, height,
site and every pin shape, checked once for each pair of masters as the
recovery stage does). Because a faster path lets another path to the same
endpoint become worst, the swaps ran in rounds until no failing path held
a cell of the flavour being swapped: 15 rounds for LVT and 15 for SLVT in
the main order. Two or three rounds were not enough: after three, LVT read
-179.2 ps with 1,145 endpoints failing, against -139.9 ps and 989 at the
end. In the SLVT step an RVT cell found on a path that had
become worst went to LVT first (1,406 cells), so a cell only took SLVT
where LVT did not suffice. The flop steps swap the 1,074 flops of
``acc_re``, ``acc_im``, ``product_re``, ``product_im`` and ``rr_low`` to
``ir_high`` in the three lanes, all ``SDFHx1`` or ``SDFHx2``, to the
same scan flop in LVT and then in SLVT.

======================= ======== ========== ======= ======= ======= ======= ================== =======
Step                    WNS (ps) TNS (ps)   Failing Hold FF Swapped Off     RVT / LVT / SLVT   SS leak
                                                    (ps)            release (%)                (uW)
======================= ======== ========== ======= ======= ======= ======= ================== =======
base                    -181.2   -225,572.8 1,979   +8.9    0       0       93.9 / 6.1 / 0.0   147.8
logic to LVT            -139.9   -58,211.3  989     +8.9    10,652  10,652  71.6 / 28.4 / 0.0  276.8
then logic to SLVT      0.0      0.0        0       +8.9    7,969   14,564  68.6 / 17.6 / 13.8 823.9
then lane flops to LVT  +0.2     0.0        0       +8.9    1,074   15,638  66.4 / 19.9 / 13.8 847.1
then lane flops to SLVT +0.2     0.0        0       +7.8    1,074   15,638  66.4 / 17.6 / 16.0 993.6
branch, flops to LVT    -181.1   -217,363.6 1,958   +8.9    1,074   1,074   91.6 / 8.4 / 0.0   171.1
branch, flops to SLVT   -181.1   -212,575.2 1,934   +7.8    1,074   1,074   91.6 / 6.1 / 2.2   317.6
branch, logic to LVT    -133.5   -52,792.7  931     +7.8    10,485  11,559  69.7 / 28.1 / 2.2  444.4
branch, logic to SLVT   0.0      0.0        0       +7.8    7,359   15,239  67.0 / 18.0 / 15.0 953.5
======================= ======== ========== ======= ======= ======= ======= ================== =======

The mix and leakage are the project's Vt count (``scripts/check_vt.py``)
on a netlist that the session wrote after each step, over all 47,772
standard cells, with each cell's state-independent leakage from the SS
Liberty. No hold endpoint failed at FF in any step. The base's worst hold
path is the port path ``cap_data[30]`` to ``u_capture.sample[30]``. With
SLVT lane flops it becomes ``u_lane_2.u_lane.ir_high[20]`` to
``product_im[28]`` at +7.8 ps.

LVT alone took the TNS down by three quarters but the worst slack only to
-139.9 ps, with 989 endpoints still failing in 68 groups. The worst of them
are the partial products (``beta_re[9]`` to ``rr_high[17]``, -139.9 ps),
the basis terms (``u_3[10]`` to ``ag_high_4[22]``, -133.5 ps), the FMA's
aligned sum (``s2_subtract`` to ``s3_magnitude[70]``, -128.9 ps) and the
accumulators (``first_3`` to ``acc_im[47]``, -124.7 ps). SLVT on what
still failed closed every endpoint at 0.0 ps. That needed 6,572 SLVT
cells (13.8%), inside the specification's caps, but the standard cells
then leak 823.9 uW at SS, 5.6 times release 1.1's 147.8 uW and more than
the RAMs' 773 uW. The first LVT round read -182.2 ps, 1.0 ps worse than
the base; later rounds reached the paths that had become worst, and the
cause of that ps was not traced.

Faster flops
------------

The lane flops alone moved the worst slack by 0.1 ps and took 21 (LVT)
or 45 (SLVT) endpoints off the failing list. Only the product registers
gain much, because both ends of the product sum are swapped flops: the
worst ``product_re`` endpoint went from -181.2 to -142.7 ps with LVT and to
-118.5 ps with SLVT (38.5 and 62.7 ps), and ``product_im`` by 33.9 and
52.3 ps. The partial products start at ``alpha_*`` and ``beta_*`` and the
accumulators at ``first_3``, none of them in the set, so they gained only
the capture flop's setup, 3 to 12 ps. The worst paths of the basis, FMA,
solve and output cones neither start nor end at a lane flop and did not
move.

Swapped first, the flops saved the logic steps 468 SLVT cells (6,104
against 6,572) but added 1,074 SLVT flops, and the closed branch leaks
953.5 uW against 823.9 uW. An SLVT flop leaks about 162 nW at SS, an
SLVT logic cell here about 96 nW and an LVT one 15 nW. After the logic
swaps, the flops bought 0.2 ps and 169.7 uW.

What the closure should use first
---------------------------------

On this netlist, synthesized for 1.0 GHz, Vt alone closes 813.8 ps with
no margin, and the order is clear from the cost. LVT on the failing cones
comes first: it is cheap (129 uW for 10,652 cells) and removes three
quarters of the TNS. SLVT then closes what LVT leaves, path by path, at a
cost of 547 uW. Faster flops come last and only on the product registers,
LVT before SLVT: elsewhere they buy a few ps at the highest leakage per
cell. The partial-product and accumulator paths begin at flops outside
the set, so a flop swap there would have to take ``alpha_*``, ``beta_*``
and ``first_3`` as well. The excerpts above show the other means that no
Vt swap reaches: operand fan-outs of 21 to 31 behind RVT inverters and
full-adder outputs of 100 to 160 ps under load, which sizing and
buffering serve.

The grade's own netlist is synthesized at 813.8 ps, and the grade's first
placement read +4.6 ps of worst setup with ideal clocks, with RVT and LVT
logic and RVT flops. The grade should therefore close first by
timing-driven synthesis, sizing and repair in RVT and LVT, then SLVT path
by path on the routed block's remaining paths, and faster flops last.
The 6,572 SLVT cells and 824 uW above are what Vt alone costs on a
netlist built for 1.0 GHz, not an estimate for the grade.

Not checked
-----------

The swaps aim at zero slack, not at the recovery's 5 ps margin, and rest
on the flow's extraction, not sign-off's. They keep the drive strength:
no cell was resized, buffered or moved, and the router's rule check was
not run, since a twin keeps the footprint and pin shapes. Shift mode was
not timed, and setup at FF and hold at SS only at the base, in the
second session. Leakage is
the Liberty sum of the Vt count, not ``report_power``. The clock tree and
the clock gates stay RVT throughout. The checks on the lane flops' masters,
on a twin's footprint and on the return to the base figures (which also
shows that a swap keeps the nets' parasitics) passed in the run of record
but were not seen to fail on a bad input.
