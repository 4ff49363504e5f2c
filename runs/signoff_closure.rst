Sign-off of the closed design at the fixed outline: SIGNOFF PASS
================================================================

``make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--record`` ran in a clean
clone of commit d2a2594, with its build folder linked to an empty folder
under /var/cache, on eight cores. It took 27 minutes from synthesis to the
last own check, and the sign-off command ended::

    SIGNOFF PASS babbitt_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable with ``--record``, which wrote the figures
to ``runs/signoff.csv``; that file is committed from this run. The own
checks that followed all passed:

::

    check-scan: pass, 9 chains shift with the traced length and polarity (lengths 1052/1052/1052/1052/1052/1052/1052/1052/486)
    check-xstate: pass, 16 coefficients and 18 ring bytes offered after both resets, valids never unknown
    check-vt: pass, RVT 79.9%, LVT 20.1%, SLVT 0.0% of 47318 cells, SS leakage 219.6 uW
    check-layout: pass, utilization 53.8% over the L

The console summary is in ``signoff_closure_summary.txt``. The layout
changes behind it are in record clock_tree_scan_order.

One build
---------

``build/layout/stage_runs.txt`` of the clean clone lists every layout
stage once, from ``floorplan`` at 06:17:32 to the final shift report at
06:19:12. The console log holds one synthesis call and one call of each
stage script. A later ``make final layout-reports`` in the same folder ran
no stage, since every digest matched.

Before and after
----------------

Sign-off figures of the whole runs at b7f23e3 (record signoff_final) and
at d2a2594. Slack is the worst over both modes unless a mode is named.
Insertion delay is the mean late arrival at the register and RAM clock
pins of ``clk``, from ``flow/clock_report.tcl`` on the flow's extraction.

====================================== ============= =============
Figure                                 b7f23e3       d2a2594
====================================== ============= =============
Hold buffers                           3,217         1,568
  on scan links                        1,955         15
Placed cells (taps and fill apart)     49,029        47,318
Cell area (um2)                        7,634.7       7,502.6
Wire length (mm)                       259.6         245.7
Setup, func, SS / FF (ps)              +37.8 / +281.2 +41.8 / +305.9
Setup, shift, SS / FF (ps)             +331.7 / +660.4 +232.4 / +629.8
Hold, func and shift, SS / FF (ps)     +11.8 / +9.3  +30.5 / +8.4
Insertion delay, clk, SS / FF (ps)     295.0 / 152.7 282.3 / 150.6
Skew, clk, SS / FF (ps)                22.3 / 10.9   20.5 / 14.9
Clock latency, sign-off (ps)           270.2         259.2
Port skew at the port registers (ps)   10.6          7.5
Clock slew at register pins, TT (ps)   32.6          34.3
Power at TT, workload (mW)             59.1          58.9
Static IR drop, VDD                    1.25%         1.25%
DRC violations                         0             0
SS leakage, own check (uW)             216.5         219.6
Vt mix, RVT / LVT / SLVT               81.3/18.7/0%  79.9/20.1/0%
====================================== ============= =============

Shift setup fell by 99 ps at SS because the chains changed, and it keeps
over 230 ps. The worst hold path at FF is now the capture input
``cap_data[30]`` to ``u_capture.sample[30]`` at +8.4 ps, against a scan
link at +9.3 ps before. The routed picture did not change in any way
visible at its size, so the committed one stands.

What the pass rests on
----------------------

As before, the RAMs have typical-only views and no layout, so RAM-path
timing, power and IR drop are estimates, and DRC and LVS take the RAMs as
black boxes. The DRC deck ran on 64 of the die's 320 windows. The
``rtl`` check proved all but 1,142 of 27,313 compare points, which rest on
20,000 random cycles. Mutants: 27 of 30 and 19 of 20 caught. No leakage
recovery has run on this layout.
