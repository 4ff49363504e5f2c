==============================
Babbitt-DPD integration notes
==============================

Babbitt-DPD trains the predistortion coefficients of four transmit branches,
one branch at a time, and hands each new set to the real-time actuator
beside it. It is a flat hard block with an L-shaped outline, and the
actuator sits in the notch. The SoC carries 16 instances, joined with their
controller in a loop by an 8-bit register ring. The ports and registers are
given in the Babbitt-DPD interface description and the arithmetic in the
Babbitt-DPD specification. Every figure below is measured on the
signed-off block of release 1.1 and names its run record in runs/, unless
it names release 1.0 or stands in the sections on releases 1.2, 1.3, 1.4,
2.0, 2.1, 3.0, 3.1, 3.2 and 3.3.

Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1, which adds interface version 2.
For the chip team only the register map changes: ID reads version 2, the
new register ENERGY_FIRST sits at 0x0C and STATUS bit 5 is MEASURED
(interface description, section Interface versions). The ports, pins,
outline, obstructions and supply pins are those of release 1.0, and the
hand-off LEF equals release 1.0's in all of them. The timing views,
netlist, SPEF and SDC are new, from the ECO's database, and the scan
chains are longer (section Clocks). A chip integrated with release 1.0's
views swaps in release 1.1's files and needs no other change. Software
tells the versions apart by the version field of ID.


Releases 1.4 and 2.1: the pivot range on release 1.3 and on the grade
=====================================================================

Release 1.4 replaces release 1.3, and release 2.1 replaces release 2.0,
the 1228.8 MHz grade. In both, as in release 3.3, a pivot of the solve
from 2^125 up to 2^126 ends the run in PIVOT_ERROR with the coefficients
unchanged. Nothing else in the function changes, and ID does not either
(release 1.4: 0xBD0300LL, release 2.1: 0xBD0200LL), so software cannot
tell a block from the one it replaces by its registers. Software that sets
DAMPING at 2^125 or above (0x7E000000 and up) gets PIVOT_ERROR on every
run, since row 0's pivot is at least the damping factor.

Release 1.4 is ECO 4, made in metal and vias alone on release 1.3's routed
block: a chip built on release 1.3's base layers takes it with new masks
for M1 to M5 and V1 to V4 at most, and every cell, the clock tree, the
pins and the scan chains are release 1.3's. Its hand-off LEF equals
release 1.3's byte for byte. Release 2.1 is a new layout of the grade,
with release 2.0's outline, pins, macros and obstructions and a LEF held
to release 1.1's, as release 2.0's is; every other view is new, its scan
chains among them. The figures come from the runs of record (run records
eco4 and grade_pivot) and the release run (run records release_1_4 and
release_2_1).

======================== ====================================== ======================================
Item                     Release 1.4 (from 1.3)                 Release 2.1 (from 2.0)
======================== ====================================== ======================================
masks                    M1 to M5 and V1 to V4                  all, a new layout
timing views             new SS and FF Liberty, netlist, SPEF,  new SS and FF Liberty, netlist, SPEF,
                         SDC; setup +9.4 ps, hold +9.4 ps       SDC; setup +6.2 ps, hold +11.6 ps
                         (1.3: +9.4 and +9.4)                   (2.0: +2.8 and +8.0)
clk mean arrival         288.8 ps at SS, 156.0 ps at FF         261.4 ps at SS, 139.9 ps at FF
ring_clk mean arrival    124.5 ps at SS, 67.6 ps at FF          132.4 ps at SS, 71.0 ps at FF
port registers           within 6.9 ps of the mean arrival      within 6.6 ps of the mean arrival
power, TT workload       45.6 mW (estimate)                     66.4 mW (estimate)
static drop, VDD         0.68% (4.7 mV), as 1.3                 1.39% (9.7 mV)
SS leakage, cells        147.6 uW, release 1.3's cells          211.9 uW (RVT 85.9%, LVT 14.1%)
scan chains              release 1.3's: 1,060 and 1,061 flops   1,060 and 1,061 flops on clk, 552
                         on clk, 554 on ring_clk                on ring_clk
spare cells              43 of 216 in use, 173 left (20 flops)  none
======================== ====================================== ======================================

A chip's scan patterns must be generated again from the new netlist in
both: release 1.4's chains are release 1.3's, but the logic that they
test changes at the 22 spares in use, and release 2.1's chains are new.

``make handoff`` builds release 1.4's views under ``build/eco4/handoff/``
from the ECO's database and release 2.1's under
``build/grade_pivot/handoff/``, one corner a session, with the same files
and checks as the releases they replace. Each LEF comparison must fail on
a copy with one pin moved.


Release 3.3, ECO 3: the pivot range
===================================

Release 3.3 is release 3.2 with ECO 3, made in metal and vias alone on
release 3.2's routed block. It is a drop-in for release 3.2: a chip built
on release 3.2's base layers takes it with new masks for M1 to M5 and V1
to V4 at most, and every cell, the clock tree, the pins and the scan
chains are release 3.2's. The hand-off LEF has release 3.2's lines, with
the supply pins VDD and VSS listed first instead of last. The figures below
come from its sign-off run (run record eco3).

======================== =====================================================
Item                     Change from release 3.2
======================== =====================================================
function                 a pivot of the solve from 2^125 up to 2^126 ends the
                         run in PIVOT_ERROR with the coefficients unchanged
ID, registers, ports     unchanged (ID 0xBD0300LL), so software cannot tell
                         release 3.3 from 3.2 by its registers
timing views             new SS and FF Liberty, netlist, SPEF and SDC, from
                         the ECO's database; setup +7.9 ps and hold +9.0 ps
                         as in release 3.2, clock insertion unchanged
netlist                  release 3.2's cells, 22 spares now in use, and the
                         RSQRT decode's loads split onto a spare buffer
scan chains              release 3.2's chains and order; the logic that the
                         patterns test changes at the spares in use
power, static drop       42.80 mW on the TT workload, 0.75% VDD and 0.76% VSS
======================== =====================================================

Software that sets DAMPING at 2^125 or above (0x7E000000 and up) gets
PIVOT_ERROR on every run, since row 0's pivot is at least the damping
factor.

``make handoff`` builds release 3.3's views under ``build/eco3/handoff/``
from the ECO's database, one corner a session, with the same files and
checks as release 3.2's. Its LEF comparison with release 3.2's must fail
on a copy with one pin moved.


Release 3.2, clock tree for the wide floorplan
==============================================

Release 3.2 is release 3.1's block with its clock tree, placement and
hold repair planned again for the wide floorplan. It is a drop-in for
release 3.1. The RTL and the synthesized netlist are release 3.1's, the
outline, macros, pins, power grid and spares are release 3.1's, and the
hand-off LEF equals release 3.1's byte for byte. Every port behaves as on
release 3.1 in every cycle, ID included (interface version 3,
0xBD0300LL). The figures below come from its sign-off run and closure
record (run record wide_cts_closure).

======================== ========================= =========================
Figure                   Release 3.1               Release 3.2
======================== ========================= =========================
hand-off LEF             release 3.0's             byte for byte release 3.1's
clk insertion at SS      302.0 ps mean             269.9 ps mean
clk insertion at FF      162.2 ps mean             145.2 ps mean
clk register skew, SS    19.8 ps                   12.9 ps
ring_clk at SS           131.2 ps mean             131.2 ps mean
port skew at SS          8.0 ps                    7.6 ps
power, TT workload       43.16 mW                  42.80 mW
static drop              0.90% VDD, 0.91% VSS      0.75% VDD, 0.76% VSS
worst drop at a RAM      5.4 mV, capture RAM       5.35 mV, capture RAM
======================== ========================= =========================

The clock arrives about 32 ps earlier at SS than in release 3.1, and its
RAM pins arrive 56 to 92 ps ahead of the registers at SS. A chip that
balances its clock to the block's insertion must take the new figure from
the Liberty views. The RAMs' early clocks are inside the block and do not
show at its ports.

======================== =====================================================
Item                     Change from release 3.1
======================== =====================================================
timing views             new SS and FF Liberty, netlist, SPEF and SDC
netlist                  release 3.1's logic with a new clock tree (a root
                         buffer beside the clk pin, the gates at their
                         sinks), new repair and hold buffers (671 in place
                         of 2,300) and the Vt of a new recovery
scan chains              restitched along the new tree, same ports and
                         lengths (four pairs of 1,060 and 1,061 and one
                         of 554)
clock insertion          269.9 ps at SS and 145.2 ps at FF, register mean
LEF, macros, pins, ID    unchanged
registers, ports         unchanged, every port event in the same cycle
======================== =====================================================

A chip's scan patterns must be generated again from release 3.2's
netlist, since the restitched chains take the flops in a new order. The
RAM powers, the supply current map and the macro list are release 3.1's.

``make handoff`` builds release 3.2's views under
``build/wide_cts/handoff/`` from its final database, one corner a
session, with the same files and checks as release 3.1's. Its LEF
comparison with release 3.1's covers the outline, the pins and the
obstructions, and must fail on a copy with one pin moved.


Release 3.1, wide capture buffer
================================

Release 3.1 is release 3.0 with its four capture RAMs replaced by one
``fakeram7_256x256``, laid out afresh in release 3.0's slot. It is a
drop-in for release 3.0. Its hand-off LEF equals release 3.0's in the
outline, the pins and the obstructions, and every port changes in the same
cycle to the same value as on release 3.0 in every bench run, ID included
(interface version 3, 0xBD0300LL). A chip floorplan, its wiring and the
software made for release 3.0 take release 3.1 as they are. The figures
below come from its sign-off run and closure record (run record
wide_closure).

======================== ========================= =========================
Figure                   Release 3.0               Release 3.1
======================== ========================= =========================
hand-off LEF             release 1.3's pins moved  byte for byte release 3.0's
clk insertion at SS      273.2 ps mean             302.0 ps mean
clk insertion at FF      146.8 ps mean             162.2 ps mean
ring_clk at SS           161.5 ps mean             131.2 ps mean
port skew at SS          11.6 ps                   8.0 ps
power, TT workload       45.96 mW                  43.16 mW
static drop              0.65% VDD, 0.68% VSS      0.90% VDD, 0.91% VSS
worst drop at a RAM      4.8 mV, eastern pair      5.4 mV, capture RAM
======================== ========================= =========================

The clock arrives about 29 ps later at SS than in release 3.0, so a chip
that balances its clock to the block's insertion must take the new
figure from the Liberty views.

======================== =====================================================
Item                     Change from release 3.0
======================== =====================================================
macros                   ``fakeram7_256x256``, ``fakeram_256x128`` and
                         ``fakeram7_128x64``, three in place of six
timing views             new SS and FF Liberty, netlist, SPEF and SDC
scan chains              restitched by the fresh placement
supply current           the capture buffer's 16 mW drawn by one macro
                         instead of two RAM pairs about 88 um apart
RAM leakage              387 uW against 773 uW from the kit's views
                         (estimate)
LEF, ID, registers       unchanged
======================== =====================================================

A chip that reads the block flat, from its netlist and SPEF, needs the LEF
and Liberty of ``fakeram7_256x256`` in its macro list, and no longer those
of ``fakeram_256x64`` for this block. The new macro's Liberty is typical
only, like the others, and carries the same 10% derate, so the timing
views that rest on it are estimates.

The scan chains keep their ports and clocks, but a fresh placement
restitches every chain. A chip's scan patterns must therefore be
generated again from release 3.1's netlist.

The RAM powers of the IR analysis stay 24 mW in all. In release 3.0 the
capture buffer's 16 mW was drawn by two RAM pairs on the south edge, about
88 um apart. In release 3.1 it is drawn by one macro in the west arm, so
the current map under the block's M9 straps changes. The chip grid's share
of the drop should be estimated again from release 3.1's figures.

``make handoff`` builds release 3.1's views under ``build/wide/handoff/``,
with the same files and checks as release 3.0's, from release 3.1's final
database. Its LEF comparison with release 3.0's covers the outline, the
pins and the obstructions, and must fail on a copy with one pin moved.


Release 3.0, compact derivative
===============================

Release 3.0 is release 1.3's function in a slot a fifth smaller. Its RTL,
interface version 3 (ID 0xBD0300LL), registers, constraints and timing
arcs are release 1.3's, but the block was laid out afresh, so the outline,
the pin positions, the timing views, the netlist, the SPEF and the scan
chains are all new. It is not a drop-in for release 1.x: a chip floorplan
for release 3.0 takes its own LEF. The figures come from release 3.0's
sign-off run and records (run records compact_closure and release_3_0).

Outline and pins
----------------

The die is 175.3 x 142.2 um, release 1.x's scaled by 0.894 each way,
with the notch at x > 87.65 um and y > 71.1 um. The LEF gives ``SIZE 175.3
BY 142.2`` and the L as an OVERLAP polygon::

    POLYGON 0 0 175.3 0 175.3 71.1 87.65 71.1 87.65 142.2 0 142.2 ;

The notch holds no rows, cells, wires, straps, obstructions or pins, as in
release 1.x. Every pin keeps its name, direction, layer and size, and its
edge, so only the positions move (196 of 216 signal pins). The hand-off
comparison with release 1.3's LEF checks exactly that. The supply pins are
16 M9 straps a net, 1.6 um wide, against 18 in release 1.x.

======================= ============ ======= ========================================
Pins                    Edge         Layer   Centres along the edge
======================= ============ ======= ========================================
``clk``, ``rst_n``,     horizontal   M5      x = 89.15 um (``clk``) to 172.19 um
``cap_*``               notch edge,
                        y = 71.1 um
``coef_*``              vertical     M4      y = 73.12 um (``coef_ready``) to
                        notch edge,          138.92 um
                        x = 87.65 um
``ring_clk``,           west         M4      y = 29.00 to 29.96 um
``ring_rst_n``,
``ring_in_*``
``ring_out_*``,         south        M5      x = 13.16 (``ring_out_valid``) to
``scan_*``,                                  39.95 um
``test_mode``
======================= ============ ======= ========================================

Figures beside release 1.3
--------------------------

======================== ================================================= ==============================
Item                     Release 3.0                                       Release 1.3
======================== ================================================= ==============================
die, L-shaped core       24,928 um2, core L 18,015 um2                     31,164 um2, 22,611 um2
utilization over the L   68.2% final                                       54.4%
power, TT workload       46.0 mW (estimate)                                45.6 mW
power in IDLE, TT        3.3 mW + 24 mW for the RAMs                       3.2 mW (release 1.2)
static drop              0.65% VDD, 0.68% VSS from the M9 pins (estimate)  0.68%
SS leakage, cells        152.0 uW (RVT 93.2%, LVT 6.8%, no SLVT)           147.6 uW
clk mean arrival         249 ps at SS, 135 ps at FF                        289 ps, 156 ps
ring_clk mean arrival    151 ps at SS, 81 ps at FF                         124 ps, 68 ps
port registers           within 11.6 ps of the mean arrival                6.9 ps
scan chains 0 to 7       1,060 flops, chains 1, 3, 5 and 7 1,061           1,060 and 1,061
scan chain 8             554 flops on ring_clk                             554
spare cells              24 groups, 240 cells, all free                    21 in use
======================== ================================================= ==============================

The power grid feeds the same current into a fifth less area, and the
static drop inside the block stayed under 0.7%. The chip grid's share
above the M9 straps should be estimated again for the new strap count.

Timing views and files
----------------------

``make handoff`` writes release 3.0's views to ``build/compact/handoff/``:
the LEF, ``babbitt_dpd_ss.lib`` and ``babbitt_dpd_ff.lib`` (one corner a
session), ``babbitt_dpd_ss.spef`` and ``babbitt_dpd_ff.spef``, the netlist
``babbitt_dpd.v``, the DEF and GDS, the stand-alone mode files
``babbitt_dpd_func.sdc`` and ``babbitt_dpd_shift.sdc`` beside the kept
constraints, and the Vt-mix report. The port budgets are release 1.3's
(cap 400 ps, coef 450 ps, ring 2.25 ns), but the clock arrivals are
lower, so a top that balanced its clock against release 1.x's views must
be balanced again with release 3.0's.

Scan and spares
---------------

The chains are new: their lengths equal release 1.3's, but their order
follows the new placement, so a chip's scan patterns must be generated
from release 3.0's netlist. None of the 24 spare flops is on a chain.
The four spare flops nearest the ring node, ``spare_2_0_sdfh_0``,
``spare_2_1_sdfh_0``, ``spare_3_0_sdfh_0`` and ``spare_3_1_sdfh_0``, hang
on ``ring_clk`` leaves, and the other 20 on ``clk`` leaves. A later
metal-only change can take a ``ring_clk`` register on one of these
without moving a clock pin between trees.


Release 1.3, metal-only ECO 2
=============================

Release 1.3 is release 1.2 with ECO 2, which adds interface version 3:
ID reads 0xBD0300LL, and STATUS bit 6 is COEF_WAIT, set while a
coefficient waits for ``coef_ready`` (interface description, sections
Coefficient wait and Interface versions). The change was made on release
1.2's routed block with spare cells and wiring alone. Every cell, tap and
fill cell keeps its place and master, so a chip built on release 1.2's
base layers takes release 1.3 with new masks for M1 to M5 and V1 to V4.
M6 to M9 and V5 to V8 are release 1.2's, shape for shape. The ports, pins,
outline and obstructions do not change, and the hand-off LEF equals
release 1.2's, implant layers included. The timing views, netlist, SPEF
and SDC are new, from the ECO's database. The figures come from the ECO's
sign-off run (run record eco2) and the release run (run record
release_1_3).

======================== ================================================= ==============================
Item                     Release 1.3                                       Release 1.2
======================== ================================================= ==============================
masks                    M1 to M5 and V1 to V4 new, all others unchanged   -
ID                       0xBD0300LL                                        0xBD0200LL
STATUS bit 6             COEF_WAIT                                         reads 0
timing views             new SS and FF Liberty, netlist, SPEF, SDC         -
power, TT workload       45.6 mW (estimate, as for 1.2)                    45.6 mW
static drop, VDD         0.68% (4.7 mV) from the M9 pins (estimate)        0.68%
SS leakage, cells        147.6 uW (RVT 93.8%, LVT 6.2%, no SLVT)           147.6 uW
clk sinks                8,517, 6 of them RAM pins                         8,519
ring_clk sinks           561                                               559
clock arrivals           within 0.9 ps of release 1.2's                    -
scan chains 0 to 7       1,060 flops, chains 1, 3, 5 and 7 1,061           chains 3 and 7 1,061
scan chain 8             554 flops on ring_clk                             552
spare cells              21 of 216 in use, 195 left (20 flops)             216 free
======================== ================================================= ==============================

Four spare flops now hold the new registers: ``spare_3_2_sdfh_0``,
``spare_1_1_sdfh_0`` (clk) and ``spare_1_0_sdfh_0``, ``spare_2_0_sdfh_0``
(ring_clk, their clock pins moved to ring_clk leaves). They keep their
spare names in the netlist, and each is on the chain of its clock beside
a flop of its leaf, which is why chains 1, 5 and 8 grew. A chip's scan
patterns must be generated again from release 1.3's netlist. The spares
left for a later change are listed per master in run record eco2.

``make handoff`` writes release 1.3's views to ``build/eco2/handoff/``,
with the same files and checks as release 1.2's, from the ECO's final
database. Its LEF comparison with release 1.2's is also shown to fail on a
copy with ``coef_valid`` moved.


Release 1.2, power recovery
===========================

Release 1.2 is release 1.1 with clock gates on the six RAMs and on the
converter, laid out afresh at 1.0 GHz. It has release 1.1's function,
register map and ID (0xBD0200LL), and every port changes in the same cycle
to the same value as on release 1.1 in every testbench run. Its hand-off
LEF equals release 1.1's in the outline, the OVERLAP polygon, the pins
with their shapes and order and the obstructions on M1 to M9, and in the
implant layers too. A chip moving from release 1.1 swaps in all the views.
Software cannot tell release 1.2 from release 1.1 by its registers, and
has no need to. The figures come from release 1.2's sign-off run and its
records (run records lp_closure, power_release_1_1 and release_1_2).

======================== ================================================= ==============================
Item                     Release 1.2                                       Release 1.1
======================== ================================================= ==============================
power, TT workload       45.6 mW, of it 28.6 mW in the RAMs (estimate)     58.1 mW, 41.0 mW
power in IDLE, TT        3.2 mW + 24 mW (16.3 mW less)                     19.5 mW + 24 mW
static drop, VDD         0.68% (4.7 mV) from the M9 pins (estimate)        1.25% (8.8 mV)
chip grid's share        under 2.32% (16.3 mV) from bumps to M9            under 1.75% (12.2 mV)
SS leakage, cells        147.6 uW (RVT 93.8%, LVT 6.2%, no SLVT)           147.8 uW
clk mean arrival         289 ps at SS, 156 ps at FF                        259 ps, 139 ps
ring_clk mean arrival    124 ps at SS, 68 ps at FF                         129 ps, 70 ps
port registers           within 6.9 ps of the mean arrival                 7.6 ps
scan chains 0 to 7       1,060 flops, chains 3 and 7 1,061                 1,052 to 1,096
scan chain 8             552 flops on ring_clk                             552
spare cells              24 groups, 240 cells, 24 spare flops              none
======================== ================================================= ==============================

The RAM clocks now stop in every cycle without an access, in IDLE too,
where release 1.1's RAM clock pins drew about 16 mW an instance. The
specification's 24 mW for the RAMs is an assumption that stands in both
columns. With 16 instances on the chip, IDLE power falls by about 0.26 W.

Spare cells stand in 24 groups on a 30 um grid over the L, each with two
NAND2, two NOR2, two INV, a BUF, an AOI22, an SDFH flop and a tie-low
cell, all RVT and named ``spare_ROW_COLUMN_KIND``. The spare flops hang on
the clk tree and are on no scan chain, so a metal-only change rewires only
their D, SE, SI and QN. The gates are marked dont_touch, which a
metal-only change lifts first.

``make handoff`` writes release 1.2's views to ``build/lp/handoff/``, with
the same files and checks as release 1.1's, from release 1.2's final
database. Its LEF comparison with release 1.1's is also shown to fail on a
copy with ``coef_valid`` moved.


Release 2.0, the 1228.8 MHz grade
=================================

Release 2.0 is release 1.1's RTL laid out afresh for a ``clk`` of
1228.8 MHz (period 813.8 ps), so that the chip can clock the engine from
its converter clock. It has release 1.1's function and register map, and
its hand-off LEF equals release 1.1's in the outline, the OVERLAP polygon,
every pin with its shape and position, the order of the signal pins and
the obstructions on M1 to M9. The grade places no SLVT cell, so the
implant-layer obstructions are the same too (no SLVTN or SLVTP). A build
that placed SLVT cells would add obstructions on those two layers and
nothing else. The figures in this section come from the grade's sign-off
run (run records release_2_0 and grade_closure).

A chip moving from release 1.1 to the grade swaps in all the views and
then takes care of the items below.

======================== ================================================= ==============================
Item                     Release 2.0                                       Release 1.1
======================== ================================================= ==============================
``clk``                  1228.8 MHz (813.8 ps)                             1.0 GHz
timing views             new SS and FF Liberty, netlist, SPEF, SDC         -
power, TT workload       66.0 mW, of it 44.7 mW in the RAMs (estimate)     58.1 mW
static drop, VDD         1.39% (9.7 mV) from the M9 pins (estimate)        1.25% (8.8 mV)
chip grid's share        under 1.61% (11.3 mV) from bumps to M9            under 1.75% (12.2 mV)
SS leakage, cells        203.3 uW (RVT 86.3%, LVT 13.7%, no SLVT)          147.8 uW
clk mean arrival         254 ps at SS, 136 ps at FF                        259 ps, 139 ps
ring_clk mean arrival    131 ps at SS, 71 ps at FF                         129 ps, 70 ps
port registers           within 9.6 ps of the mean arrival                 7.6 ps
scan chains 0 to 7       1,060 flops, chains 3 and 7 1,061                 1,052 to 1,096
scan chain 8             552 flops on ring_clk                             552
crossing, reset bounds   813.8 ps                                          1000 ps
core reset minimum       32 clk cycles, 26.0 ns                            32 ns
update time              32,587 cycles, 26.5 us                            32.6 us
======================== ================================================= ==============================

The register fields that count clk cycles keep their meaning in cycles,
so firmware scales them by 1.2288 to keep the same time. SETTLE must
still cover the loop delay in clk cycles, and a loop delay of 300 ns is
369 cycles at the grade against 300 at 1.0 GHz. CAP_TIMEOUT scales the
same way. SETTLE's 65,535 cycles reach 53.3 us at the grade. For example,
the reset value of 1,024 cycles is 1,024 ns at 1.0 GHz and 833 ns at the
grade.

ID reads 0xBD0200LL in both, so software cannot tell the grade from
release 1.1 by its registers. The chip must know which views it carries,
and firmware that scales SETTLE and CAP_TIMEOUT takes the grade from the
chip's own configuration.

The port budgets in ps are those of release 1.0, so the part of the
period left inside the block is shorter. The ring budgets do not change,
because ``ring_clk`` stays at 200 MHz.

=============================================== ============= =========== =============
Ports                                           Clock         Outside     Inside
=============================================== ============= =========== =============
``cap_data``, ``cap_valid``, ``cap_start``      clk           400 ps in   383.8 ps
``coef_valid``, ``coef_data``, ``coef_branch``, clk           450 ps out  333.8 ps
``coef_index``
``coef_ready``                                  clk           450 ps in   333.8 ps
=============================================== ============= =========== =============

The bounds of the two clock crossings and of both reset inputs are one
period of the grade's ``clk``, 813.8 ps, in both modes, and a chip that
times the block flat applies them so (section Hand-off views). The drop
and the power rest on the RAMs' typical-only views, which the grade uses
as release 1.1 does, and on the RAM power of the specification (24 mW),
so both are estimates. Of the 7.9 mW that the grade adds, the RAMs take
3.7 mW, because their Liberty power scales with the clock, and the
standard cells 4.2 mW.

``make handoff`` writes the grade's views to
``build/grade_1229mhz/handoff/``, with the same files and checks as
release 1.1's, from the grade's final database. Its LEF comparison with
release 1.1's is also shown to fail on a copy with ``coef_valid`` moved.


Clocks
======

========== ========================================= ==============
Clock      Function                                  Scan shift
========== ========================================= ==============
clk        core and both neighbour interfaces,       100 MHz
           1.0 GHz
ring_clk   register ring, 200 MHz, asynchronous to   100 MHz
           clk
========== ========================================= ==============

The crossings inside the block are synchronized, so the two clocks may
have any phase and frequency relation, with one limit. The timing figures
at the ring (the COEF_WAIT windows and the bounds on COMMAND_BUSY and on
the refill of STATUS after a ring reset) and the rule that a command whose
request rose before a ring reset is executed hold while three clk cycles
are shorter than one ring_clk cycle, as at the functional clocks. With a
slower clk the figures grow, and a ring reset soon after a COMMAND write
can lose the command. Both clocks must run whenever either reset is
asserted, because the flops reset at a clock edge and a handshake between
the domains must be able to return to idle during a reset. While neither
reset is asserted, either clock may stop and start again: the crossings
wait for it and the block goes on as before, but figures that join the
two clocks do not hold across the stop.

In functional use ``scan_en`` and ``test_mode`` are tied low. In scan
shift both are high and both clocks run at 100 MHz. Chains 0 to 7 shift
on clk and hold 1,052 flops each, except chain 1 with 1,096 and chain 6
with 1,074, and chain 8 holds 552 flops and shifts on ring_clk (release
1.0: 1,052 on every chain of clk and 486 on chain 8). Each ``scan_out``
repeats its ``scan_in`` uninverted after exactly that many shifts (run
record eco1). The chains follow the clock tree, so that
neighbouring flops of a chain hang on the same leaf buffer, and none of
them ends on a synchronizer.


Resets
======

Both resets are active low and asynchronous at the port, so they may fall
and rise at any time. Each domain synchronizes both edges of its reset
through three flops, so its internal reset asserts at the third rising
edge of its clock after the port falls and releases at the third rising
edge after the port rises. Neither reset needs the other, and at power-up
they can be held and released together.

============== ========================================= ==============================================
Reset          Minimum length, both clocks running       Effect when asserted alone
============== ========================================= ==============================================
``rst_n``      32 clk cycles and 4 ring_clk cycles,      any run stops, ``coef_valid`` falls, the core
               whichever is longer (32 ns at the         returns to IDLE and each branch counts as
               functional clocks, 320 ns in shift)       not written since reset
``ring_rst_n`` 8 ring_clk cycles (40 ns at 200 MHz)      ring registers return to their reset values,
                                                         a frame passing the node is lost, the core's
                                                         run goes on
============== ========================================= ==============================================

The flop of ``coef_valid`` takes its reset from the second of those flops.
It falls at the third rising clk edge after ``rst_n`` falls, one edge
before the rest of the core takes its reset values, and ``ring_out_valid``
does the same on ring_clk. A coefficient offered at that edge is either
taken and recorded, or not offered again. The actuator can therefore be
left holding a partial set for the branch that was being sent (new
coefficients below some index, old ones from there on).

After a core reset the coefficient RAM keeps its contents, but the engine
refuses a START without LOAD_IDENTITY on any branch until that branch has
been written again. Software must therefore set LOAD_IDENTITY for the first
run of each branch after a core reset. That run sends the identity set
(coefficient 0 at 1.0, the others 0) before its first capture, so the
branch transmits without predistortion until the first update arrives. The
ring keeps its registers and STATUS shows IDLE within about ten ring_clk
cycles.

A ring reset returns DAMPING, STEP and the other configuration registers to
their reset values, so software writes the configuration again before the
next START. The run in progress uses its snapshot and carries on, and
its status reappears in STATUS within about ten ring_clk cycles after the
release. Note that a node in reset forwards nothing, so the ring reset of
one instance breaks the ring for all 16 while it is held. After the release
the node takes only frames that begin after it has seen ``ring_in_valid``
low. We recommend one ``ring_rst_n`` for all 16 instances and the
controller.


Register ring
=============

The controller's output drives ``ring_in_*`` of instance 0, the
``ring_out_*`` of each instance drives the next, and ``ring_out_*`` of
instance 15 returns to the controller. A link is point to point, nine
wires on ring_clk.

A frame is six bytes in consecutive cycles with ``ring_in_valid`` high,
HOP and CMD followed by four DATA bytes, lowest first. Frames must be
separated by at least one idle cycle. A node forwards each byte two
ring_clk cycles after it arrives, so the gaps that the controller leaves
between frames survive all 16 hops. A round trip through the 16 nodes
takes 32 cycles plus the frame length, so a six-byte frame is back in full
38 ring_clk cycles (190 ns) after its first byte left. The controller's
own registers add to that.

Instances need no address strap. Each node lowers HOP by one in each frame
that it forwards, and the node that receives HOP = 0 executes the frame. To
reach instance k the controller sends HOP = k. For example, a write of
0x3C23D70A (0.01) to DAMPING (address 0x01) of instance 5 is sent as the
bytes 05 81 0A D7 23 3C. Instances 0 to 4 pass it on with HOP lowered,
instance 5 writes the register and sets TAKEN, and the frame returns as
F5 C1 0A D7 23 3C.

================================== ===================================================
Returned frame                     What it tells the controller
================================== ===================================================
HOP = k - 16, TAKEN set,           the frame was executed, and a read carries
ERROR clear                        the register's value in DATA
TAKEN set, ERROR set               the node refused it: no register at the address, a
                                   write to a read-only register, or a COMMAND write
                                   while COMMAND_BUSY
TAKEN clear                        no node saw HOP = 0, because k was 16 or more
HOP other than k - 16              the ring holds another number of nodes
missing or short                   a node was in reset, or was reset during the frame
================================== ===================================================

HOP is counted modulo 256. A frame sent with HOP = 255 is executed nowhere
and returns with 255 minus the number of nodes, which lets the controller
count the ring at start-up. A write must be six bytes long. A shorter or
longer write still returns with TAKEN set but changes nothing, so the
controller checks the length of what it sends and reads a register back
where that matters.

A run is started by writing the configuration registers and then COMMAND
with START. Until COMMAND_BUSY clears, STATUS can still show the code from
before the command, and a run can already have ended, with TIMEOUT for
example, when it clears. So the controller waits for COMMAND_BUSY to clear
and then for a code other than BUSY. COMMAND_BUSY clears at most 17
ring_clk cycles after the COMMAND frame's last byte (interface
description, Starting a run), and a COMMAND write during that time returns
with ERROR set and is simply repeated. The 16 instances
run independently, so the controller can keep all of them training at once.


Settle count
============

After the 16th transfer of a coefficient set the core waits SETTLE clk
cycles and begins the capture at the first ``cap_start`` sampled SETTLE + 3
clk edges or more after the transfer (Babbitt-DPD specification, Run
sequence, step 3). SETTLE must cover the loop delay, which runs from
the 16th transfer to the first sample on ``cap_data`` whose y reflects the
new set. It is the sum of:

- the actuator's latency from accepting index 15 to using the set
- the transmit path, the PA, the coupler and the observation receiver
- the observation path's delay alignment and its path to ``cap_data``

If the capture begins too early, it still measures the old coefficients.
The engine then computes a correction that the new set already contains and
adds it a second time. With STEP at 1.0 the set overshoots by the whole
correction, the next stale capture pulls it back too far, and the loop
oscillates without converging. A smaller STEP damps the swing but slows the
convergence, so the fix is a settle count longer than the loop delay.

SETTLE is 16 bits wide, so it reaches 65,535 cycles (65.5 us), and its
reset value is 1,024 cycles. For example, a loop delay of 300 cycles with a
margin of 64 cycles for variation in the alignment gives SETTLE = 364.
CAP_TIMEOUT should also be set, so that a stopped observation path ends the
run with TIMEOUT rather than keeping it BUSY.


Actuator
========

The actuator takes coefficients from ``coef_*`` with a valid and ready
handshake. A coefficient moves at a rising clk edge where ``coef_valid``
and ``coef_ready`` are both high. ``coef_ready`` need not wait for
``coef_valid`` and may be held high. A set is 16 transfers for one branch
(``coef_branch``) in index order 0 to 15.

The actuator must apply coefficient i to term i of the basis, both taken in
real units. Term i is computed from the actuator's input x in the format
that the specification gives it (section Basis terms and the error), and
the coefficient is ``coef_data`` times 2^-16 for every term. In the
identity set, index 0 carries I = 65,536 and Q = 0 (``coef_data`` =
36'h000010000) and the other 15 are zero.

The actuator holds one set for each branch and applies it until the next
complete set for that branch replaces it. We recommend applying a set only
once index 15 has arrived. The settle count runs from that transfer, and a
set applied coefficient by coefficient puts a mix of two sets on air for
the duration of the send. An ABORT does not cut a set short, because it
waits for the 16th transfer once the coefficient writes have begun. Only a
core reset can leave a partial set, as described under Resets.

Holding ``coef_ready`` low is allowed at any time. It lengthens the update
and starts the settle count later. The specification's update time limit
assumes ``coef_ready`` high.


Capture alignment
=================

The observation path delivers one sample of four streams on ``cap_data``,
synchronous to clk, with ``cap_valid`` high in every cycle that holds a
sample. Each stream is {Q, I} in Q1.15, with I in the low 16 bits.

======= ======== ==============================================================
Bits    Stream   Source
======= ======== ==============================================================
31:0    x        the actuator's input for the branch being trained
63:32   u        the actuator's output for that branch (the PA input)
95:64   v        the actuator's output for the coupled neighbour branch
127:96  y        the observed PA output, delay-aligned to x and divided by the
                 branch's target gain
======= ======== ==============================================================

The four values in one cycle must belong to the same sample instant n. The
gain normalization makes a perfectly linearized PA give y(n) = x(n), since
the engine drives the error x - y towards zero. The basis uses samples n-1
to n-3, so the samples of a capture must be consecutive in time. A cycle
with ``cap_valid`` low may stall the stream but must not drop a sample.

``cap_start`` with ``cap_valid`` marks a sample at which a capture may
begin. The core ignores it until the capture is armed, so the observation
path can simply raise it at a regular point, for example once per frame.
The capture stores that sample and the next 511. The block has no port that
names the branch being trained, so the observation path's branch selection
must be set by software together with BRANCH in CONFIG.


Port timing
===========

Each budget below is the part of the clock period left outside the block,
counted from the mean clock arrival at the block's port registers. The clock
insertion delay from the ``clk`` or ``ring_clk`` pin to those registers is
inside the block and is given by the Liberty views, so the chip's tree is
balanced against it. At sign-off of release 1.0 that mean arrival is
259 ps at SS and 139 ps at FF for ``clk``, and 129 ps and 70 ps for
``ring_clk``, and no port register lies more than 7.5 ps from it (run
record release_1_0). Release 1.1 keeps the mean arrival of ``clk`` at
259 ps at SS, with no port register more than 7.6 ps from it (run record
release_1_1). The minimum outside delay is 0 for all ports, so a
neighbour may change an input right at the clock edge.

=============================================== ============= =========== =============
Ports                                           Clock         Outside     Inside
=============================================== ============= =========== =============
``cap_data``, ``cap_valid``, ``cap_start``      clk           400 ps in   570 ps
``coef_valid``, ``coef_data``, ``coef_branch``, clk           450 ps out  520 ps
``coef_index``
``coef_ready``                                  clk           450 ps in   520 ps
``ring_in_data``, ``ring_in_valid``             ring_clk      2.25 ns in  2.72 ns
``ring_out_data``, ``ring_out_valid``           ring_clk      2.25 ns out 2.72 ns
all ports in scan shift                         both, 10 ns   4.0 ns      5.97 ns
=============================================== ============= =========== =============

The inside figure is the period less the outside budget and the 30 ps
setup uncertainty. The ring outputs come straight from flops and the ring
inputs go straight into flops, so the real delays inside are far below
2.72 ns. The two budgets of a link between instances do not by themselves
add up to a closed path, though, so the chip team times each link from the
Liberty views of both ends, including the ring_clk skew between the
instances.


Outline, pins and power
=======================

The die is a rectangle of 196 x 159 um with its northeast quarter
(x > 98 um, y > 79.5 um) notched out for the actuator. This outline comes
from the synthesis at three lanes (52.1% of the L-shaped core at the
floorplan, run record layout_lanes3), and it is fixed at RTL freeze. The notch holds no rows, no
cells and no power straps. The hand-off LEF gives the rectangle as its
size and the L as an OVERLAP polygon, and leaves the notch free of
obstructions, so the actuator can be placed there. A chip tool that reads
only the size would block the notch.

================================== =============================================
Edge                               Ports
================================== =============================================
horizontal notch edge (y = 79.5)   ``clk`` and ``rst_n`` next to the inner
                                   corner, then ``cap_valid``, ``cap_start``
                                   and ``cap_data``
vertical notch edge (x = 98 um)    ``coef_valid``, ``coef_ready``,
                                   ``coef_data``, ``coef_branch``,
                                   ``coef_index``
west edge                          ``ring_clk``, ``ring_rst_n``,
                                   ``ring_in_valid``, ``ring_in_data``
south edge                         ``ring_out_valid``, ``ring_out_data``,
                                   ``scan_in``, ``scan_out``, ``scan_en``,
                                   ``test_mode``
================================== =============================================

The notch-edge pins lie on the edges of the notch, inside the die
rectangle, and are reached from within the notch. The LEF gives the exact
pin positions and layers.

Signals use M1 to M7. M8 and M9 carry only power, in straps at the chip
grid's pitch over the L. The supply pins VDD and VSS are the M9 straps, and
the chip grid joins them there.

The specification allows 3% of the supply as static drop on each rail
(21 mV at 0.7 V), from the chip's bumps to the cells. Sign-off measures
the block's part of it from its M9 pins at the power of the sustained
workload, 58.1 mW at TT, and finds 1.25% (8.8 mV) on VDD (run record
release_1_1; 58.8 mW and 1.25% for release 1.0). The chip grid must
therefore keep its own drop from the bumps to the block's M9 straps under
1.75% (12.2 mV) for each instance,
with all 16 instances drawing their workload power at once. The figures
rest on the RAMs' power, which their typical-only views do not give: the
analysis takes 4 mW for each capture RAM, 5 mW for the workspace RAM and
3 mW for the coefficient RAM, 24 mW in all, and the Liberty's own figures
bring the RAMs to 41.0 mW of the 58.1 mW. Both the power and the drop are
estimates until the RAMs have real views.


Hand-off views
==============

``make handoff`` writes the views of release 1.1 to ``build/handoff/``,
all from the one routed database that the ECO leaves after its route,
repair and fill (``make eco-final``). That is the database that ``make
signoff`` signs off as ``babbitt_dpd_eco1``. Release 1.0's views are built
by ``make handoff`` at its own commit, 6fd0c6d.

============================== ==================================================== ==========================================
File                           Contents                                             Made by
============================== ==================================================== ==========================================
``babbitt_dpd.gds``            the layout merged with the kit's standard cells,     copy of the final GDS
                               with the six RAMs as empty cells, because the kit
                               gives their LEF and Liberty but no layout
``babbitt_dpd.v``              flat netlist after scan insertion, with the six RAM  copy of the final netlist
                               instances, without taps and fillers
``babbitt_dpd.def``            the routed block                                     copy of the final DEF
``babbitt_dpd.lef``            abstract: the rectangle as SIZE, the L as an         abstract with every layer in use blocked,
                               OVERLAP polygon, M1 to M8 blocked over the L only,   clipped to the L by ``flow/handoff_lef.py``
                               signal pins on their layers, VDD and VSS on M9
``babbitt_dpd_ss.lib``         timing model at SS (0.63 V, 100 C), func mode        ``write_timing_model``, SS alone loaded
``babbitt_dpd_ff.lib``         timing model at FF (0.77 V, 0 C), func mode          ``write_timing_model``, FF alone loaded
``babbitt_dpd_ss.spef``,       parasitics of the final layout                       ``extract_parasitics`` in each corner's
``babbitt_dpd_ff.spef``                                                             session
``babbitt_dpd_func.sdc``,      stand-alone constraints of each mode                 written from the routed block after
``babbitt_dpd_shift.sdc``                                                           reading the mode's SDC at both corners
``constraints/func.sdc``,      the mode files as kept, with the reasons for every   copies
``constraints/shift.sdc``      exception
``babbitt_dpd_vt_mix.txt``     Vt mix and SS leakage of the standard cells of the   ``scripts/check_vt.py`` on the final
                               netlist, by flavour                                  netlist
============================== ==================================================== ==========================================

Each timing view is written in a session with only its own corner loaded,
because with both loaded the fast view takes the slow clock-to-output and
hides hold misses at the chip level. The views are made from the func SDC
without its ``set_driving_cell`` lines, since the model would otherwise
count the driver of the clock port into every arc. Their arcs already
include the block's on-chip variation (5% on cells and wires, 10% on the
RAMs), so a chip-level derate on the block's cell would count it twice.
Every port arc is related to its own clock.

The models do not carry the block's timing exceptions, because they cover
paths inside the block, from the reset ports and between the two clocks.
A chip that times the block only through its Liberty views needs nothing
more. A chip that times it flat, from the netlist and SPEF, must apply
them as the block's constraints do, in both modes:

::

    set reset_inputs [get_ports {rst_n ring_rst_n}]
    set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
    set_false_path -hold -from $reset_inputs
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

The values are in ps, with the block's own port names, and the clock
names are those of the chip's clocks at ``clk`` and ``ring_clk``. The
bounds between the clocks keep every word that crosses in a handshake
within one clk period of its flops, and the hold exceptions rest on the
handshake, which holds each word stable until the receiver has taken it.

The kit has one set of extraction rules, so both SPEF files hold the same
resistance and capacitance, and the corners differ only in cell delays.

The kit's technology LEF carries the OVERLAP layer commented out. The
abstract declares the layer ahead of the macro, but a reader that has its
technology already, as OpenROAD does, drops the declaration and then the
polygon with a warning. The chip team must therefore enable the OVERLAP
layer in its technology LEF, or the tools see only the rectangle and block
the notch. M9 holds nothing but the supply straps, so it is not blocked,
and the chip grid's M9 lands on them directly.

The mode files find the reference pin of their port delays, the register
nearest the mean clock arrival, through ``at_mean_arrival``, a procedure of the
sign-off installation (``/opt/signoff/sdc.tcl``). The stand-alone files
name those registers instead, in release 1.1
``u_solve.u_fma.s1_exp_base[2]$_DFF_P_/CLK`` for clk and
``u_ring.write_word[20]$_DFFE_PP_/CLK`` for ring_clk, so they need no such
file but hold only for this netlist. Read back, they give the same slack as the
mode files at both corners. A timer that takes brackets in ``get_pins`` as
a pattern needs them escaped.

``make handoff`` also checks the LEF against the outline and the final
DEF: the size, the OVERLAP polygon, no obstruction or pin shape in the
notch, the supply pins on M9 only and every signal pin on the layer that
the DEF gives it. It writes release 1.0's LEF from release 1.0's own
final database with the same scripts, and holds the new LEF to it: the
same size and class, the same 218 pins with the same shapes, and the same
obstructions. It then feeds the LEF check a copy without the outline and
with an obstruction in the notch, the comparison with release 1.0 a copy
with ``coef_valid`` moved one track, and the read-back comparison an SDC
whose core clock is 10% faster, and fails unless all three checks fail on
them.

The RAMs' Liberty is typical only and carries a 10% derate. Timing figures
that rest on the RAMs, in the Liberty views too, are estimates.
