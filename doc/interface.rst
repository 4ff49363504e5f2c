==================================
Babbitt-DPD interface description
==================================

This page gives everything that is seen at the ports and in the registers
of ``babbitt_dpd``. The arithmetic behind the results is in the
Babbitt-DPD specification. It describes interface version 3, which release
1.3 implements. Releases 1.1, 1.2 and 2.0 implement version 2 and release
1.0 version 1, which differ only in the registers (section Interface
versions).

Ports
=====

============================ ===== ===== ========== ===================================
Port                         Dir   Width Clock      Function
============================ ===== ===== ========== ===================================
``clk``                      in    1                core clock, 1.0 GHz
``rst_n``                    in    1     async      core reset, active low
``cap_data``                 in    128   clk        one sample of four streams, each
                                                    {Q, I} in Q1.15: [31:0] x,
                                                    [63:32] u, [95:64] v, [127:96] y
``cap_valid``                in    1     clk        ``cap_data`` holds a sample
``cap_start``                in    1     clk        with ``cap_valid``, the first
                                                    sample of a capture
``coef_valid``               out   1     clk        a coefficient is offered
``coef_ready``               in    1     clk        the actuator accepts
``coef_data``                out   36    clk        {Q[17:0], I[17:0]} in Q2.16
``coef_branch``              out   2     clk        branch of the coefficient
``coef_index``               out   4     clk        term index, 0 to 15
``ring_clk``                 in    1                ring clock, 200 MHz
``ring_rst_n``               in    1     async      ring reset, active low
``ring_in_data``             in    8     ring_clk   ring byte from the previous node
``ring_in_valid``            in    1     ring_clk   ``ring_in_data`` holds a byte
``ring_out_data``            out   8     ring_clk   ring byte to the next node
``ring_out_valid``           out   1     ring_clk   ``ring_out_data`` holds a byte
``scan_en``                  in    1                scan shift enable, 0 in use
``test_mode``                in    1                scan test, 0 in use
``scan_in``                  in    9                chains 0 to 7 on clk, 8 on ring_clk
``scan_out``                 out   9                chain outputs
============================ ===== ===== ========== ===================================

Every input is sampled and every output driven at the rising edge of its
clock. All functional outputs come straight from flops. ``scan_out`` is
tied low in the RTL and joined to the chains in the layout. In release 1.1
chains 0, 2, 3, 4, 5 and 7 hold 1,052 flops each, chain 1 holds 1,096,
chain 6 holds 1,074 and chain 8 holds 552 (release 1.0: 1,052 on every
chain of clk and 486 on chain 8).

Capture input
-------------

The capture input has no backpressure. A sample is present in each cycle
with ``cap_valid`` high, at most one a cycle (983.04 MS/s at most). When
the core has armed a capture, the first cycle with ``cap_valid`` and
``cap_start`` both high starts it, and that sample and the next 511 valid
samples are stored. A ``cap_start`` sampled at the rising clk edge SETTLE +
3 edges after the run's last coefficient transfer, or later, can start it
(Babbitt-DPD specification, Run sequence, step 3, which also gives the edge
for a run that has sent no set). Samples at any other time are ignored, and
so is ``cap_start`` while the capture is not armed or after it has begun.
Gaps in ``cap_valid`` are allowed; they lengthen the capture but do not
change its content.

Coefficient output
------------------

A coefficient moves at a rising edge of ``clk`` where ``coef_valid`` and
``coef_ready`` are both high. Once ``coef_valid`` is high it stays high,
with ``coef_data``, ``coef_branch`` and ``coef_index`` unchanged, until
that transfer, except at a core reset. ``coef_ready`` may be high at any
time and may depend on nothing from the block. A set is always sent in
index order 0 to 15, with one branch. The core sends a set after loading
the identity coefficients and after every update. Until the 16th transfer
of a set the core does not arm a capture.

The actuator applies coefficient i to term i of the basis, both taken in
real units: the term in its format (Babbitt-DPD specification, section
Basis terms and the error) and the coefficient as ``coef_data`` x 2^-16.

Register ring
=============

The ring joins the 16 instances of an SoC and its controller in a loop of
8-bit links on ``ring_clk``. Nodes need no address strap: a frame is
addressed by a hop count.

Frames
------

A frame is a run of consecutive cycles with ``ring_in_valid`` high. A
frame ends with the first cycle in which ``ring_in_valid`` is low, so two
frames are separated by at least one idle cycle.

===== ======================================================================
Byte  Content
===== ======================================================================
0     HOP: the number of nodes still to pass
1     CMD: [7] WRITE (1) or read (0), [6] TAKEN, [5] ERROR, [4:0] address
2     DATA[7:0]
3     DATA[15:8]
4     DATA[23:16]
5     DATA[31:24]
===== ======================================================================

Every node forwards every byte, two ``ring_clk`` cycles after it arrives,
so frames and the gaps between them keep their shape. The node lowers HOP
by one, modulo 256, in every frame it forwards. The node that receives a
frame with HOP equal to 0 executes it:

- it sets TAKEN in CMD;
- for a read, it replaces DATA with the register's value;
- for a write, it writes DATA to the register if the frame is exactly six
  bytes long;
- it sets ERROR for an address that holds no register or a write to a
  read-only register, and then changes no register (a read of such an
  address returns 0).

No node clears TAKEN or ERROR, so the controller sends both clear. A frame
sent with ERROR set returns with it set even where the node has written the
register.

A COMMAND write with neither START nor ABORT set is still carried to the
core, which ignores it, and sets COMMAND_BUSY like any other.

A controller therefore sends HOP = k to reach the kth node after it
(counting from 0). The frame returns with HOP = k - 16 modulo 256, TAKEN
set and, for a read, the data.

Malformed and truncated frames
------------------------------

A frame shorter than six bytes is forwarded as it is, with HOP lowered. At
the executing node it writes nothing; a short read returns as many data
bytes as it carries. A frame longer than six bytes is forwarded whole, with
the bytes after the sixth unchanged. At the executing node it writes
nothing, and a read still returns DATA in bytes 2 to 5. A frame cut by a
ring reset is lost from that node on.

Registers
---------

======= ============== ====== ============ =========================================
Address Name           Access Reset        Content
======= ============== ====== ============ =========================================
0x00    ID             RO     0xBD0300LL   [31:24] 0xBD, [23:16] version 3,
                                           [7:0] number of lanes (LL)
0x01    DAMPING        RW     0x00000000   damping factor lambda, binary32
0x02    STEP           RW     0x3F800000   step size mu, binary32 (1.0)
0x03    THRESHOLD      RW     0x00000000   energy threshold, binary32, in the
                                           units of E
0x04    ITER_LIMIT     RW     1            [7:0] updates allowed in a run
0x05    SETTLE         RW     1024         [15:0] clk cycles from the last
                                           coefficient transfer to arming
0x06    CAP_TIMEOUT    RW     0            [23:0] clk cycles from arming to the
                                           512th sample; 0 for none
0x07    CONFIG         RW     0            [1:0] BRANCH, [2] LOAD_IDENTITY
0x08    COMMAND        WO     0            [0] START, [1] ABORT; reads as 0
0x09    STATUS         RO     0            [3:0] status code, [4] COMMAND_BUSY,
                                           [5] MEASURED, [6] COEF_WAIT
0x0A    ITERATIONS     RO     0            [7:0] updates in the current or last run
0x0B    ENERGY         RO     0            E of the most recent pass 0, binary32
0x0C    ENERGY_FIRST   RO     0            E of the first pass 0 of the current or
                                           last run, binary32
======= ============== ====== ============ =========================================

Bits not listed read as 0 and ignore writes. Addresses 0x0D to 0x1F hold no
register. With a sample in every cycle from the first in which the capture
can begin, a CAP_TIMEOUT of 513 or more lets it complete, and one of 1 to
512 ends the run in TIMEOUT. E is the sum of abs(e(n))^2 over the 512
samples of a capture, with e in real units, so a THRESHOLD of 0.5 stops a
run whose mean squared error is below about 0.001.

ENERGY and ENERGY_FIRST take the E of a pass 0 that finishes while its run
is still in progress. ENERGY takes every such E. ENERGY_FIRST takes only
the first of each run, and MEASURED is set at the same time. MEASURED is
cleared when a run starts, that is when a START passes its checks, and
ENERGY_FIRST is left as it was. So with MEASURED set, ENERGY_FIRST and
ENERGY both belong to the current or last run, and ENERGY / ENERGY_FIRST is
what that run gained. With MEASURED clear, both still belong to the run
before, or hold their reset value 0. E = 0 is a legal value, so only
MEASURED tells whether the present run has been measured.

For example, run A converges after two updates with ENERGY_FIRST = 2.0,
ENERGY = 0.5 and MEASURED set. Run B then starts and is aborted during its
first capture. STATUS reads ABORTED with MEASURED clear, and ENERGY_FIRST
and ENERGY still read 2.0 and 0.5, the pair of run A.

Coefficient wait
----------------

When the actuator stops taking coefficients, a run stays BUSY with a
coefficient offered, and a deferred ABORT waits for the 16th transfer.
STATUS bit 6, COEF_WAIT, lets software tell such a stall from a long run.

At every rising clk edge the core notes whether a coefficient waits at
the output, that is whether ``coef_valid`` is high and ``coef_ready`` low.
Each status update that the core sends to the ring carries the note of the
clk edge just before the update. So COEF_WAIT is 1 when, at the core's most
recent status update, ``coef_valid`` was high and ``coef_ready`` low at the
clk edge before the update. It is not sticky, and the first update after
an edge at which nothing waited brings it back to 0. An actuator that keeps
``coef_ready`` high never sets it, and neither does an idle core.

As long as three clk cycles are shorter than one ring_clk cycle, as with
the 200 MHz ring clock and a clk of 1.0 GHz, the core sends an update
every four ring_clk cycles. A read takes its value at the rising ring_clk
edge that drives its CMD byte onto ``ring_out_data``, one cycle after CMD
was sampled on ``ring_in_data``. The update that a read sees reports a clk
edge more than 4 ring_clk cycles plus 1 clk cycle, and less than 8
ring_clk cycles plus 1 clk cycle, before that ring_clk edge. Around a
change, therefore, a read can return either value for a while. The
windows below hold for any phase between the clocks, and their last
column gives their values at 200 MHz and 1.0 GHz.

Let a coefficient wait at every rising clk edge from edge A on, up to edge
B, the first edge at which none waits (normally the edge of the transfer).
Likewise let no coefficient wait from edge C on, up to edge D, the next
edge at which one does.

======================= ============================================== ==========================
COEF_WAIT               Reads taken                                    At 200 MHz and 1.0 GHz
======================= ============================================== ==========================
certainly 1             from A + 8 ring_clk cycles to B + 4 ring_clk   from A + 40 to B + 21 clk
                        cycles + 1 clk cycle                           cycles
certainly 0             from C + 8 ring_clk cycles to D + 4 ring_clk   from C + 40 to D + 21 clk
                        cycles + 1 clk cycle                           cycles
certainly 0 after reset from E + 5 ring_clk cycles + 1 clk cycle to    from E + 26 to D + 21
                        D + 4 ring_clk cycles + 1 clk cycle            clk cycles
free                    from B + 4 ring_clk cycles + 1 clk cycle to    19 clk cycles, after B + 21
                        B + 8 ring_clk cycles, and likewise after D    and after D + 21
======================= ============================================== ==========================

E is the clk edge at which the core leaves reset (section Resets), and for
that row no coefficient waits from E up to D. After a core reset no
coefficient is offered until a START has led to one, so D lies well after
E. A wait is
certain to be seen only if it lasts at least 4 ring_clk cycles less 1 clk
cycle (19 clk cycles), and a shorter one may be seen or missed.

For example, the actuator lowers ``coef_ready`` just before coefficient 5
of a set is offered and takes it 500 clk cycles after the first edge at
which it waited. Every STATUS read taken from 40 to 521 clk cycles after
that edge returns BUSY with COEF_WAIT set. A read in the 19 cycles before
the 40th, or in the 19 cycles after the 521st, may return either value.
With ``coef_ready`` high again, every read from 540 cycles on returns
COEF_WAIT clear.

COEF_WAIT is taken with the rest of STATUS at one ring_clk edge and comes
from the same status update as the status code and MEASURED, so a read
never pairs the code of one update with the COEF_WAIT of another.

A core reset clears the core's note, but no status update leaves the core
while it is in reset. At the ring, COEF_WAIT keeps its last value, as the
status code does, until the core's first update after the reset arrives.
That update carries 0 and reaches the ring later than 4 ring_clk cycles
plus 1 clk cycle, and at most 5 ring_clk cycles plus 1 clk cycle, after
the core leaves reset (21 to 26 clk cycles at 200 MHz and 1.0 GHz). A core
reset during a stall therefore leaves COEF_WAIT at 1 through the reset and
for that time after it.

A ring reset alone clears COEF_WAIT with the other status registers. It
reads 0 until the core's next status update reaches the ring, within the
same window as STATUS (at most 12 ring_clk cycles after the ring leaves
reset), and then follows the core again, so a stall that outlasts the ring
reset reads 1 once that update has arrived.

Status codes
------------

===== ============= ==========================================================
Code  Name          Meaning
===== ============= ==========================================================
0     IDLE          no run since the core's reset
1     BUSY          a run is in progress
2     CONVERGED     E fell below THRESHOLD
3     LIMIT         ITER_LIMIT updates were made and E is still not below
4     ABORTED       ended by ABORT
5     TIMEOUT       a capture did not complete within CAP_TIMEOUT
6     PARAM_ERROR   refused: DAMPING, STEP or THRESHOLD negative (sign bit
                    set) or not finite, or ITER_LIMIT is 0
7     UNINIT_ERROR  refused: the branch has not been written since the core's
                    reset and LOAD_IDENTITY is 0
8     PIVOT_ERROR   a pivot of the factor lay outside the accepted range
                    (Babbitt-DPD specification, section Cholesky factor and
                    forward substitution)
9     NONFINITE     an updated coefficient was not finite
===== ============= ==========================================================

A run that ends in ABORTED, TIMEOUT, PIVOT_ERROR or NONFINITE leaves the
coefficients as they were before the update in progress. A refused run
changes nothing but STATUS.

Starting a run
--------------

Software writes the configuration registers, then COMMAND with START. The
run uses the values that DAMPING, STEP, THRESHOLD, ITER_LIMIT, SETTLE,
CAP_TIMEOUT and CONFIG hold when the COMMAND write is taken, which the
command carries to the core. COMMAND_BUSY is set by the COMMAND write and
clears once STATUS reflects the command, that is after the second complete
status update that follows the command's crossing. While three clk cycles
are shorter than one ring_clk cycle, the crossing returns to idle 8
ring_clk cycles after the edge that samples the frame's last byte on
``ring_in_data``, the first of those updates arrives 1 to 4 cycles later
and the second 4 cycles after it. So every read taken up to 13 ring_clk
cycles after that edge returns COMMAND_BUSY set, and every read taken from
17 cycles on returns it clear (85 ns at 200 MHz; record latency_probe).
Software polls STATUS until COMMAND_BUSY is clear, and then until the code
is no longer BUSY. With COMMAND_BUSY clear, the code is BUSY for a run that
started, or the end code of a run that has already ended (for example
TIMEOUT with a CAP_TIMEOUT below the capture's length), the refusal for one
that was refused, and ABORTED (or, for a deferred abort, BUSY until the set
is sent) after an ABORT.

Where requests meet
===================

==================================== =================================================
Case                                 Outcome
==================================== =================================================
configuration write during a run     The register changes and reads back the new
                                     value; the run keeps its snapshot. The next
                                     START uses the new value.
START while BUSY                     Ignored; the run goes on.
START and ABORT in one write         The run in progress, if any, is aborted, then
                                     the new run starts (and is checked).
COMMAND write while COMMAND_BUSY     Refused: the frame returns with ERROR set and
                                     nothing happens. COMMAND_BUSY lasts at most 17
                                     ring_clk cycles (section Starting a run).
ABORT before the first coefficient   At once: STATUS becomes ABORTED, nothing is
write of an update or identity load  written or sent.
ABORT from that write to the 16th    Deferred: the 16 coefficients are written and
transfer                             sent, then the run ends with ABORTED.
ABORT while a START with ABORT       The queued START is cancelled, and the run ends
waits for its deferred set           ABORTED once the set is sent.
ABORT while idle                     Ignored.
``cap_start`` while not armed        Ignored.
``cap_start`` during a capture       Ignored; the capture goes on.
read of STATUS, ITERATIONS, ENERGY   Returns the value before or after the change,
or ENERGY_FIRST while it changes     never a mix of the two. Two reads may come from
                                     different updates.
START refused (PARAM_ERROR or        MEASURED, ENERGY_FIRST and ENERGY are left as
UNINIT_ERROR)                        they were.
ABORT or TIMEOUT before the run's    MEASURED stays clear, and ENERGY_FIRST and
first pass 0                         ENERGY keep the values of the run before.
pass 0 that drains after an ABORT    Writes neither ENERGY nor ENERGY_FIRST.
write to ENERGY_FIRST (0x0C)         Refused with ERROR, like a write to any
                                     read-only register.
core reset during a coefficient set  ``coef_valid`` falls at the third rising clk
                                     edge after ``rst_n`` falls; a transfer at that
                                     edge or before is recorded. The actuator may
                                     hold a partial set, so every branch needs
                                     LOAD_IDENTITY again.
core reset while a command is in     A command taken before the reset is not
flight                               repeated; one that reaches the core during the
                                     reset is discarded.
ring reset during a frame            The frame is lost from this node on; the run
                                     goes on.
read of STATUS, ITERATIONS, ENERGY   Returns the reset value (0) until the core's
or ENERGY_FIRST just after a ring    next status update arrives, at most 12
reset alone                          ring_clk cycles after the ring leaves reset
                                     while three clk cycles are shorter than one
                                     ring_clk cycle.
ABORT while the actuator stalls a    Deferred as above. STATUS reads BUSY with
set                                  COEF_WAIT set until the actuator has taken the
                                     rest of the set.
core reset during a stall            COEF_WAIT keeps its value at the ring until the
                                     core's first status update after the reset
                                     arrives, 21 to 26 clk cycles after the core
                                     leaves reset, and then reads 0.
ring reset alone during a stall      COEF_WAIT reads 0 until the core's next status
                                     update arrives, and 1 from then on while the
                                     stall lasts.
==================================== =================================================

Resets
======

======================= =========================================== =================
Reset                   Minimum length                              Effect
======================= =========================================== =================
``rst_n``               32 clk cycles and 4 ring_clk cycles,         core to IDLE,
                        whichever is longer, with both clocks        ITERATIONS, ENERGY
                        running                                      and ENERGY_FIRST
                                                                     to 0 and MEASURED
                                                                     clear
``ring_rst_n``          8 ring_clk cycles, with both clocks running  registers to their
                                                                     reset values
======================= =========================================== =================

At the ring, a core reset alone shows in STATUS, ITERATIONS, ENERGY and
ENERGY_FIRST once the core's first status update after the reset arrives
(section Coefficient wait gives when), and until then they keep their
values. Each domain leaves reset at the third rising edge of its clock
after its reset port rises. From that edge on the ring node watches
``ring_in_valid`` and takes, and forwards, only frames whose first byte
follows a cycle in which it saw ``ring_in_valid`` low out of reset. A frame
that arrives earlier, or straddles the release, is dropped from this node
on. The core ignores ``cap_*`` and ``coef_ready`` while in reset and starts
idle, so after a core reset the next capture and the next coefficient
follow a START.

Interface versions
==================

=========== ======= ==========================================================
Version     Release Registers
=========== ======= ==========================================================
1           1.0     ID reads 0xBD0100LL. No ENERGY_FIRST, and STATUS bits 5
                    and 6 read 0. Address 0x0C holds no register, so a read or
                    write there returns ERROR.
2           1.1,    ID reads 0xBD0200LL. ENERGY_FIRST at 0x0C and MEASURED in
            1.2,    STATUS bit 5, as above. STATUS bit 6 reads 0.
            2.0
3           1.3,    ID reads 0xBD0300LL. COEF_WAIT in STATUS bit 6, as above.
            3.0     Release 3.0 has release 1.3's registers in a smaller
                    outline, so software cannot tell the two apart.
=========== ======= ==========================================================

The ports, the frame format, the timing of every transfer and all other
registers are the same in all three versions. Software tells them apart by
the version field of ID. Under version 1 the gain of a run can only be
taken from two reads of ENERGY, the first just after the run's first pass
0, which a slow ring poll can miss. Under versions 1 and 2 a stalled
actuator shows only as a run that stays BUSY.

