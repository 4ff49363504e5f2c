Closure of release 1.2
======================

Release 1.2 is release 1.1's RTL with the seven clock gates of its change
set (six RAM gates and the converter's), laid out afresh at 1.0 GHz on
release 1.0's floorplan with spare cells (``make lp-final``, build folder
``build/lp``). The first full run closed, so the means of release 1.0 were
kept and the work went into the RAM gates' place in the tree and into the
recovery margins. The run of record is the second full run, at 13edb38,
judged by sign-off at 13edb38 with ``--record`` (SIGNOFF PASS,
``babbitt_dpd_lp``, 28 checks).

Synthesis
---------

Synthesis maps as for release 1.0 (RVT and LVT logic, RVT flops). It gave
44,368 cells, 9,048 of them registers, against release 1.1's 44,028, and
13 clock gates: the six of release 1.1, the six RAM gates and the
converter's. Its estimate met 1000 ps with 20 ps to spare, on the lane
accumulate from ``first_3`` to ``acc_im[47]`` as in release 1.0.

Where the RAM gates go
----------------------

The first run let the placer put the RAM gates. The coefficient RAM's gate
landed 13 um from its macro, pulled by its CE logic, and the tree builder
put a buffer on every gated net. We then placed each gate beside its
macro's clock pin before legalization (``flow/detail_place.tcl``). That
made the RAM pins later: the tree builder hung the gates, now away from
other sinks, on leaf buffers of their own, and at global route the hold
repair added 910 buffers where release 1.0's added 398, most of them at
RAM inputs. The reason is review row P5: a RAM pin takes the gate's delay
and a buffer on top of the tree's.

The fix moves each RAM gate one level up the tree once the tree is built
(``flow/cts.tcl``), so the pin loses a buffer's delay. A leaf buffer left
without loads is removed (one in this run). Tried on the same placement in
a scratch session, before the flow took it::

    RAM pins at the clock tree stage, SS / FF (ps)   hold buffers of the tree stage
    gates beside the macros, as built                 275.5 to 280.3 / 145.7 to 154.9   18 + 1,186
    gates moved one level up                          244.4 to 248.0 / 130.8 to 134.7   18 + 634

Final clock tree (``make lp-layout-reports``, late and derated arrivals)::

                                     release 1.1 (eco1)        release 1.2
    SS  register sinks, mean / skew  282.5 / 22.8 ps           314.5 / 20.0 ps
        RAM pins, mean (min to max)  271.6 (269.2 to 274.8)    278.8 (272.5 to 281.7)
    FF  register sinks, mean / skew  150.7 / 14.0 ps           168.6 / 12.5 ps
        RAM pins, mean (min to max)  147.1 (144.4 to 150.1)    147.7 (146.2 to 149.4)
    clk tree levels                  6                         7
    clock buffers of clk and ring    385                       459

The RAM pins arrive about as they did in release 1.1, but the register tree
is one level deeper, so the pins now stand 36 ps ahead of the register mean
at SS (21 ps at FF) against 11 ps in release 1.1. The deeper tree comes
from the tree builder's clustering (376 leaf buffers against 295 in
release 1.0). In a scratch session on release 1.0's netlist, a placement
with the spares gave about 380 leaves even with the spare flops unclocked
or removed after legalization, so the count follows the placement rather
than the spare flops. Clock power on the workload did not rise with it (3.02 mW
against 3.08 mW), because the gated branches stand still most of the time.
Sign-off's port skew is 6.9 ps and its clock slew 32.1 ps.

Hold buffers in the final block: 1,601, against release 1.0's 1,568
(``build/lp/layout/reports/hold_buffers.txt``)::

                 release 1.1   release 1.2
    scan link         15            9
    flop data        483        1,117
    other logic      919          472
    RAM input        151            3

Stages of the run of record
---------------------------

Worst setup at SS in func and hold at FF, flow estimates (placement with
ideal clocks)::

    stage                          setup     hold
    placement                      +36.4     +33.9
    clock tree, before repair      -43.4     -26.9
    clock tree, after repair       +29.1     +8.2
    global route, after repair     +22.9     +10.0     no overflow
    detailed route, extracted      +28.3     +8.9      no router violations
    after recovery, final          +5.5      +8.9

Design area 12,076 um2 at placement and 12,292 um2 final. The 24 spare
groups add 240 cells (25.5 um2) and 24 clk sinks.

Recovery margins
----------------

The specification asks that the recovery's margins hold at sign-off. We
measured the gap on the first run's final block with
``flow/endpoint_slack.tcl``, on the flow's extraction and on sign-off's
SPEF of the same database, and ``scripts/slack_gap.py``::

    setup SS func endpoints 1224 under 80.0 ps: gap least -0.43, 1% 2.23, 5% 3.66, mean 7.11,
        largest 17.06 ps; reference worse at 1; worst flow 5.08, worst reference 8.44
    hold FF func endpoints 421 under 20.0 ps: gap least -2.63, 1% -2.21, 5% -1.76, mean -0.82,
        largest 2.36 ps; reference worse at 402; worst flow 8.95, worst reference 9.22

Sign-off read one setup endpoint 0.43 ps worse than the flow and most hold
endpoints at FF up to 2.63 ps worse. Release 1.0's margins (5 ps and 2 ps)
would therefore keep 4.6 ps of setup and could lose the hold margin. The
release's recovery now keeps 5.5 ps of setup and 3.0 ps of hold
(``LP_SETUP_MARGIN_PS`` and ``LP_HOLD_MARGIN_PS`` in ``flow/lp.mk``).
Releases 1.0, 1.1 and 2.0 keep their own margins and digests. With the new
margins the recovery took back 21 swaps, and sign-off read:

=========================== ============== ==============
Sign-off                    release 1.1    release 1.2
=========================== ============== ==============
setup, func, SS             +8.4 ps        +9.4 ps
setup, func, FF             +282.7 ps      +283.6 ps
setup, shift, SS            +204.7 ps      +199.6 ps
setup, shift, FF            +615.6 ps      +614.8 ps
hold, func and shift, SS    +32.1 ps       +27.7 ps
hold, func and shift, FF    +8.6 ps        +9.4 ps
=========================== ============== ==============

The worst setup path at SS runs in the basis generator, from
``u_basis.x_re_1[1]`` to ``u_basis.e_re_2[2]``. The worst hold at FF is
the ring's chain input, ``scan_in[8]`` into ``u_ring.ring_out_valid``,
and in shift the reset input ``rst_n`` into ``u_seq.state[0]`` sets the
setup.

Vt mix and leakage
------------------

``scripts/check_vt.py`` on each netlist::

    synthesized   RVT 82.3%, LVT 17.7%, SLVT 0.0% of 44368 cells, SS leakage 181.2 uW
    closed        RVT 81.1%, LVT 18.9%, SLVT 0.0% of 48354 cells, SS leakage 211.7 uW
    recovered     RVT 93.8%, LVT 6.2%, SLVT 0.0% of 48354 cells, SS leakage 147.6 uW
    release 1.1   RVT 93.9%, LVT 6.1%, SLVT 0.0% of 47772 cells, SS leakage 147.8 uW

The recovery swapped 6,131 of 9,118 LVT cells to RVT and kept 2,987.

Power and drop
--------------

Sign-off's power check on the workload (TT, its extraction, 121,972 ns)::

                      release 1.1    release 1.2
    power             58.08 mW       45.59 mW
    internal          27.00          14.56
    switching          6.30           6.25
    leakage            0.78           0.78
    clock              3.08           3.02
    sequential         8.47           8.35
    combinational      5.55           5.63
    macro             40.97          28.59      (24.00 of it the fixed RAM power)
    static drop        1.25%          0.68%

The RAMs' Liberty power fell from 16.97 to 4.59 mW. The goal of at most
50 mW is met with 4.4 mW to spare. RAM power, timing and drop rest on the
RAMs' typical-only views and are estimates.

Not done
--------

The tree's extra level was not chased. Its cost is insertion delay, not
power or slack. Only one placement draw was run. DRC ran on sign-off's
windows of this run; the two further draws are in the release record.
