Release 1.1
===========

The release run was ``make signoff SIGNOFF_CORES=8
SIGNOFF_ARGS=--release`` followed by ``make handoff``, in a clean clone of
commit 1feb278 with its build folder linked to an empty folder under
/var/cache, on eight cores. It built release 1.0 from synthesis through
the leakage recovery to GDS, then ECO 1 on that database to its own GDS,
ran the sign-off command with the release bars on both levels and the
project's own four checks on both blocks, and built and checked every
hand-off view of 1.1. Sign-off and own checks took 61 minutes, and the
hand-off views one more. The sign-off command ended::

    SIGNOFF PASS babbitt_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

With ``--release`` an open item fails, and ``signoff/pending`` is empty,
so nothing was left open. ``record`` compared each level's figures with
``runs/signoff.csv`` and passed 16 of 16 on each. The clone stood under
/var/cache, with no lock folder beside it, so ``lock`` had nothing to
compare there; from a clone of the same commit beside the lock folder,
``signoff run --only lock`` passed on both levels (2 of 2 and 1 of 1
items) and ``signoff lock`` gave LOCK PASS.

Release 1.0's final DEF and GDS in this build equal the recorded digests
(record release_1_0_digests), and the ECO's final DEF and GDS equal,
byte for byte, those of the run of record eco1 in the working build::

    a8b553691842766d559d...  build/eco1/final/babbitt_dpd.def
    f6b84e43488a1f3909a5...  build/eco1/final/babbitt_dpd.gds

The own checks::

    check-scan: pass, 9 chains shift with the traced length and polarity (lengths 1052/1052/1052/1052/1052/1052/1052/1052/486)
    check-xstate: pass, 16 coefficients and 18 ring bytes offered after both resets, valids never unknown
    check-vt: pass, RVT 93.8%, LVT 6.2%, SLVT 0.0% of 47318 cells, SS leakage 146.9 uW
    check-layout: pass, utilization 53.8% over the L
    check-scan: pass, 9 chains shift with the traced length and polarity (lengths 1052/1096/1052/1052/1052/1052/1074/1052/552)
    check-xstate: pass, 16 coefficients and 18 ring bytes offered after both resets, valids never unknown
    check-vt: pass, RVT 93.9%, LVT 6.1%, SLVT 0.0% of 47772 cells, SS leakage 147.8 uW
    check-layout: pass, utilization 54.2% over the L

The first four are release 1.0's block and the last four release 1.1's;
the layout check holds 1.1's chains to a spread of 4% (record eco1). The
console summary of both levels is in ``release_1_1_summary.txt``. The
clock tree comparison, the hold-buffer census and the list of rerouted
nets that ``make signoff`` wrote on the way (``make eco-reports``) equal
those of record eco1, line for line for the clock trees::

    SS     func  clk       all       8429 ->  8495  266.7 ->  266.7  282.3 ->  282.5  287.2 ->  289.5   20.5 ->   22.8
    SS     func  ring_clk  all        493 ->   559  139.9 ->  142.0  141.8 ->  148.3  143.2 ->  157.3    3.3 ->   15.3
    FF     func  clk       all       8429 ->  8495  141.5 ->  142.4  150.6 ->  150.7  156.4 ->  156.4   14.9 ->   14.0
    FF     func  ring_clk  all        493 ->   559   72.7 ->   74.2   75.7 ->   79.1   77.7 ->   87.2    5.1 ->   13.1

Figures
-------

============================= ================= =================
Figure                        babbitt_dpd       babbitt_dpd_eco1
============================= ================= =================
setup, func SS                +8.4 ps           +8.4 ps
hold, FF                      +8.4 ps           +8.6 ps
synthesized cells             43,660            44,028
placed cells                  47,318            47,772
power at TT, workload         58.8 mW           58.1 mW
static drop, VDD              1.25%             1.25%
DRC violations                0                 0
mutants                       (frozen RTL)      27 of 30, 19 of 20
coverage, lines and branches  (frozen RTL)      98.9%, 97.5%
cells added, removed, moved   -                 583, 129, 0
nets rerouted                 -                 1,233
============================= ================= =================

Release 1.0's level no longer runs coverage and mutants, since its RTL is
frozen and their figures stand in record release_1_0; its bench still
passes unchanged.

DRC window draws
----------------

The DRC deck runs on 64 of the die's 320 windows of 10 um. On release
1.1's GDS it ran three times, each with its own ``--out``, on the
working build's GDS, which equals the release run's:

=========== ================= ===================== =========
Draw        Violations        Stock markers         Result
=========== ================= ===================== =========
default     0                 47,297                pass
seed 2      0                 48,965                pass
seed 3      0                 51,000                pass
=========== ================= ===================== =========

Every marker of each draw lies in rules that stock blocks break too (14,
14 and 13 of them). The default draw of the release run itself found the
same 47,297 markers. Together the draws cover at most 192 of the 320
windows; the rest were not checked. Draws with seeds 2 and 3 on
release 1.0's GDS were not run again for this record.

Hand-off views
--------------

``make handoff`` built the views of 1.1 from the ECO's database and
passed every check::

    build/handoff/babbitt_dpd.lef: SIZE (196.0, 159.0), 216 signal pins, 24 obstruction shapes on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 RVTN RVTP, 0 over the notch
    PASS
    handoff-lef-same: pass, outline, 218 pins and 38 obstruction lines equal the released LEF
    check-vt: pass, RVT 93.9%, LVT 6.1%, SLVT 0.0% of 47772 cells, SS leakage 147.8 uW

Release 1.0's LEF was written from its own final database in the same
run. The failing copies failed as they must: the LEF without its outline
and with an obstruction in the notch (``FAIL 0 OVERLAP polygons``,
``FAIL obstruction on M3``), the stand-alone SDC with a 10% faster clock
(``slack differs``), and the LEF with ``coef_valid`` moved one track
(``FAIL pin coef_valid differs in direction, use or shape``). The
stand-alone SDCs read back to the same slack at both corners.

Not checked
-----------

The same as release 1.0's: the RAMs' typical-only views, on which
RAM-path timing, power and IR drop rest; DRC and LVS with the RAMs as
black boxes; the windows that no draw reached; 1,141 of 27,709 compare
points of ``rtl`` on 20,000 random cycles, all in the basis generator;
the four surviving mutants in release 1.0's logic; and the single
placement draw.

After the release
-----------------

At 6121bc1 the ECO's join stage reaches the router's wiring trace through
``tools/eco_settings.tcl`` rather than calling it in ``flow/``, and
release 1.0's settings file is as released. ``make eco-final`` in the
working build at that commit rebuilt every stage of both releases, since
the stage digests cover the settings, and gave the same four digests::

    23ab7370280d96e1434895fc83e2f112abba77ba1af5871b108a2f7c08b7cbe0  build/final/babbitt_dpd.def
    79e344481778bc21c20520a46fc1fd60c315e69984dbbdca043da1314ae55617  build/final/babbitt_dpd.gds
    a8b553691842766d559ddd08318d84dea44a8d1c70adcf5006918087fdbf4fd3  build/eco1/final/babbitt_dpd.def
    f6b84e43488a1f3909a53aa5e1337a10a87bec3af46a9152ab42e9b83120ff89  build/eco1/final/babbitt_dpd.gds

A second release run, ``make signoff SIGNOFF_CORES=8
SIGNOFF_ARGS=--release`` in a clean clone of 5db62f2 placed beside the
lock folder, with an empty HOME and its build folder linked to an empty
folder under /var/cache, took 59 minutes and gave the same four digests
and::

    SIGNOFF PASS babbitt_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS babbitt_dpd_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own-checks: 0 of 4 failed
    own-checks: 0 of 4 failed

Beside the lock folder, ``lock`` ran on both levels (2 of 2 and 1 of 1
items), which is the one check more than in the first release run.
``record`` passed 16 of 16 on each level, and the own checks printed the
same eight lines as above. ``make handoff`` was not run again.
