Closure of the 1228.8 MHz grade
===============================

The grade is release 1.1's RTL laid out afresh at a core period of
813.8 ps (``make grade-final``, build folder ``build/grade_1229mhz``).
We took the closure means in the order of the specification (section
Threshold voltages in the grade) and judged each one at placement and
global route before going on. Sizing and buffering with RVT and LVT cells
met the period at global route, so SLVT in the repairs and faster lane
flops were not taken. The run of record is the third full run, at the
commit that adds this record.

Synthesis at 813.8 ps
---------------------

Synthesis reads the grade's period through ``CORE_PERIOD_PS`` and maps as
for release 1.0: RVT and LVT logic, RVT flops. A trial with SLVT logic as
well gave 8,569 SLVT cells (19.4%) for 10 ps on the worst path by the
synthesis timer, so SLVT was left out of synthesis::

    synthesis        cells    worst (fan-out wires)   layout estimate, worst register path
    RVT, LVT         46,353   -172.1 ps               -1.5 ps (u_basis v_3 to cg_high_4)
    RVT, LVT, SLVT   44,215   -162.5 ps               +8.7 ps

The synthesis timer's worst paths run from ``u_basis.v_3`` into the
wide basis products, and from ``coef_ready`` into ``coef_data``. At
1000 ps the same timer read -116.6 ps for release 1.0, which closed, so
we took the layout estimate as the better guide and went on.

Placement and repair
--------------------

The die-edge pins are placed as in release 1.0's floorplan
(``LAYOUT_PIN_DEF``). Without that, the pin placer put 25 of the 40
die-edge pins on other tracks for the grade's netlist, and the hand-off
LEF differed from release 1.1's (first RVT and LVT run, below).

Run of record, worst setup at SS in func and hold at FF (flow estimates;
placement with ideal clocks)::

    stage                          setup     TNS       hold      worst setup path
    placement                      -0.7      -0.7      +31.3     lane 1 beta_im[2] to ii_low[19]
    clock tree, before repair      -135.6    -578.6    -24.1
    clock tree, after repair       +19.9     0         +8.1      basis g_3[6] to gg_low_4[20]
    global route, before repair    +13.9     0         -6.7
    global route, after repair     +13.9     0         +13.9     basis u_5[3] to ah_low_6[17]
    detailed route, extracted      +18.8     0         +8.8      basis v_3[10] to wc_im_high_4[18]
    after recovery, final          +5.0      0         +8.8      lane 1 beta_im[10] to ii_high[13]

The worst path at placement is a lane's partial product, the 16 x 8
multiplier from ``beta_im`` into ``ii_low``: 94.9 ps of RVT scan flop
clock-to-output, a select of fan-out 22, an AO222 of 84.5 ps and a chain
of full adders and carry logic, 742.2 ps of arrival against 741.5 ps
required. The clock tree stage's repair took the one failing endpoint and
the port paths (the -135.6 ps before repair is ``coef_ready`` into the
coefficient queue, whose budget fell from 520 to 334 ps) to +19.9 ps.
Global route kept +13.9 ps, and the detailed route read +18.8 ps on the
extraction. Hold repair left 1,754 hold buffers in the final block
(``make grade-layout-reports``), against release 1.0's 1,568: 8 on scan
links, 409 on flop data, 185 on RAM inputs and 1,152 in other logic. Design area 12,208 um2 at placement and 12,461 um2 final,
41% of the core rectangle.

.. image:: ../doc/layout_routed_1229mhz.png
   :width: 400

The grade's routed block after recovery (``make grade-picture-routed``):
the floorplan, macros and pins of release 1.0, with the cells placed
afresh.

Means judged and not taken
--------------------------

SLVT in the repairs (``LAYOUT_REPAIR_SLVT=1``, with the placer's pins) was
run to global route and on to the detailed route. It placed 2,954 SLVT
cells and read no better setup at global route::

    repairs              placement   clock tree   global route        detailed route     closed mix (R/L/SL)   SS leakage
    RVT, LVT             -7.4        +19.1        +13.5 / hold +12.4  +14.7 / hold +2.7  66.7 / 33.3 / 0      311.0 uW
    RVT, LVT, SLVT       +4.6        +7.3         +12.3 / hold +11.0  +16.0 / hold +9.3  70.4 / 23.7 / 5.9    466.8 uW

Both rows are runs with the placer's own die-edge pins. The SLVT run
bought nothing at global route and 156 uW of leakage, so the grade keeps
the release's repair cells. Faster flops on the lane accumulators and
product registers were not tried in the flow: the scratch timing of
release 1.1 (record grade_scratch_timing) found they move the worst
path by 0.1 ps there, and the grade met its period without them.

Leakage recovery
----------------

The grade's own stage (``flow/grade_recover.tcl``) swaps toward RVT
first, then takes each SLVT cell that RVT could not take to LVT, with the
release stage's 5 ps setup and 2 ps hold margins, its proof that no cell
moved and the router's rule check. Vt mix and SS leakage of the standard
cells (``make grade-vt-passes``, ``scripts/check_vt.py``)::

    netlist                     cells    RVT      LVT      SLVT    SS leakage
    synthesized                 46,347   69.4%    30.6%    0%      261.0 uW
    closed, before recovery     50,251   65.6%    34.4%    0%      316.5 uW
    after the pass to RVT       50,251   86.3%    13.7%    0%      203.3 uW
    after SLVT to LVT (final)   50,251   86.3%    13.7%    0%      203.3 uW
    release 1.1, final          47,772   93.9%    6.1%     0%      147.8 uW

The pass to RVT swapped 10,481 cells, took back 80 on paths that fell to
3.4 ps, and kept 10,401. The second pass had no SLVT cell to work on.

We ran the stage on the SLVT run's routed block as well, outside the
flow (``LAYOUT_RESULTS`` pointed at a scratch copy), to see the second
pass at work::

    netlist                     cells    RVT      LVT      SLVT    SS leakage
    closed, before recovery     50,143   70.4%    23.7%    5.9%    466.8 uW
    after the pass to RVT       50,143   87.5%    8.9%     3.6%    317.7 uW
    after SLVT to LVT           50,143   87.5%    9.6%     2.9%    295.1 uW

The pass to RVT kept 8,570 swaps and the second pass 362 of 1,798 SLVT
cells, after 9 were taken back, with setup +5.0 ps and hold +9.3 ps at the
end. A first version of the stage stopped there: the whole-design check
read 4.8 ps on a path with none of the second pass's swaps on it, so it
found nothing to take back. The stage now takes back the swaps of side
loads on a failing path's nets as well and, where there are none, the
pass's swaps in the fan-in of the failing endpoint. That run is the one
in the table.

What failed or was not checked
------------------------------

- The first RVT and LVT run with the placer's pins went through sign-off
  with every check but ``record`` passing (setup +5.2 ps, hold +1.3 ps),
  and was dropped for its pins.
- The recovery's second pass has changed cells only on the SLVT trial
  block, outside the flow; on the grade it had nothing to do.
- One placement draw, as for the releases.
