Release 1.0
===========

The release run was ``make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--release``
followed by ``make handoff``, in a clean clone of commit 6fd0c6d with its
build folder linked to an empty folder under /var/cache, on eight cores.
It built the block from synthesis through the leakage recovery to GDS,
ran the sign-off command with the release bars, the project's own four
checks and every hand-off view with its checks, in 26
minutes. The sign-off command ended::

    SIGNOFF PASS babbitt_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With ``--release`` an open item fails, and ``signoff/pending`` is empty,
so nothing was left open. ``record`` compared the run's figures with
``runs/signoff.csv`` from record leakage_recovery and passed all 16. The
own checks:

::

    check-scan: pass, 9 chains shift with the traced length and polarity (lengths 1052/1052/1052/1052/1052/1052/1052/1052/486)
    check-xstate: pass, 16 coefficients and 18 ring bytes offered after both resets, valids never unknown
    check-vt: pass, RVT 93.8%, LVT 6.2%, SLVT 0.0% of 47318 cells, SS leakage 146.9 uW
    check-layout: pass, utilization 53.8% over the L

The console summary is in ``release_1_0_summary.txt``. The build ran
each layout stage once (``build/layout/stage_runs.txt`` has one line for
each of the 15 stage runs). The recovery left the clock trees and the
hold buffers as they were: ``make layout-reports`` gave the same clock
tree reports and hold-buffer census as at d2a2594 (record
clock_tree_scan_order).

Figures
-------

====================================== ===================================
Figure                                 Value
====================================== ===================================
Setup, func, SS / TT / FF              +8.4 / +208.9 / +282.7 ps
Setup, shift, SS / TT / FF             +232.6 / +489.2 / +629.9 ps
Hold, func and shift, SS / TT / FF     +30.5 / +17.9 / +8.4 ps
Port registers from the mean arrival   7.5 ps at most
Clock latency of clk, sign-off         259.2 ps at SS, 139.2 ps at FF
Clock slew at register pins, TT        34.3 ps (at most 60)
Update time (bench)                    32,587 cycles (at most 42,112)
Synthesized cells                      43,660 (ceiling 88,000)
Placed cells (taps and fill apart)     47,318
Die, core rectangle                    31,164 um2, 30,350 um2
Utilization over the L                 53.8% (own check)
Power at TT, workload                  58.8 mW (41.0 mW in the RAMs)
Static IR drop, VDD                    1.25% (8.8 mV), from the M9 pins
DRC violations                         0 (47,017 stock markers not judged)
Wire length                            245.7 mm, M2 to M7
Coverage                               98.9% lines, 97.5% branches
Mutants                                27 of 30, 19 of 20
====================================== ===================================

Hand-off views
--------------

``make handoff`` wrote every view from the recovered, signed-off
database under ``build/handoff`` (sizes in bytes):

::

    84,706,034  babbitt_dpd.gds
     8,965,377  babbitt_dpd.v
    79,159,897  babbitt_dpd.def
        36,154  babbitt_dpd.lef
       567,368  babbitt_dpd_ss.lib
       566,301  babbitt_dpd_ff.lib
    48,068,772  babbitt_dpd_ss.spef
    48,068,899  babbitt_dpd_ff.spef
       104,661  babbitt_dpd_func.sdc
       104,907  babbitt_dpd_shift.sdc
         4,207  constraints/func.sdc
         3,410  constraints/shift.sdc
           657  babbitt_dpd_vt_mix.txt

The LEF check passed on the abstract and failed on its bad copy, and the
read-back of each stand-alone SDC gave the slack of its mode file, while
the copy with a 10% faster clock did not. The slack lines are the worst
over SS and FF on the flow's extraction:

::

    build/handoff/babbitt_dpd.lef: SIZE (196.0, 159.0), 216 signal pins, 24 obstruction shapes on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 RVTN RVTP, 0 over the notch
    build/handoff/work/notch_blocked.lef: SIZE (196.0, 159.0), 216 signal pins, 25 obstruction shapes on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 RVTN RVTP, 1 over the notch
    FAIL 0 OVERLAP polygons, expected one L-shaped outline
    FAIL obstruction on M3 covers 400.000 um2 of the notch
    func SDC and its read-back:  worst slack max 5.0, tns max 0.0, worst slack min 6.8, tns min 0.0
    shift SDC and its read-back: worst slack max 223.2, tns max 0.0, worst slack min 6.8, tns min 0.0
    10% faster clock:            worst slack max -95.0, tns max -80084.5 (slack differs, as it must)

What is closed and what is open
-------------------------------

Closed: every check of the sign-off command with the release bars, the
own checks, the hand-off views and their checks, the corrected limits,
the chains along the clock tree (15 scan-link hold buffers of 1,568), the
measured clock trees and the leakage recovery (SS leakage of the
standard cells from 219.6 to 146.9 uW).

The timing views were written one corner a session. The SS view's
session read setup +5.0 ps and hold +32.0 ps, the FF view's setup
+283.6 ps and hold +6.5 ps, on the flow's extraction and without driving
cells.

Open, as estimates or limits of what was checked, none of them a failure:

- The three RAM types have typical-only Liberty and no layout. RAM-path
  timing carries a 10% derate, the power and the IR drop rest on the
  stated RAM power, and DRC and LVS take the RAMs as black boxes.
- The DRC deck ran on 64 of the die's 320 windows.
- The ``rtl`` check proved all but 1,142 of 27,313 compare points, which
  rest on 20,000 random cycles.
- Mutants: four survivors, two of them unreachable, one invisible at the
  ports and one equivalent under the handshake (record mutants).
- The chip team must enable the OVERLAP layer in its technology LEF, or
  the L-shaped outline is dropped, and must apply the block's timing
  exceptions if it times the block flat (integration notes, Hand-off
  views).
- The chip grid must keep its drop to the block's M9 straps under 1.75%.
- Only one placement draw was made, and the flow has not been run on
  plain OpenROAD.
