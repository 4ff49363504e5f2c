Scan chains along the clock tree, hold margins and a shorter tree
=================================================================

The block signed off at b7f23e3 carried 3,217 hold buffers, 6.6% of its
cells, and 1,955 of them padded scan links. The chains were stitched by
location after the first global placement, before any tree existed. A
link then ran from a flop on one leaf to a flop on another, often behind
another clock gate, and hold repair padded the short QN to SI path
against the skew between the two branches. All 1,858 buffered links of
that layout bridged two leaves; not one stayed within a leaf.

Cause and fix
-------------

**Chain order.** The clock tree stage now stitches the chains again once
the trees stand and before any repair (``flow/scan_restitch.tcl``). Each
tree is walked from its port, depth first. At each clock net the scan
flops it clocks are taken in a nearest-neighbour walk, then the branch
whose driver stands nearest to the last flop. The order of each clock is
cut into equal chains, eight of 1,052 flops on ``clk`` and one of 486 on
``ring_clk``, which keep their port buffers. Synchronizer flops are not
scan flops, so no chain can end on one. The first stitch stays, because
placement should see scan nets of realistic length; its 18 link buffers
are removed when the scan inputs are freed.

On the final layout 8,598 of the 8,893 links stay within one leaf and
295 step to the next leaf of the walk, mostly a sibling under the same
buffer. Links longer than 15 um still get a buffer at their driver, 59 of
them.

**Hold margins.** The flat 10 ps at the clock tree and 8 ps at global
route were replaced by the measured gap to sign-off.
``flow/endpoint_slack.tcl`` times a saved stage at one corner, either on
the estimate that its repair used or on a given SPEF, and
``scripts/slack_gap.py`` compares two such lists endpoint by endpoint. On
the layout of b7f23e3, with sign-off's own extraction (the timer on it
gave sign-off's worst FF hold within 0.2 ps):

::

    CTS->signoff FF hold endpoints 1278 under 20.0 ps: gap least -7.46, 1% -4.30, 5% -2.36, mean 1.31
    GR->signoff FF hold endpoints 893 under 20.0 ps: gap least -6.81, 1% -5.35, 5% -3.49, mean -0.63
    GR->so SS setup endpoints 196 under 60.0 ps: gap least 4.24, 1% 4.68, 5% 6.99, mean 12.71

The margins are the least gaps rounded up, 8 ps at the clock tree and
7 ps at global route. Setup needs no margin at global route, since
sign-off found more setup slack than the estimate on every endpoint. On
the new layout (d2a2594) the same comparison gave least gaps of -3.97 ps
(clock tree) and -3.73 ps (global route), inside the margins.

**Clock tree.** ``flow/clock_report.tcl`` traces every register and RAM
clock pin to its port. On the old tree the gated branches (7,254 of the
8,429 sinks of ``clk``) set the insertion delay: a BUFx4 in the trunk
ahead of the lanes' clock gates took 45 to 60 ps at SS, then the gate and
three levels of its own branch. The ungated sinks got a sixth buffer to
match. The trunk now has no BUFx4 and a BUFx16f root. Trials of the tree
settings, each through the whole flow (clk at SS, late arrival on the
flow's extraction, and the hold buffers that followed):

=========================================== ================ ======== =======
Tree                                        clk SS min/mean/  skew SS  hold
                                            max (ps)          (ps)     buffers
=========================================== ================ ======== =======
before (b7f23e3)                            279/295/301       22.3     3,217
no BUFx4, BUFx16f root                      266/282/288       21.8     1,584
as above, ICGx4 in place of ICGx1           276/293/299       23.0     1,563
as above, leaf slew 40 ps                   275/286/291       16.0     2,041
no BUFx4, leaf slew 40 ps, 24 sinks a leaf  266/279/286       19.2     2,017
=========================================== ================ ======== =======

The trials ran with the old hold margins and the new chains. A sharper
leaf slew shortened the tree by at most 3 ps more and cost about 450 hold
buffers, and a stronger clock gate made it longer, so only the buffer
choice was taken. The tree keeps five buffers and a gate on the gated
branches; the leaf stage (BUFx8 or BUFx12f with 20 to 40 sinks) is its
slowest at about 55 ps, and the path to the latest sinks runs 61 to 84 um
from cell to cell.

Results
-------

Final layout at d2a2594, from ``make layout-reports`` in the clean-clone
sign-off run (record signoff_closure):

==================================== ============ ============
Figure                               b7f23e3      d2a2594
==================================== ============ ============
Cells, taps and fill apart           49,035       47,324
Hold buffers                         3,217        1,568
  on scan links                      1,955        15
  before flop D pins                 359          483
  before other logic                 775          919
  before RAM inputs                  128          151
Scan links buffered for hold         1,858        11
==================================== ============ ============

The scan-link buffers fell by 99%. The functional hold buffers rose by
291: the shorter tree and the new margins change which paths the repair
meets, and the trial trees gave 1,550 to 2,030. The 11 links that still
carry 15 buffers all bridge two leaves: a chain's first flop behind its
port buffer (three links), a flop of the coefficient output feeding one
of the FMA on another gated branch, lane to basis and capture to capture
steps across gated branches, and one long link behind its link buffer.

Chain lengths: 1,052 on each of chains 0 to 7 (``clk``) and 486 on chain 8
(``ring_clk``); the own scan check shifts all nine with these lengths.

Clock trees on the final layout (late arrival at the register and RAM
clock pins, derates of the constraints included, flow extraction). Shift
mode gives the same figures, since the modes differ only in case
analysis on data paths:

============ ====== =========== ============ =========== =====
Clock        Corner Sinks       Min (ps)     Mean (ps)   Skew
============ ====== =========== ============ =========== =====
clk          SS     8,429       266.7        282.3       20.5
clk          FF     8,429       141.5        150.6       14.9
ring_clk     SS     493         139.9        141.8       3.3
ring_clk     FF     493         72.7         75.7        5.1
============ ====== =========== ============ =========== =====

The maximum arrivals are 287.2 and 156.4 ps for ``clk`` and 143.2 and
77.7 ps for ``ring_clk``. The six RAM clock pins arrive 271.5 ps on mean
at SS, 11 ps ahead of the registers.

Worst hold paths at sign-off (record signoff_closure), the same in both
modes:

::

    func/shift SS  +30.5 ps  cap_data[30] -> u_capture.sample[30]
                   +38.6 ps  u_basis.terms[99] -> u_lane_1.u_lane.bus[99]
    func/shift FF   +8.4 ps  cap_data[30] -> u_capture.sample[30]
                   +12.6 ps  u_basis.bh_low_6[25] -> u_basis.terms[281]

Not done
--------

Only one placement draw was made. The tree builder's choice of levels was
read but not overridden; a hand-built trunk that drives the clock gates
straight from the root was not tried. The RAM clock pins still rest on
typical-only views.
