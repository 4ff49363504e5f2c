Latency probe
=============

``tb/probe/latency_tb.sv`` drives one node at 1.0 GHz and 200 MHz through
its ports and times, from the node's own signals, what the interface
description and the specification give in cycles: COMMAND_BUSY, the
arrival of a command at the core, the status word's code after a START or
ABORT, the first coefficient of the identity set, the first capture edge
against SETTLE, TIMEOUT against CAP_TIMEOUT, pass 0's E and the wait for
the passes of an earlier run. ``tb/probe/run_latency.sh DESIGN`` runs its
eight scenarios under fixed seeds, each seed with its own phase of
ring_clk against clk. It ran on the RTL of each design file below at
c45792c, and the seven logs are byte for byte equal (720 lines, MD5
ec854293d80adf1b8ef81ba0b2ea1b31)::

    design.json                 release 1.0
    build/eco1/design.json      release 1.1 (and release 2.0, the same RTL)
    build/lp/design.json        release 1.2
    build/eco2/design.json      release 1.3
    build/compact/design.json   release 3.0
    build/wide/design.json      release 3.1 (and release 3.2, the same RTL)
    build/eco3/design.json      release 3.3

The results, in edges of the clock named, with L the ring_clk edge that
samples the COMMAND frame's last byte and C the clk edge at which
``cmd_valid`` reaches the sequencer:

=============================================== ============================================
Figure                                          Probe
=============================================== ============================================
first read with COMMAND_BUSY clear              L + 14 to L + 17 ring_clk edges (132 commands:
                                                START, ABORT, refusals, runs that time out)
C after L                                       15 ns + 2.64 to 2.97 ns
status word's code after C                      2 (BUSY, PARAM_ERROR, UNINIT_ERROR, ABORTED)
START failing both checks                       PARAM_ERROR
first coefficient of the identity set           C + 26
first capture edge, after the last transfer X   X + SETTLE + 3 for SETTLE 0, 1, 2, 7, 100
first capture edge, no set sent                 C + SETTLE + 4, and C + 5 with SETTLE 0
TIMEOUT in the status word, no sample           C + SETTLE + 4 + CAP_TIMEOUT (SETTLE 3;
                                                CAP_TIMEOUT 1, 2, 10, 100)
capture with a sample in every cycle            completes with CAP_TIMEOUT 513 and 514,
                                                TIMEOUT with 511 and 512
pass 0's E in the status word                   532 clk edges after the port edge of the
                                                512th sample; CONVERGED 534
PREPARE with passes draining                    1 cycle without; at most 536, when a pass
                                                was issued at C + 1
=============================================== ============================================

The drain figures come from 144 START-with-ABORT commands timed from 12
cycles before to 11 after a pass boundary, 400 at random points of the
passes (348) and of the solve (52, each with 1 cycle of PREPARE), and a
START at once after a run that converged at pass 0 (466 cycles). The
front end is idle 537 cycles after the last pass is issued, and the last
pass the sequencer can issue after a START with ABORT is issued at C + 1,
so the identity set or the capture comes at most 535 cycles later than
without a drain.

What the probe does not show
----------------------------

The simulation has no metastability, so the core's first synchronizer
stage always takes the request at the first clk edge after it rises. A
miss there adds one clk cycle, which the specification's 2 to 4 clk cycles
after the third ring_clk edge include; the probe saw only 2.64 to
2.97 ns. The COMMAND_BUSY bound is the mechanism's (interface
description, Starting a run); the probe's reads cover every value it
allows, 14 to 17. Only the functional clocks ran; the statements that
hold only while three clk cycles are shorter than one ring_clk cycle were
not probed at other clocks. Nothing here ran on a netlist.
