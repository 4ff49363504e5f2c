Closure of release 3.0
======================

Release 3.0 is release 1.3's function laid out afresh at 1.0 GHz in the
compact slot, 175.3 x 142.2 um with the northeast quarter notched at
x > 87.65 um, y > 71.1 um (``make compact-final``, build folder
``build/compact``, outline settings ``flow/outline_compact.tcl``). The
floorplan, the pins, the clock tree and the spare flops are new, and every
stage is release 1.2's. Three full runs were made. The run of record is
the third, at 0700470, judged by sign-off at 0700470 with ``--record``
(``babbitt_dpd_compact``). Its figures below come from that run unless a
line names another.

Synthesis
---------

The copy of release 1.3's sources passed its digest check
(``make compact-sources``) and synthesized to 44,365 cells, 9,052 of them
registers, with 6,565.9 um2 of standard cells by the Liberty areas
(release 1.2's synthesis: 44,368 and 9,048). The estimate met 1000 ps with
18 ps to spare, on a lane accumulate as in release 1.2.

Cells and area (standard cells by their Liberty areas, taps and fill
apart; the design area adds taps and the 4,574.6 um2 of RAMs)::

                      release 1.3                       release 3.0
    synthesis         44,365 cells (eco2-synth)         44,365 cells, 6,565.9 um2
    placement         - (release 1.2's block)           46,458 cells, 7,413.3 um2, design area 12,067 um2
    final             48,354 cells, 7,624.6 um2         48,035 cells, 7,633.4 um2, design area 12,287 um2

Floorplan and placement
-----------------------

The floorplan check (``make compact-floorplan-check``) read::

    L-shaped core 18015 um2, utilization at the start 65.9%
    utilization placed 67.0%
    left out: 24 spare flops spare_*, idle and on no chain
    floorplan check: pass, utilization 67.0% over the L

and on the final block, with fill and repair, 68.2% (``check-layout``).
On a copy of the outline grown to release 1.x's die the same block reads
near 52% and the check fails on the start's bounds
(``make compact-outline-check-fails``)::

    FAIL starting utilization 52.5% over the L is outside 67 +- 3%

The placement's quarters are 60.3 to 61.4% full over their free rows
(60.9% over the L, against 44.4% in release 1.2), and the busiest bins of
10 x 10 um reach 74.9% in the basis generator (72.5% in release 1.2). The
final block is 62.7% full outside the RAMs and their halos, with its
busiest bin at 77.9% (``scripts/floorplan_density.py``; the table is in
the specification's section on release 3.0). Spare groups: 24 on a grid of 5 x 6 cells of
28.9 x 28.0 um. The ring node's cells lie around (40.3, 80.3) um, and the
four spare flops nearest it take ``ring_clk``::

    spares: ring node at (40.3 80.3) um, flops on ring_clk: spare_2_0_sdfh_0 spare_2_1_sdfh_0 spare_3_0_sdfh_0 spare_3_1_sdfh_0

The first run's floorplan had channels of 8.0 um, and two spare groups
found no row within 12 um of their grid points, which fall on the RAMs of
each pair. A group with its clearances and the row-end taps needs 4.37 um
of row, so the channel became 8.64 um (the specification derives it) and
all 24 groups were placed.

Stages of the run of record
---------------------------

Worst setup at SS in func and hold at FF, flow estimates::

    stage                          setup     hold      design area
    placement, ideal clocks        +15.0     +30.2     12,067 um2
    clock tree, before repair       -9.3     -27.1
    clock tree, after repair       +33.9      +8.8     12,243 um2
    global route, after repair     +16.6     +12.6     12,287 um2   no overflow
    detailed route, extracted      +24.0     +13.5                  no router violations
    after recovery, final           +5.6     +12.9     12,287 um2

Global route, M2 to M7 use and the busiest gcell::

    M2 16.24%  M3 23.58%  M4 29.20%  M5 13.07%  M6 22.19%  M7 14.10%   total 19.83%
    Tightest area (100.3, 38.8) (102.6, 41.0) um: 81% of what detailed routing can fill
    Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks; total wirelength 347,530 um

Release 1.2 used 15.1% of the same resource with its tightest gcell at
84%. The tightest area lies in the basis generator between the two
capture pairs, where the densest bins are.

The three runs
--------------

The first run (44 sinks a leaf within 60 um, the builder's own leaf
drivers) closed timing and passed every sign-off check but two: the
crossing check failed, because synthesis had built the core reset's test
multiplexer as an OA222 with its consensus term, which reads ``rst_n``
past the synchronizer (``tools/logs/compact_reset_mux.txt``)::

    FAIL  crossings    5 of 6 items passed
        fail reset/rst_n: rst_n reaches u_basis.u_cg_basis.u_icg.ENA, which is no flip-flop, ... and 346 more

and the record check, which needs the level's row. Release 1.2's
synthesis of the same module had given a NAND2 and an OAI21. The
floorplan of release 3.0 now takes the redundant term out
(``LAYOUT_PLAIN_RESET_MUX``), and sign-off's equivalence proves the final
netlist against the synthesized one and the RTL.

The second run, with the plain multiplexer, placed the cells a little
differently, and the same clustering gave 354 leaf buffers where the first
placement had given 291. Its leaves held 20 to 28 sinks each, well under
the limit of 44, because the drivers that the builder chose in rows 61%
full met the 50 ps slew aim only with that load. Trials of the clock tree
stage on the second placement (scratch sessions of ``flow/cts.tcl``)::

    sinks  span   leaf driver   leaf buffers  levels  tree latency (builder)
    44     60 um  builder's     354           6       270.9 - 282.5 ps
    48     80 um  builder's     327           7       292.6 - 302.7 ps
    56     90 um  builder's     350           7       307.3 - 317.2 ps
    44     60 um  BUFx12f       266           7       295.1 - 305.6 ps
    44     60 um  BUFx16f       243           6       268.3 - 279.5 ps
    36     60 um  BUFx16f       287           6       261.0 - 278.1 ps

The third run takes 36 sinks, 60 um and BUFx16f. On the first placement
the builder's own drivers had given 412, 338, 327, 330, 308 and 291 leaf
buffers at 30/20, 64/30, 40/30, 36/45, 40/60 and 44/60 sinks/um.

Clock trees
-----------

Final clock trees (``make compact-layout-reports``, late and derated
arrivals; func and shift give the same)::

                                     release 1.2 (and 1.3)     release 3.0
    SS  clk register mean / skew     314.5 / 20.0 ps           273.2 / 20.5 ps
        clk RAM pins, mean (range)   278.8 (272.5 to 281.7)    245.8 (243.3 to 248.4)
    FF  clk register mean / skew     168.6 / 12.5 ps           146.8 / 15.8 ps
        clk RAM pins, mean (range)   147.7 (146.2 to 149.4)    130.2 (128.3 to 131.7)
    clk leaf buffers, levels         376, 7                    287, 6
    SS  ring_clk mean / skew         134.8 / 2.9 ps            161.5 / 4.5 ps
    FF  ring_clk mean / skew         72.9 / 4.0 ps             87.0 / 3.8 ps
    ring_clk leaf buffers, sinks     21, 559                   18, 565

The plan's aim is met in the leaf count (287 against release 1.0's 295),
the depth (six levels, as release 1.1) and the insertion at SS (273.2
against at most 282.5 ps). It is missed at the RAM pins, which stand
27.4 ps ahead of the register mean at SS (16.6 ps at FF) against the aim
of 15 ps. The cause is the RAM gates' raise itself. The builder balances
each RAM gate with the registers, and the raise then takes one buffer
level, about 30 ps, out of the RAM's path. In release 1.2 the deeper
register tree hid part of it (36 ps ahead there). A scratch clock tree
stage on the second placement without the raise put the RAM pins about
28 ps later, near the register mean, but the design review keeps the
raise (row C4), so the flow keeps it and the miss is reported.

Sign-off's clock checks: port skew 11.6 ps at SS against 50, clock slew
29.1 ps at TT against 60. The ``ring_clk`` tree is 27 ps later than
release 1.2's, because its root is the west-edge pin at y = 29.5 um and
the ring node's registers lie around y = 80 um.

Hold buffers
------------

``build/compact/layout/reports/hold_buffers.txt``::

                 release 1.2   release 3.0
    scan link          9            15
    flop data      1,117           558
    other logic      472           658
    RAM input          3            22
    all            1,601         1,253

Recovery margins
----------------

The margins were measured again on the first routed block of this
outline, as for release 1.2: endpoint slacks of its final database on the
flow's extraction and on sign-off's SPEF of the same database
(``flow/endpoint_slack.tcl``, ``scripts/slack_gap.py``)::

    setup SS func endpoints 1195 under 80.0 ps: gap least 1.27, 1% 3.02, 5% 3.85, mean 6.93,
        largest 18.22 ps; reference worse at 0; worst flow 5.54, worst reference 9.02
    hold FF func endpoints 132 under 20.0 ps: gap least -2.28, 1% -2.26, 5% -1.86, mean -0.57,
        largest 0.91 ps; reference worse at 110; worst flow 13.81, worst reference 12.68

Sign-off read every setup endpoint better than the flow and hold at most
2.28 ps worse, within release 1.2's margins of 5.5 ps of setup and 3.0 ps
of hold, so release 3.0 keeps them (``COMPACT_SETUP_MARGIN_PS`` and
``COMPACT_HOLD_MARGIN_PS``).

Recovery
--------

The recovery works on the detail-routed block and swaps Vt only, to a
twin of the same footprint and pins::

    recovery: 10520 LVT and SLVT cells, 73 masters with the same footprint and pins in RVT
    recovery: 7290 cells swapped to RVT, 3230 kept
    recovery: worst setup 5.0 ps, 16 swaps taken back
    recovery: 7274 cells changed master, none moved
    recovery: the router's check is clean

The design area is 12,287 um2 before and after, since a Vt twin has the
same size. Vt mix and SS leakage (``scripts/check_vt.py``)::

    synthesized   RVT 81.5%, LVT 18.5%, SLVT 0.0% of 44365 cells
    closed        RVT 78.1%, LVT 21.9%, SLVT 0.0% of 48035 cells, SS leakage 229.8 uW
    recovered     RVT 93.2%, LVT 6.8%, SLVT 0.0% of 48035 cells, SS leakage 152.0 uW
    release 1.3   RVT 93.8%, LVT 6.2%, SLVT 0.0% of 48354 cells, SS leakage 147.6 uW

Sign-off
--------

``signoff run signoff/babbitt_dpd_compact.toml -D build=build/compact
--record`` on the run of record::

    SIGNOFF PASS babbitt_dpd_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_update_cycles=32587 synth_cells=44365 die_area_um2=24928 core_area_um2=24213 cell_area_um2=7633.4
        wire_length_um=2.5123e+05 power_mw=45.963 period_ns=1 setup_slack_ns=0.010713 hold_slack_ns=0.012778

The record check has no row to compare with on the run that writes it
(``runs/signoff.csv``). The run before, on the same block without
``--record``, passed the same 28 checks with the same figures and failed
only the record check.

=========================== ============================ ============================
Sign-off                    release 1.3                  release 3.0
=========================== ============================ ============================
setup, func, SS             +9.4 ps                      +10.7 ps
setup, func, FF             +277.2 ps                    +312.8 ps
setup, shift, SS            +183.0 ps                    +252.1 ps
setup, shift, FF            +608.3 ps                    +642.5 ps
hold, func and shift, SS    +27.8 ps                     +26.9 ps
hold, func and shift, FF    +9.4 ps                      +12.8 ps
port skew at SS             6.9 ps (release 1.2)         11.6 ps
power, TT workload          45.59 mW                     45.96 mW
power in IDLE, TT           3.20 mW (release 1.2)        3.31 mW
static drop                 0.68%                        0.65% VDD, 0.68% VSS
cell area (Liberty)         7,624.6 um2                  7,633.4 um2
wire length                 252,312 um                   251,235 um
=========================== ============================ ============================

The worst setup path at SS runs in the basis generator, from
``u_basis.ab_high_2[8]`` to ``u_basis.w_im_3[14]``, as in release 1.2.
The worst hold at FF is inside the crossing's scan chain,
``u_cdc.status_word[40]`` to the scan input of ``u_cdc.status_word[42]``,
and at SS the chain input ``scan_in[0]`` into ``u_lane_0.u_lane.bus[99]``.
In shift the reset input ``rst_n`` into ``u_solve.phase[1]`` sets the
setup. The drop is largest at the coefficient RAM (VDD, 4.56 mV) and at
the eastern capture pair (VSS, 4.78 mV).

IDLE power comes from the method of record power_release_1_1 on the
final netlist, with the ID of interface version 3 and sign-off's TT
extraction::

    make power-analysis POWER_LEVEL=compact POWER_IDLE_ID=bd030003 \
        POWER_SPEF=build/signoff/compact_third/parasitics/TT.spef \
        POWER_SIGNOFF_TABLE=build/signoff/compact_third/power/instances.tsv
    POWER instances 214660 internal 1.958 mW switching 0.563 mW leakage 0.785 mW total 3.307 mW

Against release 1.2's 3.198 mW, the clock tree draws 1.029 mW (0.93 mW)
and the ungated units as before: sequencer 0.555 mW, crossing 0.344 mW,
coefficient output 0.297 mW, capture input registers 0.172 mW, ring node
0.079 mW. The RAM clock pins see no edge in the window. The same method
on the workload gave 21.932 mW of cells and RAM views against sign-off's
21.963 mW. Its first run stopped on a negative internal power of
-5.9e-16 W in sign-off's table, which ``scripts/power_breakdown.py`` now
reads (d340e43); the check still fails on its two bad copies.

The own checks passed 4 of 4 on the final block (``make
compact-own-checks``)::

    check-scan: pass, 9 chains shift with the traced length and polarity (lengths 1060/1061/1060/1061/1060/1061/1060/1061/554)
    check-xstate: pass, 16 coefficients and 18 ring bytes offered after both resets, valids never unknown
    check-vt: pass, RVT 93.2%, LVT 6.8%, SLVT 0.0% of 48035 cells, SS leakage 152.0 uW
    check-layout: pass, utilization 68.2% over the L

What failed or went unchecked
-----------------------------

- The RAM pins miss the plan's aim of 15 ps from the register mean
  (27.4 ps ahead at SS), for the cause given above.
- The leaf count depends on the placement: the same clustering gave 291
  and 354 leaf buffers on two placements that differ by one gate. Naming
  the leaf driver made the count follow the limit, but only the placement
  of record was tried with it.
- The clock tree trials and the run without the raise were scratch
  sessions on saved databases, and are not rebuilt by make.
- The first run's sign-off and the margin measurement used that run's
  block, which make no longer builds.
