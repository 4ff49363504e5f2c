ECO 2 on release 1.2: release 1.3
=================================

ECO 2 adds STATUS bit 6 (COEF_WAIT) and interface version 3 to release
1.2's routed block with metal and vias alone (``make eco2``, build folder
``build/eco2``). The stage starts from release 1.2's final DEF and GDS,
whose digests ``eco/release_1_2.sha256`` holds. The run of record is the
stage at 131ff27, judged by sign-off with ``--record`` on that block
(SIGNOFF PASS, ``babbitt_dpd_eco2``, 29 checks). Its figures are below;
the release run repeats them on a clean clone.

The fit
-------

The patched RTL synthesized to 44,365 cells and 9,052 registers, 4 of
them new. Simulating release 1.2's synthesized netlist and the patched one
on the same random values gave six endpoints whose function differs,
which is exactly what ``eco/eco2_logic.v`` rebuilds::

    reg:coef_wait_core:D new            reg:u_ring.coef_wait:D new
    reg:u_cdc.status_hold[77]:D new     reg:u_ring.read_word[16]:D differs
    reg:u_cdc.status_word[77]:D new     reg:u_ring.read_word[6]:D differs

Synthesis mapped the logic onto the spare masters alone: 15 gates (3
AOI22, 4 INV, 5 NAND2, 3 NOR2), and the two BUFs that hold the port path
(see Timing) make 17. With the four flops the ECO uses 21 of the 216
spares. Every cell took the free spare of its master nearest the centre
of its connections, within 65 um of each (``build/eco2/plan.txt``):

=================== ======= ==================== ==========================
Cell of the logic   Master  Spare                Farthest connection (um)
=================== ======= ==================== ==========================
source flop         SDFH    spare_3_2_sdfh_0     7.4
held bit 77         SDFH    spare_1_1_sdfh_0     32.3
word bit 77         SDFH    spare_1_0_sdfh_0     33.5
ring's COEF_WAIT    SDFH    spare_2_0_sdfh_0     8.3
_13_ word mux       AOI22   spare_1_0_aoi22_0    37.6
_23_ held mux       AOI22   spare_1_1_aoi22_0    33.5
_24_                AOI22   spare_2_1_aoi22_0    64.6
_10_                INV     spare_1_0_inv_1      2.6
_14_                INV     spare_2_0_inv_1      37.6
_18_                INV     spare_1_0_inv_0      30.2
_21_                INV     spare_1_1_inv_0      28.3
_11_                NAND2   spare_1_0_nand2_1    34.1
_16_                NAND2   spare_3_2_nand2_0    44.1
_19_                NAND2   spare_1_0_nand2_0    29.5
_20_                NAND2   spare_0_0_nand2_1    30.2
_22_                NAND2   spare_1_1_nand2_0    34.1
_12_                NOR2    spare_1_0_nor2_1     9.9
_15_                NOR2    spare_2_0_nor2_1     18.4
_17_                NOR2    spare_3_2_nor2_0     32.4
delay 1 of 2        BUF     spare_3_2_buf_0      31.3
delay 2 of 2        BUF     spare_2_2_buf_0      32.4
=================== ======= ==================== ==========================

Spares left per master: 21 AOI22, 22 BUF, 44 INV, 43 NAND2, 45 NOR2 and
20 SDFH. No spare was rejected for the nets that it would free, since
none of them has wires above M5. A flop moved to ring_clk also changes
the clk leaf that it leaves, and 19 of the 24 spare flops hang on clk
leaves with wires on M6 or M7. Only five (spare_0_2, 1_0, 2_0, 4_0 and
4_2) could therefore take a ring_clk register; the plan took 1_0 and 2_0,
which leaves three for a later change.

The route
---------

Of the 52,373 nets, 55 changed (sign-off's ``nets_rerouted``): 21 new
nets and the tie nets of the seven groups in use, routed whole, and 27
released nets that gained a branch or lost a stub, which kept their
released wires. Eight stubs were trimmed: the data inputs of the two read
bits, the scan inputs of the four flops that now follow a spare, and the
two clk leaves that the ring_clk flops left. ``scripts/eco2_def.py diff``
of release 1.2's final DEF and the ECO's gives the layers that changed::

    changed layers: M1 V1 M2 V2 M3 V3 M4 V4 M5
    components differ: no     special nets differ: no

Sign-off's frozen check passed with base_layers, ports, pins, pin order,
outline and clock tree kept (the two moved flops excepted) and with M6 to
M9 and V5 to V8 unchanged. The scratch route took under 20 s and left no
violation, and the whole block then had no open and no router violation.

Timing
------

The first route missed hold at FF by 7.9 ps on the port path from
``coef_ready`` through its input buffer and a spare NOR2 into the source
flop, with 360 ps of setup to spare there. Two spare BUFs in series before
the NOR2 brought the whole block to the flow's extraction results below,
against the stage's bar of +0.5 ps of setup and +3.0 ps of hold:

====== ================== ==================
Mode   setup, worst (ps)  hold, worst (ps)
====== ================== ==================
func   +5.5 (1.2: +5.5)   +8.9 (1.2: +8.9)
shift  +173.4             +8.9
====== ================== ==================

Sign-off's slack of the ECO's block beside release 1.2's (ps):

========= =============== ============== =============== ==============
Mode      setup SS        hold SS        setup FF        hold FF
========= =============== ============== =============== ==============
func      +9.4 (+9.4)     +27.8 (+27.7)  +277.2 (+283.6) +9.4 (+9.4)
shift     +183.0 (+199.6) +27.8 (+27.7)  +608.3 (+614.8) +9.4 (+9.4)
========= =============== ============== =============== ==============

The worst path of each mode, corner and check starts and ends where
release 1.2's does::

    func  SS setup  u_basis.x_re_1[1] -> u_basis.e_re_2[2]
    func  FF setup  coef_ready -> u_coef_out.coef_data[35]
    shift setup     rst_n -> u_seq.state[0]
    SS hold         scan_in[0] -> u_lane_2.u_lane.bus[61]
    FF hold         scan_in[8] -> u_ring.ring_out_valid

Two of them lost a few ps to the new loads. ``coef_ready`` now also drives
the first spare BUF (6.4 ps at FF), and the core reset's buffer tree
drives a spare NAND2 of the source flop's reset, which costs the shift
path from ``rst_n`` 16.6 ps at SS. The new crossing path from the held bit
(spare_1_1_sdfh_0) to the word bit (spare_1_0_sdfh_0) has 729 ps of slack
against its 1 ns maximum delay at SS.

Verification of the plan and the first sign-off
-----------------------------------------------

The plan simulates the patched layout against the patched netlist at all
9,637 endpoints on 16,384 random patterns before the edit. On the first
sign-off run that check had passed, and the bench had passed on the final
netlist, yet equivalence and the RTL check failed on
``u_ring.read_word[6]``, with ``u_ring.coef_wait`` left without a partner.
The net bound for the ring reset was
``u_ring._0674_ = ring reset | (STEP write commit)``, the merged reset and
load of STEP, whose second term no random pattern turned on. A STEP write
during a stall would have cleared COEF_WAIT. A bound net's cone must now
read exactly the registers and ports of its function, which leaves
``u_ring._0404_`` for the ring reset and drops one of three candidates
for ``status_keep`` as well. Equivalence and the RTL check then passed.
The bench's ``coef_wait`` run gained a case with every configuration
register written during a stall, and a faulty copy that clears COEF_WAIT
on a STEP write, which it must fail.

The plan's own stop on an uncovered endpoint was run once by hand with
the ``endpoint read16_d`` line taken out of ``eco/eco2_nets.txt``::

    eco2 plan: FAIL, the patched netlist changes ['reg:u_ring.read_word[16]:D'],
    the ECO logic covers no less

Scan, clocks, power
-------------------

============================ ==================== ====================
Item                         Release 1.3          Release 1.2
============================ ==================== ====================
clk sinks                    8,517                8,519
ring_clk sinks               561                  559
chains 0 to 7 (clk)          1,060, chains 1, 3,  1,060, chains 3 and
                             5 and 7 1,061        7 1,061
chain 8 (ring_clk)           554                  552
power, TT workload           45.59 mW             45.59 mW
IR drop, VDD                 0.68%                0.68%
Vt mix                       RVT 93.8%, LVT 6.2%  the same
SS leakage, cells            147.6 uW             147.6 uW
============================ ==================== ====================

The clock trees keep their buffers, and the arrivals moved by at most
0.9 ps (ring_clk maximum at SS, 136.4 to 137.3 ps). The used spare flops
are on chains 1 and 5 (clk) and 8 (ring_clk), and the own scan check
names the four as functional flops. Its copy with
``spare_3_2_sdfh_0`` taken off its chain fails (``make
eco2-check-scan-fails``).

Not run or open
---------------

- The plan's simulation check is random and missed a rare term once; the
  formal equivalence in sign-off is the proof.
- The merge accepted dropped remnants of trimmed stubs (vias and pieces
  under 0.1 um) and lists them in ``reports/eco2_merge_report.txt``.
- Release 1.2's clk tree stays one level deeper than release 1.1's, with
  its RAM pins 36 ps ahead of the register mean at SS; a metal-only change
  cannot alter it.
