Closure of release 3.1
======================

Release 3.1 is release 3.0 with its four capture RAMs in one
``fakeram7_256x256``, laid out afresh at 1.0 GHz in release 3.0's slot
with release 3.0's pins (``make wide-final``, build folder ``build/wide``,
outline settings ``flow/outline_wide.tcl``). The run of record is the
first full run of the level, at d6db1c8, judged by sign-off at 6735eeb
with ``--record`` (``babbitt_dpd_wide``); the stages' scripts did not
change between the two commits. Its figures below come from that run
unless a line names another. Release 3.0's figures are those of record
compact_closure.

Synthesis
---------

The copy of release 1.3's sources with ``eco/wide.patch`` passed its
digest check (``make wide-sources-check``) and synthesized to 44,167
cells, 9,052 of them registers, with 6,516.5 um2 of standard cells (release
3.0: 44,365 and 6,565.9 um2). The capture unit fell from the four RAMs'
port logic to 595 cells. Each of the four reset test multiplexers is one
kept ``AO22x1``, with no term that reads the reset port past the
synchronizer, so the floorplan rewrite of release 3.0 is not used.

Cells and area (standard cells by their Liberty areas, taps and fill
apart; the design area adds taps and the RAMs, 4,558.6 um2 for the three
here and 4,574.6 um2 for release 3.0's six)::

                      release 3.0                                release 3.1
    synthesis         44,365 cells, 6,565.9 um2                  44,167 cells, 6,516.5 um2
    placement         46,458 cells, 7,413.3 um2, 12,067 um2      46,306 cells, 7,369.9 um2, 12,000 um2
    final             48,035 cells, 7,633.4 um2, 12,287 um2      49,042 cells, 7,697.3 um2, 12,327 um2

Macros: three, 4,558.6 um2 (release 3.0: six, 4,574.6 um2).

Floorplan and placement
-----------------------

The capture RAM stands MY on the south edge at x = 34.40 to 67.65 um, its
pin edge 20.0 um west of the notch line, with 16.92 um of rows between its
keep-out and the notch edge above the notch line. The floorplan check
(``make wide-floorplan-check``)::

    L-shaped core 18015 um2, utilization at the start 65.5%
    utilization placed 66.6%
    capture RAM u_capture.u_ram.u_macro MY, pin edge at x 67.65 um, 16.92 um of rows east of its keep-out
    floorplan check: pass, utilization 66.6% over the L

and on the final block 68.4% (``check-layout``; release 3.0: 65.9, 67.0
and 68.2%). The check fails on a copy of the placed DEF with the capture
RAM turned R0, its pins facing west (``make wide-macro-check-fails``)::

    FAIL capture RAM u_capture.u_ram.u_macro is R0, not MY with its pins east

Each region of the specification's region table, planned from release
3.0's placed areas and as placed (``make wide-region-table``)::

    region        room um2 planned um2   fill   placed um2  fill
    southeast         5961       3561  59.7%         3642  61.1%
    elbow             2440       1375  56.3%         1319  54.0%
    north             2678       1477  55.2%         1572  58.7%
    west channel      1085        676  62.3%          664  61.2%
    ring corner        526        324  61.6%          173  33.0%

The ring corner takes fewer cells than planned, because the ring node's
cells settle around (20.3, 28.2) um, half in the west channel. The
placement's busiest bins of 10 x 10 um are 77.3% (x 80 to 90,
y 100 to 110, the top of the elbow) and 74.6% (x 110 to 120, y 60 to 70),
against 74.9% in release 3.0. On the final block the busiest bins lie
beside the capture RAM's pin edge, 99.4% at x 70 to 80, y 60 to 70 and
96.9% above it, where the RAM's input hold buffers and the capture
registers stand (release 3.0's final: 77.9%). Spares: 24 groups on a grid
of 5 x 6 cells of 28.9 x 28.0 um, the points on the capture RAM moved to
free rows within the 20 um search radius; the four flops nearest the ring
node take ``ring_clk``::

    spares: ring node at (20.3 28.2) um, flops on ring_clk: spare_0_0_sdfh_0 spare_0_1_sdfh_0 spare_1_0_sdfh_0 spare_1_1_sdfh_0

Stages of the run of record
---------------------------

Worst setup at SS in func and hold at FF, flow estimates::

    stage                          setup     hold      design area
    placement, ideal clocks        +21.6     +31.3     12,000 um2
    clock tree, before repair      +10.7     -22.6
    clock tree, after repair       +27.9     +10.9     12,228 um2
    global route, after repair     +24.2     +10.2     12,327 um2   see below
    detailed route, extracted      +29.6      +9.5                  no router violations
    after recovery, final           +5.5      +9.5     12,327 um2

Global route, M2 to M7 use and the busiest gcells::

    M2 17.46%  M3 23.80%  M4 31.49%  M5 12.75%  M6 22.01%  M7 12.93%   total 20.18%
    Overflow of the first routes: 6641 tracks on 3408 gcell edges
    Overflow: 5 tracks on 5 gcell edges, 0 edges short of tracks (after 50 extra iterations)
    Tightest area (99.2, 70.7) (101.5, 73.0) um: 98% of what detailed routing can fill
    after repair, incremental: 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks
    total wirelength 352,588 um

Release 3.0 used 19.83% with its tightest gcell at 81% and ended without
overflow. The busiest gcells of release 3.1 are not beside the capture
RAM's pin edge but at the notch's inner corner and under the horizontal
notch edge, from x = 80 to 103 um, where the lanes' and the capture
unit's nets turn from the south arm into the elbow. No gcell within 12 um
of the pin edge (x = 67.65 um) was reported over capacity, so no cell was
kept out of the pin region.

The block went on to detailed routing with one gcell edge over the
adjusted capacity by one track, which is within the quarter of every
layer that the global route keeps back, and the router ended with no
violations. Four other trials of the same netlist, scratch runs of the
placement and global route stages on saved databases, did no better::

    trial                                       edges over after repair   setup after repair
    first floorplan, the run of record                   1                      +24.2 ps
    routability-driven global placement                  1                      +22.3 ps
    pin edge 23 um west of the notch line                1                      +16.7 ps
    capture input registers fixed under their pins       3                       +9.8 ps
    both of the last two ideas                           4                      +16.6 ps

The run of record's floorplan was kept, since none of them removed the
last edge and each cost setup.

Bus wire length on the final block (``scripts/bus_wire_length.py``,
routed length of every net with its repeaters)::

                  release 3.0     release 3.1
    read bus      1,811 um        1,279 um
    write bus     5,419 um        4,848 um
    basis bus     9,261 um        8,752 um
    all nets      251,235 um      257,262 um

The worst setup at SS on each bus, from sign-off's SPEF of the final
block (a scratch timing session)::

    read   +570.3 ps   u_capture.u_ram.u_macro/rd_out[7] to u_basis.x_re_1[7]
    write  +562.7 ps   u_capture.sample[7] to u_capture.u_ram.u_macro/wd_in[39]
    basis  +661.0 ps   u_basis.terms[517] to u_lane_1.u_lane.bus[517]

None of the three buses comes near the block's worst path.

Clock trees
-----------

The RAM gates' raise was measured on this floorplan before it was chosen.
At global route (the flow's estimate, SS) the three RAM pins arrived 29.6
to 30.6 ps ahead of the register mean with the raise, and 0, 2.2 and
17.5 ps after it without. The level therefore leaves the gates on their
own nets (``WIDE_RAM_GATE_RAISE=0``). Final clock trees (``make
wide-layout-reports``, late and derated arrivals; func and shift give the
same)::

                                     release 3.0               release 3.1
    SS  clk register mean / skew     273.2 / 20.5 ps           302.0 / 19.8 ps
        clk RAM pins, mean (range)   245.8 (243.3 to 248.4)    299.2 (296.9 to 301.7)
    FF  clk register mean / skew     146.8 / 15.8 ps           162.2 / 13.6 ps
        clk RAM pins, mean (range)   130.2 (128.3 to 131.7)    162.6 (162.1 to 163.2)
    clk leaf buffers, levels         287, 6                    292, 7
    SS  ring_clk mean / skew         161.5 / 4.5 ps            131.2 / 3.0 ps
    FF  ring_clk mean / skew         87.0 / 3.8 ps             71.3 / 3.5 ps
    ring_clk leaf buffers, sinks     18, 565                   21, 565

The RAM pins now stand 2.8 ps ahead of the register mean at SS and
0.4 ps behind it at FF, within the aim of 15 ps (release 3.0: 27.4 ps
ahead, missed). MISSED: the insertion at SS, 302.0 ps against the aim of
at most 282.5 ps. The tree has one level more than release 3.0's. Its root
buffer stands at (105.2, 48.7) um in the southeast quarter, the centre of
the sinks now that the capture RAM takes the south-west, and the
northwest corner lies some 150 um of wire away. The latest sinks, the
capture unit's pairing register beside the RAM's pins, are fed from a leaf
at (105.5, 68.4) um through their clock gate at (71.9, 59.0) um, which
adds two long wires. No attempt was made to move the root or to cluster
the gates with their sinks. ``ring_clk`` is 30 ps earlier than release
3.0's, because the ring node now sits next to its west-edge pins. Sign-off's
clock checks: port skew 8.0 ps at SS against 50, clock slew 26.4 ps at TT
against 60.

Hold buffers
------------

``build/wide/layout/reports/hold_buffers.txt``::

                 release 3.0   release 3.1
    scan link         15            13
    flop data        558           983
    other logic      658         1,127
    RAM input         22           177
    all            1,253         2,300

The RAM inputs need eight times as many, because their clock pins no
longer arrive early, and the deeper tree adds skew between the lanes'
registers and the basis generator's.

Recovery margins
----------------

The margins were measured again on this floorplan's first routed block,
the run of record's final database, on the flow's extraction and on
sign-off's SPEF of the same database (``flow/endpoint_slack.tcl``,
``scripts/slack_gap.py``)::

    setup SS func endpoints 1191 under 80.0 ps: gap least 1.51, 1% 2.66, 5% 4.19, mean 7.51,
        largest 22.55 ps; reference worse at 0; worst flow 5.53, worst reference 8.14
    hold FF func endpoints 171 under 20.0 ps: gap least -2.34, 1% -2.22, 5% -1.95, mean -0.68,
        largest 2.64 ps; reference worse at 155; worst flow 8.48, worst reference 8.44

Sign-off read every setup endpoint better than the flow and hold at most
2.34 ps worse, within release 1.2's margins of 5.5 ps of setup and 3.0 ps
of hold, so release 3.1 keeps them.

Recovery
--------

The recovery works on the detail-routed block and swaps Vt only::

    recovery: 10574 LVT and SLVT cells, 72 masters with the same footprint and pins in RVT
    recovery: 7244 cells swapped to RVT, 3330 kept
    recovery: worst setup 4.9 ps, 27 swaps taken back
    recovery: worst setup 5.1 ps, 8 swaps taken back
    recovery: 7209 cells changed master, none moved
    recovery: the router's check is clean

Vt mix and SS leakage (``scripts/check_vt.py``)::

                  release 3.0                                  release 3.1
    synthesized   RVT 81.5%, LVT 18.5%                         RVT 80.2%, LVT 19.8%
    closed        RVT 78.1%, LVT 21.9%, 229.8 uW               RVT 78.4%, LVT 21.6%, 230.8 uW
    recovered     RVT 93.2%, LVT 6.8%, 152.0 uW                RVT 93.1%, LVT 6.9%, 156.4 uW

No SLVT cell is placed. The RAMs' leakage by the kit's typical views is
386.7 uW for the three (773.4 uW for release 3.0's six), an estimate, not
an SS figure.

Sign-off
--------

``signoff run signoff/babbitt_dpd_wide.toml -D build=build/wide
--record``::

    SIGNOFF PASS babbitt_dpd_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_update_cycles=32587 synth_cells=44167 die_area_um2=24928 core_area_um2=24213 cell_area_um2=7697.3
        wire_length_um=2.5726e+05 power_mw=43.157 period_ns=1 setup_slack_ns=0.00993 hold_slack_ns=0.008535

The run before it on the same block, without ``--record``, passed the same
28 checks with the same figures and failed only the record check, which
had no row for the level.

=========================== ============================ ============================
Sign-off                    release 3.0                  release 3.1
=========================== ============================ ============================
setup, func, SS             +10.7 ps                     +9.9 ps
setup, func, FF             +312.8 ps                    +270.7 ps
setup, shift, SS            +252.1 ps                    +304.3 ps
setup, shift, FF            +642.5 ps                    +667.3 ps
hold, func and shift, SS    +26.9 ps                     +37.5 ps
hold, func and shift, FF    +12.8 ps                     +8.5 ps
port skew at SS             11.6 ps                      8.0 ps
power, TT workload          45.96 mW                     43.16 mW
RAMs in that power          28.59 mW                     25.45 mW
static drop                 0.65% VDD, 0.68% VSS         0.90% VDD, 0.91% VSS
cell area (Liberty)         7,633.4 um2                  7,697.3 um2
wire length                 251,235 um                   257,262 um
=========================== ============================ ============================

The worst setup path at SS runs in lane 0's accumulator, from
``u_lane_0.u_lane.first_3`` to ``u_lane_0.u_lane.acc_re[47]``. At FF the
coefficient port ``coef_ready`` into ``u_coef_out.coef_data`` sets the
setup, and ``ring_in_data[5]`` into ``u_ring.in_data[5]`` the hold. At SS
the worst hold is the basis bus, ``u_basis.terms[509]`` into
``u_lane_2.u_lane.bus[509]``. In shift the reset input ``rst_n`` into
``u_solve.group[2]`` sets the setup.

The RAMs draw 24 mW by the limits' table and 1.45 mW more from their
Liberty views (release 3.0: 4.59 mW), since the capture buffer's clock
and access energy fell to a quarter. The static drop at each macro
(``build/signoff/wide_record/ir``)::

                        VDD        VSS
    capture RAM         5.23 mV    5.36 mV     (release 3.0's pairs: 3.4 to 4.6 and 3.6 to 4.8 mV)
    coefficient RAM     4.34 mV    4.43 mV     (4.57 and 4.65 mV)
    workspace           1.96 mV    1.96 mV     (2.06 and 2.05 mV)

The worst drop, 6.27 mV VDD and 6.38 mV VSS, lies at the capture RAM's pin
edge (x = 70 um, y = 66 um), where the 16 mW is drawn with the cells
around it.

IDLE power comes from the method of record power_release_1_1 on the
final netlist, with the ID of interface version 3 and sign-off's TT
extraction::

    make power-analysis POWER_LEVEL=wide POWER_IDLE_ID=bd030003 \
        POWER_SPEF=build/signoff/wide_record/parasitics/TT.spef \
        POWER_SIGNOFF_TABLE=build/signoff/wide_record/power/instances.tsv
    Sequential    1.485 mW   50.2%
    Clock         1.069 mW   36.1%
    Macro         0.387 mW   13.1%
    POWER instances 226148 internal 1.999 mW switching 0.562 mW leakage 0.399 mW total 2.960 mW

Against release 3.0's 3.307 mW, the RAMs' leakage is half (0.387 against
0.773 mW by the kit's views) and the clock tree draws 1.069 mW (1.029 mW).
The RAM clock pins see no edge in the window. The same method on the
workload gave 19.128 mW of cells and RAM views against sign-off's
19.157 mW, with the capture RAM's clock pin at 0.909 mW (6.8e8 edges a
second). Its first run stopped in the breakdown, which looked for the
wide RAM's fixed power in release 1.x's limits, so the power analysis now
reads release 3.1's limits for ``POWER_LEVEL=wide``.

The own checks passed 4 of 4 on the final block (``make
wide-own-checks``)::

    check-scan: pass, 9 chains shift with the traced length and polarity (lengths 1060/1061/1060/1061/1060/1061/1060/1061/554)
    check-xstate: pass, 16 coefficients and 18 ring bytes offered after both resets, valids never unknown
    check-vt: pass, RVT 93.1%, LVT 6.9%, SLVT 0.0% of 49042 cells, SS leakage 156.4 uW
    check-layout: pass, utilization 68.4% over the L

Verification
------------

Sign-off's bench passed the twelve runs on the RTL (bench 16 of 16) and
on the synthesized and final netlists (gatesim 24 of 24). Equivalence
proves the final netlist against the synthesized one and against release
3.1's RTL, and the rtl check passes. Coverage is 98.9% of lines and 97.9%
of branches, with no line of the capture unit, its wrapper or the reset
multiplexer left out. The mutants reached 26 of 30 and 19 of 20; the five
mutants drawn in the changed files (capture unit, ``sram_256x256``,
``reset_mux``, ``reset_sync``) were all caught but one set aside. The
survivors lie in the coefficient output, the converter, a lane, the FMA
and the crossing, all release 1.0's logic. The comparison bench ran
release 3.0's twelve runs with release 3.1 beside release 3.0 and found
no port that differs (``make wide-compare``), and it stops on the copy
with u and v swapped (``make wide-compare-fails``)::

    BENCH FAIL workload: port coef_data differs at 78526.000 ns in run workload: r31 36'h00588f7b7, r30 36'hfc8a4f50a

What failed or went unchecked
-----------------------------

- The clk insertion misses the aim of 282.5 ps at SS (302.0 ps), for the
  cause given above. No change to the tree was tried.
- The global route kept one gcell edge one track over its adjusted
  capacity after repair, and detailed routing was started with it.
- Hold buffers nearly doubled against release 3.0, and the final block's
  busiest bins beside the capture RAM's pin edge reach 99.4%.
- The trials of the raise and of the four placements were scratch runs
  on saved databases, and are not rebuilt by make.
- The comparison bench drives the u and v streams only in the workload
  run, so the other eleven runs cannot see a fault between those two
  streams.
