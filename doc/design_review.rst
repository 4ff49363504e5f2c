=========================
Babbitt-DPD design review
=========================

The plan was reviewed against the statement of work before design began,
and again once the specification was written (rows S1 to S4). Each row
gives a case that failed in the plan, the change now in the specification
or the reason for none, and the test or run that covers it. The later
work on the released block has sections of its own, ECO 1 with rows E1 to
E6, the 1228.8 MHz speed grade with rows G1 to G5, the power-recovery
release 1.2 with rows P1 to P5, the metal-only ECO 2 of release 1.3
with rows M1 to M7, the compact derivative release 3.0 with rows C1 to
C5, the wide capture buffer of release 3.1 with rows W1 to W5, and the
clock tree and hold repair of release 3.2 with rows T1 to T5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The next capture was armed right after the 16th transfer. The loop
       through the actuator, the PA and the observation path lags by
       hundreds of cycles, so the capture measured the old coefficients,
       and with a step size of 1.0 the updates oscillated without
       converging.
     - serious
     - SETTLE register, counted from the last transfer before the capture
       is armed. A ``cap_start`` before arming is ignored.
     - Bench run workload (modelled loop delay, ``cap_start`` pulses
       before arming). Model tests test_converges_when_settle_covers_delay
       and test_stale_capture_oscillates.
   * - R2
     - A clock gate whose enable was itself reset stayed closed, so the
       flops behind it never saw a reset edge. Stale valid bits then wrote
       garbage into the workspace when the gate opened.
     - serious
     - The synchronized reset is ORed into each gate enable. The minimum
       ``rst_n`` length counts the ICG latch and the deepest gated
       pipeline.
     - Sign-off gate-level runs from random and all-ones start states.
       Bench runs reset_core and reset_both at the minimum length from a
       random start.
   * - R3
     - One domain was reset while the other sampled a handshake word, which
       then held half old and half reset values (a status of IDLE with an
       energy of 0.0, or a run with a mixed step size).
     - moderate
     - Four-phase handshakes whose data registers are not reset. The
       configuration is held while a start request is in flight.
     - Bench runs reset_core, reset_ring and reset_both (reset in each
       cycle of a command and of a status transfer, received word
       checked).
   * - R4
     - A step size of +Inf or NaN, or a huge one, passed the pivot check,
       wrote non-finite values into the coefficient RAM and spoiled every
       later update.
     - moderate
     - PARAM_ERROR for a negative or non-finite damping, step or threshold
       and for an iteration limit of 0. NONFINITE, with nothing written,
       for a non-finite updated coefficient.
     - Bench runs params and nonfinite. Model tests
       test_refused_start_for_each_bad_parameter and
       test_nonfinite_update_writes_nothing.
   * - R5
     - A capture that never completed hung the engine. The only way out
       was a core reset, after which the identity set would have gone to a
       live actuator unasked.
     - moderate
     - ABORT and the CAP_TIMEOUT register. A start on a branch not written
       since reset, without LOAD_IDENTITY, is refused with UNINIT_ERROR.
     - Bench run abort (abort during a capture, timeout). Bench run params
       and model test test_uninitialized_branch_refused (UNINIT_ERROR).
   * - R6
     - The registered ``coef_valid`` and ``ring_out_valid`` stayed high for
       an edge or two after a reset asserted. The actuator took a
       coefficient that the core did not record, and the next node got a
       truncated frame.
     - moderate
     - Both valid outputs clear at the first clock edge of the reset (the
       ANDed reset of the first fix was replaced, see S3).
     - Bench runs reset_core and reset_ring (reset in mid-transfer on each
       interface, no transfer offered after the first reset edge).
   * - R7
     - The error x - y needs 17 bits (x = 0.75, y = -0.5 gives 1.25). On a
       16-bit bus it wrapped to -0.75 and corrupted the correlations and
       the energy.
     - moderate
     - The error is carried in Q2.14, rounded half up, and the energy
       threshold is in those units.
     - Bench run pass0 (the 1.25 case). Model test test_error_format.
   * - R8
     - A magnitude bound of sqrt(2) for u chose Q2.14 for u^2 conj(v), but
       u = 32767 - j32768 with v = -32768 - j32768 gives 2 - 2^-30, which
       rounds out of range and wraps.
     - moderate
     - Each term's format comes from a search for its extremes over corner
       and near-corner inputs, through the datapath's own rounding. Term 15
       is in Q3.13, where u = 32766 - j32768 with the same v reaches 2.0.
     - Model tests test_each_format_is_the_narrowest_that_holds and
       test_u2_conj_v_needs_q3_13. Bench run workload (both vectors in its
       captures).
   * - R9
     - Past saturation the binary32 coefficient kept growing (2.05, 2.10
       and so on) while the actuator held 1.99998, so the engine's state
       no longer matched what was applied.
     - moderate
     - Each updated coefficient is clamped to the Q2.16 range before it is
       written back.
     - Model test test_clamped_coefficient_does_not_wind_up. Bench run
       workload (one coefficient in the clamp in both updates).
   * - R10
     - The tools divide by the rectangle, so 52% of the rectangle is 69% of
       the L. A rectangular LEF with the notch blocked leaves no room for
       the actuator.
     - moderate
     - Utilization is measured over the L by the floorplan check. The
       hand-off LEF carries the L as an OVERLAP polygon with the notch
       free.
     - Floorplan check in CI, scripts/check_floorplan.py (utilization
       over the L). Inspection of the hand-off LEF.
   * - R11
     - The southeast quarter could not hold the capture logic, the basis
       generator (about 21,000 cells) and all four capture RAMs. The local
       density came to 72 to 83% and spilled into the lanes' area.
     - moderate
     - One capture RAM pair moves west of the notch's x (98 um at three
       lanes), under the lanes. The regions are derived again from each
       unit's cell area after the first synthesis.
     - Density and layout picture of the placed runs, in the records
       layout_first_place and layout_lanes3 in runs/.
   * - R12
     - An update costs about 46,000 cycles, so the seven or eight solves of
       a naive bench exceed 40 s on the RTL and far more on netlists and
       for mutants.
     - moderate
     - At most three full solves over all bench runs. The other runs end
       after pass 0 or earlier, or are short reset and ring tests.
     - Bench wall time on the RTL (runs/bench_rtl.rst) and on the first
       synthesized netlist.
   * - R13
     - The coefficient output path was judged against the full clock
       insertion delay.
     - minor
     - No change to the budget, because sign-off counts port budgets from
       the mean clock arrival, where the insertion cancels. The port
       registers are ungated and on balanced branches, to keep them near
       that mean.
     - Sign-off clocks and slack checks on the ``coef_*`` ports.
   * - S1
     - An abort during a coefficient send left the actuator with a mixed
       set (5 new, 11 old) while the RAM held 16 new ones. An abort between
       the 16 RAM writes left a mixed set in the RAM.
     - serious
     - From the first coefficient RAM write of an update or identity load
       until the 16th transfer, an abort is deferred.
     - Bench run abort (abort during the send of an identity load, all 16
       sent, then ABORTED).
   * - S2
     - The minimum core reset counted no handshake. After a short core
       reset the core's cleared acknowledge synchronizer showed a low
       acknowledge too early, and a status update was lost.
     - moderate
     - Synchronizers are not reset, the acknowledge is the synchronized
       request, and a sender raises a request only after it sees the
       acknowledge low. The minimum ``rst_n`` (32 clk and 4 ring_clk
       cycles) also covers a handshake in flight returning to idle.
     - Bench runs reset_core and reset_both (reset in each cycle of a
       transfer between the clocks).
   * - S3
     - Valid outputs ANDed with an asynchronously asserted reset could fall
       inside the receiver's setup window.
     - moderate
     - Both edges of each reset are synchronized. ``coef_valid`` and
       ``ring_out_valid`` clear from flops at a clock edge, driven by the
       early reset output one edge before the rest of the domain, so a
       transfer offered at that edge is still recorded.
     - Bench runs reset_core and reset_ring (valid changes only just after
       an edge of its clock, no transfer after the first reset edge).
       Sign-off crossings check.
   * - S4
     - The error x - y rounded half up to Q2.14 overflowed at x = 32767,
       y = -32768 and flipped sign.
     - moderate
     - The rounded error saturates to 32767.
     - Model test test_error_format. Bench runs pass0 and workload (the
       pair on I and on Q).

ECO 1 and interface version 2
=============================

The plan of the first functional ECO on release 1.0 (the specification's
section Status, and the interface description's sections Registers and
Interface versions) was reviewed against the statement of work and the
released design before the patch was written. Rows E1 to E6 are the
result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The incremental route also moves neighbouring wires and clock
       trunks. Release 1.0 keeps +8.4 ps of setup at SS and +8.4 ps of
       hold at FF at sign-off, and recovery left 1,209 setup endpoints
       within 80 ps, so a trunk that moves by a few ps fails an endpoint
       that a repair of the touched paths alone never looks at.
     - serious
     - The ECO times the whole block in both modes at both corners after
       the route and compares the clock trees with release 1.0's. Every
       net that keeps its released wires is held as a special net while
       the changed nets are routed, except signal nets with M1 or M2
       metal over a new cell. Released paths that the new wires slow are
       repaired by Vt swaps that move nothing.
     - The ECO stage's checks of both modes, its clock tree comparison and
       its list of rerouted nets (run record eco1). Sign-off slack and
       frozen on ``babbitt_dpd_eco1``.
   * - E2
     - Clearing ENERGY_FIRST at a run's start gives software a mixed pair:
       run A ends with ENERGY_FIRST 2.0 and ENERGY 0.5, run B is aborted
       before its first pass 0, and the reads give 0 and 0.5. E = 0 is a
       legal value, so software cannot tell.
     - moderate
     - ENERGY_FIRST is not cleared at a start. STATUS bit 5 (MEASURED) is
       cleared when a start is accepted and set by the run's first pass 0.
     - Bench run workload (TIMEOUT, ABORT in the settle count and ABORT
       during pass 0 after a run that ended in LIMIT), runs abort and
       params (ABORT and TIMEOUT after a converged run).
   * - E3
     - The plan counted 64 to 100 new flops, but the status crosses as a
       held word on ``clk`` and a word on ``ring_clk`` and the ring keeps
       its own copy, so the change is about 130 flops. After a ring reset
       alone ENERGY_FIRST reads 0 until the next status update arrives.
     - moderate
     - 132 new flops, 66 on each clock. The specification states the
       refill window, at most 12 ring_clk cycles, for ENERGY_FIRST as for
       STATUS.
     - Bench run reset_ring (reads in the first cycle after the ring's
       reset ends and after the window, over 56 reset offsets). The plan's
       report of new registers (run record eco1).
   * - E4
     - The rebuilt start was to be compared with digests from release
       1.0's record, which gives file sizes only. The frozen-design except
       list names removed gates by generated names, so it too rests on a
       byte-identical rebuild.
     - moderate
     - The digests of release 1.0's final DEF and GDS are recorded from a
       clean rebuild of 6fd0c6d with the tools' versions, and the ECO stops
       before it reads the database when the rebuilt files differ.
     - Run record release_1_0_digests. ``make eco-start-check-fails`` (a
       start with one cell moved by one unit stops the ECO).
   * - E5
     - A second level in CI (patch, lock, design, bench, mutants,
       coverage, early sign-off) takes CI from about 11 minutes to 21 to
       28.
     - moderate
     - Release 1.0's RTL is frozen with its mutant and coverage figures
       recorded at the release, so the ECO level takes over the mutant and
       coverage runs, and its early check runs on its synthesized
       netlist.
     - CI record ci_eco1, with its wall time.
   * - E6
     - The bench holds at most twelve runs and has eleven, so six new
       ENERGY_FIRST cases as new runs would fail the design check.
     - moderate
     - Every new case goes into an existing run, and no run is added.
     - Design check on ``babbitt_dpd_eco1`` (eleven runs). The case-to-run
       table of run record eco1.


Speed grade at 1228.8 MHz
=========================

The plan of release 2.0, release 1.1's design laid out afresh at 813.8 ps
(the specification's section Speed grade at 1228.8 MHz), was reviewed
against the statement of work, the grade's sign-off limits and the
released design. The review looked at ordinary operation at the new clock,
at limits, resets, mode changes and the new clock ratio, and at the
budgets, the lock and CI. Rows G1 to G5 of this section are the result.
They were first numbered S1 to S5, the names of the earlier review's
rows, and were renamed with release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan asked for a hand-off LEF equal to release 1.1's. The
       abstract LEF blocks every layer the layout uses, the Vt implants
       among them. Release 1.1's has 24 obstruction rectangles on 12 layers
       (LVTN, LVTP, RVTN, RVTP, M1 to M8) in 38 lines, and one SLVT cell
       adds SLVTN and SLVTP (44 lines), so the comparison fails on a block
       whose footprint is the same.
     - serious
     - The drop-in match is the outline, the OVERLAP polygon, the pins,
       the pin order and the obstructions on M1 to M9. The implant layers
       may differ, and the integration notes say so.
     - The grade's LEF comparison against release 1.1's in
       ``make grade-handoff``, seen to fail on a moved pin, with the
       implant layers listed.
   * - G2
     - At SS the data path gets (813.8 - 76) / 1.05 = 703 ps, 20% under
       the 880 ps of 1.0 GHz, and the RVT scan flop takes 104 ps of it, so
       the logic of a worst path must be 23% faster. The worst cones
       already hold most of release 1.0's LVT cells, and SLVT gains only
       16% over LVT, which leaves them about 55 ps over with RVT flops.
       The plan also counted a miss as a release under the release bars.
     - serious
     - Timing-driven synthesis at 813.8 ps, sizing and buffering, LVT and
       then SLVT, and LVT or SLVT flops on the lane accumulators and
       product registers (about 57 ps each), counted in the Vt caps and
       checked for hold at FF. A read-only timing of release 1.1's block
       at 813.8 ps with the Vt set in a scratch session comes first. A
       path that three well-founded attempts cannot close is listed as
       open with its best slack and cause, and the grade is then not
       signed off.
     - Run records grade_scratch_timing and grade_closure. Sign-off slack
       on ``babbitt_dpd_1229mhz`` at SS in func and shift.
   * - G3
     - The plan said that the chip team changes only the timing models.
       Power rises from 58 mW to about 71 mW at the workload, because the
       RAMs' Liberty power scales with the clock, so the chip grid's share
       of the 3% drop shrinks. SETTLE and CAP_TIMEOUT count clk cycles
       (600 cycles fall from 600 ns to 488 ns), the scan chains and the
       crossing bounds change, and ID is the same, so software cannot
       tell the grade from release 1.1.
     - serious
     - The specification lists what changes for the chip. The integration
       notes give the grade's power and drop with the chip's remaining
       share, the cycle-counting fields that firmware scales by 1.2288,
       the chain lengths and the bounds.
     - The integration notes' section on the grade, with figures from the
       grade's sign-off run.
   * - G4
     - Release 1.0's recovery stage swaps only to RVT. An SLVT cell of
       20 ps on a path with 10 ps of slack takes 29.6 ps in RVT and is
       refused, although LVT (23.8 ps) would keep 6.2 ps and cut its
       leakage from 30.7 to 4.8 nW. Every such cell stays SLVT.
     - minor
     - The grade has a recovery stage of its own, with a second pass from
       SLVT to LVT where RVT misses and the same checks. Release 1.0's
       stage and the releases' digests do not change.
     - The grade's recovery in run record grade_closure, with the Vt mix
       and SS leakage after each pass.
   * - G5
     - The bench runner passes a 1.0 ns period to every run, the
       four-state reset bench fixes a 1.0 ns clock and a 32 ns core reset,
       and the ECO level's design file gives clk at 1.0 ns. Locked as they
       are, the grade's bench, gate-level, mutant and four-state runs
       would all run at 1.0 GHz.
     - minor
     - The runner and the gate-level check benches stay out of the lock
       and may take the period as a variable whose default is release
       1.0's. The grade has its own design file with clk at 0.8138 ns, and
       the bench runs at the grade's clocks.
     - The grade's bench and own-check logs, with the clocks they ran at
       (run record grade_bench).

Power recovery at 1.0 GHz
=========================

The plan of release 1.2, release 1.1's design with clock gates on the
RAMs and on banks that hold in IDLE (the specification's section Release
1.2: power recovery at 1.0 GHz), was reviewed against the statement of
work, its sign-off limits, the released RTL of the gates, capture, solve
and top level, the constraints and the RAMs' Liberty. The review worked
through ordinary operation, resets, scan shift, ABORT and commands that
arrive in IDLE, and the power, timing and tree budgets. It found the
power goal reachable from the RAM gates alone (about 46 mW on the
workload's access counts) and the gate enables' setup and hold
comfortable.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A bank gate that is closed in IDLE opens one cycle after the state
       leaves IDLE. The sequencer takes its configuration snapshot on
       ``start_now``, which holds only in IDLE, and the crossing loads
       ``cmd_data`` on a command's arrival in IDLE, so a START would run
       with the previous configuration and an ABORT to an idle core would
       be decoded from the old START word. A run that ends CONVERGED
       drains its issued passes in IDLE, so a converter gate closed in
       IDLE freezes the drain and moves every later port event.
     - serious
     - Each bank gate opens on that bank's own load condition, never on
       the engine's state. The converter's gate opens on its busy output,
       which covers a waiting lane result and both stages. The sequencer
       and crossing get no gate (P2).
     - The port-trace comparison with release 1.1's RTL on every bench
       run (``make port-trace``, seen to fail with
       ``make port-trace-fails``), sign-off's crossings check, and the
       gate assertions.
   * - P2
     - The clk sinks that still run in IDLE sit in the sequencer, the
       crossing, the coefficient output and the converter, and the 552
       ring_clk flops in the ring node. None of these units has
       ``scan_en``. Adding the port breaks the unit benches, and a gate
       with its test enable tied low would follow shifting flops, so its
       bank would miss shift edges and break the chains.
     - serious
     - Unit ports stay as they are. New gates go inside units that take
       ``scan_en`` and in their RAM wrappers, or at the top level on a
       whole unit's clock with the top's ``scan_en`` (the converter). The
       units left ungated and their idle share are given in the
       specification.
     - The unit benches in the patched copy (``make lp-unit-test``), the
       own scan-shift check through every chain, and the idle breakdown in
       run record power_release_1_1.
   * - P3
     - A RAM gate closed in scan shift (enable ``ce & ~scan_en``, test
       enable low) gives the RAM clock pins no rising edge in shift, so
       sign-off's constrained check fails on clock pins without a clock,
       and the rule that every gate is open in shift is broken.
     - serious
     - Every RAM gate takes ``scan_en`` on its test enable, and
       ``scan_en`` holds CE low at the RAM pins, so a shift writes nothing.
     - Sign-off's constrained and timing checks in shift on
       ``babbitt_dpd_lp``, and the own scan-shift check.
   * - P4
     - The planned assertion read "not clocked where the old enable would
       have changed it". It fires on the first correct capture write, it
       passes a design that drops every access, and it was to go into the
       top-level testbench, which stays as it is.
     - serious
     - A concurrent assertion in the RTL of each gate's unit (the RAM
       wrapper, the top level for the converter) that the gate is open in
       every cycle in which the RAM's CE or the converter's load is high.
     - ``make lp-assertions-fire``: each assertion fires under the bench
       on a copy whose enable drops one access.
   * - P5
     - A RAM gate hung on a clock leaf adds its delay to RAM pins that
       arrive about 11 ps ahead of the register mean today, and the 507 RAM
       inputs would then need hold buffers at FF.
     - moderate
     - Each RAM gate is placed beside its macro, and after the tree is
       built it moves one level up the tree, so the RAM pin takes no
       buffer's delay on top of the gate's.
     - The clock tree reports at SS and FF with the RAM pins beside
       release 1.1's, hold at FF, and the hold-buffer census against
       release 1.0's 1,568 (run record lp_closure).

Metal-only ECO 2 on release 1.2
===============================

The plan of release 1.3, release 1.2 with STATUS bit 6 (COEF_WAIT) and
interface version 3 made with metal and vias alone (the specification's
section Release 1.3: ECO 2 on release 1.2's base layers), was reviewed
against the statement of work, the released RTL of the ring node, the
crossing, the sequencer and the coefficient output with both patches, the
spare-cell and ECO scripts, the constraints and the sign-off
configurations. The review worked through ordinary operation, core and
ring resets, scan shift, deferred ABORT and stalls across status updates,
and the spare, timing, mask and CI budgets. It found the change within
the spares (about 4 flops, 3 AOI22, 4 NAND2, 4 NOR2 and 5 INV, inside the
nine groups of the southwest quarter), the new clk path of about 150 um
within 1 ns with one spare BUF, the read path free of mixed values, and
the ID change a single bit at address 0.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Release 1.2's final block has +5.5 ps of setup at SS on the flow's
       extraction, exactly the recovery margin that the plan held the ECO
       to. ECO 1 lost 0.5 ps on an untouched path through a leaf that took
       new flops, and mended it with Vt swaps. ECO 2 changes leaves too but
       may neither swap nor resize, so a loss of 0.1 ps would stop the
       stage with nothing left to mend it, while sign-off reads +9.4 ps.
     - serious
     - The ECO is held to sign-off's bar through the measured gaps (setup
       0.43 ps, hold 2.63 ps), so the stage stops below +0.5 ps of setup
       or +3.0 ps of hold on the flow's extraction. A released path under
       that bar is mended by moving the new net or by taking another
       spare.
     - The ECO stage's timing in both modes at both corners
       (``make eco2``, run record eco2). Sign-off slack on
       ``babbitt_dpd_eco2``.
   * - M2
     - The spares' outputs are open, so release 1.2's router ran M1 and M2
       over some of their pins, and with every other net held the router
       finds no access. ECO 1's remedy, freeing the nets over new cells and
       routing changed nets afresh, reroutes the clk leaf that loses a
       moved flop and the ring_clk leaf that gains it. Clocks route on M4
       to M7, so a held M6 or M7 mask would change.
     - moderate
     - Only the nets whose M1 or M2 covers a used spare's pins are freed.
       A net that gains or loses a pin keeps its released wires, and only
       the new branch is routed. A spare is rejected before it is chosen
       if a net that it would free or change has shapes on M6, M7 or V5
       and above.
     - [frozen] layers M6 to M9 and V5 to V8 on ``babbitt_dpd_eco2``.
       Routing and DRC of the ECO's block (run record eco2).
   * - M3
     - The crossing loads no status while the core is in reset
       (``status_load`` includes ``rst_n``). A core reset during a stall
       leaves bit 6 at 1 at the ring through the reset and for up to 26
       clk cycles after it, with nothing offered, so the plan's "a core
       reset clears it" fails on correct RTL.
     - moderate
     - Bit 6 keeps its last value at the ring until the core's first
       status update after a core reset arrives, as STATUS does. The
       certain-0 window counts from the end of the reset.
     - Bench run coef_wait: a core reset during a stall, with bit 6 read
       before and after the window.
   * - M4
     - The port trace runs each design with its own bench. ECO 2's cases
       drive ``coef_ready`` low across status updates and reset the core
       or the ring during a stall, so in the existing runs the inputs
       would differ from release 1.2's and the comparison would fail on
       more than ID and bit 6.
     - moderate
     - The new cases go into the bench's twelfth run. The eleven shared
       runs are compared, and only the ring data byte of an ID read that
       holds the version field and bit 6 of a STATUS read may differ.
     - The port-trace comparison with release 1.2's RTL
       (``make eco2-port-trace``), seen to fail on a copy that changes
       another bit (``make eco2-port-trace-fails``).
   * - M5
     - The plan counted 216 spare gates, but 24 of them are tie cells, so
       192 logic gates are usable.
     - minor
     - The fit count uses 192 gates (48 NAND2, 48 NOR2, 48 INV, 24 BUF and
       24 AOI22) and the 24 flops.
     - The fit count (``make eco2-fit``) and the mapping table with the
       spares left per master (run record eco2).
   * - M6
     - A used spare keeps its spare's name, and the qualified crossing
       entry names only ``u_cdc.cmd_hold`` and ``u_cdc.status_hold``, so
       the crossings check reports the new clk to ring_clk path as
       unlisted.
     - minor
     - The crossing entries of ``babbitt_dpd_eco2`` name the used spares
       by instance name, with the reason.
     - Sign-off's crossings check on ``babbitt_dpd_eco2``.
   * - M7
     - CI's checks lane ends near 19 minutes, and ECO 2's unit benches,
       lock, design and bench, early sign-off and port traces would add
       about 8 minutes there.
     - minor
     - ECO 2's steps go into the layout lane, which ends about 8 minutes
       earlier, and release 1.2's assertion and port-trace steps leave CI
       for ``make signoff``.
     - CI's record, with its wall time.

Compact derivative, release 3.0
===============================

The plan of release 3.0, release 1.3's function laid out afresh at 1.0 GHz
in a slot 80% of release 1.x's outline (the specification's section
Release 3.0: a compact derivative of release 1.3), was reviewed against the
statement of work, release 1.3's areas and closure records, the floorplan
check and its outline settings, the clock tree and recovery scripts, the
release digests and the CI record of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan divided the design area by the die's L (18,698 um2), but
       utilization is measured over the L-shaped core inside the 1.08 um
       pin band, 18,015 um2 here. Release 1.3's 12,076 um2 placed and
       12,292 um2 final then read about 67% and 68%, and a floorplan check
       that holds the start to 52 +- 3% and the placed block to 62% fails
       the first run. Two lanes would give about 63% and miss the update
       goal of 42,112 cycles, so the lanes cannot bring it down. The
       plan's density figures were low as well (about 63% outside the
       RAMs and halos, against 46% in release 1.x).
     - serious
     - The slot fixes the outline, and utilization follows from it:
       67 +- 3% over the core at the start and at most 72% placed, in
       release 3.0's own outline settings. The statement's 52% stays the
       target of release 1.x's and 2.0's outline. The figures are restated
       over the core.
     - The floorplan check on ``babbitt_dpd_compact`` at the start and
       placed (``make compact-floorplan-check``), seen to fail on an
       outline grown outside its bounds
       (``make compact-outline-check-fails``). The README's utilization row
       with each outline's own target.
   * - C2
     - The plan let the recovery downsize cells. The recovery works on the
       detail-routed block and may take only a Vt twin of the same
       footprint and pins. A smaller drive has another width and other
       pins (BUFx4 is 0.378 um wide, BUFx2 0.27 um), so its wires would
       miss the new pins and sign-off's routing check would report opens.
       The Vt mix counts cells, so downsizing does not help the mix
       either.
     - serious
     - The routed recovery swaps Vt only. Any downsizing belongs to the
       repair before routing.
     - Sign-off's routing and LVS checks on ``babbitt_dpd_compact``, and
       the recovery record's cell area before and after (run record
       compact_closure).
   * - C3
     - CI took 933 s on release 1.3, and release 1.2's steps through
       placement (placement, function with coverage and mutants, floorplan
       checks, equivalence, early sign-off) took about 11 of the layout
       lane's 15 minutes. Release 3.0's same steps would add about 11
       more, near 26 minutes against the 20-minute aim.
     - moderate
     - Release 3.0's steps through placement, with the coverage and
       mutants of the shared RTL, go into the layout lane. Releases 1.2 and
       1.3 keep only lock, design and bench in CI, and ``make signoff``
       rebuilds and judges them whole.
     - CI's record, with its wall time.
   * - C4
     - The plan blamed release 1.2's extra clk level on the RAM gates. Its
       closure record measured the RAM pins about as in release 1.1 (278.8
       against 271.6 ps) with the gates already raised one level, and
       traced the extra level to the tree builder's clustering (376 leaf
       buffers against release 1.0's 295), which followed the placement
       with the spare groups. Moving the gates again would leave the
       register mean near 314 ps.
     - moderate
     - The tree work aims at the leaf count through the clustering size
       and span, towards release 1.0's 295 leaves, and keeps the gate
       raise. The aim stays a clk insertion at SS of at most 282.5 ps with
       the RAM pins within 15 ps of the register mean, reported beside
       release 1.2's.
     - The clock reports at SS and FF with leaf buffers, levels, register
       mean and RAM pins, beside release 1.2's (run record
       compact_closure).
   * - C5
     - The die, notch, pin band, utilization bounds and placed ceiling live
       in one outline file that every layout level reads, and the
       floorplan check holds each capture pair's channel to 12 +- 0.5 um.
       Editing that file for the new outline would rebuild releases 1.0 to
       1.2 on the new die, and the digest check would stop
       ``make signoff``. Leaving it alone fails a resized channel.
     - moderate
     - Release 3.0's stages and floorplan check read their own outline
       settings (``flow/outline_compact.tcl``, named by
       ``LAYOUT_OUTLINE``), channel width included, and the released
       levels keep ``flow/outline.tcl``.
     - The digest check of the five releases in ``make signoff`` beside
       release 3.0's floorplan check.

Wide capture buffer, release 3.1
================================

The plan of release 3.1, release 3.0 with its four capture RAMs replaced by
one ``fakeram7_256x256`` in release 3.0's slot and with release 3.0's pins
(the specification's section Release 3.1: the capture buffer in one wide
macro), was reviewed against the statement of work, the kit's views of the
new macro, release 3.0's floorplan, areas and closure records, the stages,
constraints and benches that name the macros, the release digests and the
CI record of release 3.0. Rows W1 to W5 are the result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The plan put the macro at the elbow, with its pin edge at about
       x = 85.7 um. With its halo it spans x = 50.4 to 87.65 um up to
       y = 87.1 um, so no row joins the southeast quarter (5,960 um2 of
       rows) to the rest of the L. That quarter was to take the basis
       generator (1,839 um2 there in release 3.0), three lanes (about
       2,720 um2 placed) and the capture registers, about 4,670 um2 or 78%
       of its rows before the clock tree, against 61% in release 3.0's
       quarters and a placement density of 0.72. Part of a lane or of its
       544-bit bus would then land 37 um away across the macro. The
       macro's top 14 um also faces the notch. Its 56 pins above
       y = 71.17 um (``wd_in[211:255]``, ``addr_in``, ``we_in``, ``ce_in``
       and ``clk``) face no rows, only a gap of 2.07 um that also carries
       the stubs of eight coefficient pins.
     - serious
     - The region table is derived from the units' areas before the macro
       is placed. The macro stands about 20 um west of the notch line with
       its pins east, so that rows at the elbow join the two arms and hold
       the lanes as in release 3.0, and every pin faces rows.
     - The region table in the specification's section Release 3.1: the
       capture buffer in one wide macro. ``make wide-floorplan-check``. The
       busiest bins at placement and the congestion beside the pin edge at
       global route (run record wide_closure).
   * - W2
     - Release 3.0's stages, constraints and benches name the old macros.
       The setup script reads LEF and Liberty for the three old masters
       only. The power grid's macro grid names them, so the new macro's M4
       stripes would get no vias and its supply would be open. The
       floorplan and its check expect four capture RAMs. Both SDC files
       give the 10% SRAM derate to the old masters by name, and the 5%
       left on the new one's 218 ps read arc is 11 ps optimistic. The bench
       runner, the design file and the front unit bench's file list name
       ``sram_256x64``. All of these files are in the digest set that the
       plan kept byte for byte.
     - serious
     - The macros are a setting of each level, read by setup, floorplan,
       power grid, SDC derate, bench runner and floorplan check, and the
       released levels keep their values. Release 3.1's change set names
       the design file and the file lists that it patches. Every RAM
       master takes the 10% derate.
     - ``make release-digests`` (releases 1.0 to 3.0 byte for byte).
       Sign-off's macros, power-grid and timing checks on
       ``babbitt_dpd_wide``.
   * - W3
     - The statement has CI run the early check on every level. CI runs it
       on releases 1.0, 1.1 and 2.0 on their synthesized netlists and on
       release 3.0 placed. Releases 1.2 and 1.3 lost it with the fix of
       C3, and the plan dropped release 3.0's as well. Three of seven
       levels would then go unchecked, and an edit of a common file that
       breaks release 3.0's constraints would show only in a release run
       of more than 156 minutes.
     - serious
     - Every level keeps its early check in CI. Releases 1.2, 1.3 and 3.0
       take it on their synthesized netlists (release 3.0's is release
       1.3's), and the lanes are balanced to about 20 minutes.
     - CI record ci_wide, with each level's early check and the wall
       time.
   * - W4
     - The statement names one 256x64 SRAM for each stream and six macros,
       and gives IR powers for those alone. The plan's departure from it
       was written nowhere in the project.
     - minor
     - The specification and the README's targets state the change, its
       16 mW and its reason, as release 3.0 did for its utilization.
     - The specification's section Release 3.1: the capture buffer in one
       wide macro. The README's table Targets and results.
   * - W5
     - The plan listed only the timing models, netlist, SPEF and macro list
       as what changes for the chip. A fresh placement restitches every
       chain, so the chip's scan patterns change. The 16 mW moves from two
       RAM pairs 88 um apart into one macro, which changes the current map
       behind the chip grid's share of the drop.
     - minor
     - The integration notes list both.
     - The integration notes' section Release 3.1, wide capture buffer.

Clock tree and hold repair, release 3.2
=======================================

The plan of release 3.2, release 3.1 with its clock tree, placement and
hold repair planned for the wide floorplan (the specification's section
Release 3.2: the clock tree and hold repair planned for the wide
floorplan), was reviewed against the statement of work, the closure
records of releases 3.0 and 3.1, the clock tree, global route, margin and
outline scripts, the tree builder's settings, the specification's section
Clock tree, the hold buffer and density scripts and the CI record of
release 3.1. The cases were normal operation, scan shift, the corners,
hold at FF, ``ring_clk``, the resets and early RAM clocks, against the
setup, hold, density, routing, CI and release-run budgets.

No fault was found in the following. The ``clk`` pin is 155 to 158 um
from the three outer corners of the core, against 197 um from release
3.1's root to the northwest corner. RAM pins 30 to 50 ps early are safe
for the read paths, with the macro's 218 ps clock-to-output, and for the
capture buses, with +562.7 and +570.3 ps of setup. The unchanged netlist,
floorplan and LEF keep release 3.2 a drop-in for release 3.1. Port skew
and the crossing bounds are not affected, and the aims for hold buffers
and bins lie near release 3.0's figures. Rows T1 to T5 are the result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Release 3.1's tightest gcells (98%) and its last overflowed edge lie
       under the horizontal notch edge at x = 80 to 103 um, not beside the
       capture RAM's pin edge at x = 67.65 um, where no gcell was over
       capacity. A strip of lower density along the pin edge lowers the
       99.4% bin but pushes cells east into that band. The plan also fixed
       the root and trunk at the ``clk`` pin, (89.15, 71.1) um, 10 um from
       the tightest gcell.
     - serious
     - Two causes with a fix each. The pin edge gets room for the bins,
       and the band under the notch edge gets a partial blockage or a
       lower density, judged at global route. The root is placed near the
       pin from the congestion map, off the tightest gcells. In the
       closure both bounds were judged and not kept: the early RAM clocks
       took the hold buffers out of the pin strip instead, and the bounds
       left more edges over than none. Two edges stay over by one track
       (missed, with its cause).
     - Run record wide_cts_closure, sections Global route (busiest gcells
       and overflow after repair), Netlist, floorplan and placement
       (busiest bins placed and final, the trials) and Clock trees (the
       root's place).
   * - T2
     - The plan took new hold margins from release 3.1's stages against
       its final block. That block carries another tree and 7,209 Vt swaps
       made after the global route, and on another tree of the same
       floorplan (d2a2594) the gap moved by 3 to 3.5 ps from b7f23e3's.
       Nothing repairs hold after the global route, so an endpoint
       repaired to +4 ps can sign off near -2.8 ps at FF.
     - serious
     - The block is first built with 8 and 7 ps. Both gaps are measured
       on release 3.2's own routed block before recovery, against
       sign-off's SPEF, and a margin is lowered only to its measured
       figure, never below 3.0 ps plus the drift from global route to the
       routed extraction.
     - Run record wide_cts_closure, sections Margins and Hold buffers.
       Sign-off of ``babbitt_dpd_wide_cts``, hold at SS and FF in both
       modes.
   * - T3
     - Release 3.1's pairing-stage gate already stood among its registers.
       Its long wire was its input, fed from a leaf 43 um away, because the
       builder clustered the gate with registers. Moving the gates to the
       centres of their sinks leaves that unchanged.
     - moderate
     - Every register and RAM gate is driven from a trunk net outside the
       leaf clusters, and each gate's driver level and input wire are
       reported.
     - ``make wide-cts-layout-reports``, the clock report at SS and FF
       with each gate's driver, input wire and distance. Run record
       wide_cts_closure, section Clock trees (levels and insertion at SS),
       which also finds that release 3.1's gate drivers drove no
       register: that gate was late for its level and wire.
   * - T4
     - The plan gave CI release 3.2's layout steps and release 3.1's lock,
       design, bench and early check, so coverage and mutants, which the
       statement asks of CI, ran nowhere. Putting them back as release
       3.1's steps takes CI to about 23 minutes and runs the same RTL and
       bench twice.
     - moderate
     - Design, bench, coverage and mutants run once, on release 3.2, whose
       RTL is release 3.1's. Release 3.1 keeps lock and its early check.
     - CI record ci_wide_cts, with every level's early check and its wall
       time.
   * - T5
     - The aim of 20 ps register skew was tighter than the tree builder's
       bound of 25 ps, which the plan left as it was. The final trees gave
       19.8 to 20.5 ps at SS in releases 1.0, 1.2, 3.0 and 3.1, and
       22.8 ps in release 1.1, each within that bound.
     - minor
     - The aim is skew within the builder's 25 ps bound, reported beside
       release 3.1's 19.8 ps.
     - ``make wide-cts-layout-reports``, the clock report at SS and FF.
