The bench and own checks at the speed grade's clocks
====================================================

The speed grade runs release 1.1's RTL with clk at 0.8138 ns. ring_clk
stays at 200 MHz and scan shift at 100 MHz. Until now the bench runner
passed ``+period_ns=1.0`` to every run and the four-state reset bench
fixed a 1.0 ns clock with a 32 ns core reset, so both could only judge
the grade at 1.0 GHz. They now take the core period from a setting whose
default is release 1.0's, and every log says which clocks it ran at.

=========================== ========================== ===============================
Setting                     Default                    Speed grade
=========================== ========================== ===============================
``BENCH_PERIOD_NS``         1.0                        0.8138
``BENCH_RING_PERIOD_NS``    4.99 (the bench's own)     4.99
``BENCH_DESIGN``            ``design.json``            the grade's design file
``BENCH_BUILD``             ``build/tb``               a folder of the grade's build
``XSTATE_ARGS``             empty, clk at 1.0 ns       ``+period_ns=0.8138``
=========================== ========================== ===============================

The first four are environment variables of ``tb/run.sh``, which now
prints ``design FILE, clk X ns, ring_clk Y ns`` before its table and
writes the plusargs of each run as the first line of that run's log. It
stops with status 2 on a period that is not a positive number.
``XSTATE_ARGS`` is a make variable of ``scripts/checks.mk`` that goes to
the four-state run and its ``-fails`` twin. The scan bench keeps its
100 MHz shift on both clocks and prints a ``SCAN clocks`` line, which the
check requires.

With the defaults nothing changes. The eleven runs of the patched bench
at 1.0 ns wrote the same logs, line for line, as the built binary given
only ``+period_ns=1.0``, as the old runner did. ``make check-xstate`` at
the default gave the same edge counts as the ECO level's own run (621 clk
and 123 ring_clk edges, 402 clk cycles of unknown coefficient fields).
``signoff lock`` passes with the changes in place.

The simulator rounds every delay to 1 ps (timescale 1ns/1ps), so a period
of 0.8138 ns runs as two half periods of 407 ps, that is 0.814 ns. The
workload's notes show it: clk cycle 112,454 falls at 91,537.6 ns. The
four-state reset bench therefore holds ``rst_n`` for 32 of those cycles
(26.048 ns) rather than 32 × 0.8138 ns, which would be short by a
hundredth of a cycle in the clock that runs.

Testbench on the RTL
--------------------

The locked bench and the patched RTL were taken from a fresh copy of the
sources with ``eco/eco1.patch`` applied, made as the ECO level makes
``build/eco1/src``. The patch applies cleanly (``patch --dry-run -p1``)
both to the committed sources and to the working copy with the new
runner. The runs were::

    bash tb/run.sh                                            # in the patched copy
    BENCH_PERIOD_NS=0.8138 bash tb/run.sh
    BENCH_PERIOD_NS=0.8138 BENCH_RING_PERIOD_NS=5.0 bash tb/run.sh
    BENCH_PERIOD_NS=0.8138 bash tb/run.sh --four-state
    BENCH_DESIGN=<grade design file> BENCH_BUILD=<folder> BENCH_PERIOD_NS=0.8138 bash tb/run.sh

The last one ran from the repository root on a design file written by
``scripts/grade_design.py build/eco1/design.json --clock clk=0.8138``,
which is how the grade's own design file is made. Release 1.0's bench was
also run once at the defaults from the root.

============================== ============ ========== ======== ============= ==========
Run                            clk (ns)     ring_clk   Runs     Update cycles Wall time
                                            (ns)       passed
============================== ============ ========== ======== ============= ==========
release 1.0, defaults          1.0          4.99       11 of 11 32,587        4.0 s
release 1.1, defaults          1.0          4.99       11 of 11 32,587        3.3 s
release 1.1                    0.8138       4.99       11 of 11 32,587        3.4 s
release 1.1                    0.8138       5.0        11 of 11 32,587        3.7 s
release 1.1, four-state        0.8138       4.99       11 of 11 32,587        5.8 s
release 1.1, grade design file 0.8138       4.99       11 of 11 32,587        3.7 s
============================== ============ ========== ======== ============= ==========

The update cycles are the workload's ``FIGURE update_cycles`` line. The
update runs in clk alone, so its cycle count does not move with the
clock ratio, and the time follows from the period:

============ ========== ============= ============ ===========================
Grade        clk (ns)   Update cycles Update time  Limit (42,112 cycles)
============ ========== ============= ============ ===========================
1.0 GHz      1.0        32,587        32.59 us     42.11 us
1228.8 MHz   0.8138     32,587        26.52 us     34.27 us
============ ========== ============= ============ ===========================

In the simulator the grade's update took 26.53 us, because its clock ran
at 0.814 ns.

Ring refill window
------------------

After a ring reset alone, ENERGY_FIRST and the other status registers
read 0 until the core's next status word arrives, which the specification
(section "Reset of one domain alone") bounds at 12 ring_clk cycles after
the ring leaves reset. The bench checks that bound itself in
``reset_ring``: its refill sweep resets the ring 56 times and fails a read
of 0 at 12 cycles or later. That check passed in every run above.

The sweep's own notes only bound the window, because its reads go in one
frame apart. At 0.8138/4.99 ns it printed::

    reset_ring: refill sweep: latest read of 0 went in 2 ring_clk cycles after the release, latest first refilled read 9

For the window itself we bind a small probe module into the bench
(``tb/probe/refill_probe.sv``, compiled beside the bench by
``make grade-refill-window``), so that the bench stays as it is. It counts
ring_clk edges from the edge at which the ring's synchronized reset rises
to the edge at which the ring node loads the next status word, for every
ring release of a run, and keeps apart the releases during which the core
was also in reset. At 1.0/4.99 ns it gives exactly release 1.1's figure
of 2 to 5 cycles over the 140 ring resets of ``reset_ring``.

========== =========== ============ ================ =========================
clk (ns)   ring_clk    Releases in  Window (cycles)  Releases at 2/3/4/5
           (ns)        reset_ring                    cycles
========== =========== ============ ================ =========================
1.0        4.99        140          2 to 5           37/31/36/36
1.0        5.0         140          2 to 5           37/31/35/37
0.8138     4.99        140          2 to 5           44/29/38/29
0.8138     5.0         140          2 to 5           36/29/44/31
========== =========== ============ ================ =========================

Over all eleven runs no ring release took more than 5 cycles at any of
the four ratios, with or without a core reset beside it. At the grade's
ratio the window is therefore 2 to 5 ring_clk cycles against the 12
stated. All runs passed with the probe bound in.

Own checks at the grade's clock
-------------------------------

The grade's final netlist does not exist yet, so the four-state and scan
checks ran on release 1.1's final netlist (``build/eco1/final``) as a
stand-in, with a scratch checks folder::

    make check-xstate FINAL_NETLIST=build/eco1/final/babbitt_dpd.v CHECKS_DIR=<scratch> \
        XSTATE_ARGS=+period_ns=0.8138
    make check-xstate FINAL_NETLIST=build/eco1/final/babbitt_dpd.v CHECKS_DIR=<scratch>
    make check-scan FINAL_NETLIST=build/eco1/final/babbitt_dpd.v CHECKS_DIR=<scratch>

============ ================================ ======================================================
Check        Clocks                           Result on release 1.1's final netlist
============ ================================ ======================================================
check-xstate clk 0.8138 ns (0.814 ns run),    pass: 718 clk and 115 ring_clk edges checked, 16
             ring_clk 5 ns, ``rst_n`` 26.048  coefficients and 18 ring bytes offered, ID
             ns, ``ring_rst_n`` 40 ns         ``BD020003``
check-xstate clk 1.0 ns, ring_clk 5 ns,       pass: 621 clk and 123 ring_clk edges, 16 coefficients
             ``rst_n`` 32 ns                  and 18 ring bytes, as in the ECO level's run
check-scan   both 10 ns, ring_clk 2.5 ns      pass: 9 chains, lengths
             later                            1052/1096/1052/1052/1052/1052/1074/1052/552
============ ================================ ======================================================

Lines from the logs::

    XSTATE clocks: clk 0.8138 ns, ring_clk 5.0000 ns, rst_n held 26.048 ns, ring_rst_n held 40.000 ns
    XSTATE clk period seen 0.8140 ns over 741 cycles
    check-xstate: pass, 16 coefficients and 18 ring bytes offered after both resets, valids never unknown (clk 0.8138 ns, ring_clk 5.0000 ns, rst_n 26.048 ns)
    SCAN clocks: clk 10.0 ns, ring_clk 10.0 ns starting 2.5 ns later
    check-scan: pass, 9 chains shift with the traced length and polarity (lengths 1052/1096/1052/1052/1052/1052/1074/1052/552)

Each simulation took 2 to 6 s on four threads. The scan check is the same
at both grades, since shift runs at 100 MHz on either. For the grade's
block the checks take the grade's build folder and
``XSTATE_ARGS=+period_ns=0.8138``.

Failing inputs
--------------

Both changed checks were seen to fail on their broken copies of the same
netlist, with the new settings:

================================== =============================================================
Target                             Check output
================================== =============================================================
check-xstate-fails at 0.8138 ns    check-xstate: FAIL, 116 faults (clk 0.8138 ns, ring_clk
                                   5.0000 ns, rst_n 26.048 ns), ring_out_valid is unknown
check-xstate-fails, default        check-xstate: FAIL, 123 faults (clk 1.0000 ns, ...)
check-scan-fails                   FAIL chain 5 on clk: traced 1052 flops non-inverting,
                                   simulation shows no delay that repeats scan_in
================================== =============================================================

The first row ran with ``XSTATE_ARGS=+period_ns=0.8138``.

The new branch for a bench that prints no clocks was tried on the ECO
level's earlier simulation logs, which have no such line. Both checks'
commands gave ``FAIL, the bench printed no clocks``. The runner stopped
with status 2 on ``BENCH_PERIOD_NS=abc`` and on ``BENCH_RING_PERIOD_NS=0``.

On the grade's block
--------------------

Once the grade was built, ``make grade-own-checks`` ran the four checks
on its final netlist and DEF (flow of 657ec93), and the grade's sign-off
ran the bench on the RTL and, in its gatesim check, on the grade's
synthesized and final netlists, all with clk at 0.8138 ns::

    check-scan: pass, 9 chains shift with the traced length and polarity (lengths 1060/1060/1060/1061/1060/1060/1060/1061/552)
    XSTATE clocks: clk 0.8138 ns, ring_clk 5.0000 ns, rst_n held 26.048 ns, ring_rst_n held 40.000 ns
    check-xstate: pass, 16 coefficients and 18 ring bytes offered after both resets, valids never unknown (clk 0.8138 ns, ring_clk 5.0000 ns, rst_n 26.048 ns)
    check-vt: pass, RVT 86.3%, LVT 13.7%, SLVT 0.0% of 50251 cells, SS leakage 203.3 uW
    check-layout: pass, utilization 55.1% over the L
    PASS  bench        15 of 15 items passed
    PASS  gatesim      22 of 22 items passed

Not run
-------

The bench with ``--random-start`` was not run at the grade's clocks. The
locked bench holds ``rst_n`` for 32 × 0.8138 ns in its minimum-reset runs,
which is a hundredth of a cycle under 32 cycles of the 0.814 ns clock that
the simulator runs. The refill window is a measurement: ``make
grade-refill-window`` prints it and fails only when a run gives no probe
lines, not on the window's length.
