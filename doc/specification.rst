==========================
Babbitt-DPD specification
==========================

Babbitt-DPD is the adaptation engine of a direct-learning MIMO digital
predistorter. One instance serves four transmit branches and trains one of
them at a time. It captures 512 aligned samples of four streams, builds 16
basis terms and the error for every sample, accumulates the Gram matrix, the
basis-error correlations and the error energy in complex MAC lanes, solves
the damped normal equations in binary32 on one fused multiply-add, updates
the branch's 16 coefficients and sends them to the actuator. It repeats
until the error energy falls below a threshold or an iteration limit is
reached.

The block is one flat hard macro on ASAP7 with six SRAMs, clocked at
1.0 GHz, and release 2.0 is the same design laid out for 1228.8 MHz
(section Speed grade at 1228.8 MHz). Software reaches it over an 8-bit
register ring on its own clock.
What is seen at the ports and in the registers is given in the Babbitt-DPD
interface description. This document fixes the arithmetic, the sequence of
a run, the resets and the implementation plan.

The reference model (``model/dpd_model.py``) follows this document bit for
bit, and the testbench compares the RTL with it.


Number formats
==============

Samples
-------

Every sample is a complex number with 16-bit two's complement I and Q in
Q1.15. Four streams arrive together on ``cap_data``:

=========== ====== ======================================================
Stream      Bits   Meaning
=========== ====== ======================================================
x           31:0   the branch's reference (the actuator's input)
u           63:32  the branch's predistorted output (the PA input)
v           95:64  the coupled neighbour branch's predistorted output
y           127:96 the observed PA output, aligned in delay and gain
=========== ====== ======================================================

Within a stream, I is in the low 16 bits and Q in the high 16 bits. In what
follows a sample is written as integers, for example u(n) = a + jb with
a and b in -32768 to 32767, so that the real value is a / 2^15.

Rounding
--------

All fixed-point rounding is half up. For an integer X and a shift s >= 1,

    R(X, s) = floor((X + 2^(s-1)) / 2^s)

which is an arithmetic right shift of X + 2^(s-1). No term needs
saturation except the error.

Basis terms and the error
-------------------------

For sample n let a + jb = u(n), c + jd = v(n). The intermediate values
are exact integers:

======== ========================== ===============================
Name     Value                      Range
======== ========================== ===============================
P        a^2 + b^2                  0 to 2^31
g        R(P, 16)                   0 to 32768, abs(u)^2 in UQ2.14
h        R(g g, 15)                 0 to 32768, abs(u)^4 in UQ3.13
w        R(a^2 - b^2, 17) +         u^2 in Q3.13, real part within
         j R(2ab, 17)               +-8192, imaginary within +-16384
======== ========================== ===============================

The 16 basis terms and the error are then 16-bit complex integers:

=== =========================== ======== ======================================
i   Term                        Format   Value at sample n
=== =========================== ======== ======================================
0   u(n)                        Q1.15    a + jb
1   u(n-1)                      Q1.15    term 0 of sample n-1
2   u(n-2)                      Q1.15    term 0 of sample n-2
3   u(n-3)                      Q1.15    term 0 of sample n-3
4   u(n) abs(u(n))^2            Q2.14    R(a g, 15) + j R(b g, 15)
5   u(n-1) abs(u(n-1))^2        Q2.14    term 4 of sample n-1
6   u(n-2) abs(u(n-2))^2        Q2.14    term 4 of sample n-2
7   u(n-3) abs(u(n-3))^2        Q2.14    term 4 of sample n-3
8   u(n) abs(u(n))^4            Q3.13    R(a h, 15) + j R(b h, 15)
9   u(n-1) abs(u(n-1))^4        Q3.13    term 8 of sample n-1
10  u(n-2) abs(u(n-2))^4        Q3.13    term 8 of sample n-2
11  u(n-3) abs(u(n-3))^4        Q3.13    term 8 of sample n-3
12  v(n)                        Q1.15    c + jd
13  v(n-1)                      Q1.15    term 12 of sample n-1
14  v(n) abs(u(n))^2            Q2.14    R(c g, 15) + j R(d g, 15)
15  u(n)^2 conj(v(n))           Q3.13    R(w_re c + w_im d, 15) +
                                         j R(w_im c - w_re d, 15)
16  e(n) = x(n) - y(n)          Q2.14    S(R(x_re - y_re, 1)) +
                                         j S(R(x_im - y_im, 1))
=== =========================== ======== ======================================

S() saturates to -32768 to 32767. Samples before the first of the capture
count as zero, so terms 1 to 3, 5 to 7, 9 to 11 and 13 are zero at the
start of every pass. The fraction bits f_i of the terms are 15, 15, 15, 15,
14, 14, 14, 14, 13, 13, 13, 13, 15, 15, 14 and 13, and 14 for the error.

Each format is the narrowest that holds the term after rounding. The model
finds each term's exact maximum and minimum by a search over corner and
near-corner inputs (every component in -32768, -32767, -32766, -1, 0, 1,
32766 and 32767, and random samples around them). Two cases set the
formats that are not obvious:

- u(n)^2 conj(v(n)) has magnitude at most 2 sqrt(2), but over the square
  of Q1.15 inputs its exact real part reaches 2 - 2^-30 (u = 32767 -
  j32768, v = -32768 - j32768), which rounds to 2.0. Through the rounded
  u^2 of this datapath that vector gives 16383 in Q3.13, and the largest
  value, exactly 2.0, comes from u = 32766 - j32768 with the same v.
  Q2.14 cannot hold 2.0 in either case, so the term is in Q3.13.
- The error reaches 65535 / 2^15 (x = 32767, y = -32768 in one component).
  Half-up rounding to Q2.14 gives 32768, so it saturates to 32767. Without
  the saturation the sign of that sample's error would flip.

Coefficient scale
-----------------

A coefficient multiplies its term in real units. The actuator forms the
predistorted output as the sum over i of c_i times term i, each term
computed from the actuator's input x in the format of the table above and
taken at its real value (integer times 2^-f_i). The coefficient leaves the
block in Q2.16, so the scale that the actuator applies to ``coef_data`` is
2^-16 for every term. The identity set is c_0 = 1.0 and all others zero.

MAC entries
-----------

A lane accumulates one entry over the 512 samples of a pass. An entry is a
pair of term indices (alpha, beta) from 0 to 16, and its value is

    acc = sum over n of conj(term_alpha(n)) term_beta(n)

with each product formed exactly:

    re = alpha_re beta_re + alpha_im beta_im
    im = alpha_re beta_im - alpha_im beta_re

A product is at most 2^31 in magnitude, so 512 of them fit in the 48-bit
two's complement accumulators without overflow.

The 153 entries are numbered as follows:

=============== ============================ ===================================
Entry           Pair (alpha, beta)           Meaning
=============== ============================ ===================================
0               (16, 16)                     error energy, E
1 to 16         (i, 16), i = entry - 1       correlation b_i
17 to 152       (i, j), i <= j <= 15         Gram entry A_ij, row by row:
                                             entry = 17 + 16i - i(i-1)/2 + j - i
=============== ============================ ===================================

With L lanes, pass p gives entry L p + l to lane l, and a lane whose entry
would be 153 or more is idle for that pass. A run of passes has
ceil(153 / L) passes, and the energy is always in pass 0.

Conversion to binary32
----------------------

Each part of a finished accumulator is converted to binary32 as

    value = RNE(acc x 2^-(f_alpha + f_beta))

where RNE rounds the exact value to a 24-bit significand, to nearest, ties
to even. Zero converts to +0. Because abs(acc) < 2^47 and the scale is at least
2^-30, no result overflows or is subnormal. The energy is E = value of the
real part of entry 0, that is the sum of abs(e(n))^2 in real units. The
imaginary parts of entries 0 and of the Gram diagonal are exactly zero.


Solve
=====

Fused multiply-add
------------------

Every floating-point operation of the solve is one issue of

    fma(a, b, c) = a b + c

in binary32, rounded once. Negating a (written fma(-a, b, c)) flips its
sign bit and is exact. The rules are:

1. A subnormal operand is read as a zero of its own sign.
2. If an operand is NaN, or the operation is inf x 0 or inf - inf, the
   result is the quiet NaN 7FC00000 (hex).
3. Otherwise an infinite product or addend gives the infinity of its sign.
4. Otherwise the exact value a b + c is rounded to a 24-bit significand,
   to nearest, ties to even, with an unbounded exponent. A rounded
   magnitude of 2^128 or more gives the infinity of its sign. A rounded
   magnitude below 2^-126 gives a zero with the sign of the exact value.
5. If the exact value is zero, the result is -0 when the product is a zero
   of negative sign and c is -0, and +0 otherwise.

A product alone is written mul(a, b) = fma(a, b, -0), which equals the
correctly rounded product, sign of zero included. The model implements the
FMA with exact integer arithmetic. A double-precision product followed by a
second rounding is not exact and must not be used.

Damping
-------

With lambda the damping factor from the run's snapshot, the diagonal
becomes

    M_ii = fma(lambda, 1.0, A_ii.re),  M_ii.im = +0

for i = 0 to 15. Off the diagonal M_ij = A_ij.

Cholesky factor and forward substitution
----------------------------------------

The solve factors M = R^H R, with R upper triangular and a real positive
diagonal, and solves R^H z = b in the same sweep by treating b as column
16 of an augmented matrix. Rows are done in order i = 0 to 15.

Pivot of row i, with s a real binary32 value::

    s = M_ii
    for k = 0 .. i-1:          (ascending k)
        s = fma(-R_ki.re, R_ki.re, s)
        s = fma(-R_ki.im, R_ki.im, s)

The pivot is accepted only if its sign is clear and its biased exponent
is from 2 to 251, that is 2^-125 <= s < 2^125. Otherwise the run stops with
the status PIVOT_ERROR and the coefficients are unchanged. The range is
narrower than all positive normal numbers because the reciprocal square
root below is accurate only there: under 2^-125 the half pivot flushes to
zero, and from 2^125 on the first Newton-Raphson step can leave y just
under 2^-63, so that q = mul(y, y) of the second step flushes to zero and
r comes out 1.5 times too large (for s from 0x7E7FFD09 to 0x7E7FFFFF).
Computed for every s of biased exponents 2, 3, 250 and 251, r is within
1.5e-7 of 1/sqrt(s) relative to it (run record eco3).
Otherwise r_i = rsqrt(s) as given below. Only r_i is kept, since only the
reciprocal of the diagonal is needed.

Off-diagonal entries of row i, for j = i+1 to 16, where column 16 is b::

    t = M_ij            (for j = 16: b_i)
    for k = 0 .. i-1:   (ascending k)
        p = R_ki, q = R_kj
        t.re = fma(-p.re, q.re, t.re)
        t.re = fma(-p.im, q.im, t.re)
        t.im = fma(-p.re, q.im, t.im)
        t.im = fma( p.im, q.re, t.im)
    R_ij = (mul(t.re, r_i), mul(t.im, r_i))

This subtracts conj(p) q term by term. R_i,16 is z_i. Within each entry the
order above is fixed. Different entries are independent, so the hardware
may interleave them in any order that respects the data dependences.

Reciprocal square root
----------------------

For a positive normal s with biased exponent E and fraction bits f[22:0],
let e = E - 127 and idx = {e mod 2, f[22:18]}, where e mod 2 is 0 or 1
also for a negative e (e = -3 gives 1, its low bit in two's complement).
The seed y0 has sign 0, biased exponent 126 - floor(e / 2), with the
division rounded toward minus infinity (an arithmetic shift), and fraction bits T[idx] followed by 15
zeros, where

    T[p*32 + m] = round(512 / sqrt(2^p (65 + 2m) / 64)) - 256

for p in 0..1 and m in 0..31 (no value falls on a tie). The 64 entries,
listed by idx, are::

    252 244 237 230 223 217 211 205 199 194 188 183 178 173 169 164
    160 156 152 148 144 140 136 133 129 126 123 119 116 113 110 107
    103  98  93  88  83  78  74  70  66  62  58  55  51  48  44  41
     38  35  32  29  27  24  21  19  16  14  12  10   7   5   3   1

Two Newton-Raphson steps follow on the FMA::

    hs = mul(s, 0.5)
    y = y0
    repeat twice:
        q = mul(y, y)
        t = fma(-hs, q, 1.5)
        y = mul(y, t)
    r = y

Back substitution
-----------------

The solve then finds d from R d = z, for i = 15 down to 0::

    t = z_i
    for k = 15 .. i+1:  (descending k)
        p = R_ik, q = d_k
        t.re = fma(-p.re, q.re, t.re)
        t.re = fma( p.im, q.im, t.re)
        t.im = fma(-p.re, q.im, t.im)
        t.im = fma(-p.im, q.re, t.im)
    d_i = (mul(t.re, r_i), mul(t.im, r_i))

Update and clamp
----------------

With mu the step size and c_i the branch's stored coefficients::

    c'_i.re = fma(mu, d_i.re, c_i.re)
    c'_i.im = fma(mu, d_i.im, c_i.im)

for i = 0 to 15. If any of the 32 results is NaN or infinite, the run stops
with the status NONFINITE and no coefficient is written. Otherwise each
part is clamped to the Q2.16 range, from -2.0 (C0000000) to
2 - 2^-16 (3FFFFF80), by comparing binary32 values, and the 16 clamped
coefficients are written back. A clamped part is stored as a bound, which
is exact in Q2.16, so repeated updates past saturation do not wind up.
Other parts keep their binary32 value, which Output conversion rounds.

Output conversion
-----------------

Each part of a stored coefficient leaves the block as

    Q = RNE(c x 2^16), saturated to -131072 .. 131071

which after the clamp never saturates. ``coef_data`` is {Q_im, Q_re}.


Run sequence
============

A run trains the branch named in the configuration. It starts when the
ring delivers a START command to an idle core. The command word carries a
snapshot of the configuration (damping, step, threshold, iteration limit,
settle count, capture timeout, branch, load-identity) as the registers
hold it when the COMMAND write is taken (section Crossings), and the core
uses only the snapshot until the run ends.

A command reaches the core at the clk edge at which the crossing hands it
to the sequencer. While three clk cycles are shorter than one ring_clk
cycle, that edge lies 3 ring_clk cycles and 2 to 4 clk cycles after the
ring_clk edge that samples the COMMAND frame's last byte (17 to 19 clk
cycles at 200 MHz and 1.0 GHz). Cycle counts below are clk cycles from the
clk edge named, as the latency probe measured them on the RTL of every
release (record latency_probe). Under the same condition a change of the
status word shows in every read of the ring taken 8 ring_clk cycles or
more after it (section Timing of the bit at the ring).

1. Check. The run is refused with the status PARAM_ERROR if the damping,
   the step or the threshold has its sign bit set or an exponent field of
   255, or if the iteration limit is 0. It is refused with the status
   UNINIT_ERROR if the branch's coefficients have not been written since
   the core's reset and load-identity is not set. A run that fails both
   checks gets PARAM_ERROR. A refused run changes nothing else. The code,
   BUSY or the refusal, is in the status word 2 cycles after the START
   reaches the core.
2. Identity. With load-identity set, the identity set is written to the
   branch's 16 coefficient words and sent to the actuator. Its first
   coefficient is offered 26 cycles after the START reaches the core.
3. Settle. The core waits the settle count, in clk cycles, after the last
   coefficient transfer of this run, or after the start if none has been
   sent yet. This lets the actuator, the PA and the observation path
   reflect the coefficients before they are measured. The count starts at
   the clk edge of that transfer, or at the edge after the START reaches
   the core. A ``cap_start`` sampled at the rising clk edge settle count +
   3 edges after it, or at a later one, begins the capture, and one
   sampled earlier is ignored (with a settle count of 0 and no transfer,
   4 edges). The one exception is a run that starts while the passes of an
   earlier run, ended at its pass 0 or by ABORT, are still draining from
   the pipeline: the identity set, or without one the capture, then waits
   for them and comes at most 535 cycles later than these rules give.
4. Capture. The capture is armed. The next ``cap_start`` with
   ``cap_valid`` begins it, and it stores that sample and the next 511
   valid samples. A ``cap_start`` before arming is ignored, and so is one
   during a capture. If the capture timeout is not zero and the 512th
   sample has not been stored that many cycles after arming, the run ends
   with the status TIMEOUT. TIMEOUT is in the status word T cycles after
   the first edge at which a ``cap_start`` can begin the capture, with T
   the capture timeout. So with a sample in every cycle from that edge, a
   capture timeout of 513 or more lets the capture complete, and one of 1
   to 512 ends the run.
5. Pass 0. Its entries include the error energy E. If E is below the
   threshold, the run ends with the status CONVERGED. Otherwise, if the
   number of updates in this run equals the iteration limit, it ends with
   the status LIMIT. E is compared with the threshold as binary32 values
   (both are non-negative, so this is an unsigned compare of their bits).
6. Passes 1 to ceil(153/L) - 1 run back to back behind pass 0 (they are
   issued before E is known and discarded if the run ends at step 5).
7. Solve: damping, factor, substitutions and update as above. A pivot
   error ends the run with PIVOT_ERROR, a non-finite update with
   NONFINITE; the coefficients are then unchanged.
8. Write and send. The 16 updated coefficients are written to the RAM and
   sent to the actuator in index order 0 to 15. The update count rises by
   one, and the run continues at step 3.

A run therefore makes N + 1 captures for N updates, and the last capture
measures the result of the last update.

Update time
-----------

The update time runs from the cycle after the 512th sample is stored to the
cycle of the 16th coefficient handshake, with ``coef_ready`` held high. Its
limit is ceil(153/L) x 512 + 16,000 cycles (55,424 for L = 2). The passes
take ceil(153/L) x 512 cycles, so the rest of the update, the pass
pipeline, the last conversion, the solve and the 16 transfers, must fit in
16,000 cycles.

Abort
-----

ABORT ends a run and returns the core to idle with the status ABORTED.
It takes effect at once, except from the first coefficient RAM write of an
update or of the identity set until the 16th transfer of that set: an abort
in that window waits until all 16 coefficients are written and accepted.
The actuator and the RAM therefore always hold the same complete set. An
ABORT that takes effect at once puts ABORTED in the status word 2 cycles
after it reaches the core. An ABORT to an idle core does nothing. An
ABORT that arrives while a START with ABORT waits for the set in flight
cancels that START, and the run ends ABORTED.

Status
------

======================= ===== ===========================================
Status                  Code  Meaning
======================= ===== ===========================================
IDLE                    0     no run since the core's reset
BUSY                    1     a run is in progress
CONVERGED               2     E fell below the threshold
LIMIT                   3     the iteration limit was reached
ABORTED                 4     ended by ABORT
TIMEOUT                 5     a capture did not complete in time
PARAM_ERROR             6     refused: bad damping, step, threshold or limit
UNINIT_ERROR            7     refused: branch not written since reset
PIVOT_ERROR             8     a pivot lay outside the accepted range
                              (section Cholesky factor and forward
                              substitution)
NONFINITE               9     an updated coefficient was not finite
======================= ===== ===========================================

The core also reports the number of updates of the current or last run and
the E of the most recent pass 0 that finished while its run was still in
progress. The E of a pass 0 that drains after an ABORT is not reported.
Pass 0's E is in the status word 532 cycles after the clk edge that
samples the capture's 512th sample, so ENERGY shows it from 572 cycles on
at 200 MHz and 1.0 GHz. CONVERGED or LIMIT, if the run ends there, is in
the status word 534 cycles after that edge.

Interface version 2 adds the E of the first such pass 0 of the current or
last run (ENERGY_FIRST) and a flag, MEASURED. The flag is cleared in the
cycle in which a START passes step 1, and set together with the write of
ENERGY_FIRST by the run's first pass 0. A refused START touches neither.
ENERGY_FIRST is never cleared by a start, so until the new run's first
pass 0 it still holds the E of the run before, and so does ENERGY. Version
1 has neither register.

Both energies are written in the cycle in which the converter delivers
pass 0's E while the sequencer is still in its pass state. An ABORT takes
the sequencer out of that state two clk cycles after the command reaches
the core, so an E that arrives in the command's cycle or the next is
still reported, with MEASURED, and the run then ends ABORTED. Every E that
arrives later drains and is not reported, as in version 1.


Clocks, resets and crossings
============================

Clocks
------

``clk`` runs the whole datapath at 1.0 GHz, or at 1228.8 MHz in the speed
grade. ``ring_clk`` runs the ring node at 200 MHz and is asynchronous to
``clk``. In scan shift both run at 100 MHz. Both clocks must run whenever
either reset is asserted.

Resets
------

Each reset port is asynchronous. ``reset_sync`` passes it through two flops
to an early output and through a third to the domain's reset, so the domain
enters and leaves reset at clock edges, and every other flop resets
synchronously (the kit's scan flops have no reset pin). The valid flops of
``coef_valid`` and ``ring_out_valid`` clear from the early output, one edge
before the rest of the domain. A handshake that completes at that edge is
therefore still recorded by the logic behind the port, and no transfer is
offered afterwards. Both valid outputs change only just after a clock edge
of their own domain.

The clock gates take the domain's reset ORed into their enable, so that a
gated unit sees clock edges while it is in reset.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must be held low for at least 32 clk cycles and 4 ring_clk cycles,
whichever is longer (32 ns at 1.0 GHz and 26.0 ns in the speed grade).
That covers the three synchronizer stages, the clock gates' latches
opening, one edge on every synchronously reset flop, and the return to idle
of a crossing handshake in flight (2 ring_clk cycles for the far side's
synchronized request, which is its acknowledge, to fall, and 2 clk cycles
to see it).

``ring_rst_n`` must be held low for at least 8 ring_clk cycles (40 ns).
That covers the three stages, the ring's registers and an in-flight
handshake seen from the core side.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone stops any run, capture, pass or solve, returns the core
to IDLE, clears the first E of the run and MEASURED, and marks every branch
as not written since reset. The coefficient
RAM keeps its contents but a start needs load-identity again, since the
actuator may hold a partial set. ``coef_valid`` falls at the third rising
edge of clk after ``rst_n`` falls, the first edge at which the early reset
output is low. A coefficient taken at that edge or before is recorded, and
none is offered after it.
The ring keeps all its registers. Its STATUS register shows IDLE, and
ITERATIONS and ENERGY read 0 like ENERGY_FIRST, as soon as the core's
first status update after the reset arrives (within about ten ring_clk
cycles). A command whose request reaches the core while the core
is in reset is acknowledged and discarded. A command already taken before
the reset is not repeated.

A ring reset alone returns the ring's registers to their reset values,
drops any frame in flight, and clears ``ring_out_valid`` at the third
rising edge of ring_clk after ``ring_rst_n`` falls. The core continues its run, which uses its own
snapshot. While three clk cycles are shorter than one ring_clk cycle, a
command whose request rose before the ring reset is executed, and STATUS,
ITERATIONS, ENERGY and ENERGY_FIRST read their reset value 0 until the
core's next status update refills them, at most 12 ring_clk cycles after
the ring leaves reset (the interface description's table of requests that
meet). With a slower clk the reset can clear the request before the core
has seen it, so the command is lost, and the refill waits for the core's
side of the handshake.

Crossings
---------

Two four-phase handshakes cross between the domains, and only through
``sync_2ff``:

- command, ring to core: {START, ABORT} with the configuration snapshot
  (damping, step, threshold, iteration limit, settle count, capture
  timeout, branch, load-identity), 149 bits, loaded from the ring's
  registers one ring_clk cycle after the COMMAND write is taken;
- status, core to ring: the status code, the update count, E, and in
  version 2 the first E of the run and MEASURED, 77 bits ({MEASURED,
  first E, code, count, E}, with version 1's 44 bits at [43:0]).

The sender loads its data register, which is not reset, and then raises
the request. The receiver's acknowledge is its synchronized copy of the
request, so every handshake completes even while the receiver is in reset.
The receiver acts on a rising edge of its synchronized request, seen
against a history flop that is also not reset, and only when it is not in
reset. A sender raises a new request only when it sees the acknowledge low.
The data register does not change from the raising of the request until
the acknowledge falls, so the receiver always samples a stable word. The
synchronizers are never reset, so a reset of one side never forges an
edge on the other.

The core sends its status continuously: whenever the status handshake is
idle it loads the present status and raises the request. The ring's
STATUS, ITERATIONS, ENERGY and ENERGY_FIRST registers therefore lag the core by at most
a few ring_clk cycles, and a ring read returns either the old or the new
value of a register, never a mix.

Every crossing and asynchronous input is timed with set_max_delay
-ignore_clock_latency of one core period (1.0 ns, and 813.8 ps in the
speed grade) and set_false_path -hold.


Implementation
==============

Units
-----

=================== ====================================================
Unit (instance)     Function
=================== ====================================================
``dpd_capture``     input flops, pairing of samples, four capture RAMs
(u_capture)         (``sram_256x64``), read port for the passes
``dpd_basis``       RAM read, the 14 multipliers of the terms, tap delay
(u_basis)           lines, error; drives 17 complex terms (544 bits)
``dpd_lane``        operand selects, conj(a) b on four 16x16 multipliers,
(u_lane_0 ..)       two 48-bit accumulators; LANES copies
``dpd_int2fp``      collects the lanes' results, converts to binary32 and
(u_int2fp)          writes the workspace; returns E
``dpd_solve``       scheduler, workspace RAM (``sram_256x128``),
(u_solve)           coefficient RAM (``sram_128x64``), one ``dpd_fma``
``dpd_coef_out``    coefficient reads, binary32 to Q2.16, output register
(u_coef_out)        and handshake
``dpd_seq``         run, capture, pass and solve control, settle and
(u_seq)             timeout counters, status
``dpd_ring``        frame decode, hop count, registers, on ``ring_clk``
(u_ring)
``dpd_cdc``         command and status handshakes
(u_cdc)
=================== ====================================================

Pipeline and timing plan
------------------------

Capture
    ``cap_*`` are registered at the port. The pairing stage collects two
    samples and writes one 64-bit word to each capture RAM every other
    cycle; word w holds sample 2w in bits 31:0 and sample 2w+1 in bits
    63:32.

Passes
    A pass reads the capture RAMs in order, one word every other cycle
    from each, so one sample a cycle leaves the RAMs. The basis
    generator's multipliers are registered in and out, about eight
    stages from RAM read to the term bus. A first-sample flag travels
    with the data and clears the tap delay lines, so passes run back to
    back without a bubble: the sequencer issues a new pass every 512
    cycles.

Lanes
    The term bus is registered at each lane. Two 17:1 selects pick the
    operands for the lane's entry, two multiply stages form the four
    32-bit products, a pre-add stage forms the 33-bit complex product,
    and the accumulate stage adds it to the 48-bit accumulators in one
    cycle. The accumulate is the one loop that cannot be pipelined,
    because the lane takes a new product every cycle. The first-sample
    flag makes the accumulator load instead of add, and the last-sample
    flag copies the result into a holding register for the converter.

Conversion
    A 48-bit leading-zero count, a normalizing shift and the rounding, in
    two stages, shared by the lanes. The two parts of each entry are
    converted one after the other and the entry is written as one word.

Solve
    The FMA is pipelined (about five stages) and takes one operation a
    cycle. To keep it busy the scheduler interleaves independent chains:
    the entries of one row of the factor in groups, each group's real and
    imaginary chains taking turns. The forward substitution is column 16
    of the factor and costs no extra pass. The solve takes about 4,000
    FMA issues (factor and forward substitution about 3,400, back
    substitution about 500, damping, update and reciprocal square roots
    the rest); interleaved it needs about 6,000 to 8,000 cycles, within
    the 16,000 of the update budget. One chain at a time at a five-cycle
    latency would need about 20,000 and miss it.

Coefficient output
    A coefficient is read from the RAM, converted and held in the output
    register, with the next one fetched while the current one is offered.
    ``coef_data``, ``coef_branch``, ``coef_index`` and ``coef_valid`` come
    straight from flops.

Ring
    Ring bytes are registered at the input and at the output of the node.

Memories
--------

============= =================== ========= ===============================
Instance      Macro               Size (um) Contents
============= =================== ========= ===============================
u_ram_x, _u,  ``fakeram_256x64``  16.72 x   one stream each, two samples a
_v, _y                            42.0      word
u_workspace   ``fakeram_256x128`` 16.72 x   entry n at word n-1 as
                                  84.0      {64'b0, im, re}; the factor,
                                            z, d and the updated
                                            coefficients in place or in
                                            free words
u_coef_ram    ``fakeram7_128x64`` 16.72 x   branch k, term i at word
                                  21.6      16k + i as {im, re}; words 64
                                            to 127 unused
============= =================== ========= ===============================

Every RAM is single-port (one read or one write a cycle), gives read data
one cycle after the address, returns the old word on a write, and is
written a whole word at a time. The kit's typical-only Liberty of the
macros carries a 10% derate, so every timing figure that rests on them is
an estimate.

Clock gates
-----------

One ICG behind ``clock_gate`` for each lane, the basis generator, the
capture pairing stage and the solve unit, with the test enable on
``scan_en``. The flops at the ports are not gated. Release 1.2 adds a
gate for each RAM and one for the converter (section Release 1.2: power
recovery at 1.0 GHz).

Scan
----

Every flop except those of ``sync_2ff`` and ``reset_sync`` becomes a scan
flop after the floorplan. Eight chains run on ``clk`` and one on
``ring_clk``. They are stitched by location after the first global
placement and again along the clock trees once these are built, so that
consecutive flops of a chain share a leaf buffer wherever they can and
the short links need no hold buffers. Release 1.0 has 1,052 flops on
every chain of ``clk`` and 486 on ``ring_clk``. ECO 1 puts each of its
flops into the chain of a flop on the same clock leaf, and every ungated
leaf near the sequencer and the crossing lies on chains 1 and 6, so
release 1.1 has 1,096 flops on chain 1, 1,074 on chain 6, 1,052 on the
other chains of ``clk`` and 552 on ``ring_clk``. In
the RTL ``scan_out`` is tied low. ``test_mode`` makes both resets come
straight from their ports.

Unit interfaces
---------------

All units below run on ``clk`` except ``dpd_ring`` and the ring side of
``dpd_cdc``. ``rst_n`` at a unit is the domain's synchronous reset from
``reset_sync``, active low; ``rst_early_n`` is its early copy. Units with
a clock gate also take ``scan_en``. A pulse is high for one cycle.

``dpd_capture``

=============================== ===== ==========================================
Signal                          Dir   Meaning
=============================== ===== ==========================================
cap_data, cap_valid, cap_start  in    the ports
arm                             in    pulse: wait for the next ``cap_start``
disarm                          in    pulse: drop an armed or running capture
done                            out   pulse: the 512th sample is written
rd_en, rd_addr[7:0]             in    read word rd_addr of all four RAMs
rd_x, rd_u, rd_v, rd_y [63:0]   out   read data, one cycle after rd_en
=============================== ===== ==========================================

``dpd_basis``

=============================== ===== ==========================================
pass_start, pass_index[7:0]     in    pulse: start a pass over the capture
rd_en, rd_addr[7:0]             out   capture read port
rd_x, rd_u, rd_v, rd_y [63:0]   in    capture read data
term_valid, term_first,         out   one sample of terms a cycle, with flags
term_last, term_pass[7:0]             for its first and last sample and the
                                      pass index
terms[543:0]                    out   term i in bits 32i+31:32i as {im, re},
                                      term 16 is e(n)
busy                            out   a pass is in the basis pipeline
=============================== ===== ==========================================

``dpd_lane`` (parameters LANE and LANES)

=============================== ===== ==========================================
term_*, terms                   in    from the basis generator
res_valid                       out   the holding register has a result
res_entry[7:0]                  out   its entry, LANES x pass + LANE
res_re[47:0], res_im[47:0]      out   the accumulators
res_taken                       in    pulse: the converter has taken it
busy                            out   a pass is in the lane pipeline
=============================== ===== ==========================================

A lane whose entry is 153 or more in a pass raises no result.

``dpd_int2fp`` (parameter LANES)

=============================== ===== ==========================================
res_valid[LANES-1:0]            in    from the lanes
res_entry[8 LANES-1:0]          in    lane l in bits 8l+7:8l
res_re, res_im [48 LANES-1:0]   in    lane l in bits 48l+47:48l
res_taken[LANES-1:0]            out   to the lanes
ws_wr_en, ws_wr_addr[7:0],      out   write entry n at word n-1 as {im, re}
ws_wr_data[63:0]
energy_valid, energy[31:0]      out   pulse with E, from entry 0
busy                            out   a result is being converted or written
=============================== ===== ==========================================

``dpd_solve``

=============================== ===== ==========================================
ws_wr_en, ws_wr_addr,           in    from the converter, while the solve is
ws_wr_data                            idle
solve_go                        in    pulse: damping, factor, substitutions,
                                      update, check, write the 16 coefficients
ident_go                        in    pulse: write the identity set
branch[1:0], damping[31:0],     in    stable from go to done
step[31:0]
solve_abort                     in    pulse: stop now, unless coefficient
                                      writes have begun (then ignored);
                                      an aborted solve gives no done pulse,
                                      and busy falls at the next edge
done, result[1:0]               out   pulse; result 0 done, 1 pivot error,
                                      2 non-finite update (nothing written)
committing                      out   from the first coefficient write to done
cr_en, cr_addr[5:0]             in    coefficient read {branch, index}, while
                                      idle
cr_data[63:0]                   out   {im, re}, one cycle after cr_en
busy                            out   not idle
=============================== ===== ==========================================

``dpd_coef_out``

=============================== ===== ==========================================
send_go, branch[1:0]            in    pulse: send the branch's 16 coefficients
cr_en, cr_addr[5:0], cr_data    out,  coefficient read port of the solve unit
                                in
coef_valid, coef_data,          out   the ports; coef_valid from a flop that
coef_branch, coef_index               clears on rst_early_n
coef_ready                      in    the port
xfer                            out   pulse at each transfer
send_done                       out   pulse at the 16th transfer
=============================== ===== ==========================================

``dpd_seq``

=============================== ===== ==========================================
cmd_valid, cmd_data[148:0]      in    a command from ``dpd_cdc``
status_data[76:0]               out   {measured, first E[31:0], code[3:0],
                                      iterations[7:0], E[31:0]}
cap_arm, cap_disarm, cap_done   out,  to and from the capture
                                in
pass_start, pass_index          out   to the basis generator
front_idle                      in    basis, lanes and converter all idle
solve_busy                      in    the solve unit is not idle (a START
                                      after an ABORT waits for it)
energy_valid, energy            in    from the converter
solve_go, ident_go, solve_abort out   to the solve unit, with branch, damping
                                      and step
solve_done, solve_result,       in    from the solve unit
solve_committing
send_go, xfer, send_done        out,  to and from the coefficient output
                                in
=============================== ===== ==========================================

The command word is {start, abort, load_identity, branch[1:0],
cap_timeout[23:0], settle[15:0], iter_limit[7:0], threshold[31:0],
step[31:0], damping[31:0]}, from bit 148 down to bit 0.

``dpd_cdc``

=============================== ===== ==========================================
ring_clk, ring_rst_n            in    ring side clock and reset
cmd_send, cmd_word[148:0]       in    ring side: pulse, send a command
cmd_busy                        out   ring side: a command is in flight
status_valid, status_word[76:0] out   ring side: pulse, a new status
clk, rst_n                      in    core side clock and reset
cmd_valid, cmd_data[148:0]      out   core side: pulse, a command arrived
status_data[76:0]               in    core side: the present status
=============================== ===== ==========================================

``dpd_ring``: the ring ports, and cmd_send, cmd_word, cmd_busy,
status_valid and status_word towards ``dpd_cdc``.


Floorplan and clocking
======================

The block is a rectangle with its northeast quarter notched out for the
actuator, so both neighbour interfaces meet at the inner corner of an L.
The outline below is derived from the cell area of the synthesis at three
lanes (run record "Synthesis at three lanes"), and it is fixed at RTL
freeze. The placed utilization is measured by the floorplan check and
recorded, with the cell density, in "Placement at three lanes". The IR
drop and the Vt mix at sign-off are measured on the routed layout.

Outline
-------

=============================== ============ ====================
Item                            Area (um2)   Source
=============================== ============ ====================
43,660 standard cells, with     7,111.5      synthesis at three
8,902 flops as SDFH scan flops               lanes, LEF areas
3,189 taps                      93.0         floorplan
four ``fakeram_256x64``         2,809.0      LEF
``fakeram_256x128``             1,404.5      LEF
``fakeram7_128x64``             361.2        LEF
total                           11,779.1
=============================== ============ ====================

At the starting utilization of 52% the L-shaped core needs
11,779 / 0.52, about 22,650 um2. The notch takes half the width W and half
the height H, and the rows keep a 1.08 um pin band inside every die and
notch edge, so the L has (W - 2.16)(H - 2.16) - WH/4. At the aspect of the
plan's first outline (190 x 154 um) that gives W = 196.3 um. The outline is
196 x 159 um with the notch at x > 98 um, y > 79.5 um, which gives a
rectangle of 31,164 um2 and an L of 22,611 um2, so the cells, taps and
macros fill 52.1% of the L at the floorplan.

The aspect stays that of the plan because the third lane adds area at the
elbow, which grows west and south alike, and the placement at two lanes
crowded no edge or quarter. With the notch at half of each side the inner
corner is equally far from the three outer corners of the L for any
aspect.

The placement and floorplan tools divide by the core rectangle
(30,350 um2), where the same design reads 38.8%. We therefore measure
utilization over the L with our own floorplan check, and a tool's 39% is
our 52%. The die stays a rectangle. The notch holds no rows, carries a hard
placement blockage and routing blockages on every layer, and has no power
straps. The hand-off LEF gives the L as an OVERLAP polygon and leaves the
notch free of obstructions.

Regions
-------

=================================== ===================================================
Region                              Contents
=================================== ===================================================
southeast quarter, upper part,      capture pins and input registers, pairing stage,
under the horizontal notch edge     basis generator (``u_capture``, ``u_basis``)
south edge, one pair in the         the four capture RAMs as two facing pairs, MY
southeast quarter and one just      beside R0, with a 12 um channel for each pair's
west of x = 98 um                   pins
centre, just southwest of the       MAC lanes, converter, sequencer (``u_lane_*``,
inner corner, above the western     ``u_int2fp``, ``u_seq``)
RAM pair
west edge, across the middle        workspace RAM, MY with its pins facing east
northwest quarter                   FMA and scheduler, coefficient RAM, coefficient
                                    output registers under the vertical notch edge
                                    (``u_solve``, ``u_coef_out``)
southwest corner                    ring node and the crossing (``u_ring``,
                                    ``u_cdc``)
=================================== ===================================================

The first plan put all four capture RAMs in the southeast quarter. At
three lanes the capture logic and the basis generator have 13,225 cells
and 2,088 um2 (LEF areas after the scan swap), so the quarter's 7,496 um2
of core would hold (2,088 + 2,809) / 7,496 = 65% before any halo, and the
basis generator would spill into the lanes' area. With one pair moved west
of x = 98 um the quarter holds (2,088 + 1,404) / 7,496 = 47%. The cost is
about 50 um more wire between the western pair and the pairing stage and
basis generator. In the placement at three lanes 92% of the basis
generator's area lies in that quarter, whose free rows are 45% full, and
the centres of the three lanes lie between x = 67 and 89 um and y = 60
and 83 um, just southwest of the inner corner.

The floorplan follows the data. Samples enter on the horizontal notch edge,
are registered and paired, and are written to the capture RAMs below. A
pass reads the RAMs into the basis generator, whose 17 complex terms (544
bits) fan out to every lane at the elbow. This basis bus is the widest
group of nets in the block, so the lanes sit as close to the basis
generator as the macros allow. The lanes' results go west through the
converter into the workspace on the west edge, the solve unit works
between the workspace and the coefficient RAM in the northwest quarter, and
the coefficients leave on the vertical notch edge. The ring enters on the
west edge and leaves on the south edge, so the ring node takes the
southwest corner between them. Its crossings to the sequencer are bounded
at 1.0 ns, which is ample for the distance to the centre.

Pins
----

=========================== ===============================================
Edge                        Ports
=========================== ===============================================
horizontal notch edge       ``clk`` and ``rst_n`` next to the inner corner,
                            then ``cap_valid``, ``cap_start``, ``cap_data``
vertical notch edge         ``coef_*``
west edge                   ``ring_clk``, ``ring_rst_n``, ``ring_in_*``
south edge                  ``ring_out_*``, ``scan_in``, ``scan_out``,
                            ``scan_en``, ``test_mode``
=========================== ===============================================

The pins on the notch edges lie inside the die rectangle, on the edges of
the notch, where the actuator and the observation path reach them.

Power grid and IR drop
----------------------

=========== ==========================================================
Layer       Use
=========== ==========================================================
M1, M2      rails along the rows
M5, M6      mesh, with M5 straps crossing each RAM's M4 supply pins
M7          landing straps for M8, and signals
M8, M9      straps at the chip grid's pitch over the L only, with the
            M9 straps as the block's supply pins
=========== ==========================================================

Signals are routed on M1 to M7. The notch has no straps on any layer, so
the actuator takes its supply from the chip grid. The RAMs have their
supply pins on M4 across their full width, and the M5 straps of the mesh
cross them, so the RAMs need no ring of their own.

The static drop must stay within 3% of the supply on each rail, which is
21 mV at 0.7 V. The IR analysis feeds the grid at the M9 supply pins, where
the chip grid joins, and uses the power of the sustained workload with the
RAMs at their stated figures:

===================== ======= ========= ==============
RAM                   Count   Power     Current each
===================== ======= ========= ==============
``fakeram_256x64``    4       4 mW      5.7 mA
``fakeram_256x128``   1       5 mW      7.1 mA
``fakeram7_128x64``   1       3 mW      4.3 mA
===================== ======= ========= ==============

The RAMs draw 24 mW (34 mA at 0.7 V) in all. The densest load is the
eastern capture pair, 11.4 mA in about 45 x 42 um, beside the basis
generator, so the straps over the southeast quarter are the first to check
when the drop is measured. The logic power comes from the workload run on
the final netlist and has no plan figure.

Clocks
------

``clk`` enters on the horizontal notch edge next to the inner corner. The
inner corner is 98 + 79.5 = 177.5 um (Manhattan) from each of the three
outer corners of the L, so one tree from there reaches the whole core with
the shortest longest branch that an entry on the notch edges allows. The same
tree drives the registers and the RAM clock pins. The RAMs are balanced
with the flops around them because their 218 ps clock-to-output and the
hold buffers at their inputs are timed against those flops.

The registers that drive or receive ports are not gated and sit on
balanced branches of the tree, since sign-off holds them to the mean clock
arrival at the port registers. The input registers of ``cap_*`` are just
below the horizontal notch edge and the output registers of ``coef_*``
just west of the vertical one, both near the root, so their branches are
short.

The clock gates are ICG cells behind ``clock_gate``, one for each lane, the
basis generator, the capture pairing stage and the solve unit. Each is
placed with its unit and drives that unit's part of the tree. The gates
take ``scan_en`` on their test enable, so every gate is open in scan shift.

``ring_clk`` enters on the west edge beside the ring input and has a small
tree of its own for the ring node and the ring side of the crossing. In
scan shift both clocks come from the same ports at 100 MHz.

The flops, the clock gates and the buffers and inverters of both trees are
RVT, so that the trees' delays track the flops across the corners and the
tree adds no SLVT cells to the mix.

In the signed-off layout (run records clock_tree_scan_order and
signoff_closure) the ``clk`` tree has 363 buffers for 8,429 sinks behind
its six gates, with the clock wires on M5, and the ``ring_clk`` tree 22
buffers for 493 sinks. The trees are RVT buffers from BUFx6f to BUFx16f,
held to 25 ps of skew and a 50 ps slew aim. The gated branches have five
buffers and the gate between the port and a register, and the ungated
ones five or six. The mean late arrival of ``clk`` at the register clock
pins is 282 ps at SS and 151 ps at FF, with 20.5 and 14.9 ps between the
earliest and the latest pin. Sign-off's mean arrival at the port registers
is 259 ps at SS, and no port register lies more than 7.5 ps from it. The
RAM clock pins hang on leaf buffers of the register tree and arrive about
11 ps ahead of the register mean at SS. The clock slew at the register
pins is at most 34.3 ps at TT.

Threshold voltages
------------------

================================= ==========================================
Cells                             Vt
================================= ==========================================
flops, clock gates, clock tree    RVT
logic                             RVT and LVT
logic that misses with LVT        SLVT, only where slack needs it
================================= ==========================================

The lane multipliers, the one-cycle 48-bit accumulate and the FMA were
expected to pull towards SLVT, but the block closed without any. At
sign-off SLVT is at most 25% and RVT at least 35% of the standard cells,
with fill, tap and decap cells excluded, and the flops and the clock tree
count towards the RVT share.

Once timing closes, leakage is recovered on the routed block. Every LVT or
SLVT cell is swapped to its RVT twin, most slack first, and a swap stays
only if each pin of the cell and each output that drives it keeps 5 ps of
setup at SS and FF under the ``func`` constraints. Swaps on paths that
still fall under 5 ps are taken back, and ``shift`` and hold are checked
afterwards. A twin has the same footprint and pins, so nothing moves and
no wire changes. On the two closed layouts measured, sign-off's setup
slack was 1 to 14 ps above the flow's on every endpoint within 80 ps, so
the gap itself asks for no margin. The 5 ps are kept for a chip that times
the block flat, and on the recovered block they also covered four
endpoints that read up to 1.5 ps worse at sign-off than in the flow.

=================== ============ ============ =========== ==============
Netlist             RVT          LVT          SLVT        SS leakage
=================== ============ ============ =========== ==============
closed design       79.9%        20.1%        0%          219.6 uW
after recovery      93.8%        6.2%         0%          146.9 uW
=================== ============ ============ =========== ==============

The leakage is that of the 47,318 standard cells in the slow-corner
Liberty, from our own check (run record leakage_recovery). The six RAMs
add 773 uW from their typical-only views.

ECO 1
-----

Interface version 2 enters release 1.0's routed block as a functional
ECO, so that the pins, the outline, the macros and every released cell
stay in place. The patch under ``eco/`` is applied to a copy of the
sources and synthesized with release 1.0's settings. Every endpoint
whose function differs between the two synthesized netlists is rebuilt
in the routed database: its new logic is copied from the new netlist
down to the nets that the released layout already carries, found by
their values in a simulation of both, and the gates that drive nothing
afterwards are removed. The new cells are RVT and go to free sites
beside their loads with every released cell locked.

Each new flop is an RVT scan flop on an existing leaf of its own clock,
next to a released flop of that leaf, and joins the chain right after
it. A leaf takes at most a third more sinks, and only if its released
flops keep 20 ps of setup and 15 ps of hold. The changed nets are routed
while every other net is held with its released wires, apart from signal
nets with M1 or M2 metal over a new cell. The whole block is then timed
in both modes at both corners against the recovery's margins, and a path
that the new wires slowed gets the LVT twins of its RVT cells back.

========================== ============== ==============
Figure                     Release 1.0    Release 1.1
========================== ============== ==============
synthesized flops          8,916          9,048
placed standard cells      47,318         47,772
RVT, LVT share             93.8%, 6.2%    93.9%, 6.1%
SS leakage                 146.9 uW       147.8 uW
========================== ============== ==============

The figures of 1.1 are from run record eco1.


Speed grade at 1228.8 MHz
=========================

Release 2.0 is a speed grade of release 1.1. Release 1.1's RTL (interface
version 2, that is release 1.0's sources with the ECO 1 patch) is laid out
afresh for a ``clk`` of 1228.8 MHz, five fourths of the 983.04 MS/s sample
rate, so that a chip can clock the engine from its converter clock. The
period is 813.8 ps at SS (0.63 V, 100 C), rounded down from 813.802 ps.

In function and footprint the grade is a drop-in for release 1.1. The
outline, the macros, the pins and their order and the obstructions on M1
to M9 are the same, so the chip's floorplan and routing do not change.
``ring_clk`` stays at 200 MHz and scan shift at 100 MHz. Every other target
is release 1.0's: 30 ps of setup and 8 ps of hold uncertainty, 5% OCV, the
port budgets with their values in ps (``cap_*`` 400 ps, ``coef_*`` 450 ps,
the ring 2.25 ns), a static drop of 3%, SLVT at most 25% and RVT at least
35% of the standard cells, and an update time within 42,112 cycles.

Level and build
---------------

The grade is a sign-off level of its own, ``babbitt_dpd_1229mhz``, with the
configuration signoff/babbitt_dpd_1229mhz.toml. ``make grade-design``,
``make grade-place`` and ``make grade-final`` build it in
build/grade_1229mhz from the same patched copy of the sources as the ECO
level. Its design file is the ECO level's with clk at 0.8138 ns, written
by scripts/grade_design.py. The shared constraints (constraints/func.sdc
and constraints/shift.sdc) read the core period from CORE_PERIOD_PS and
bound the crossings and reset inputs to one period. The grade sets
CORE_PERIOD_PS to 813.8. Without it the constraints keep release 1.0's
1000 ps, and releases 1.0 and 1.1 must still rebuild to their recorded
final DEF and GDS digests.

Timing budget
-------------

A register-to-register path at SS loses 30 ps to the setup uncertainty,
about 25 ps to the capturing flop's setup and about 21 ps to the 5% derates
on the part of the clock path that launch and capture do not share. Its
data path also carries the 5% late derate, so from the launching clock pin
it may take (T - 76) / 1.05 for a period T. The RVT scan flop's
clock-to-output at SS takes about 104 ps of that, and the logic gets the
rest.

=============================== ============= ===============
Figure                          1.0 GHz       1228.8 MHz
=============================== ============= ===============
period T                        1000 ps       813.8 ps
data path, (T - 76) / 1.05      880 ps        703 ps
RVT flop clock-to-output        104 ps        104 ps
logic                           776 ps        599 ps
=============================== ============= ===============

The data path is 20% shorter, and the logic of a worst path must be 23%
faster. Against the kit's RVT inverter at SS the other flavours give:

=========== ============ =============
Vt          Delay        Leakage
=========== ============ =============
RVT         1            1
LVT         about 0.80   about 6.4
SLVT        about 0.67   about 40
=========== ============ =============

Threshold voltages in the grade
-------------------------------

The worst cones of release 1.0 are the lane accumulate from ``first_3`` to
``acc_im[47]``, the lanes' partial products and the basis generator's
terms. They already hold most of its 2,930 LVT cells, so LVT alone will
not bring them to 599 ps. The means are taken in this order:

1. Timing-driven synthesis at 813.8 ps.
2. Sizing and buffering.
3. LVT and then SLVT on the critical cones.
4. LVT or SLVT flops on the lane accumulators (``acc_re``, ``acc_im``) and
   the product registers (``product_re``, ``product_im`` and the partial
   products ``rr_low`` to ``ir_high``). A faster flop there saves about
   57 ps of clock-to-output and setup.

======================================= ===============================
Cells                                   Vt
======================================= ===============================
clock gates, clock trees                RVT
lane accumulator and product flops      RVT, LVT or SLVT, path by path
other flops                             RVT
logic                                   RVT and LVT, SLVT path by path
======================================= ===============================

The faster flops count in the Vt caps and are checked for hold at FF.

SLVT is spent path by path rather than cone by cone, because 16
instances of the block sit in a passively cooled enclosure. With 25% SLVT
the standard cells would leak about 1 mW at SS, against about 148 uW for
release 1.1's standard cells and 773 uW for its RAMs. The closure record
gives the mix and the SS leakage after each step (run record
grade_closure).

Before the layout, release 1.1's routed block is timed read-only at
813.8 ps in a scratch session, with its worst cones and their flops set to
LVT and SLVT. This shows which paths the means above can close and how
many cells they need (run record grade_scratch_timing).

The lane's 48-bit complex accumulate stays in one cycle, as in section
Pipeline and timing plan, and the RTL does not change for the grade. A
path that three different, well-founded attempts cannot close is listed
as open with its best slack and its cause, together with the RTL change
that would remove it and its cost in cycles. The grade is then not
signed off.

Leakage recovery in the grade
-----------------------------

Release 1.0's recovery stage swaps only to RVT, and it stays as it is. The
grade has a recovery stage of its own with two passes. The first swaps
LVT and SLVT cells to their RVT twins as release 1.0's stage does. The
second tries the LVT twin of every SLVT cell that the first pass had to
leave. Both passes keep the footprint and the placement and make the same
checks as release 1.0's stage, with 5 ps of setup kept at SS and FF.

For example, an SLVT cell of 20 ps on a path with 10 ps of slack would
take 29.6 ps in RVT and leave 0.4 ps, under the 5 ps, so the first pass
refuses it. Its LVT twin takes 23.8 ps and keeps 6.2 ps, and the cell's
leakage falls from 30.7 nW to 4.8 nW.

Layout of the grade
-------------------

The floorplan, the macro placement, the pins, the power grid and the
structure of the clock trees are release 1.0's, because the footprint must
not change. The notch pins are set by the same script, and the die-edge
pins are set where release 1.0's floorplan has them (LAYOUT_PIN_DEF),
because the pin placer picks their tracks by the netlist and would move
them for the grade's. Placement, the clock trees, the scan chains, the routing and
the recovery are built again at the grade's period. Faster cells take hold
margin at FF, so the hold buffers are reported against release 1.0's
1,568. The IR drop is analysed again with the grade's workload activity.

What changes for the chip
-------------------------

The integration notes give the figures of the grade's sign-off run.

=========================== ================================================
Item                        Change from release 1.1
=========================== ================================================
timing models               new Liberty at SS and FF
power                       about 71 mW at the workload against 58 mW,
                            because the RAMs' Liberty power scales with the
                            clock (estimate)
IR drop                     the chip grid's share of the 3% shrinks
leakage                     set by the grade's Vt mix
scan chains                 new lengths from the new stitching
crossing and reset bounds   813.8 ps
SETTLE, CAP_TIMEOUT         counted in clk cycles, so firmware scales them
                            by 1.2288 to keep a time (600 cycles fall from
                            600 ns to 488 ns)
ID                          0xBD0200LL, unchanged
abstract LEF                implant-layer obstructions SLVTN and SLVTP
                            added once the grade uses SLVT
=========================== ================================================

Software cannot tell the grade from release 1.1 by its registers. The
abstract LEF blocks every layer the layout uses, the Vt implants among
them, so the drop-in match covers the outline, the OVERLAP polygon, the
pins, the pin order and the obstructions on M1 to M9, and the implant
layers may differ.

Verification of the grade
-------------------------

The grade is judged by release 1.1's testbench and cases, which stay
locked. The bench runs at the grade's clocks on the RTL, on the grade's
synthesized netlist and on its final netlist. The project's own checks run
on the grade's block: scan through every chain, the four-state reset at
the grade's clock with the minimum reset, the Vt mix and the layout
checks. Equivalence is proven against the patched RTL. The bench and
own-check logs are in run record grade_bench, and the release run in run
record release_2_0.

Release 1.2: power recovery at 1.0 GHz
======================================

Release 1.2 is release 1.1 with its power recovered. It keeps release
1.1's function, interface and footprint at 1.0 GHz, so that it is a
drop-in for release 1.1: the same results bit for bit, the same cycle of
every port event and register response, the same register map and ID
(0xBD0200LL), 32,587 update cycles, the same outline, pins, pin order and
obstructions on M1 to M9. Every timing, drop and Vt target stays as
release 1.0's. The power goal is at most 50.0 mW at TT on the workload,
against 58.1 mW for release 1.1.

Level and build
---------------

The release is the sign-off level ``babbitt_dpd_lp`` (configuration
signoff/babbitt_dpd_lp.toml). Its RTL is a change set, eco/lp.patch, on
top of the ECO's patched sources. ``make lp-sources`` applies it to a copy
of those sources under build/lp, and ``make lp-final`` runs every stage
of the flow there, so releases 1.0, 1.1 and 2.0 and their recorded final
DEF and GDS digests do not change.

Where the power goes
--------------------

We read the power of release 1.1's final block before changing the RTL
(run record power_release_1_1). On the workload, 41.0 of the 58.1 mW are
the RAMs: 24 mW that this specification assumes for them, and 17.0 mW of
their own Liberty power. Each RAM takes 1.345 pJ on every rising edge at
its clock pin, and all six took ``clk`` straight from the tree, with CE
selecting only whether a cycle accesses the array. So the RAMs' clock pins
draw about 16 mW whether or not they are accessed.

The engine is IDLE between updates. In IDLE (after a ring configuration,
no capture armed, clk and ring_clk running, the capture input quiet),
release 1.1's Liberty power is 19.5 mW, measured with the same power
engine, corner and parasitics as sign-off's workload figure:

========================================= ===========
Item in IDLE, release 1.1                  Power
========================================= ===========
six RAMs (clock pins and leakage)          16.9 mW
clock buffers                              1.0 mW
flops that keep running                    1.6 mW
logic                                      0.02 mW
========================================= ===========

Over the 16 instances of the radio unit the RAM clock pins alone are
about 0.26 W, a hundred times the standard cells' SS leakage. The
running flops are the sequencer (0.55 mW), the crossing (0.34 mW), the
coefficient output (0.30 mW), the converter (0.19 mW), the capture unit's
ungated flops (0.17 mW) and the ring node (0.08 mW). The lanes, the basis
generator, the capture pairing stage and the solve unit are already
behind their gates.

Changes to the RTL
------------------

Each change is a clock gate. None changes what a flop or RAM holds in a
cycle in which it is read.

============================== ================================================
Change                         Reason
============================== ================================================
a gate for each RAM, in its    16.9 of the 19.5 mW in IDLE, and about 16 mW
wrapper (``u_cg_ram``)         on the workload, are the RAM clock pins
a gate on the converter's      the converter's 154 flops are clocked in every
whole clock, at the top level  cycle and load only while a lane result waits
(``u_cg_int2fp``)              or converts
============================== ================================================

A RAM gate opens in exactly the cycles in which that RAM's CE is high, so
every read and write happens in the same cycle as before. Its test enable
is ``scan_en``, like every gate, so each RAM clock pin has a clock in scan
shift, and the wrapper holds CE low at the macro while ``scan_en`` is
high, so a shift writes nothing. The macros have no reset, so the gate's
reset input is tied off. CE is low from the first core reset edge on,
because every flop that drives it is reset.

The CE signals come from flops through two or three gates (the capture
RAMs' shared ``ram_ce``, the workspace's ``ws_ce`` and the coefficient
RAM's ``coef_ce``). A gate's enable is timed to the gate's own clock pin,
which is earlier than the RAM pin, and these enables have room for that,
so none is registered a cycle earlier.

The converter's gate opens on the converter's ``busy`` output, which is
high while any lane result waits and while either stage holds a result.
So a result that drains after a run has ended CONVERGED is still written,
and a gate enable never follows the engine's state. While the gate is
closed, the converter's control flops would load their own value anyway,
and its data flops hold values that nothing reads, because the workspace
write and the energy are taken only with their valid.

Each gate has a concurrent assertion in the RTL of its unit: the RAM gate
is open in every cycle in which CE is high (``ram_clock_open`` in the
wrapper), and the converter's gate in every cycle in which a lane result
waits or the converter is busy (``converter_clock_open`` at the top level).

Units left ungated
------------------

A unit without ``scan_en`` gets no gate inside it, because a gate with its
test enable tied low would follow shifting flops and break the chains, and
unit ports do not change. A gate on a whole unit at the top level would
gate flops that must run.

============================= =========== ===================================
Unit                          IDLE power  Why it stays clocked
============================= =========== ===================================
sequencer                     0.55 mW     no ``scan_en``; it must see a
                                          command in the cycle it arrives
crossing                      0.34 mW     no ``scan_en``; the synchronizers
                                          and the command register
coefficient output            0.30 mW     its port registers are timed from
                                          the mean clock arrival
capture input registers       0.17 mW     port registers
ring node                     0.08 mW     no ``scan_en``; it watches the ring
============================= =========== ===================================

Together they are 1.4 mW of release 1.1's 19.5 mW in IDLE, 7%.

Idle target
-----------

With the RAM clock pins and the converter stopped, what remains in IDLE
is the ungated units above, the clock tree's trunk and the leakage.
Release 1.2's Liberty power in IDLE must be at most 3.5 mW, measured by
the same method as release 1.1's (``make power-analysis POWER_LEVEL=lp``).
The specification's 24 mW for the RAMs comes on top in both releases.

Spare cells
-----------

Release 1.2 is a new base layout, so it carries spare cells for later
metal-only changes. A group holds two NAND2, two NOR2, two INV, a BUF, an
AOI22 and an SDFH scan flop, all RVT, with a tie-low cell that ties every
input. The groups sit on a grid of about 30 um over the L (six columns,
five rows, none in the notch), 24 groups and 240 cells in all, placed
fixed before detailed placement and named ``spare_ROW_COLUMN_KIND``. The
gates are marked dont_touch and their outputs are open.

Each spare flop hangs on the ``clk`` tree, so that it is a clocked
register and a metal-only change reaches its clock without new wiring. It
is out of the scan chains, with D, SI and SE tied low. A metal-only change
first lifts dont_touch from the spare and its tie net, then rewires D, SE,
SI and QN. A change on ``ring_clk`` must move the flop's clock to a
ring_clk leaf. The spares count in the cell count, the leakage and the Vt
mix. The own scan check names the spare flops that it leaves out and still
fails on a functional flop off its chain.

Layout of release 1.2
---------------------

The floorplan, the macro placement, the pins, the power grid and the
clock root are release 1.0's. Placement, the clock trees, the scan chains,
the routing and the recovery are built again. Each RAM gate is placed
beside its macro's clock pin. Once the tree is built the gate moves one
level up, so that its RAM pin does not take a buffer's delay on top of the
gate's. Release 1.1's RAM pins arrive about 11 ps ahead of the register
mean, and a later RAM pin would need hold buffers on the 507 RAM inputs.
The recovery keeps 5.5 ps of setup and 3.0 ps of hold, from the gap
measured between the flow's extraction and sign-off's on the release's
first routed block (run record lp_closure).

What changes for the chip
-------------------------

=========================== ================================================
Item                        Change from release 1.1
=========================== ================================================
power, TT workload          about 46 mW against 58 mW (estimate)
power in IDLE               the RAM clock pins stop
IR drop                     lower, so the chip grid's share grows
timing models, netlist,     new, from the new layout
SPEF
scan chains                 new lengths; spare flops are on no chain
spare cells                 24 groups for metal-only changes
ID, registers, LEF          unchanged
=========================== ================================================

Verification of release 1.2
---------------------------

The top-level testbench, the unit benches and the cases are release
1.1's and stay locked. The bench runs on release 1.2's RTL and on its
synthesized and final netlists, and the unit benches on the patched copy
(``make lp-unit-test``). A port trace of every bench run on release 1.1's
RTL and on release 1.2's must be the same, port by port and cycle by
cycle (``make port-trace``); the comparison is shown to fail on a copy
whose ring node answers a cycle late (``make port-trace-fails``). Each
gate assertion is shown to fire under the bench on a copy whose enable
drops one access (``make lp-assertions-fire``). Equivalence is proven
against release 1.2's RTL, and coverage and mutants run as for the
earlier releases.

Release 1.3: ECO 2 on release 1.2's base layers
===============================================

Release 1.3 is release 1.2 with a second functional ECO, made with metal
and vias alone. Every cell of release 1.2 keeps its place and its master,
and only wires and vias change, so a chip built on release 1.2's base
layers takes release 1.3 with new masks for M1 to M5 and V1 to V4 at most.
Release 1.2 carries 24 groups of spare cells for such a change (section
Spare cells), and ECO 2 is their first use.

Function
--------

Release 1.3 implements interface version 3. When the actuator stops
taking coefficients, a run stays BUSY with a coefficient offered, and a
deferred ABORT waits for the 16th transfer, so software cannot tell a
stalled actuator from a long run. STATUS bit 6, COEF_WAIT, is 1 when a
coefficient waited at the clk edge before the core's most recent status
update, and ID reads 0xBD0300LL. The interface description gives the
register, the windows in which a read of it is certain, and its behaviour
at each reset (sections Registers, Coefficient wait and Interface
versions). Nothing else changes. Every result, port event and register
response is release 1.2's, apart from ID's version field and STATUS bit 6.

Changes to the RTL
------------------

The bit crosses to the ring as MEASURED does, so it needs four flops:

=========================== ========= ==========================================
Register                    Clock     Loads
=========================== ========= ==========================================
``coef_wait_core`` (top     clk       ``coef_valid & ~coef_ready`` at every
level)                                edge, 0 while the core is in reset
``u_cdc.status_hold[77]``   clk       with the rest of the status word, when
                                      ``status_load`` is high
``u_cdc.status_word[77]``   ring_clk  with the rest of the word, on its arrival
``u_ring.coef_wait``        ring_clk  with STATUS on ``status_valid``, 0 while
                                      the ring is in reset
=========================== ========= ==========================================

The status word at the crossing grows to 78 bits, {COEF_WAIT, MEASURED,
first E, code, count, E}, with version 2's 77 bits at [76:0]. The
sequencer does not change, because the source flop is in the top level
and its output joins the sequencer's status at the crossing's input. The
ring node reads ``coef_wait`` into bit 6 of STATUS, and the version field
of ID changes from 2 to 3, which is one bit (bit 16) of the read value at
address 0. ``coef_wait`` is a register of its own rather than a wider
``measured``, so that the released registers keep their logic.

Timing of the bit at the ring
-----------------------------

The windows of the interface description follow from the status
handshake. The core loads its word and raises the request at a clk edge
L. The ring's synchronizer takes the request at the first ring_clk edge
after L, its output rises one cycle later, the word is taken at the next
edge and the ring's registers at the one after, so the update is seen by
reads taken more than 4 ring_clk cycles after L, and by every read from
5 cycles after L on. The acknowledge comes back through two clk flops,
the request falls two to three clk cycles after the ring raised its copy,
and the return to idle takes the same path again. While three clk cycles
are shorter than one ring_clk cycle, each half of the handshake therefore
takes exactly two ring_clk cycles, and the core loads a new word every
four ring_clk cycles. Each word carries the clk edge one cycle before its
load, so a read shows the state at one edge between 4 ring_clk cycles plus
1 clk cycle and 8 ring_clk cycles plus 1 clk cycle before it. A state held
from edge A up to edge B is then certain in reads from A + 8 ring_clk
cycles to B + 4 ring_clk cycles + 1 clk cycle. The last clk cycle drops
out at the start because the edges lie one clk cycle apart.

After a core reset the first word is loaded one clk cycle after the core
leaves reset, with no handshake in flight, since the minimum ``rst_n``
covers its return to idle. That is why the certain 0 after a core reset
opens sooner than after a stall. If the ring_clk period were shorter than
three clk cycles, each half of the handshake could take up to three clk
cycles longer, and the windows would open up to 6 clk cycles later. The
interface's clocks are far from that.

Spare cells and the fit
-----------------------

Release 1.2 has 24 spare flops, all on clk, and 192 spare logic gates
(48 NAND2, 48 NOR2, 48 INV, 24 BUF and 24 AOI22) beside the 24 tie cells,
on a grid of about 30 um over the L. The RTL change is written for them:
one flop for each new register, and the enables and synchronous resets in
plain gates. Two of the four registers are on ring_clk, so two spare flops
move to that clock.

Before any layout, the patched RTL is synthesized and the logic that
changes is mapped onto the spare masters alone. A count of the mapped
cells per master against the free spares within reach of their
connections decides whether the change fits (``make eco2-fit``). If it
does not, the RTL change is rewritten for the spares, and the function
stays as it is. Figures of the run of record are in the run record eco2.

Making the ECO
--------------

Release 1.2's RTL, change set, constraints and scripts stay as they are,
and make rebuilds its database. The digests of its final DEF and GDS are
recorded from a clean rebuild and checked in ``make signoff`` beside
those of releases 1.0, 1.1 and 2.0, and the ECO stage stops on a
mismatch. The RTL, bench, model and test-case changes are one patch under
``eco/``. ``make eco2-sources`` applies it to a copy of release 1.2's
sources (release 1.0's sources with ECO 1's patch and release 1.2's
change set), so that the earlier releases do not change.

The ECO is a scripted stage (``make eco2``) on release 1.2's routed and
recovered database. The plan (``scripts/eco2_plan.py``) simulates release
1.2's synthesized netlist and the patched one on the same random values
and finds the endpoints whose function differs: the data inputs of the
four new registers and of ``u_ring.read_word[6]`` and
``u_ring.read_word[16]``. It stops if that list differs from what the ECO
logic covers. The ECO logic, ``eco/eco2_logic.v``, rebuilds those six
endpoints from nets that the layout already carries. For the two read
bits it ORs the new term into the released data net, so the released
read mux stays as it is. Each input of the logic is bound to a released
net by its function, which ``eco/eco2_nets.txt`` gives over registers and
ports. A net qualifies only if its values equal the function on 16,384
random patterns and its cone reads exactly the same registers and ports.
The second rule came from the first sign-off run, in which a net bound
for the ring reset also carried a rare load condition of another register
and the equivalence check found the difference. Synthesis maps the logic
onto the five spare masters alone, and the plan then simulates the
patched layout against the patched netlist at every endpoint before any
cell is touched.

=============================== ==========================================
Item                            Rule
=============================== ==========================================
new cell                        takes the free spare of its master nearest
                                its connections
used spare                      dont_touch and its tie are lifted, on the
                                used spares only
gate whose function is          stays in place with its inputs tied, as a
replaced                        new spare (none in ECO 2, whose released
                                drivers keep their loads)
released cells                  none added, removed, moved or resized
spare flop on clk               stays on its clk leaf
spare flop on ring_clk          its clock pin moves to the nearest
                                ring_clk leaf net
every used spare flop           joins the chain of its clock next to a
                                flop of its leaf
=============================== ==========================================

A flop joins a chain with SE on ``scan_en``, SI from the flop of its
leaf, and the next flop's SI from it. The own scan-shift check names the
used spares as functional flops, so it fails on one that was left off its
chain (``make eco2-check-scan-fails``).

The changed nets are routed with every other net held as fixed wiring,
on M1 to M5 only. M6 to M9 and the vias V5 to V8 stay as released. The
spares' outputs were left open, so release 1.2's router ran M1 and M2
over some of their pins. Only the nets whose M1 or M2 covers a used
spare's pins are freed. On release 1.2 these are the tie nets of the
groups in use, whose M2 runs over the pins they tie, and no other net. A
net that only gains or loses a pin keeps its released wires, and only its
new branch is routed, or a removed pin's stub trimmed. A spare is
rejected before it is chosen if a net that it would free or change has
shapes on M6, M7 or V5 and above. The clock nets, routed on M4 to M7, are
the usual case, and for a spare flop moved to ring_clk both the leaf net
that it leaves and the one that it joins count. A released net bound as
an input of the logic is taken only from the candidates without such
shapes.

The stage runs in four steps. The edit connects the spares and lists the
nets to route whole, to branch and to trim. ``scripts/eco2_def.py`` trims
each removed pin's stub, down to the wiring that still joins the net's
other pins. A scratch route session keeps every other net as special
wiring, leaves the nets that branch or were trimmed as routed nets with
their released wires, and routes from M2 to M5, reaching the pins by
vias. The merge then takes the new nets whole, and for the others the
router's wiring, in which every released shape must still be covered.
The router joins collinear pieces and drops remnant vias of trimmed stubs,
so an uncovered via or a piece of wire up to 0.1 um long is listed as a
dropped remnant, and a longer uncovered wire stops the merge. Every merged
net must join all of its pins, and the whole block is then checked for
opens and the router's rules.

Timing
------

A metal-only change can swap no Vt and resize no cell, because implants
and devices are base layers. Setup and hold are met by the choice of
spares and by the routing, and spare BUFs are the only repeaters and
delays. The whole block is timed after the route in both modes at both
corners.

The port path from ``coef_ready`` to the source flop is short, so it goes
through two spare BUFs in series (``delay`` in ``eco/eco2_nets.txt``).
Without them the first route missed hold at FF by 7.9 ps.

Release 1.2's recovery stopped at exactly its 5.5 ps setup margin on the
flow's extraction, so holding the ECO to that margin would leave no room
at all. The ECO is held to sign-off's bar through the gaps measured on
release 1.2's block instead (run record lp_closure), where sign-off read
setup up to 0.43 ps and hold up to 2.63 ps worse than the flow. The stage
stops below +0.5 ps of setup or +3.0 ps of hold on the flow's extraction.
A released path that falls under that bar is mended by routing the new
net away from it or by taking another spare. The new crossing bit is
held to the crossing's one-period max delay like its neighbours, so its
held-word and word flops are spares close to each other.

Level and build
---------------

The release is the sign-off level ``babbitt_dpd_eco2`` (configuration
signoff/babbitt_dpd_eco2.toml). It includes release 1.2's locked limits,
with the 50 mW power goal, and judges the ECO's database, RTL and bench.

=========================== ================================================
Entry                       Content
=========================== ================================================
[frozen] start              release 1.2's final DEF
[frozen] keep               base_layers, ports, pins, pin_order, outline and
                            clock_tree, with the spare flops moved to
                            ring_clk under except, with the reason
[frozen] layers             M6 to M9 and V5 to V8
goals                       cells_added, cells_removed, cells_moved and
                            cells_resized at 0, nets_rerouted bounded from
                            the measured run with about a tenth for a repair
crossings                   the used spare flops by instance name beside
                            ``u_cdc.status_hold``, with the reason, since a
                            spare keeps its name
=========================== ================================================

Verification of release 1.3
---------------------------

The bench and the model gain COEF_WAIT and version 3 in the patch. The new
cases go into the bench's twelfth run, so that the eleven runs shared with
release 1.2 keep their stimulus:

- an offer held with ``coef_ready`` low across several status updates,
  and the transfer that ends it
- a deferred ABORT during a stall
- a core reset during a stall, with bit 6 read before and after the
  window
- a ring reset alone during a stall
- the ID read

Each new check is seen to fail on a faulty copy of the RTL
(``make eco2-faults``). The bench runs on the patched RTL
(``make function-eco2``) and on the ECO's synthesized and final netlists,
and the unit benches on the patched copy (``make eco2-unit-test``). A port
trace of the eleven shared runs on release 1.3's RTL must equal release
1.2's, except the ring data byte of an ID read that holds the version field
and bit 6 of a STATUS read (``make eco2-port-trace``). The comparison is
seen to fail on a copy that changes another bit
(``make eco2-port-trace-fails``). Equivalence is proven against the
resynthesized patched RTL and against the patched RTL, and coverage and
mutants run as for the earlier releases. The four-state reset and
scan-shift checks run on the ECO's block (``make own-checks-eco2``).

What changes for the chip
-------------------------

=========================== ================================================
Item                        Change from release 1.2
=========================== ================================================
masks                       M1 to M5 and V1 to V4 at most, with the base
                            layers, M6 to M9 and V5 to V8 as in release 1.2
ID                          0xBD0300LL (interface version 3)
STATUS                      bit 6 is COEF_WAIT
scan chains                 the used spare flops join the chains of their
                            clocks, so the chain lengths change
timing models, netlist,     new, from the ECO's layout
SPEF
outline, pins, LEF          unchanged, with a LEF equal to release 1.2's
cells, Vt mix, leakage      release 1.2's cells and masters
=========================== ================================================

The run record lists the layers that changed, the chain lengths, the
timing beside release 1.2's and the clock trees' sinks before and after.
Figures of the run of record are in the run record eco2.

Release 3.0: a compact derivative of release 1.3
================================================

The chip carries 16 instances of the block, and its next floorplan gives
each one a slot a fifth smaller than release 1.x's outline. Release 3.0 is
release 1.3's function laid out afresh at 1.0 GHz in that slot. Its RTL is
release 1.3's patched copy (ECO 1, release 1.2's clock gates and ECO 2)
without a change, so interface version 3, the clocks, modes, constraints,
registers and timing arcs are release 1.3's, and COEF_WAIT is now built
from ordinary cells. The outline, the floorplan, the pin positions and the
hand-off LEF are new, so release 3.0 is not a drop-in for release 1.x.

The copy is checked file by file against the digests of release 1.3's
design file, RTL, benches and model (``eco/release_1_3_sources.sha256``,
``make compact-sources``). The level is ``babbitt_dpd_compact``, built in
``build/compact``. Its stages read their own outline settings
(``flow/outline_compact.tcl``), and releases 1.0 to 1.3 keep theirs
(``flow/outline.tcl``), so the released levels rebuild unchanged.

Outline
-------

The shape is release 1.x's scaled by 0.894 each way, the square root of
0.8.

=============================== ==================== ====================
Item                            Release 1.x          Release 3.0
=============================== ==================== ====================
die                             196 x 159 um         175.3 x 142.2 um
notch                           x > 98, y > 79.5 um  x > 87.65, y > 71.1 um
die rectangle                   31,164 um2           24,928 um2
L of the die                    23,373 um2           18,696 um2
L-shaped core inside the        22,611 um2           18,015 um2
1.08 um pin band
=============================== ==================== ====================

Utilization is measured over the L-shaped core, as for release 1.x. The
design keeps its area, about 7,200 um2 of cells and taps and 4,575 um2 of
RAMs at placement, so the slot sets the utilization. On the first
placement of this outline the floorplan check read 65.9% at the start and
67.0% placed (run record compact_closure). The check holds release 3.0 to
67 +- 3% at the start and at most 72% placed. The 52% of the statement of
work stays the target of the release 1.x and 2.0 outline, whose settings
are unchanged. Taps, repair and the clock tree add 1 to 2 points after
placement.

Floorplan
---------

The data flow is release 1.x's, so the floorplan keeps its order.
Samples enter on the horizontal notch edge and are written to the capture
RAMs on the south edge. The basis generator reads them and feeds the lanes
at the elbow. The lanes' results go west through the converter into the
workspace on the west edge, the solve unit works between the workspace and
the coefficient RAM in the northwest corner, and the coefficients leave on
the vertical notch edge.

=================================== ============================ ===============
RAM                                 Place (lower left), orient   Pins face
=================================== ============================ ===============
``u_capture.u_ram_u``, ``_v``       132.12 and 157.48, 1.10 um,  the pair's
(eastern pair)                      MY and R0                    channel
``u_capture.u_ram_x``, ``_y``       43.57 and 68.93, 1.10 um,    the pair's
(western pair)                      MY and R0                    channel
``u_solve.u_workspace``             1.08, 31.34 um, MY           east
``u_solve.u_coef_ram``              1.08, 119.33 um, MY          east
=================================== ============================ ===============

The eastern pair stands against the east edge and the western pair 2 um
west of the notch line, as in release 1.x. Each pair faces its pins across
a channel of 8.64 um instead of 12 um. The channel holds the 2 um halo of
each RAM and 4.64 um of rows. In release 1.2 the cells with a pin on a
capture pair's RAM pins take 38 um2 a pair (about 270 cells, ten of them
buffers), and an allowance of five hold buffers (BUFx2, 0.073 um2) on each
of the pair's 146 RAM inputs adds 53 um2. The rows must also take one
spare group, 3.94 um long with two free sites on each side and a tap at
each row end, so 4.64 um is the least row length that holds a group. The
channel rows then hold 195 um2, about twice what the pin cells and the
hold allowance need.

The placement spreads the logic evenly at the placer's target density of
0.72, against 0.70 for release 1.x. Cell area over the free rows of each
quarter of the L, on the placement of record (``scripts/floorplan_density.py``):

============ ============= ============== ====== ============================
Quarter      Free rows     Cell area      Fill   Largest units
============ ============= ============== ====== ============================
southeast    4,207 um2     2,569 um2      61.1%  basis generator 1,839 um2
southwest    3,447 um2     2,117 um2      61.4%  lanes 1 and 2, 1,402 um2
northwest    4,649 um2     2,806 um2      60.3%  solve unit 1,322 um2
L            12,304 um2    7,492 um2      60.9%  release 1.2: 44.4%
============ ============= ============== ====== ============================

The busiest bins of 10 x 10 um reach 74.9% (x 100 to 110 um, y 10 to
20 um, in the basis generator between the capture pairs), 74.8% (above
the eastern pair) and 74.6% (above the western pair), against 72.5% in
release 1.2. Each lies a few points over the placer's target, so no region
is much fuller than the others. After the clock tree, repair and
recovery the L is 62.7% full, and its busiest bin 77.9%.

.. image:: layout_placed_compact.png
   :width: 400

The placement of record (run record compact_closure), with the workspace
and coefficient RAMs on the west edge, the capture pairs on the south edge
and the notch in the northeast. Global routes of release 1.x used 11 to 16%
of the M2 to M7 resource, and the compact block's about 20%.

Pins
----

The edges are release 1.x's. ``clk``, ``rst_n`` and the capture bus lie on
the horizontal notch edge (y = 71.1 um) from the inner corner east, and the
coefficient pins on the vertical notch edge (x = 87.65 um), both spread
evenly on the track grid. The pin placer sets the ring input on the west
edge and the ring output and scan ports on the south edge, within the same
bands as in release 1.x. Every pin keeps its layer and size, and only its
position changes.

Clock tree
----------

The register tree of release 1.2 is one level deeper than release 1.1's,
because the tree builder's clustering gave 376 leaf buffers against
release 1.0's 295. Release 3.0 sizes the leaf clusters from the sinks of
its own placement. The 8,517 ``clk`` sinks over 12,304 um2 of free rows
are 0.69 sinks per um2, and 295 leaves would take 29 sinks each. With the
builder's default limit (64 sinks) the leaves of release 1.2's outline
were cut by their span. Clock tree stages on the placement of this
outline gave:

=============== =============== =============== ============= ==========
Sinks a leaf    Largest span    Leaf driver     Leaf buffers  Levels
=============== =============== =============== ============= ==========
44              60 um           builder's       354           6
48              80 um           builder's       327           7
56              90 um           builder's       350           7
44              60 um           BUFx12f         266           7
44              60 um           BUFx16f         243           6
36              60 um           BUFx16f         287           6
=============== =============== =============== ============= ==========

With its own choice of driver the builder filled most leaves with 20 to
28 sinks, whatever the limits, because the driver that it chose in rows
61% full met the 50 ps slew aim only with that load. A BUFx16f driver
fills each leaf to the limit, so the limit sets the count. At 36 sinks,
1.25 times the mean of 29, the count is 287. Release 3.0 takes 36 sinks,
60 um and BUFx16f (``COMPACT_CLOCK_CLUSTERING`` in ``flow/compact.mk``).

The RAM gates keep release 1.2's raise by one level once the tree is
built. The aim is a ``clk`` insertion at SS of at most 282.5 ps, release
1.1's, with the RAM pins within 15 ps of the register mean. It is the
plan's aim, not a sign-off limit, and the closure record reports it beside
release 1.2's.

Spare cells
-----------

Release 3.0 carries release 1.2's 24 spare groups on the same grid of six
columns and five rows, with the pitch scaled to 26.8 um (cells of 28.9 x
28.0 um over the core). The spare flops of the four groups nearest the
ring node, the mean place of the ``u_ring`` cells after the first global
placement, take their clock from ``ring_clk`` leaves
(``LAYOUT_SPARE_RING_GROUPS``), and the other 20 hang on ``clk`` leaves.
No spare flop is on a chain. A later metal-only change on ``ring_clk``
can then take a flop that is already on that tree.

Power grid
----------

The straps and pitches are release 1.x's (section Power grid and IR drop),
cut to the new L and stopped at the notch. The M5 strap offset is chosen
again for the new RAM places, 4.044 um, 0.91 um clear of every RAM pin edge
and of the notch. The IR analysis feeds the grid at the M9 supply pins
with the RAM powers of the statement, 24 mW in all, which now sit on a
fifth less area.

Closure
-------

Release 1.2's stages run on the new floorplan, with signals on M1 to M7
and M8 and M9 for power. Timing closes first. Leakage is then recovered by
slack with Vt swaps alone, to a twin of the same footprint and pins, until
the Vt mix holds. A resized cell would leave its routed wires off its new
pins, so any downsizing belongs to the repair before routing. The
recovery's margins are taken again from the gap between the flow's
extraction and sign-off's on the first routed block of this outline, as
for release 1.2 (run record compact_closure).

What changes for the chip
-------------------------

=========================== ================================================
Item                        Change from release 1.3
=========================== ================================================
outline                     175.3 x 142.2 um with the notch at x > 87.65,
                            y > 71.1 um, 80% of release 1.x's rectangle
pins                        same names, directions, layers and sizes on the
                            same edges, at new positions
LEF                         new outline and pins, so not a drop-in
timing models, netlist,     new, from the new layout
SPEF
scan chains                 new chains of the new placement, spares on none
spare cells                 four spare flops on ``ring_clk``, 20 on ``clk``
ID, registers, function     release 1.3's (interface version 3)
=========================== ================================================

Verification of release 3.0
---------------------------

The bench's twelve runs pass on the RTL and on the synthesized and final
netlists. Equivalence is proven between the final netlist and release
1.3's RTL, and coverage and mutants run on the shared RTL as for the
releases before. The own checks (scan shift, four-state reset, Vt mix and
the layout with its pin edges and notch) run on the new block. The
floorplan check is seen to fail on the placed block in an outline grown to
release 1.x's die, where its utilization falls near 52%
(``make compact-outline-check-fails``), and the source check on a copy
with one RTL file changed (``make compact-sources-check-fails``).

Release 3.1: the capture buffer in one wide macro
=================================================

The chip's memory plan moves its buffers into fewer, wider macros. Each
macro instance brings its own periphery, test collar and leakage, and the
thermal budget of the radio unit is set by the hot leakage of its 16
macro instances. Release 3.1 is release 3.0 with its four capture
RAMs (``fakeram_256x64``) replaced by one ``fakeram7_256x256``, laid out
afresh at 1.0 GHz in release 3.0's slot and with release 3.0's pins.

Release 3.1 is a drop-in for release 3.0. Its hand-off LEF equals release
3.0's in the outline, the pins and the obstructions. In every bench run
each port changes in the same cycle and to the same value as on release
3.0, ID included (interface version 3), so neither software nor the
chip's wiring changes. The chip takes a new macro list, new timing models,
netlist and SPEF, new scan patterns and a new map of its supply current
(section What changes for the chip below).

This is a departure from the statement of work, which gives each of the
four streams a separate 256x64 SRAM, six macros in all, and states the
RAM powers of the IR analysis for those six alone. Release 3.1 has three
macros, with one 256x256 in place of the four 256x64, and its IR analysis
takes 16 mW for that one macro. The reason is the chip's memory plan and
leakage budget above. The 16 mW is the sum of the four RAMs that it
replaces, because it holds the same bits and is accessed in the same
cycles. Releases 1.0 to 3.0 keep the statement's six macros and powers,
and their levels do not change.

Level and build
---------------

The release is the sign-off level ``babbitt_dpd_wide`` (configuration
signoff/babbitt_dpd_wide.toml), built in build/wide. It includes the
locked limits signoff/babbitt_dpd_wide.limits.toml, which are release
3.0's with the RAM powers of release 3.1. The testbench stays locked, as
for release 3.0.

Up to release 3.0 the stages, constraints and benches named the three RAM
masters themselves. The macros are now a setting of each level, as the
outline already is. The stages' LEF and Liberty reads, the floorplan, the
power grid's macro grid, the SRAM derate of both SDC files, the bench
runner and the floorplan check read the level's list. The released levels
keep their lists, so releases 1.0 to 3.0 rebuild to their recorded
digests (``make release-digests``). The derate is 10% on all RAM
masters, the new one included, since all of them have typical-only views.

Capture macro
-------------

``fakeram7_256x256`` is 33.25 x 84.0 um, with a Liberty area of
2,752 um2, which equals four ``fakeram_256x64``. It is single-port and has
no write mask. The four capture RAMs share one write term, so a
whole-word write loses nothing. Word w holds samples 2w and 2w+1 of all
four streams, each stream in the 64 bits that its own RAM held:

========= ======== ==============================
Bits      Stream   Release 3.0's RAM
========= ======== ==============================
63:0      x        ``u_ram_x``
127:64    u        ``u_ram_u``
191:128   v        ``u_ram_v``
255:192   y        ``u_ram_y``
========= ======== ==============================

Within a stream's 64 bits, sample 2w is in the low half and sample 2w+1
in the high half, as before. For example, sample 9 of v is in word 4, bits
191:160.

The macro's Liberty gives the same timing, pin capacitance, energy per
access and leakage as one ``fakeram_256x64``. It is typical only and takes
the same 10% derate. The kit's views therefore put the RAMs' leakage at
3 x 128.9 = 387 uW, against 6 x 128.9 = 773 uW in release 3.0, and the
capture buffer's clock energy per access at a quarter of release 3.0's.
Both are estimates, and the closure record reports them beside release
3.0's.

The 523 signal pins lie on one 84 um edge, on M4 at a pitch of 0.144 um,
which is three M4 tracks a pin. A ``fakeram_256x64`` has 139 pins over
42 um. The supply pins are horizontal M4 stripes across the macro.

The IR analysis takes these powers:

===================== ======= ========= ==============
RAM                   Count   Power     Current each
===================== ======= ========= ==============
``fakeram7_256x256``  1       16 mW     22.9 mA
``fakeram_256x128``   1       5 mW      7.1 mA
``fakeram7_128x64``   1       3 mW      4.3 mA
===================== ======= ========= ==============

The total stays 24 mW, but the capture buffer's share is now drawn in one
place.

Changes to the RTL
------------------

The sources are release 3.0's (release 1.3's patched copy) with one
change set for release 3.1. Like release 1.2's change set and ECO 2,
it is a patch applied to a copy of the sources. It names every file that
it touches:

- the capture unit
- the new wrapper ``sram_256x256`` and our model of the macro
- the reset synchronizer, its new multiplexer wrapper ``reset_mux`` and
  our bench model of that wrapper's cell
- the design file
- the file lists of the top-level bench and of the unit benches

Every other file stays byte for byte release 3.0's, and a digest check of
the copy shows it.

The four RAMs already share their address, enable and write terms, so the
capture unit writes and reads the one wrapper with the same terms as now.
The wrapper carries release 1.2's RAM clock gate. The gate is open in
exactly the cycles in which the capture buffer is accessed and in scan
shift, and CE is held low at the macro while ``scan_en`` is high. We write
a model of the macro ourselves, because the kit's model ORs each write into
the old word.

Release 3.0's floorplan takes a consensus term out of the reset
synchronizer's test multiplexer after synthesis, because the term reads
the reset port past the synchronizer. In release 3.1 each of the four
multiplexers is one ``AO22x1_ASAP7_75t_R`` in a wrapper of its own
(``reset_mux``), kept with ``dont_touch`` as the clock gate's cell is. It
takes ``test_mode`` with the reset port and its inverse with the
synchronized value. The cell has no third product term, so synthesis has
nowhere to put the consensus term, and the floorplan does not rewrite it.
The kit has no two-input multiplexer cell. The change set brings our own
bench model of the cell, and the unit benches of the control path list it.
The rewrite stays for release 3.0's rebuild.

Floorplan
---------

All three macros stand upright, as in all releases so far. Their pin
edges are vertical, so that their M4 pins are reached by M4 in its own
direction and the M5 straps cross their M4 supply stripes. An 84 um macro
does not fit under the notch line (y < 71.1 um), so the capture macro goes
in the west arm, like the workspace.

The capture macro must not stand at the elbow itself. With its halo it
would span the whole height of the south arm there and cut the rows of
the southeast quarter off from the rest of the L. Its top 14 um of pins
(clock, enable, write enable, address and the top write bits) would face
the 2 um pin band of the notch edge instead of rows. The first floorplan
places the RAMs as follows:

=============================== =================================== ==========
RAM                             Place                               Pins face
=============================== =================================== ==========
capture, ``fakeram7_256x256``   south edge, pin edge about 20 um    east
                                west of the notch line
``u_solve.u_workspace``         west edge, above the ring corner    east
``u_solve.u_coef_ram``          northwest corner                    east
=============================== =================================== ==========

The rows at the elbow then join the two arms, hold the lanes as in
release 3.0 and face all pins of the capture macro. Its read pins face
the basis generator, and the capture input registers stay under the
horizontal notch edge beside the capture pins. The workspace faces the
capture macro's back across a channel sized from the workspace's pins and
their hold buffers. The solve unit, the converter and the sequencer sit
between the workspace and the coefficient RAM and above the capture
macro. Signals may cross the macros on M5 to M7, which their obstructions
leave free.

The region table below gives each unit's cell area against its room,
from release 3.0's placed areas. It is derived before the macro is placed
and decides the macro's position. The southeast quarter has about
5,960 um2 of rows and must not hold the basis generator and all three
lanes.

We split the L into five regions around the macros of the chosen
floorplan. The southeast quarter is the south arm east of the notch line.
The elbow is the strip between the capture macro's keep-out and the notch
line, over the whole height of the west arm, and it joins the two arms.
North is the part of the west arm above the capture macro and east of the
workspace and coefficient RAM. The west channel lies between the
workspace and the capture macro's back, and the ring corner under the
workspace. Each unit's cell area is release 3.0's, as placed, and the
plan gives each unit a region, or a share of two. Cells of the top level
and the spares (259 um2) are spread by room.

============= ========== ========== ====== ==============================================
Region        Rows, um2  Plan, um2  Fill   Units planned, um2
============= ========== ========== ====== ==============================================
southeast     5,961      3,561      59.7%  basis 1,993, lane 2 887, half of lane 1 443,
                                           capture 117
elbow         2,440      1,375      56.3%  lane 0 882, half of lane 1 443
north         2,678      1,477      55.2%  60% of solve 793, sequencer 283,
                                           coefficient output 187, converter 159
west channel  1,085      676        62.3%  40% of solve 529, half of crossing 124
ring corner   526        324        61.6%  ring node 189, half of crossing 124
L             12,689     7,413      58.4%
============= ========== ========== ====== ==============================================

The capture macro stands at x = 34.40 to 67.65 um, with its pin edge
20.0 um west of the notch line. Every region then stays near release
3.0's quarters (60 to 61% full). The position at the elbow (pin edge at
85.6 um) cuts the southeast quarter off, and that quarter then has to hold
the basis generator, all three lanes and the capture registers: 4,764 um2
in 5,961 um2 of rows, 79.9%, against a placement density of 0.72. Moving
the pin edge west widens the elbow but narrows the west channel, which
falls under release 3.0's 8.64 um (the workspace's pin cells, hold
buffers and a spare group) at a gap of 28 um. At 20 um the channel is
16.6 um, and its spare rows take part of the solve unit.
``scripts/region_table.py`` prints the table from the outline settings
and release 3.0's placed DEF, and with the placed block of release 3.1 it
also gives each region's cell area as placed (``make wide-region-table``).

The pin region beside the capture macro is judged from the congestion map
at global route before any cell is kept out of it. Utilization over the L
follows from the cells, and the floorplan check holds it to release 3.0's
bounds, 67 +- 3% at the start and at most 72% placed. The widest buses
are the macro's read and write buses (256 bits each) and the basis bus
(544 bits to each lane), and their wire length is reported.

Clock tree
----------

The tree keeps release 3.0's leaf clustering. There are three RAM gates
instead of six, so the raise of a RAM gate to one level above the
registers is no longer kept by default. It is chosen from the measured
arrival at the RAM pins. The aim is release 3.0's. At SS the RAM pins
are to arrive within 15 ps of the register mean, and the ``clk``
insertion is to be at most 282.5 ps. The closure record reports both
beside release 3.0's figures, with the cause if either is missed.
Measured at global route on the first floorplan, the raise put all three
RAM pins about 30 ps ahead of the register mean at SS, and without it
they arrive 0 to 18 ps after it, so release 3.1 leaves the RAM gates on
their own nets.

Spare cells and power grid
--------------------------

Release 3.1 carries 24 spare groups on release 3.0's grid. A group whose
grid point falls on a macro moves to the nearest free rows. The spare
flops of the four groups nearest the ring node take their clock from
``ring_clk`` leaves, as in release 3.0.

The straps and pitches are release 3.0's, and the M5 straps cross the
capture macro's M4 supply stripes as they cross those of the other RAMs.

Closure
-------

Release 3.0's stages run in build/wide, with signals on M1 to M7 and M8
and M9 for power. A floorplan idea is judged at placement and global
route. The block goes on to detailed routing only with no overflow and
with setup nearly met. Timing closes first, and leakage is then recovered
on the routed block by Vt swaps alone. The recovery's margins are taken
again from the first routed block of this floorplan.

The closure record (run record wide_closure) gives the layout's figures
beside release 3.0's. Among them are the busiest bins and the busiest
gcells beside the capture macro's pin edge, the wire length of the read,
write and basis buses, the RAM pins' clock arrival, the IR drop at each
macro and the RAMs' leakage from the kit's views.

What changes for the chip
-------------------------

=========================== ================================================
Item                        Change from release 3.0
=========================== ================================================
macros                      three: ``fakeram7_256x256``,
                            ``fakeram_256x128`` and ``fakeram7_128x64``
timing models, netlist,     new, from the new layout
SPEF
scan chains                 restitched by the fresh placement, so the
                            chip's scan patterns change
supply current              the capture buffer's 16 mW comes from one macro
                            instead of two RAM pairs about 88 um apart
RAM leakage                 387 uW against 773 uW from the kit's views
                            (estimate)
outline, pins, LEF          unchanged, with a LEF equal to release 3.0's
ID, registers, ports        release 3.0's, every port event in the same
                            cycle (interface version 3)
=========================== ================================================

Verification of release 3.1
---------------------------

The bench's twelve runs must pass on the RTL and on the synthesized and
final netlists. A comparison bench runs release 3.1's RTL and release
3.0's side by side on the stimulus of every bench run and stops at the
first port that differs in any cycle. It must be seen to fail on a faulty
copy of the new wrapper. Equivalence is checked between the final netlist
and release 3.1's RTL. Coverage and mutants run on the changed capture
unit and wrapper, and the own checks run on the new block. The hand-off
LEF is compared with release 3.0's, and the comparison must be seen to
fail once on a copy with a pin moved.

``make signoff`` builds and judges all seven levels, checks the digests of
the six earlier releases and runs the own checks on each block. Release
3.1 is to pass sign-off under the release bars on all seven levels, with
hand-off views from its final database.

CI keeps to about 20 minutes. Release 3.1's layout through placement, its
floorplan check, equivalence and early sign-off, with coverage and mutants
of its RTL, take the layout lane. Release 3.0 keeps lock, design and
bench. Every level keeps its early check in CI. Releases 1.2, 1.3 and 3.0,
which CI no longer places, take it on their synthesized netlists, and
release 3.0's netlist is release 1.3's, from the same sources.

Release 3.2: the clock tree and hold repair planned for the wide floorplan
==========================================================================

Release 3.1 put the capture buffer into one wide macro but kept release
3.0's clock tree settings and hold repair. On the new floorplan the tree
came out one level deeper and 29 ps later, and the hold repair nearly
doubled. Release 3.2 is release 3.1 with its clock tree, placement and
hold repair planned for that floorplan.

The RTL and the synthesized netlist are release 3.1's. The netlist is
kept byte for byte, and the level checks it against release 3.1's digest
(``eco/release_3_1_synth.sha256``) before the floorplan, so a change in
synthesis or in a shared source stops the build there. The outline, the
macros' places and orientations, the pins, the power grid, the 24 spare
groups with four flops on ``ring_clk``, the floorplan check and the
hand-off LEF are release 3.1's as well. A change to any of them needs a
reason from a report, and the closure record states it. Release 3.2 is a
drop-in for release 3.1.

Level and build
---------------

The release is the sign-off level ``babbitt_dpd_wide_cts`` (configuration
signoff/babbitt_dpd_wide_cts.toml), built in build/wide_cts. Its locked
limits, signoff/babbitt_dpd_wide_cts.limits.toml, are release 3.1's, and
the testbench stays locked. The closure record is run record
wide_cts_closure, the release run's record is release_3_2, and the
release digests are kept in ``eco/release_3_2.sha256``.

What changes for the chip
-------------------------

=========================== ================================================
Item                        Change from release 3.1
=========================== ================================================
timing models, SPEF         new, from the new layout
netlist                     release 3.1's logic with new clock, repair and
                            hold buffers and the Vt of the new recovery
scan chains                 restitched by the new placement, so the chip's
                            scan patterns change
``clk`` insertion           new (section Aims below)
outline, pins, LEF          unchanged, with a LEF equal to release 3.1's
macros, power grid, spares  release 3.1's
ID, registers, ports        release 3.1's, every port event in the same
                            cycle (interface version 3)
=========================== ================================================

Release 3.1's clock tree and hold repair
----------------------------------------

The final blocks of releases 3.0 and 3.1 (run records compact_closure and
wide_closure) compare as follows, with timing at SS:

=============================================== ============== ==============
Figure                                          Release 3.0    Release 3.1
=============================================== ============== ==============
``clk`` insertion, register mean                273.2 ps       302.0 ps
``clk`` levels                                  6              7
register skew                                   20.5 ps        19.8 ps
RAM pins against the register mean              27.4 ps ahead  2.8 ps ahead
hold buffers                                    1,253          2,300
hold buffers at RAM inputs                      22             177
busiest bin of 10 x 10 um, final                77.9%          99.4%
gcell edges over the adjusted capacity after    none           1
the global route's repair
=============================================== ============== ==============

The busiest bin of release 3.1 lies beside the capture RAM's pin edge,
where the RAM's input hold buffers stand with the capture registers.

The tree builder places the root buffer at the centre of its sinks. With
the capture RAM in the southwest, that centre is (105.2, 48.7) um, in the
southeast quarter and 38.5 um from the ``clk`` pin at (89.15, 71.1) um.
From there the northwest corner of the core is 197 um away (Manhattan),
while the pin itself is 155 to 158 um from each of the three outer
corners. The branches to the northwest are thus about 40 um longer than a
tree from the pin needs.

The latest sinks are the capture pairing stage's registers beside the
RAM's pins. Their clock gate stands among them at (71.9, 59.0) um, but
the builder fed it from a trunk leaf buffer at (105.5, 68.4) um, 43 um
away and three buffers down from the root. That wire lies on the path to
the latest sinks. The clock report of release 3.2 shows that this buffer,
like the other drivers of release 3.1's gates, drove no register. The RAM pins arrived nearly on time, which cost the
RAM inputs 177 hold buffers (section RAM clock arrival below), and the
deeper tree adds skew between the lanes' registers and the basis
generator's.

Clock tree
----------

The tree starts at the ``clk`` pin. The root buffer and the trunk's first
branch points are placed near the pin and fixed before the tree is built,
and the builder builds the rest of the tree below them. The pin is also
close to release 3.1's tightest routing, 98% of what detailed routing can
fill at x = 99.2 to 101.5 um on the horizontal notch edge, where the
lanes' nets turn into the elbow. The root's exact place is therefore
chosen from the global route's congestion map, a few um off the tightest
gcells. The closure record gives the place chosen and the longest
root-to-sink wire beside release 3.1's.

In the layout the root is a BUFx16f fixed at (85.1, 64.7) um, 6 um from
the pin. With the root right under the pin the global route found its
tightest gcells at the root itself. The root drives the gates, the
builder's trunk buffers for the small branches, and one fixed branch
buffer that takes the 1,103 registers no gate feeds and stands at their
centre. The root, the branch buffer and the wire from the port are kept,
so the builder balances every branch on the root's net and builds only
below it. Its estimate reads the long trunk wires to the gates faster
than they route, so the free registers arrived 7 to 10 ps early on the
routed block. The branch buffer therefore becomes a BUFx12 once the tree
is built, which the routed trials chose (record wide_cts_closure).

Every clock gate is driven from a trunk net, stands outside the register
leaf clusters and is placed near the centre of its own sinks. This holds
for the RAM gates and for the register gates, which are one for each lane
and one each for the basis generator, the capture pairing stage, the solve
unit and the converter. The clock report (``make
wide-cts-layout-reports``) gives each gate's driver level, its input wire
and its distance to the centre of its sinks, at SS and FF.

The leaf clustering is derived again from the sink density of this
placement, as release 3.0 derived its own. The placement is release 3.1's
cell for cell, with 9,076 clock pins over 12,681 um2 of free rows, or
0.72 a square micron. A cluster of 36 sinks then covers about 50 um2,
some 7 um across and well inside the 60 um span, and a BUFx16f drives it
within the 50 ps slew aim (43.6 ps at the worst register, on the builder's
estimate). Release 3.0's clusters of up to 36 sinks over 60 um, driven by
BUFx16f, therefore stay. The register skew must stay within the builder's
bound of 25 ps.

RAM clock arrival
-----------------

Every RAM input needs about 50 ps of hold at each corner. With the RAM
pins on time, as release 3.1 aimed, its RAM inputs took 177 hold buffers,
while release 3.0 ran them 27 ps early and needed 22. An early RAM clock
takes setup from the write paths and hold from the read paths. The read
and write buses keep more than 560 ps of setup at SS, and the RAMs'
218 ps clock-to-output covers the read paths' hold.

The RAM pins of release 3.2 therefore arrive ahead of the register mean
by what their inputs' hold needs. The lead is chosen for each macro from
measurement, and the closure record gives it with the read paths' hold and
the write paths' setup. Release 3.1's aim of RAM pins within 15 ps of the
register mean is withdrawn for this design. On this floorplan it costs
about 150 hold buffers at the RAM inputs to keep setup that the buses do
not need.

Placement
---------

Two places were crowded in release 3.1, for different reasons, and each
gets its own fix.

Beside the capture RAM's 523-pin edge the final bins reached 99.4% with
the pin cells, the capture registers and the RAM's input hold buffers,
although no gcell there was over capacity. Room for them comes from a
density bound or cell padding in a strip along the pin edge, sized from
release 3.1's final bins.

Under the horizontal notch edge, at x = 80 to 103 um, the lanes' and the
capture unit's nets turn from the south arm into the elbow. Release 3.1's
tightest gcells and its last overflowed edge lie there. The strip along
the pin edge pushes cells east toward this band, so a partial placement
blockage or a lower density is set there as well, judged at global route.
The global route must end its repair with no gcell edge over its adjusted
capacity.

Judged at global route, neither bound was kept, and the level places its
cells as release 3.1 does. A bound of 62% in the pin strip pushed the
capture registers away from the RAM's pins and raised the hold buffers
from 760 to 1,338, while the early RAM clocks removed most of what had
filled the strip (seven hold buffers at RAM inputs in place of 177), so
the final bins there stay under 90% without it. Lower densities under the
notch edge and at the inner corner left two to five edges over, against
one to two without them. The closure record gives the trials.

Hold repair and margins
-----------------------

The hold repair keeps a margin over the flow's estimate, 8 ps at the
clock tree and 7 ps at global route. Both are the least gaps to sign-off
measured on release 1.0's layout at b7f23e3 (run record
clock_tree_scan_order). On another tree of the same floorplan (d2a2594)
the same measurement moved by 3 to 3.5 ps. Nothing repairs hold after the
global route, so a margin that is too small shows only at sign-off. With
b7f23e3's gap of -6.81 ps at global route, for example, an endpoint
repaired to +4 ps would have signed off near -2.8 ps at FF.

Release 3.2 is first built with 8 and 7 ps. On its own routed block,
before recovery, both gaps are measured against sign-off's SPEF, and a
margin is lowered only to its measured figure. It is never lowered below
the recovery's hold margin of 3.0 ps plus the drift from global route to
the routed extraction. The closure record gives the measurement and the
margins used. The locked hold uncertainty of 8 ps and the recovery's
margins do not change.

The hold report lists every hold buffer by its place, by the leaves whose
skew it bridges and by the stage that inserted it.

Aims
----

The aims below are the plan's, not sign-off limits. Sign-off holds release
3.1's limits. The closure record reports each aim from the project's own
scripts, beside releases 3.0 and 3.1, with timing at SS and power at TT.

=================================== =========== =========== =======================
Figure                              Release 3.0 Release 3.1 Aim of release 3.2
=================================== =========== =========== =======================
``clk`` insertion, register mean    273.2 ps    302.0 ps    at most 282.5 ps
``clk`` levels                      6           7           at most 6
register skew                       20.5 ps     19.8 ps     within 25 ps
RAM pins against the register mean  27.4 ps     2.8 ps      ahead by what their
                                    ahead       ahead       inputs' hold needs
hold buffers at RAM inputs          22          177         at most 40
hold buffers                        1,253       2,300       at most 1,300
busiest bin, final                  77.9%       99.4%       at most 90%
gcell edges over after the global   none        1           none
route's repair
power, TT workload, after recovery  45.96 mW    43.16 mW    below 43.16 mW
leakage at SS, after recovery       152.0 uW    156.4 uW    below 156.4 uW
=================================== =========== =========== =======================

An aim that is still missed after three different, well-founded attempts
is reported with its best figure and its cause.

Verification of release 3.2
---------------------------

Equivalence is checked between the final netlist and release 3.1's RTL,
which is release 3.2's. The bench's twelve runs must pass on the final
netlist, and the own checks run on the new block.

Release 3.1's comparison bench drives the u and v streams apart only in
its workload run, so a fault between those two streams would show in one
run alone. It gets runs of its own in which all four capture streams
differ in every sample, so a fault between any two streams shows in more
than one run. Each of these runs must be seen to fail on a faulty copy.
The lint script lints each level's copy of the sources with that level's
models.

Sign-off, CI and release
------------------------

``make signoff`` builds and judges all eight levels, checks the digests of
the seven earlier releases (release 3.1's from ``eco/release_3_1.sha256``)
and runs the own checks on each block. Seven levels took 201 minutes (run
record release_3_1), and eight will take about 250. Release 3.2 is to pass
sign-off under the release bars on all eight levels, with hand-off views
from its final database and a hand-off LEF equal to release 3.1's.

CI keeps to about 20 minutes. The layout lane takes release 3.2's design,
bench, coverage and mutants, which run once on release 3.1's RTL, and its
layout through placement with the floorplan check, equivalence and early
check. Release 3.1 keeps lock and its early check on its synthesized
netlist. Every level keeps its early check in CI.

Release 3.3: ECO 3, the pivot range, on release 3.2's base layers
=================================================================

Release 3.3 is release 3.2 with a functional ECO made with metal and vias
alone, on release 3.2's routed database. Every cell of release 3.2 keeps
its place and its master, so a chip built on release 3.2's base layers
takes release 3.3 with new masks for M1 to M5 and V1 to V4 at most.

Function
--------

The pivot check accepts biased exponents 2 to 251 (section Cholesky
factor and forward substitution). A pivot from 2^125 up to 2^126 now ends
the run in PIVOT_ERROR with the coefficients unchanged, where release 3.2
solved with a reciprocal square root that could be 1.5 times too large.
Nothing else changes: ID, registers, interface version 3 and every other
result, port event and timing are release 3.2's.

Changes to the RTL and the model
--------------------------------

One bound in ``dpd_solve.sv``: ``pivot_bad`` takes ``pivot[30:23] >
8'd251``. The model's ``pivot_ok`` takes the same range. Both are the
patch ``eco/eco3.patch`` on release 3.2's sources, and ``make
eco3-sources-check`` holds every other file of the copy to release 3.2's.

Making the ECO
--------------

The stage is ECO 2's (section Making the ECO of release 1.3) with release
3.2's final DEF and GDS as the start, checked against
``eco/release_3_2.sha256``. The changed endpoints are the data inputs of
``u_solve.phase[1]``, ``u_solve.done_q``, ``u_solve.result[0]`` and
``u_solve.result[1]``. They change only at the check of a pivot of biased
exponent 252, in phase RSQRT at count 3, a state of 21 registers that no
random pattern reaches, so the plan holds those registers there in one
half of its 16,384 patterns (``focus`` in ``eco/eco3_nets.txt``), and the
other half stays random.

The ECO logic, ``eco/eco3_logic.v``, is written as the spare gates
themselves, so that its order follows the arrival times: the pivot bits
and the phase and count decodes go through the tree, and the solve's reset
term and the four released data nets meet the last gate or two before
their registers. Every released net that it reads has its own wires on M5
or below.

=============================== ==========================================
Item                            Rule
=============================== ==========================================
released data net               through an INV and a NAND2 or NOR2 into
                                its register, since spare gates all invert
last gates before a register    take the spares nearest it first
                                (``priority``), the register with the
                                least slack first
RSQRT decode                    a spare BUF takes over its 15 loads that
                                have 121 ps of setup or more and feeds the
                                check, so that the decode keeps only the
                                load on release 3.2's worst path in the
                                solve (``move``)
net that loses most of its      routed whole, on M1 to M5
pins
released cells                  none added, removed, moved or resized
clock pins                      none moved
=============================== ==========================================

Timing
------

The stage stops below +0.5 ps of setup or +3.0 ps of hold on the flow's
extraction, in both modes at both corners, as ECO 2's did. Release 3.2's
worst path in the solve runs from ``u_solve.phase[1]`` through the RSQRT
decode with 10.6 ps of setup at SS on the flow's extraction, so the ECO
adds no load to the decode's net: the buffer that feeds the check takes
the decode's other loads. The data nets of the four registers have 171 to
284 ps of setup at SS in release 3.2, which the two spare gates before
each register and their wires must stay within.

Level and build
---------------

The release is the sign-off level ``babbitt_dpd_eco3`` (configuration
signoff/babbitt_dpd_eco3.toml), built in build/eco3. It includes release
3.2's locked limits, and the testbench stays locked.

=========================== ================================================
Entry                       Content
=========================== ================================================
[frozen] start              release 3.2's final DEF
[frozen] keep               base_layers, ports, pins, pin_order, outline and
                            clock_tree, with nothing excepted
[frozen] layers             M6 to M9 and V5 to V8
goals                       cells_added, cells_removed, cells_moved and
                            cells_resized at 0, nets_rerouted bounded from
                            the measured run with about a tenth for a repair
=========================== ================================================

Verification of release 3.3
---------------------------

The locked bench and cases stay as they are, and the new cases are files
of their own under tests/pivot_range, with their generator:

- a model check: every accepted pivot among 28,576 (the 8,192 values
  below 2^126, the 8,192 below 2^125, the 8,192 from 2^-125 and 4,000
  drawn over all exponents) gets a reciprocal square root within 4 x 2^-24,
  both cases end in PIVOT_ERROR at row 0, and the largest accepted damping
  factor, 0x7DFFFFFF, updates coefficient 0 to within 1e-5 of a solve in
  double precision (``make eco3-model-check``)
- two bench cases, the bench's pivot run with pivots of 0x7E7FFFFF and
  0x7E7FFD09, the damping factor alone setting row 0's pivot
  (``make eco3-pivot-bench``), and the same run gate by gate on the ECO's
  final netlist (``make eco3-pivot-gates``)

Each is seen to fail on release 3.2: its model accepts the 759 pivots
from 0x7E7FFD09 to 0x7E7FFFFF and solves both cases, and its RTL and
final netlist send the update (``make eco3-model-check-fails``,
``eco3-pivot-bench-fails`` and ``eco3-pivot-gates-fails``). The bench's
twelve runs pass on the patched RTL and on the ECO's synthesized and final
netlists, equivalence is proven against the patched RTL, and the own
checks run on the ECO's block (``make own-checks-eco3``).

What changes for the chip
-------------------------

=========================== ================================================
Item                        Change from release 3.2
=========================== ================================================
masks                       M1 to M5 and V1 to V4 at most, with the base
                            layers, M6 to M9 and V5 to V8 as in release 3.2
function                    a pivot from 2^125 to 2^126 ends the run in
                            PIVOT_ERROR
timing models, netlist,     new, from the ECO's layout
SPEF
outline, pins, LEF          unchanged, with a LEF equal to release 3.2's
cells, Vt mix, scan chains  release 3.2's cells, masters and chains
ID, registers, ports        release 3.2's (interface version 3), so software
                            cannot tell release 3.3 from 3.2 by ID
=========================== ================================================

Sign-off, CI and release
------------------------

``make signoff`` builds and judges all nine levels, checks the digests of
the eight earlier releases (release 3.2's from ``eco/release_3_2.sha256``)
and runs the own checks on each block. Release 3.3 is to pass sign-off
under the release bars on all nine levels, with hand-off views from the
ECO's database and a hand-off LEF equal to release 3.2's. CI takes release
3.3's sources, function checks, model check, bench cases and early check
on its synthesized netlist, beside the steps of the earlier levels.

Releases 1.4 and 2.1: the pivot range on release 1.3 and on the grade
======================================================================

Release 3.3's pivot range (section Cholesky factor and forward
substitution) is made on the two current blocks that release 3.x cannot
replace: release 1.3, the block of the 196 x 159 um slot, whose LEF
differs from release 3.x's, and release 2.0, the 1228.8 MHz grade.
Release 1.4 replaces release 1.3 and release 2.1 replaces release 2.0;
each is a drop-in for the release it replaces, with its LEF. Releases 1.0
to 1.2 and 3.0 to 3.2, which have a mended drop-in, stay as they are.

Function
--------

As in release 3.3: a pivot from 2^125 up to 2^126 ends the run in
PIVOT_ERROR with the coefficients unchanged. Everything else is the
replaced release's: release 1.4 keeps release 1.3's ID, registers and
interface version 3, and release 2.1 keeps release 2.0's (release 1.1's
RTL, interface version 2).

Changes to the RTL and the model
--------------------------------

The same bound as release 3.3's in ``dpd_solve.sv`` and in the model's
``pivot_ok``. Release 1.3's solve and model are release 3.2's, so release
1.4 takes ``eco/eco3.patch`` on release 1.3's sources. Release 2.1 takes
``eco/grade_pivot.patch``, the same two changes on release 1.1's
``dpd_solve.sv`` and the project's model. ``make eco4-sources-check`` and
``make grade-pivot-sources-check`` hold every other file of each copy to
the replaced release's.

Release 1.4: ECO 4 on release 1.3's base layers
-----------------------------------------------

Release 1.4 is made with metal and vias alone on release 1.3's routed
database, as release 3.3 is on release 3.2's (section Making the ECO of
release 3.3), with release 1.3's final DEF and GDS as the start, checked
against ``eco/release_1_3.sha256``, and release 1.2's spares that ECO 2
left free. The changed endpoints and the focus of the plan's patterns are
release 3.3's. The logic, ``eco/eco4_logic.v``, is ECO 3's stop,
arranged for release 1.3's nets and arrival times:

=============================== ==========================================
Item                            Rule
=============================== ==========================================
sign bit                        the pivot flop's inverted output, since no
                                released net carries its true value
RSQRT decode                    its complement, since the decode's own net
                                runs on M6; a spare BUF takes its seven
                                loads with 121 ps of setup or more and
                                feeds the check, so that the decode keeps
                                the load on release 1.3's worst path in
                                the solve and one with 74 ps (``move``)
pivot bits                      a tree of four gates, beside a tree of two
                                for the decodes and the reset term, which
                                settle later
phase[1]                        an AOI22 with the released data's
                                complement on one pair and the stop on the
                                other, one gate after the stop
ECO 2's spare flops             in use, so not free; the plan compares them
                                with the registers they hold (``held``)
released net whose wire the     routed whole, on M1 to M5 (``whole``)
router moves to reach a branch
released cells, clock pins      none added, removed, moved or resized;
                                none moved
=============================== ==========================================

The stage stops below +0.5 ps of setup or +3.0 ps of hold on the flow's
extraction, as ECO 2's did. The level is ``babbitt_dpd_eco4``
(signoff/babbitt_dpd_eco4.toml, build/eco4), with release 1.3's locked
limits, which are release 1.2's, and a frozen table on release 1.3's
final DEF with the entries of release 3.3's.

Release 2.1: the grade laid out afresh
--------------------------------------

Release 2.0 carries no spare cells, and its synthesized check shares the
OR chain of the pivot's low exponent bits with the reciprocal square
root's exponent, so no change of wiring alone gives the new range.
Release 2.1 is therefore a new layout of the patched RTL with the grade's
own stages and settings (section Release 2.0), on release 1.0's floorplan
and pins, in build/grade_pivot. Its level is ``babbitt_dpd_1229mhz_pivot``
(signoff/babbitt_dpd_1229mhz_pivot.toml) with release 2.0's locked
limits, and its hand-off LEF is held to release 1.1's, as release 2.0's
is.

Verification of releases 1.4 and 2.1
------------------------------------

Release 3.3's checks of the pivot range (section Verification of release
3.3) run on each: the model check, the two bench cases on the RTL and
gate by gate on the final netlist, and the cases' generator on the
level's model, which writes release 3.3's cases unchanged. Release 2.1's
bench runs at the grade's clocks. Each check is seen to fail on the
replaced release: its model accepts the 759 pivots from 0x7E7FFD09 to
0x7E7FFFFF and solves both cases, and its RTL and final netlist send the
update (``make eco4-model-check-fails``, ``eco4-pivot-bench-fails``,
``eco4-pivot-gates-fails``, ``grade-pivot-model-check-fails``,
``grade-pivot-pivot-bench-fails`` and ``grade-pivot-pivot-gates-fails``).

What changes for the chip
-------------------------

=========================== ================================================
Item                        Release 1.4 from 1.3; release 2.1 from 2.0
=========================== ================================================
masks                       1.4: M1 to M5 and V1 to V4 at most; 2.1: all,
                            as a new layout
function                    a pivot from 2^125 to 2^126 ends the run in
                            PIVOT_ERROR
timing models, netlist,     new
SPEF
outline, pins, LEF          unchanged: 1.4's LEF equals release 1.3's, and
                            2.1's is held to release 1.1's as 2.0's is
cells, Vt mix, scan chains  1.4: release 1.3's; 2.1: its own
ID, registers, ports        the replaced release's, so software cannot tell
                            release 1.4 from 1.3 or 2.1 from 2.0 by ID
=========================== ================================================

Sign-off, CI and release
------------------------

``make signoff-pivot`` checks the digests of the nine earlier releases,
which it builds, and then runs ``make signoff-eco4`` and ``make
signoff-grade-pivot``: the sign-off command on each level, the own checks
on its block and the checks above with their failing copies. ``make
signoff`` runs both after the nine earlier levels. Each release is to
pass sign-off under the release bars, with hand-off views from its
database. CI takes both levels' sources, unit benches, function checks,
model checks, bench cases and early checks in its third lane.
