Power of release 1.2 in IDLE
============================

Release 1.2's final block (13edb38, ``build/lp``) was run through the same
IDLE method as release 1.1 (record power_release_1_1): the IDLE bench
``tb/power/idle_tb.sv`` on the final netlist, a 20 us window from
5000.25 ns with clk at 1.0 ns and ring_clk at 5.0 ns, sign-off's TT
extraction of the same database and ``flow/power_report.tcl``::

    make power-idle POWER_LEVEL=lp
    IDLE PASS at 25000.250 ns
    POWER pins 204363 by origin: saif 199353 clock 1901 unknown 3109
    POWER instances 372838 internal 1.857 mW switching 0.556 mW leakage 0.785 mW total 3.198 mW

The breakdown is ``scripts/power_breakdown.py`` on that table. The
specification's 24 mW of fixed RAM power stands on top in both releases.

==================================== ============ ============
IDLE, TT, mW                         release 1.1  release 1.2
==================================== ============ ============
six RAM clock pins                   16.14        0.00
RAM leakage                          0.77         0.77
clock tree and gates                 0.97         0.93
flops                                1.63         1.48
logic                                0.02         0.02
cells and RAM views                  19.53        3.20
with the fixed RAM power             43.53        27.20
==================================== ============ ============

The specification's IDLE target of at most 3.5 mW is met with 0.3 mW to
spare. Release 1.2 draws 16.3 mW less in IDLE, about 0.26 W over the 16
instances of the radio unit.

What is left in IDLE is the units without a gate and the clock trunk.
The sequencer's flops take 0.55 mW, the crossing's 0.34 mW, the
coefficient output's 0.30 mW, the capture unit's input registers 0.17 mW,
the ring node's 0.08 mW and the 24 spare flops 0.03 mW. Of 1,657 flops
clocked in IDLE, all but the crossing's handshake flops hold their value.
The converter's 154 flops and its clock stand still behind their gate, as
do the RAM clock pins (0 edges in the window). The clk trunk above the
gates draws 0.85 mW and the ring_clk tree 0.07 mW.

Not run: the workload by this method on release 1.2 (sign-off's 45.59 mW
stands, and the method agreed with sign-off within 0.03 mW on release
1.1), and the IDLE bench in the four-state simulator. RAM power rests on
their typical-only views and is an estimate.
