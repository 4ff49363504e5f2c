Closure of release 3.2
======================

Release 3.2 is release 3.1's block with its clock tree, placement and
hold repair planned for the wide floorplan (``make wide-cts-final``, build
folder ``build/wide_cts``). The run of record is the second full run of
the level, with both stage hold margins at 8 ps, judged by sign-off with
``--record`` (``babbitt_dpd_wide_cts``) at the commit that records it.
The first full run, at 5d78051 with the flow's 8 and 7 ps, gave the
margin measurement below and otherwise the same tree. Release 3.0's and
3.1's figures are those of records compact_closure and wide_closure.

Netlist, floorplan and placement
--------------------------------

The level synthesizes release 3.1's sources in its own folder and checks
the netlist against release 3.1's digest before the floorplan::

    (cd build/wide_cts && sha256sum --check --strict eco/release_3_1_synth.sha256)
    synth/babbitt_dpd.v: OK

``make wide-cts-netlist-check-fails`` sees the check stop on a copy with
one cell changed to LVT (``synth/babbitt_dpd.v: FAILED``). The floorplan,
grid, scan swap and placement stages then run release 3.1's scripts and
settings, and their DEFs (``1_floorplan``, ``2_pdn``, ``3_scan_swap`` and
``6_detail_place``) are byte for byte release 3.1's. The floorplan check
passes with release 3.1's figures (65.5% at the start, 66.6% placed), and
fails on the moved pin and on the capture RAM turned R0, as it must.

Two density bounds were tried for the global placement, each through the
global route and two of them to the final block: 62% in a 10 um strip
along the capture RAM's pin edge, sized from release 3.1's final bins
(placed at 73%, final at 99.4%), and 50 or 60% in boxes under the notch
edge. They are not kept. The strip pushed the capture registers away from
the RAM's pins and cost setup and hold (table), while the cause of
release 3.1's 99.4% bins, the 177 hold buffers at the RAM inputs, is gone
once the RAM clocks arrive early (below). The legalizer also takes such a
bound for a hard blockage, so the trials deleted it after the global
placement. With the placement as release 3.1's, the final block's busiest
bins are 87.7% (x 70 to 80, y 60 to 70) and 83.0% above it, beside the
pin edge, against 99.4% and 96.9%.

Trials of the placement (root at (85.1, 64.7) um; edges over the adjusted
capacity after the global route's repair; hold buffers of both stages)::

    placement bound                                edges   hold buffers   final: clk SS mean / skew, bin
    none (release 3.1's placement)                   1          760         265.9 / 26.0 ps, 82.9%
    pin strip 62%                                    3        1,338         290.5 / 30.1 ps, 82.9%
    pin strip 62%, under the notch edge 60%          3        1,051
    pin strip 62%, x 75 to 105 um at 50%             5        1,054
    under the notch edge, x 80 to 103 um, 60%        2        1,005
    inner corner, x 84 to 97 um, 60%                 3          960
    pin strip 70%, inner corner 50%                  2        1,020
    strap column, x 86 to 95 um, 50%                 2        1,048

The trials ran on scratch build folders from the level's make rules with a
settings file of bounds, the first four rows with the free branch's buffer
beside the root and the others with it at the free registers' centre.
They are not rebuilt by make.

Global route
------------

M2 to M7 use and the busiest gcells::

    M2 17.26%  M3 23.91%  M4 31.28%  M5 12.79%  M6 21.97%  M7 12.60%   total 20.10%
    first routes: 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks
    Tightest area (95.8, 70.7) (98.0, 73.0) um: 97% of what detailed routing can fill
    after repair, incremental: 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks
    total wirelength 348,834 um

Release 3.1 used 20.18% with one edge left over after repair. MISSED: no
gcell edge over the adjusted capacity after the repair. The best run
left one edge and the run of record two, each by one track and within the
quarter of every layer that the global route keeps for the detailed
router, which finished with no violations. The edges left over stand in
the gcell columns at x = 90.6 to 91.2 um and 96.3 to 96.9 um just under
the notch edge, where the horizontal capacity is 10 to 20 tracks against
22 to 26 beside them. These are columns of the M5 strap pairs (at x =
91.0, 96.4 and 101.8 um, on the 5.4 um pitch), whose via stacks down to
the M2 rails take the rest. Of the edges left over in the trials, most
stood in these columns and the others at the notch's inner corner itself
(x = 87.2 to 88.4 um). Across those columns run the capture bus, from its pins on the
notch edge west to the capture registers at the RAM's pin edge, lane 2's
local nets at the inner corner and the trunk from the root east to the
lanes and the basis generator. Four attempts did not remove them:

- the root off the tightest gcells: with the root under the pin at
  (88.5, 68.5) um the global route's tightest area was the root's own
  corner (86.6, 67.3) to (88.9, 69.5) um, with four edges over after the
  repair; at (85.1, 64.7) um one to three;
- lower density under the notch edge (x 80 to 103 um at 60%, or x 75 to
  105 um at 50%): two and five edges;
- lower density at the inner corner or over the strap column (x 84 to
  97 um at 60%, x 86 to 95 um at 50%): three and two edges;
- 150 rounds in place of 50, and a full route of every net after the
  repair in place of the incremental one: eight edges.

Clock trees
-----------

The clock stage (``flow/clock_trunk.tcl``) moves each register gate to
the centre of its sinks, inserts the root, a fixed BUFx16f at (85.1,
64.7) um, 6 um southwest of the clk pin and off the gcells that the global
route found tightest with the root under the pin, and hangs the 1,103
ungated registers on one branch buffer at their centre, (31.6, 61.7) um.
Root, branch and the port's wire are kept, so the tree builder builds the
trunk from the root to the ten gates and the branch, and the leaves
behind them. The root is itself the trunk's first branch point: it drives
six gates, the branch buffer, the capture RAM's trim buffer and the two
trunk buffers of the small branches directly, over 263.7 um of routed
wire. Release 3.1's leaf clustering stays (36 sinks, 60 um,
BUFx16f): this placement is release 3.1's, with 9,076 clock pins over
12,681 um2 of free rows (0.72 a square micron), so a cluster of 36 covers
about 50 um2, and its BUFx16f meets the 50 ps slew aim (43.6 ps at the
worst register on the builder's estimate). A tighter cluster (24 sinks,
record clock_tree_scan_order) had cost hold buffers before.

The builder balanced the free branch against the gates on its estimate,
but on the routed block the free registers arrived 7 to 10 ps ahead
(register skew 25.6 to 26.0 ps at SS, free registers 250.1 to 260.5 ps
against 262 to 276 ps behind the gates), because the long trunk wires to
the gates route slower than the estimate gives them. The branch buffer is
therefore swapped to a weaker one once the tree is built. Trials on the
same placement, each to the final block::

    branch buffer    free registers at SS     register skew SS
    BUFx16f          250.1 to 260.5 ps        25.6 ps
    BUFx12f          250.6 to 260.8 ps        26.3 ps
    BUFx12           263.7 to 274.5 ps        12.9 ps     kept
    BUFx10           266.0 to 277.3 ps        16.1 ps
    BUFx8            277.1 to 290.6 ps        29.4 ps
    BUFx6f           276.3 to 290.8 ps        29.2 ps

Final clock trees (``make wide-cts-layout-reports``, late and derated
arrivals on the flow's extraction; func and shift give the same)::

                                     release 3.0      release 3.1      release 3.2
    SS  clk register mean / skew     273.2 / 20.5     302.0 / 19.8     269.9 / 12.9 ps
        clk RAM pins, mean           245.8            299.2            198.9 (177.9 to 214.0)
    FF  clk register mean / skew     146.8 / 15.8     162.2 / 13.6     145.2 / 15.1 ps
        clk RAM pins, mean           130.2            162.6            108.5 (99.6 to 118.5)
    clk leaf buffers, levels         287, 6           292, 7           289, 6
    SS  ring_clk mean / skew         161.5 / 4.5      131.2 / 3.0      131.2 / 3.1 ps
    FF  ring_clk mean / skew         87.0 / 3.8       71.3 / 3.5       71.3 / 3.2 ps

The aims are met: clk insertion at SS 269.9 ps against at most 282.5 ps,
six levels at most (five buffers and a gate on the deepest branches;
1,103 sinks behind five buffers), register skew 12.9 ps at SS and 15.1 ps
at FF, within the builder's 25 ps. The root's output arrives at 53.8 ps
at SS, where release 3.1's root, 38.5 um from the pin, gave 58.7 ps. The
longest way from the root, cell to cell, is 244.5 um to a spare flop in
the northwest (``spare_2_5_sdfh_0``). The same report on release 3.1's
final block gives 237.8 um from its root at (105.2, 48.7) um to the
workspace RAM's clock pin, so the longest way grew by 6.7 um while the
levels and the insertion fell.

Each gate, from the clock report at SS (driver level 1 is the root)::

    gate                                 sinks  driver         level  input    to sink centre  at gate   sinks
    u_basis.u_cg_basis                    2084  clk_root         1    62.5 um      9.2 um       66.8    261.8 to 271.0
    u_lane_0.u_lane.u_cg_lane             1110  clk_root         1    44.0 um     11.3 um       66.1    267.4 to 274.7
    u_lane_1.u_lane.u_cg_lane             1110  clk_root         1    33.3 um      0.8 um       65.0    266.0 to 273.7
    u_lane_2.u_lane.u_cg_lane             1110  clk_root         1    36.1 um      2.7 um       65.6    266.9 to 272.2
    u_solve.u_cg                          1712  clk_root         1    94.6 um      3.4 um       77.3    267.2 to 274.0
    u_cg_int2fp                            154  trunk buffer     3     0.7 um      2.7 um      145.4    267.4 to 270.5
    u_capture.u_cg_pair                    128  trunk buffer     3     0.5 um      1.4 um      152.7    271.1 to 273.0
    u_solve.u_coef_ram.u_cg_ram              1  clk_root         1   140.6 um      3.0 um       79.8    177.9
    u_capture.u_ram.u_cg_ram                 1  trim buffer      2     0.6 um      3.1 um      117.7    204.8
    u_solve.u_workspace.u_cg_ram             1  trunk buffer     2    18.7 um      3.4 um      127.2    214.0

The input wire is the distance from the driver to the gate, Manhattan;
the root's own net, which feeds six of the gates and the branch, is
263.7 um of routed wire. Every gate's driver drives no register: the gates
hang on the trunk alone. The converter's and the pairing stage's small
branches take two trunk buffers that the builder added to balance them.

The same report on release 3.1's final block (``flow/clock_report.tcl``
run on its database, SS) puts every register gate at level 2 or 3 and the
RAM gates at level 4, behind the root at the sinks' centre::

    gate                                 driver              level  input    at gate   sinks
    u_basis.u_cg_basis                   clkbuf_leaf_2_clk     2    24.6 um    97.7    296.1 to 303.6
    u_lane_1.u_lane.u_cg_lane            clkbuf_leaf_0_clk     2    49.8 um   115.7    300.1 to 307.6
    u_solve.u_cg                         clkbuf_leaf_0_clk     2    77.5 um   120.3    298.0 to 304.9
    u_capture.u_cg_pair                  clkbuf_leaf_3_clk     3    43.0 um   175.0    309.2 to 311.0
    no gate: 1,103 sinks at 291.2 to 304.7 ps

Its drivers, too, drove no register: the builder's leaf buffers on the
root's net there took the gates alone. So release 3.1's pairing gate was
not clustered with registers, as the review supposed (row T3); it was
late because it stood three buffers down the trunk at the end of a 43 um
wire. In release 3.2 the gates of the big branches hang on the root
itself, and the pairing gate is fed from a trunk buffer 0.5 um away, its
registers now at 271 to 273 ps and no longer the latest.

RAM clocks
----------

``flow/ram_clock_early.tcl`` moves each RAM gate up its trunk, one net at
a time, until the RAM pin is early by what the worst hold at its inputs
lacks at FF against the stage's 8 ps, and takes back an overshoot with one
buffer ahead of the gate where one serves (the slowest of BUFx2 to
BUFx6f that keeps the lead)::

    RAM clocks: u_capture.u_ram.u_macro gate on clk_ram_trim2553, trim BUFx2_ASAP7_75t_R, hold lacked 33.1 ps at FF, pin 144.1 -> 106.4 ps at FF, 0 buffers removed
    RAM clocks: u_solve.u_coef_ram.u_macro gate on clk_trunk2550, trim none, hold lacked 29.3 ps at FF, pin 148.2 -> 106.6 ps at FF, 2 buffers removed
    RAM clocks: u_solve.u_workspace.u_macro gate on clknet_1_1__f_clk_trunk2550, trim none, hold lacked 9.3 ps at FF, pin 143.5 -> 126.6 ps at FF, 1 buffers removed

On the final block (the clock report, flow's extraction)::

                      lead on the register mean    write side, worst        read side, worst
                      SS         FF                setup SS   hold FF       setup SS   hold FF
    capture RAM       65.1 ps    38.0 ps           +418.2     +22.0         +637.1     +143.7 ps
    coefficient RAM   92.0 ps    45.5 ps           +312.3     +28.5          +40.6     +130.3 ps
    workspace         55.9 ps    26.7 ps           +330.7     +20.7         +588.3     +159.7 ps

The coefficient RAM keeps more lead than it needs, because no trunk
buffer could take back part of it: the gate hangs on the root's net over
140.6 um, and every trim buffer at the gate cost more than the 12.3 ps of
lead to spare at FF. A scratch build with BUFx8, BUFx12f and BUFx16f
added to the trim buffers chose none either, and gave the same tree. Its
write side keeps 312 ps of setup at SS. The read side
of the coefficient RAM is its path to the coefficient port, timed against
the port's 450 ps budget. Seven hold buffers stand at RAM inputs, against
177 in release 3.1 and 22 in release 3.0 (aim: at most 40).

Hold buffers
------------

``build/wide_cts/layout/reports/hold_buffers.txt``::

                 release 3.0   release 3.1   release 3.2
    scan link         15            13            14
    flop data        558           983           425
    other logic      658         1,127           225
    RAM input         22           177             7
    all            1,253         2,300           671

By stage, and by the branches that each buffer bridges::

    stage          all  scan link  flop data  other logic  RAM input       release 3.1
    clock tree     371          4        235          132          0       1,087
    global route   300         10        190           93          7       1,213

    hold buffers by region                release 3.2    release 3.1
      pin strip (x 69.65 to 79.65 um)          352          1,015
      notch band (x 80 to 103 um)               20             62
      elsewhere                                299          1,223

    branch pairs bridged                                       release 3.2    release 3.1
      u_basis.u_cg_basis -> u_lane_0.u_lane.u_cg_lane               177            154
      u_capture.u_cg_pair -> u_capture.u_ram.u_cg_ram               124            383
      u_basis.u_cg_basis -> u_lane_2.u_lane.u_cg_lane                76            133
      u_basis.u_cg_basis -> u_lane_1.u_lane.u_cg_lane                68            637
      clk free -> u_capture.u_cg_pair                                 0            250
      clk free -> u_capture.u_ram.u_cg_ram                            0            250
      u_solve.u_cg -> u_solve.u_coef_ram.u_cg_ram                     0            227
      others                                                          5              4
    same clock leaf 0, same branch and another leaf 5, from a port or logic 296

Most buffers still bridge the basis generator's branch and a lane's: the
basis bus is short in places, and its launch and capture registers hang
on different gates, whose branches differ by up to 13 ps. The busiest 10 um bins of buffers are
those beside the capture RAM's pin edge (177 at x 70 to 80, y 60 to 70,
and 101 above), release 3.1's 430 and 292.

The aim of at most 1,300 is met. The kind "RAM input" counts a buffer
whose chain ends at a RAM pin, as in earlier releases. Counted through the
inverters and buffers that follow a chain, 131 reach a RAM pin (release
3.1: 1,037; release 3.0: 540), most of them on the pairing stage's paths
into the capture RAM's write data.

Margins
-------

The stage margins were measured on the first run's routed block before
recovery (``make wide-cts-margin-gaps``): the block at ``9_detail_route``
timed at FF in func on the estimate each stage repaired on, on the flow's
extraction and on sign-off's SPEF of the final block, whose wires are the
same since the recovery only swaps cells of one footprint::

    clock tree to sign-off, FF hold endpoints 96 under 20.0 ps: gap least -7.31, 1% -7.31, 5% -2.85, mean -0.23, largest 7.49 ps
    global route to sign-off, FF hold endpoints 88 under 20.0 ps: gap least -4.83, 1% -4.83, 5% -1.79, mean 0.19, largest 6.56 ps
    global route to routed extraction, FF hold endpoints 88 under 20.0 ps: gap least -4.95, 1% -4.95, 5% -1.12, mean 0.65, largest 6.90 ps

Sign-off found at most 7.31 ps less hold than the clock tree's estimate
and 4.83 ps less than the global route's. The routing drift, from the
global route's estimate to the routed extraction, is 4.95 ps, so no
margin may go below 3.0 + 4.95 = 7.95 ps. The clock tree's 8 ps stays,
and the global route's 7 ps, below that floor, was raised to 8 ps for the
run of record. The same measurement on the run of record gave least gaps
of -7.33 ps (clock tree), -3.77 ps (global route) and -3.17 ps of drift,
inside the 8 ps margins::

    clock tree to sign-off, FF hold endpoints 89 under 20.0 ps: gap least -7.33, 1% -7.33, 5% -2.88, mean -0.59, largest 6.13 ps
    global route to sign-off, FF hold endpoints 87 under 20.0 ps: gap least -3.77, 1% -3.77, 5% -1.33, mean 0.22, largest 6.89 ps
    global route to routed extraction, FF hold endpoints 87 under 20.0 ps: gap least -3.17, 1% -3.17, 5% -0.87, mean 0.66, largest 7.02 ps

Recovery
--------

The recovery works on the detail-routed block and swaps Vt only, with
release 3.1's margins of 5.5 ps of setup and 3.0 ps of hold::

    recovery: 6761 cells swapped to RVT, 3277 kept
    recovery: worst setup 3.9 ps, 26 swaps taken back
    recovery: 6735 cells changed master, none moved
    recovery: the router's check is clean

Vt mix and SS leakage (``scripts/check_vt.py``)::

                  release 3.1                                  release 3.2
    closed        RVT 78.4%, LVT 21.6%, 230.8 uW               RVT 78.8%, LVT 21.2%, 220.6 uW
    recovered     RVT 93.1%, LVT 6.9%, 156.4 uW                RVT 93.0%, LVT 7.0%, 151.1 uW

No SLVT cell is placed. SS leakage after recovery is 151.1 uW, below
release 3.1's 156.4 uW (aim met).

Cells and area
--------------

Standard cells by their Liberty areas, taps and fill apart; the design
area adds taps and the three RAMs::

                      release 3.1                                release 3.2
    synthesis         44,167 cells, 6,516.5 um2                  the same netlist
    placement         46,306 cells, 7,369.9 um2, 12,000 um2      the same placed DEF
    clock tree        12,228 um2                                 12,171 um2
    final             49,042 cells, 7,697.3 um2, 12,327 um2      47,420 cells, 7,555.2 um2, 12,185 um2

The final block fills 67.6% of its L (``check-layout``; release 3.1:
68.4%).

Sign-off
--------

``signoff run signoff/babbitt_dpd_wide_cts.toml -D build=build/wide_cts
-D sources=build/wide --record`` (``make wide-cts-signoff``, 18.6 minutes
on ten cores)::

    SIGNOFF PASS babbitt_dpd_wide_cts: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_update_cycles=32587 synth_cells=44167 die_area_um2=24928 core_area_um2=24213 cell_area_um2=7555.2
        wire_length_um=2.528e+05 power_mw=42.796 period_ns=1 setup_slack_ns=0.007942 hold_slack_ns=0.008957

The record check wrote the level's first row to runs/signoff.csv. The
final DEF of the run of record is bff6e96f... and its GDS 7c6967bc....
Two more DRC draws on that GDS, each in a folder of its own, passed::

    signoff run signoff/babbitt_dpd_wide_cts.toml -D build=build/wide_cts -D sources=build/wide --only drc --seed 2 -j 3 --out build/signoff/wide_cts_drc_seed2
    PASS  drc          3 of 3 items passed, 1045 s
    signoff run signoff/babbitt_dpd_wide_cts.toml -D build=build/wide_cts -D sources=build/wide --only drc --seed 3 -j 3 --out build/signoff/wide_cts_drc_seed3
    PASS  drc          3 of 3 items passed, 1023 s

Each draw ran the deck on 54 of the die's 270 windows. The
first full run, at 5d78051 with the global route's margin at 7 ps, passed
the same 28 checks (setup +10.2 ps, hold +9.0 ps, 42.80 mW).

=========================== ==================== ==================== ====================
Sign-off                    release 3.0          release 3.1          release 3.2
=========================== ==================== ==================== ====================
setup, func, SS             +10.7 ps             +9.9 ps              +7.9 ps
setup, func, FF             +312.8 ps            +270.7 ps            +268.2 ps
setup, shift, SS            +252.1 ps            +304.3 ps            +321.2 ps
setup, shift, FF            +642.5 ps            +667.3 ps            +674.6 ps
hold, func and shift, SS    +26.9 ps             +37.5 ps             +38.7 ps
hold, func and shift, FF    +12.8 ps             +8.5 ps              +9.0 ps
port skew at SS             11.6 ps              8.0 ps               7.6 ps
clock slew at TT            -                    26.4 ps              26.0 ps
power, TT workload          45.96 mW             43.16 mW             42.80 mW
clock tree in that power    -                    3.51 mW              3.44 mW
RAMs in that power          28.59 mW             25.45 mW             25.45 mW
static drop                 0.65% / 0.68%        0.90% / 0.91%        0.75% / 0.76%
cell area (Liberty)         7,633.4 um2          7,697.3 um2          7,555.2 um2
wire length                 251,235 um           257,262 um           252,799 um
=========================== ==================== ==================== ====================

The worst setup path at SS runs in lane 0's accumulator, from
``u_lane_0.u_lane.first_3`` to ``u_lane_0.u_lane.acc_re[47]``, as in
release 3.1. At FF the coefficient port ``coef_ready`` into
``u_coef_out.coef_data[28]`` sets the setup, and ``ring_in_data[2]`` into
``u_ring.in_data[2]`` the hold. At SS the worst hold is ``scan_in[8]``
into ``u_ring.read_word[27]``'s scan input. In shift the reset input
``rst_n`` into ``u_solve.group_step[3]`` sets the setup. The worst static
drop, 5.23 mV VDD and 5.35 mV VSS, lies on the capture RAM at (51.0,
43.0) um (release 3.1: 6.27 and 6.38 mV at its pin edge).

Power
-----

Sign-off's power analysis gives 42.80 mW on the workload at TT (release
3.1: 43.16 mW), of which the clock tree draws 3.44 mW (3.51), the
registers 8.38 mW (8.38), the logic 5.53 mW (5.82) and the RAMs
25.45 mW, as in release 3.1. The cells fell from 17.71 to 17.35 mW, most
of it in the logic, where 1,629 fewer hold buffers switch.

IDLE power comes from the method of record power_release_1_1 on the
final netlist, with the ID of interface version 3 and sign-off's TT
extraction::

    make power-analysis POWER_LEVEL=wide_cts POWER_IDLE_ID=bd030003 \
        POWER_SPEF=build/signoff/wide_cts/parasitics/TT.spef \
        POWER_SIGNOFF_TABLE=build/signoff/wide_cts/power/instances.tsv
    Sequential    1.486 mW   51.1%
    Clock         1.020 mW   35.0%
    Macro         0.387 mW   13.3%
    POWER instances 229599 internal 1.961 mW switching 0.551 mW leakage 0.399 mW total 2.911 mW

against release 3.1's 2.960 mW, with the clock tree at 1.020 mW (1.069
mW).

The own checks passed 4 of 4 on the final block (``make
wide-cts-own-checks``)::

    check-scan: pass, 9 chains shift with the traced length and polarity (lengths 1060/1061/1060/1061/1060/1061/1060/1061/554)
    check-xstate: pass, 16 coefficients and 18 ring bytes offered after both resets, valids never unknown
    check-vt: pass, RVT 93.0%, LVT 7.0%, SLVT 0.0% of 47420 cells, SS leakage 151.1 uW
    check-layout: pass, utilization 67.6% over the L

Verification
------------

Sign-off's bench passed the twelve runs on the RTL (bench 16 of 16) and
on the synthesized and final netlists (gatesim 24 of 24). Equivalence
proves the final netlist against the synthesized one (9,055 of 9,055
registers' next states), and the rtl check against release 3.1's RTL
passes with 7,915 of 9,055 next states proved and the rest compared on
random cycles, as in earlier releases; ``make wide-cts-equiv`` proves the
placed netlist equal to the RTL. Coverage is 98.9% of lines and 97.9% of
branches. The mutants reached 27 of 30 and 19 of 20; the survivors lie in
the coefficient output, the converter, the FMA and the crossing, all
release 1.0's logic, as before. The comparison bench ran release 3.1 and
release 3.0 side by side on the bench's twelve runs and on two new runs,
``streams_noise`` and ``streams_tones``, in which x, u, v and y differ in
every sample, and found no port that differs (``make wide-compare``). On
the copy with u and v swapped it stops in all three runs that can see the
swap (``make wide-compare-fails``)::

    BENCH FAIL streams_noise: port coef_data differs at 78526.000 ns in run streams_noise: r31 36'h0c1dd3e02, r30 36'hea023f0bc
    BENCH FAIL streams_tones: port coef_data differs at 78526.000 ns in run streams_tones: r31 36'hfb210f7d6, r30 36'hff294c410
    BENCH FAIL workload: port coef_data differs at 78526.000 ns in run workload: r31 36'h00588f7b7, r30 36'hfc8a4f50a

``make lint-levels`` lints each level's copy with its own models (releases
1.0, 1.1, 1.2, 1.3 and 3.1 linted; 2.0, 3.0 and 3.2 share a copy with one
of them), and ``make lint-levels-fails`` sees the lint stop on a copy of
release 3.1 whose capture RAM address is a bit short.

A clean build of releases 1.0 to 3.1 in a scratch folder with this
level's flow changes (``make release-digests release-digests-fails``)
gave every recorded final DEF and GDS byte for byte, release 3.1's now in
the check, and the check failed on its nudged copy.

``make wide-cts-handoff`` built the hand-off views from the final
database; its LEF equals release 3.1's byte for byte, and the comparison
fails on a moved pin.

What failed or went unchecked
-----------------------------

- MISSED: the global route ends its repair with two gcell edges one track
  over the adjusted capacity (best run: one), for the cause above.
- The density bounds that the plan named for the pin strip and under the
  notch edge were tried and not kept (tables above); the bins beside the
  pin edge meet their aim without them.
- The coefficient RAM's pin arrives 92 ps early at SS, 45.5 ps at FF
  against a need of 29.3 ps, since no buffer at its gate takes back less
  than the 12.3 ps to spare; stronger trim buffers were tried in a scratch
  build and none fitted.
- The trials of placement bounds and branch buffers ran on scratch build
  folders and are not rebuilt by make.
- The free branch's buffer was chosen from routed trials on this
  placement; a new placement would need the trial again.
