Power of release 1.1, workload and IDLE
=======================================

Release 1.1 (level ``babbitt_dpd_eco1``) was signed off at 58.08 mW on
the locked bench's workload run. That figure says nothing about a block
that sits idle between adaptation runs, which is where it spends most of
its life in the radio unit. We therefore built a power method of our own
on the final netlist and DEF, checked it against sign-off on the
workload, and ran it on an IDLE window. Nothing under ``build/eco1`` or
``build/signoff/eco1`` was changed, and no sign-off run was started.

Method
------

Activity comes from two-state simulation of the final netlist in
Verilator, with the kit's cell models for the logic, the project's RAM
models and clock-gate model, and the block's own flop models in
``tb/power/flop_models.sv``. The kit's flops are primitives that update
at once, so in a zero-delay run a flop whose clock passes more tree
buffers takes its neighbour's new value. On the workload the bench failed
from 29.8 us on and the run ended in PIVOT_ERROR. The replacement flops
update with the others at the end of the time step, and the same run then
passed with sign-off's 32,587 update cycles. They also made the runs four
(workload) to fifty (IDLE) times faster.

``tb/power/activity_dump.sv`` is bound into the block and writes SAIF
from time 0. A window is taken as the run to its end less the same run
stopped at its start (``scripts/saif_window.py``), so the counts are
exact and carry no toggle from the start state. The workload is the whole
run less its first 0.25 ns, before any clock edge.

``flow/power_report.tcl`` reads the tech and R, L and SL cell LEFs, the
three RAM LEFs, the typical Liberty of each Vt flavour in the DEF (RVT
and LVT here) and of the RAMs, the final DEF, sign-off's ``TT.spef`` and
``constraints/func.sdc`` (clk 1000 ps, ring_clk 5000 ps, clocks
propagated), then the SAIF. It writes ``report_power`` and a table of
internal, switching and leakage power per instance.
``scripts/power_breakdown.py`` sorts a table by category and unit. Its
categories (clock = ``clkbuf_*`` and ICG cells, sequential = flops) give
sign-off's report figures to the last digit from sign-off's own table.

The IDLE bench ``tb/power/idle_tb.sv`` resets both domains, writes
DAMPING, STEP, THRESHOLD, ITER_LIMIT, SETTLE, CAP_TIMEOUT and CONFIG
(branch 2 with LOAD_IDENTITY) over the ring, reads them back with ID,
STATUS, ITERATIONS and ENERGY, and then holds ``cap_valid`` low with no
START for 20 us (5,000.25 to 25,000.25 ns), clk at 1.0 ns and ring_clk at
5.0 ns. It passed on the RTL and on the final netlist:

::

    make power-idle-rtl    IDLE read ID bd020003 / IDLE read STATUS 00000000 / IDLE PASS at 25000.250 ns
    make power-idle        IDLE window from 5000.250 ns to 25000.250 ns / IDLE PASS at 25000.250 ns

With ``+id=bd020002`` the RTL run stopped with ``IDLE FAIL ID reads
bd020003, expected bd020002`` and exit status 1.

Workload against sign-off
-------------------------

::

    make power-workload
    saif_window: 379633 nets, 349221 toggling, window 121972166 time units
    FIGURE update_cycles 32587
    BENCH PASS
    POWER instances 373530 internal 26.989 mW switching 6.278 mW leakage 0.782 mW total 34.049 mW

=====================  =========  ========
mW                     Sign-off   Ours
=====================  =========  ========
Clock                  3.081      3.082
Sequential             8.474      8.476
Combinational          5.554      5.540
Macro, Liberty         16.970     16.951
Fixed RAM power        24.000     24.000
Block                  58.080     58.049
=====================  =========  ========

We read 0.031 mW (0.05%) less. The timer propagates activity from the
inputs and the flops, and with the SDC's clocks defined it never reaches
the RAMs' read data, so 3,066 pins of 202,690 (the ``rd_out`` pins and
logic fed only by them) stay at zero whatever the SAIF says; 2,872 of
them toggle in the workload. Sign-off's power step reads no clocks (its
``ports.sdc`` has no ``create_clock``) and sets every pin. The 1,093 instances that hold such pins account for
0.033 mW of the difference (0.019 mW of it RAM output switching), and
every other instance agrees within 0.015 uW (0.007 mW summed over all of
them). The largest of these are ring_clk leaf buffers, whose pins the
timer clocks at the SDC's 5.0 ns while the bench runs ring_clk at 4.99 ns. ``scripts/activity_check.py`` counts these pins
on every run. In IDLE all of them are static, so the IDLE figure has no
such gap.

Sign-off's workload by unit (``make power-signoff-breakdown``):

==================  ======  =====  =====  ======  ======
mW                  Clock   Flops  Logic  RAM     Total
==================  ======  =====  =====  ======  ======
u_capture           0.000   0.304  0.132  11.325  11.762
u_basis             0.002   2.572  2.279   0.000   4.852
u_lane_0..2         0.006   3.844  1.787   0.000   5.637
u_int2fp            0.000   0.175  0.003   0.000   0.178
u_solve             0.001   0.157  0.016   5.645   5.819
u_solve.u_fma       0.000   0.172  0.138   0.000   0.310
u_coef_out          0.000   0.287  0.000   0.000   0.288
u_seq               0.000   0.548  0.002   0.000   0.551
u_ring              0.000   0.077  0.002   0.000   0.079
u_cdc               0.000   0.335  0.002   0.000   0.337
reset syncs         0.000   0.004  0.000   0.000   0.004
clock tree          3.074   0.000  0.000   0.000   3.074
hold buffers        0.000   0.000  0.237   0.000   0.237
top level, other    0.000   0.000  0.956   0.000   0.956
==================  ======  =====  =====  ======  ======

The six RAM clock pins take 16.14 mW of the 16.97 mW Liberty RAM power
(1.345 pJ on each of 2e9 clk edges a second, 2.69 mW a RAM), so 47% of
the block's cells and views and 28% of the 58.08 mW.

IDLE
----

::

    make power-idle
    saif_window: 372679 nets, 2685 toggling, window 20000000 time units
    POWER instances 373530 internal 18.118 mW switching 0.627 mW leakage 0.785 mW total 19.530 mW

The block draws 43.53 mW in IDLE: 19.53 mW from the cells and RAM views
and the 24 mW of fixed RAM power. That is 75% of the workload's 58.05 mW.

=======================  ======  ============
Part                     mW      Share
=======================  ======  ============
Fixed RAM power          24.000  55.1%
Six RAM clock pins       16.140  37.1%
Flops                     1.631   3.7%
Clock tree and ICGs       0.967   2.2%
RAM leakage               0.773   1.8%
Logic                     0.018   0.0%
Block                    43.530
=======================  ======  ============

The clock tree is all in the branches that no gate closes: 0.905 mW on
the 76 buffers of clk and 0.060 mW on the 22 of ring_clk. The gated
branches of the basis, lanes, solve unit and capture pairing stage (287
buffers) draw nothing.

Flops by unit in IDLE (``make power-analysis``, ``idle_breakdown.txt``):

=============  =====  ======================  ======  =========================================
Unit           Flops  Clocked in IDLE         mW      Held while clocked
=============  =====  ======================  ======  =========================================
u_seq          456    456 on clk              0.551   all: restart_config 147, snapshot 147,
                                                      energy_first, last_energy, counters
u_cdc          466    233 clk, 233 ring_clk   0.339   459: cmd_data 149, cmd_hold 149,
                                                      status_hold 77, status_word 77
u_coef_out     244    244 on clk              0.295   all: queue 120, coef_data 36, shifted_*
u_int2fp       154    154 on clk              0.186   all: magnitude_1 48, real_part 32,
                                                      result_2 32
u_capture      270    142 on clk              0.172   all 142: sample 128, count 9, control
u_ring         323    323 on ring_clk         0.078   all: configuration registers, copies of
                                                      ENERGY and ENERGY_FIRST, read and write words
u_lane_0..2    3333   3 on clk                0.006   res_valid of each lane
reset syncs    6      3 clk, 3 ring_clk       0.004   all
u_basis        2084   none                    0.001
u_solve, fma   1712   none                    0.000
=============  =====  ======================  ======  =========================================

1,235 flops see every clk edge and 559 every ring_clk edge. Of these
1,794, only the seven flops of the status handshake in ``u_cdc``
(``status_request``, ``status_request_seen``, ``status_valid`` and the
two synchronizers) change, 2,000 times each in 20 us. The other 1,787
hold their value and draw 1.624 mW for nothing, so they are the
candidates for a bank gate: ``u_seq`` (0.551 mW), ``u_cdc`` command and
status words (about 0.33 mW), ``u_coef_out`` (0.295 mW), ``u_int2fp``
(0.186 mW) and the ``u_capture`` input register ``sample`` with its
counters (0.172 mW). Note that ``u_capture`` keeps 142 flops on the free
clk besides the gated pairing stage. The ring_clk flops cost only 0.08
mW at 200 MHz.

The largest single item is the RAM clock pins, 16.14 mW, because all six
RAM clock pins come straight from the clk tree and the Liberty charges
every edge whether or not the RAM is enabled. Gating them in IDLE would
save more than every flop and buffer together.

What was not checked
--------------------

- The bench was not run in the four-state simulator, on the RTL or on the
  netlist.
- The flop models replace the kit's for the two flop cells the netlist
  uses (DFFHQN and SDFH); a netlist with any other sequential cell would
  fall back to the kit's model and its race.
- The SAIF has no glitches: every net changes at most once per time step,
  as in sign-off's count.
- The method ran on copies of the release 1.1 inputs under
  ``/var/cache/babbitt/power``, with ``POWER_DIR=/var/cache/babbitt/power/eco1``.
  Each netlist build took about 19 minutes on two cores; the workload run
  took 12 minutes and the IDLE run 6 seconds.
