ECO 1 on release 1.0
====================

ECO 1 carries interface version 2 into release 1.0's routed and
recovered block: the first energy of a run (ENERGY_FIRST) in the
sequencer, the status word widened from 44 to 77 bits across the
crossing, and the ring's new register and MEASURED bit. The run of record
is ``make eco-final eco-reports`` and ``make own-checks-eco1`` at commit
6b58c0c in the working build, then ``signoff run
signoff/babbitt_dpd_eco1.toml`` on it (29 checks passed; ``record`` had
no row yet and was recorded in the next run). Release 1.0's final DEF and
GDS in that build matched the recorded digests (record
release_1_0_digests).

Patch and plan
--------------

The patch changes four RTL files (52 lines in, 20 out) and the benches.
The patched RTL synthesizes to 44,028 cells against release 1.0's 43,660.
Synthesis does not repeat its structure around a change: only 14,395 of
the 43,666 released cells came back with the same name and cell, and
units whose RTL did not change (basis, lanes, solve) came back rebuilt.
The plan (``scripts/eco_plan.py``) therefore compares the two synthesized
netlists by value, on 16,384 random patterns of their register outputs,
ports and RAM outputs, and rebuilds only the endpoints whose values
differ::

    endpoints kept by their values: 9462
    endpoints changed: 166 (new registers 132, released endpoints 34)
    new logic cells: 448
    released nets reused by their values: 73
    released nets not reused, for their load: 18
    endpoints of the edited layout equal to the resynthesized netlist's on random values: 9628

The 34 released endpoints are the ring's read word (32 bits), its ERROR
flag and one bit of its output byte, all of which the new address decode
reaches. The 132 new flops are 33 in the sequencer and 33 in the core
side of the crossing on ``clk``, and 33 on the ring side of the crossing
and 33 in the ring on ``ring_clk``.

The first plan found released nets by the names of the cells that drive
them. Sign-off's ``equiv`` then failed on 65 registers (the new status
bits on ``clk`` and ENERGY_FIRST in the sequencer), and the workload run
of ``power`` failed on the final netlist with STATUS reading 0x01 for
0x21. Release 1.0's repairs had rebuilt 46 of those cells under their old
names with the output inverted. The plan now simulates the layout's own
netlist on the same patterns and takes its nets by value, and it checks
the edited layout's every endpoint against the resynthesized netlist
before it writes anything; the old plan with that check grafted on stops
with ``65 endpoints of the edited layout differ from the resynthesized
netlist, such as reg:u_cdc.status_hold[44]:D``.

A released net that would take more than eight new loads is not reused,
and its driver is copied for the new loads instead (18 nets, among them
the status load enable, which with 33 more loads slowed a released path
to -157.6 ps). Cells of the reset synchronizers and clock gates are never
copied, so each reset keeps one root.

Edit, placement, clock and scan
-------------------------------

``flow/eco_edit.tcl`` reads release 1.0's final database, removes the
fill, adds the plan's cells, moves the 34 endpoints and removes the 129
cells that then drive nothing (42 OA332, 25 OAI21, 16 OA222 and others of
the old read multiplexer and status path). The new cells start at the
mean of the cells they share nets with and are legalized with every
released cell locked; the largest move from the aim was 11.9 um. No
released cell moved. The electrical repair added 3 buffers on new nets
and resized 3 new cells, with release 1.0's cells kept as they are.

Each new flop hangs on the nearest leaf of its clock with room (a third
more sinks at most) whose released flops keep 20 ps of setup slack on
the paths they launch and 15 ps of hold slack at their inputs, and joins
the chain right after the nearest released flop of that leaf:

========================== ===== ============= ===============================
Leaves                     Flops Chain         Farthest flop from its buffer
========================== ===== ============= ===============================
10 leaves of clk           44    1             45.2 um
3 leaves of clk            22    6
7 leaves of ring_clk       66    8
========================== ===== ============= ===============================

The list of every flop with its leaf and chain neighbours is
``build/eco1/layout/reports/eco_flops.txt``. Every ungated leaf of clk
near the sequencer and the crossing lies on chains 1 and 6, so the chains
of clk now run from 1,052 to 1,096 flops. The layout check holds the
ECO's chains to twice release 1.0's spread (4%), and fails them at
release 1.0's 2%. With leaves of a fifth more sinks, a trial put seven
flops of the sequencer on leaves 60 to 100 um away; a trial that also
kept the chains within 2% sent twelve to chain 2's leaves 170 um away.

Route
-----

On the first try the router, given the changed nets alone, moved 99 nets
that the edit had not touched, the ring clock's trunk
``clknet_0_ring_clk`` among them. The route stage now holds every net that
still has its released wires: in a session read from the edit's DEF it
copies their shapes into special wires, which the router keeps, and
routes the rest. Signal nets with M1 or M2 metal over a new cell stay
free, because the new pins are reached through those layers; holding them
too left pins without access. ``scripts/def_splice.py`` takes the routed
nets back into the edit's DEF, and the whole block is then checked for
opens and by the router's rules::

    eco route: 1006 nets to route again
    eco route: 50164 nets to hold, 742 free over new cells, 0 with wires that the global route cut
    routing violations: none
    eco join: no open and no violation on the whole block

Against release 1.0's final DEF, 521 nets kept by both carry other wires:
the 1,006 changed nets less those the router laid down as before, and 98
of the 742 free nets. No clock net moved except the 20 leaves that took
new flops. Sign-off counts 1,233 nets rerouted.

Timing
------

The ECO stage times the whole block after the route in both modes at
both corners with the sign-off constraints, on the flow's extraction,
and stops under the recovery's margins (5 ps setup, 2 ps hold). Then
sign-off:

=========== ========= ========================== ==========================
Mode        Corner    Release 1.0, setup / hold  Release 1.1, setup / hold
=========== ========= ========================== ==========================
func        SS        +8.4 / +30.5 ps            +8.4 / +32.1 ps
func        FF        +282.7 / +8.4 ps           +282.7 / +8.6 ps
shift       SS        +232.6 / +30.5 ps          +204.7 / +32.1 ps
shift       FF        +629.9 / +8.4 ps           +615.6 / +8.6 ps
=========== ========= ========================== ==========================

The worst setup path at SS in func is release 1.0's, from
``u_lane_0.u_lane.first_3`` to ``u_lane_0.u_lane.acc_im[47]``, with the
same slack. The worst hold path at FF is release 1.0's port path from
``cap_data[30]`` to ``u_capture.sample[30]``, 0.2 ps better. Shift setup fell because the new links of chains 1, 6 and 8
run from the new flops, still with over 200 ps left.

Two trials failed the stage's setup margin on released paths that the
edit did not touch: a path launched from a clk leaf that took five new
flops lost 0.5 ps (4.5 ps), and in another draw the new wires' coupling
cost a lane path 0.2 ps (4.8 ps). The leaf rule above answers the first.
For the second, ``flow/eco_repair.tcl`` swaps the RVT logic cells of a
path under the margin to their LVT twins, with the same footprint and
pins; it swapped 13 cells in that trial and none in the run of record.

Clock trees
-----------

``make eco-reports`` compares the trees with release 1.0's, late arrival
in ps at the register and RAM clock pins::

    corner mode  clock     sinks            count            min (ps)           mean (ps)            max (ps)         skew (ps)
    SS     func  clk       all       8429 ->  8495  266.7 ->  266.7  282.3 ->  282.5  287.2 ->  289.5   20.5 ->   22.8
    SS     func  ring_clk  all        493 ->   559  139.9 ->  142.0  141.8 ->  148.3  143.2 ->  157.3    3.3 ->   15.3
    FF     func  clk       all       8429 ->  8495  141.5 ->  142.4  150.6 ->  150.7  156.4 ->  156.4   14.9 ->   14.0
    FF     func  ring_clk  all        493 ->   559   72.7 ->   74.2   75.7 ->   79.1   77.7 ->   87.2    5.1 ->   13.1

Shift mode gives the same figures. The RAM pins moved by 0.1 ps. The
ring clock's leaves took 66 sinks on 493, so its skew grew to 15.3 ps at
SS, against a 5 ns period; its port registers stay within 7.6 ps of the
mean arrival, which ``clocks`` holds to 30 ps. The hold buffers are
those of release 1.0 (1,568, of them 15 on scan links).

Power, drop, Vt mix and checks
------------------------------

=============================== ============= =============
Figure                          Release 1.0   Release 1.1
=============================== ============= =============
power at TT, workload           58.8 mW       58.1 mW
static drop, VDD                1.25%         1.25%
Vt mix (SLVT, LVT, RVT)         0, 6.2, 93.8% 0, 6.1, 93.9%
SS leakage, standard cells      146.9 uW      147.8 uW
cells added, removed, moved     -             583, 129, 0
=============================== ============= =============

The power and the drop rest on the RAMs' assumed power and are
estimates. The own checks on the ECO's block::

    check-scan: pass, 9 chains shift with the traced length and polarity (lengths 1052/1096/1052/1052/1052/1052/1074/1052/552)
    check-xstate: pass, 16 coefficients and 18 ring bytes offered after both resets, valids never unknown
    check-vt: pass, RVT 93.9%, LVT 6.1%, SLVT 0.0% of 47772 cells, SS leakage 147.8 uW
    check-layout: pass, utilization 54.2% over the L

The routed picture of the ECO's block, drawn as ``doc/layout_routed.png``
is, shows no difference from release 1.0's at 800 pixels across, so the
committed picture stays.

Bench
-----

Every new case went into an existing run, and the bench still has eleven
runs (4.4 s on the RTL, against 4.0 s for release 1.0's bench):

==== ======================================================== =========================
Case What is checked                                          Run
==== ======================================================== =========================
1    ID reads 0xBD0200LL                                       every run's power-up;
                                                              ring, reset_ring,
                                                              reset_both
2    ENERGY_FIRST and MEASURED after CONVERGED at pass 0,      pass0; workload (LIMIT
     after LIMIT with updates, before and after a run's        after two updates, the
     first pass 0                                              solve, the next START)
3    ABORT and TIMEOUT before the first pass 0 of a run that   workload; abort; params
     follows a measured run
4    a refused START leaves MEASURED and both energies         workload; params;
                                                              reset_core, reset_ring
5    a write to 0x0C returns ERROR and changes nothing          ring; pass0
6    core reset alone mid-run, an access in the first cycle    reset_core; reset_both
     after it
7    ring reset alone, ENERGY_FIRST in the first cycle after   reset_ring (56 reset
     it and after the refill window                            offsets)
8    a read while ENERGY_FIRST changes                         pass0 (twelve changes)
==== ======================================================== =========================

E is compared bit for bit with the model's cases. Each new check failed
on a copy of the RTL with the matching fault (for example, a START that
clears ENERGY_FIRST failed eight runs, a refill held off 15 cycles failed
reset_ring). The refill after a ring reset took 2 to 5 ring_clk cycles
over 140 resets at the functional clocks, inside the 12 that the
specification states; other clock ratios were not run. The unit benches
of the ring node, the crossing and the sequencer were widened and extended
in the patch and pass 20 of 20 runs.

Mutants on the ECO level caught 27 of 30 and 19 of 20. The survivors are
in release 1.0's logic: a constant bit in the output conversion's
exponent compare, a constant bit of the converter's leading-zero count,
the FMA's zero-sign flag stuck at 1, and the command crossing's load
condition inverted. None lies in the new logic; of it, the draw held the
ring's MEASURED register stuck at 1, which reset_both caught. A second
draw (``--seed 2``) caught 27 of 30 and 20 of 20, among them a bit of the
ring's status word stuck at 0 and the ring's read-only decode of ENERGY
stuck at 1. Its three survivors again lie in release 1.0's logic: the
solve unit's identity write enable, a bit of the FMA's leading-zero
count, and the sequencer's end of a deferred abort with the sent flag
stuck at 0. Coverage is 98.9% of lines and 97.5% of branches.

Not checked
-----------

The RAMs remain black boxes in DRC and LVS, with typical-only timing. The
bench does not force ENERGY_FIRST to change in the middle of a read frame;
the mix fault was caught in 3 of 12 changes. In the core-side status
sweep of reset_core only the first offset has a non-zero ENERGY_FIRST
before the reset. The ECO's margins rest on the flow's extraction, which
read the worst setup 3.4 ps below sign-off's on both releases.
