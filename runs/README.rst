====
Runs
====

One row for each run that decided something, with its record beside this
file. Slack is worst setup slack at SS in ``func`` unless the row says
otherwise. "Ideal" means before the clock tree, with wires estimated from
the placement, and "est." the synthesis estimate. A dash means that the
stage gives no such figure.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Outcome
   * - synth_first
     - 631878f
     - synthesis
     - met (est.)
     - -
     - -
     - -
     - -
     - 5,650
     - 38,487 cells at two lanes; LANES set to 3 from it
   * - layout_first_place
     - 896da3c
     - placement
     - +43.1 ideal
     - 0
     - -
     - 0 (trial)
     - -
     - 11,024
     - the plan's outline holds two lanes at 51.5% of the L
   * - layout_stage_checks
     - 896da3c
     - placement
     - -
     - -
     - -
     - -
     - -
     - -
     - each stage fails on an untimed end, an unmatched constraint, an
       illegal macro or a loose supply pin
   * - layout_grid_pitch
     - 896da3c
     - power grid
     - +43.1 ideal
     - 0
     - -
     - -
     - -
     - 11,024
     - M8 and M9 pitch halved; IR estimate 1.99% to 1.07% on VDD
   * - bench_rtl
     - 2f5c85c
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
     - 11 runs pass in 3.3 s (3.0 s after the survivor tests); update 32,587 cycles against 42,112
   * - synth_lanes3
     - 2f5c85c
     - synthesis
     - +18 (est.)
     - -
     - -
     - -
     - -
     - 6,463
     - 43,660 cells, 82% RVT, no SLVT
   * - layout_lanes3
     - 2f5c85c
     - placement
     - +30.1 ideal
     - 0
     - -3.0 ideal
     - 0 (trial)
     - -
     - 11,917
     - 196 x 159 um outline at 52.1% of the L; equivalence and the early
       sign-off run pass
   * - signoff_first
     - 3d68c1d
     - routed, sign-off
     - +37.8
     - 0
     - +9.3
     - 0
     - 0
     - 12,302
     - first routed block; every layout, timing, decks and logic check
       passes, the bench checks failed on an uncommitted bench edit and
       pass on a clean clone
   * - ci_first
     - 53409f6
     - CI, placement
     - -
     - -
     - -
     - -
     - -
     - -
     - .ci/run on a clean clone: 10 of 10 steps pass in about 22 minutes
   * - mutants
     - 6eb8db4
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
     - new tests catch 6 of the 9 survivors of two draws; 27 of 30 and
       19 or 20 of 20 caught
   * - rtl_freeze
     - 8749da4
     - freeze
     - -
     - -
     - -
     - -
     - -
     - -
     - RTL and outline frozen after the first whole sign-off run
   * - signoff_final
     - b7f23e3
     - routed, sign-off
     - +37.8
     - 0
     - +9.3
     - 0
     - 0
     - 12,302
     - SIGNOFF PASS, 29 checks; the project's own four checks pass
   * - clock_tree_scan_order
     - d2a2594
     - routed, flow extraction
     - +35.8
     - 0
     - +8.9
     - 0
     - 0
     - 12,170
     - chains follow the tree: scan-link hold buffers 1,955 to 15, all
       hold buffers 3,217 to 1,568; hold margins from the measured gap;
       clk insertion at SS 295 to 282 ps
   * - signoff_closure
     - d2a2594
     - routed, sign-off
     - +41.8
     - 0
     - +8.4
     - 0
     - 0
     - 12,077
     - SIGNOFF PASS, 28 checks, from a clean clone that ran each stage
       once; the own four checks pass
   * - leakage_recovery
     - d7c7e08
     - recovered, sign-off
     - +8.4
     - 0
     - +8.4
     - 0
     - 0
     - 12,077
     - 6,604 LVT cells to RVT, SS leakage 219.6 to 146.9 uW, RVT 93.8%;
       SIGNOFF PASS, 28 checks, and the hand-off views built
   * - ci_release
     - 6fd0c6d
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
     - 10 of 10 steps on a clean clone; the partial sign-off run now
       judges the placed DEF for the outline goal
   * - release_1_0
     - 6fd0c6d
     - recovered, sign-off
     - +8.4
     - 0
     - +8.4
     - 0
     - 0
     - 12,077
     - release: SIGNOFF PASS with the release bars, 29 checks, nothing
       open; own checks pass; every hand-off view built and checked
   * - release_1_0_digests
     - c61fecd
     - recovered, final
     - -
     - -
     - -
     - -
     - -
     - -
     - clean rebuild of 6fd0c6d: final DEF and GDS digests equal those of
       the rebuild of cd3d2db
   * - eco1
     - 6b58c0c
     - ECO, sign-off
     - +8.4
     - 0
     - +8.6
     - 0
     - 0
     - 12,246
     - 583 cells added, 129 removed, none moved, 1,233 nets rerouted, the
       rest held; 29 checks pass, record not yet written
   * - ci_eco1
     - 1feb278
     - CI
     - -
     - -
     - -
     - -
     - -
     - -
     - 13 of 13 steps on a clean clone, 21 minutes beside the release run
       and 19 alone (0227f05); the ECO level runs coverage and mutants
   * - release_1_1
     - 1feb278
     - ECO, sign-off
     - +8.4
     - 0
     - +8.6
     - 0
     - 0
     - 12,246
     - release: SIGNOFF PASS on babbitt_dpd (28) and babbitt_dpd_eco1
       (29), nothing open; own checks pass on both blocks; hand-off views
       of 1.1 built and checked
   * - release_1_1
     - 5db62f2
     - ECO, sign-off
     - +8.4
     - 0
     - +8.6
     - 0
     - 0
     - 12,246
     - release bars again after the wiring trace moved: SIGNOFF PASS on
       both levels (29 and 30, lock included), same final digests
   * - grade_scratch_timing
     - bdc5f8c
     - release 1.1's routed block timed at 813.8 ps (read-only)
     - -181.2
     - -225,573
     - +8.9
     - -
     - -
     - -
     - LVT then SLVT on the failing cones reach 0.0 ps with 7,969 SLVT
       cells and 823.9 uW; faster lane flops alone gain 0.1 ps
   * - grade_closure
     - bdc5f8c
     - grade, synthesis at 813.8 ps, SLVT in repair, placer's pins
     - +16.0
     - 0
     - +9.3
     - 0
     - 0
     - 12,451
     - detailed route, extracted; 2,954 SLVT cells at global route for no
       gain there; not taken
   * - grade_closure
     - bdc5f8c
     - grade, RVT and LVT repair, placer's pins, final
     - +5.2
     - 0
     - +1.3
     - 0
     - 0
     - 12,493
     - sign-off: every check but record passes; LEF differs from release
       1.1's in 25 die-edge pins, so dropped
   * - grade_closure
     - 657ec93
     - grade, RVT and LVT repair, release 1.0's pins, final
     - +2.8
     - 0
     - +8.0
     - 0
     - 0
     - 12,461
     - sign-off: SIGNOFF PASS babbitt_dpd_1229mhz (28), recorded; flow
       read +5.0 / +8.8; hand-off LEF equals release 1.1's
   * - grade_bench
     - bdc5f8c
     - bench and own gate-level checks at 0.8138 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - 11 of 11 bench runs, 32,587 cycles (26.5 us); four-state and scan
       checks pass on release 1.1's netlist as a stand-in
   * - ci_grade
     - 657ec93
     - CI, grade placed
     - -0.7 (ideal)
     - -0.7
     - +31.3
     - -
     - -
     - 12,208
     - 15 of 15 steps in 21 minutes; again on d7a5c4d in 18 minutes
   * - release_2_0
     - 7aab4b6, 45ca021
     - grade, sign-off
     - +2.8
     - 0
     - +8.0
     - 0
     - 0
     - 12,461
     - release: SIGNOFF PASS on babbitt_dpd (29), babbitt_dpd_eco1 (30)
       and babbitt_dpd_1229mhz (29), nothing open, lock compared; own
       checks pass on the three blocks; both releases' digests equal;
       hand-off views of the grade built and checked; DRC draws seed 2
       and 3 pass
   * - power_release_1_1
     - 8853479
     - power of release 1.1's final block
     - -
     - -
     - -
     - -
     - -
     - -
     - workload 58.05 mW by our method beside sign-off's 58.08; IDLE
       19.53 mW plus 24 mW assumed for the RAMs, 16.14 mW of it the six
       RAM clock pins
   * - lp_closure
     - 41dcee6
     - release 1.2, final
     - +5.1
     - 0
     - +8.9
     - 0
     - 0
     - 12,292
     - first run: sign-off +9.2 / +9.4, 45.59 mW, failed only the record
       check; gap measured, setup 0.43 ps and hold 2.63 ps worse at
       sign-off
   * - lp_closure
     - 13edb38
     - release 1.2, sign-off
     - +9.4
     - 0
     - +9.4
     - 0
     - 0
     - 12,292
     - margins 5.5 / 3.0 ps, flow +5.5 / +8.9; SIGNOFF PASS
       babbitt_dpd_lp (28), recorded; 45.59 mW; 1,601 hold buffers, 3 at
       RAM inputs
   * - power_release_1_2
     - 13edb38
     - IDLE power of release 1.2
     - -
     - -
     - -
     - -
     - -
     - -
     - IDLE 3.20 mW against 19.53 mW, target 3.5 mW; RAM clock pins
       stopped
   * - ci_lp
     - 90c9984
     - CI, release 1.2 placed
     - +36.4 (ideal)
     - 0
     - +33.9
     - -
     - -
     - 12,076
     - 25 of 25 steps in 19 minutes, two lanes, beside the release run;
       the first run on 6521c4b failed only on the power goal in CI
   * - release_1_2
     - cf8a7a9
     - all four levels, sign-off
     - +9.4
     - 0
     - +9.4
     - 0
     - 0
     - 12,292
     - release: SIGNOFF PASS on babbitt_dpd (29), babbitt_dpd_eco1 (30),
       babbitt_dpd_1229mhz (29) and babbitt_dpd_lp (29), nothing open,
       lock compared; own checks on the four blocks; three releases'
       digests equal; hand-off views of 1.2 built and checked; DRC draws
       seed 2 and 3 pass
   * - eco2
     - 131ff27
     - ECO 2 on release 1.2, sign-off
     - +9.4
     - 0
     - +9.4
     - 0
     - 0
     - 12,292
     - 21 spares, 55 nets on M1 to M5 only, flow +5.5 / +8.9; first
       sign-off failed equivalence on a bound net with a rare extra term,
       then SIGNOFF PASS babbitt_dpd_eco2 (29), recorded; 45.59 mW
   * - ci_eco2
     - 1112487
     - CI, ECO 2 steps in the layout lane
     - -
     - -
     - -
     - -
     - -
     - -
     - 26 of 26 steps in 15.5 minutes, two lanes, beside the release
       run; also 26 of 26 on 29e44fc
   * - release_1_3
     - 1112487
     - all five levels, sign-off
     - +9.4
     - 0
     - +9.4
     - 0
     - 0
     - 12,292
     - release: SIGNOFF PASS on babbitt_dpd (29), babbitt_dpd_eco1 (30),
       babbitt_dpd_1229mhz (29), babbitt_dpd_lp (29) and babbitt_dpd_eco2
       (30), nothing open, lock compared; own checks on the five blocks;
       four releases' digests equal; hand-off views of 1.3 built and
       checked; DRC draws seed 2 and 3 pass; 127 minutes
   * - compact_closure
     - 0700470
     - release 3.0, sign-off
     - +10.7
     - 0
     - +12.8
     - 0
     - 0
     - 12,287
     - third full run in the compact slot: 287 leaf buffers with BUFx16f
       leaf drivers, clk 273.2 ps at SS, RAM pins 27.4 ps ahead; the first
       failed crossings on a consensus term in the reset multiplexer;
       SIGNOFF PASS babbitt_dpd_compact (28), recorded; 45.96 mW
   * - ci_compact
     - cec711e
     - CI, release 3.0 in the layout lane, lanes in own folders
     - -
     - -
     - -
     - -
     - -
     - -
     - 23 of 23 steps in 15.7 minutes, beside sign-off runs; again 23
       of 23 in 15.5 minutes on 9ca03db
   * - release_3_0
     - a9d63fa
     - all six levels, sign-off
     - +10.7
     - 0
     - +12.8
     - 0
     - 0
     - 12,287
     - release: SIGNOFF PASS on babbitt_dpd (29), babbitt_dpd_eco1 (30),
       babbitt_dpd_1229mhz (29), babbitt_dpd_lp (29), babbitt_dpd_eco2
       (30) and babbitt_dpd_compact (29), nothing open, lock compared; own
       checks on the six blocks; five releases' digests equal; hand-off
       views of 3.0 built and checked; DRC draws seed 2 and 3 pass; 156
       minutes
   * - wide_closure
     - d6db1c8
     - release 3.1, sign-off
     - +9.9
     - 0
     - +8.5
     - 1 edge by 1 track (within the reserve)
     - 0
     - 12,327
     - first full run with one fakeram7_256x256: SIGNOFF PASS (28) with
       --record at 6735eeb; RAM pins 2.8 ps ahead of the register mean
       without the raise, clk 302.0 ps at SS (aim 282.5, missed); 2,300
       hold buffers; 43.16 mW
   * - ci_wide
     - cf67c88
     - CI, release 3.1 in the layout lane, an early check on every level
     - -
     - -
     - -
     - -
     - -
     - -
     - 28 of 28 steps in 21.4 minutes, beside a sign-off run on eight cores
   * - release_3_1
     - 6735eeb
     - all seven levels, sign-off
     - +9.9
     - 0
     - +8.5
     - 1 edge by 1 track (within the reserve)
     - 0
     - 12,327
     - release: SIGNOFF PASS on babbitt_dpd (29), babbitt_dpd_eco1 (30),
       babbitt_dpd_1229mhz (29), babbitt_dpd_lp (29), babbitt_dpd_eco2
       (30), babbitt_dpd_compact (29) and babbitt_dpd_wide (29), nothing
       open, lock compared; own checks on the seven blocks; six releases'
       digests equal; hand-off views of 3.1 built, LEF equal to 3.0's; DRC
       draws seed 2 and 3 pass; 201 minutes
   * - wide_cts_closure
     - 5d78051
     - release 3.2, trials to global route and final
     - +10.2
     - 0
     - +9.0
     - 1 to 5 edges by 1 track (trial)
     - 0
     - 12,171 to 12,185
     - density bounds in the pin strip and under the notch edge cost up to
       578 hold buffers and left 2 to 5 edges, not kept; the free
       branch's BUFx12 took the skew from 25.6 to 12.9 ps; first full run
       SIGNOFF PASS (28), margin gaps -7.31 / -4.83 ps, drift -4.95 ps
   * - wide_cts_closure
     - fdc8381
     - release 3.2, sign-off
     - +7.9
     - 0
     - +9.0
     - 2 edges by 1 track (within the reserve)
     - 0
     - 12,185
     - run of record, both hold margins 8 ps: SIGNOFF PASS (28) with
       --record; clk 269.9 ps at SS, skew 12.9 ps, six levels; RAM pins
       56 to 92 ps early, 7 RAM-input hold buffers; 671 hold buffers;
       busiest final bin 87.7%; 42.80 mW, 151.1 uW
   * - ci_wide_cts
     - fdc8381
     - CI, release 3.2 in the layout lane, an early check on every level
     - -
     - -
     - -
     - -
     - -
     - -
     - 32 of 32 steps in 16.8 minutes, lanes within half a minute
   * - release_3_2
     - bb5db5d
     - all eight levels, sign-off
     - +7.9
     - 0
     - +9.0
     - 2 edges by 1 track (within the reserve)
     - 0
     - 12,185
     - release: SIGNOFF PASS on babbitt_dpd (29), babbitt_dpd_eco1 (30),
       babbitt_dpd_1229mhz (29), babbitt_dpd_lp (29), babbitt_dpd_eco2
       (30), babbitt_dpd_compact (29), babbitt_dpd_wide (29) and
       babbitt_dpd_wide_cts (29), nothing open, lock compared; own checks
       on the eight blocks; seven releases' digests equal; hand-off views
       of 3.2 built, LEF equal to 3.1's; DRC draws seed 2 and 3 pass; 188
       minutes
   * - eco3
     - 5092afe
     - ECO 3 on release 3.2, four routes
     - -55.3 to +5.6 (flow)
     - -
     - +9.5 (flow)
     - -
     - 0
     - 12,185
     - logic as mapped by synthesis -55.3, as spare gates in arrival order
       -40.6 (the RSQRT decode loaded), its slack loads on a spare BUF
       -9.2, phase[1]'s gates nearest first +5.6
   * - eco3
     - 5092afe
     - release 3.3, sign-off
     - +7.9
     - 0
     - +9.0
     - -
     - 0
     - 12,185
     - run of record: SIGNOFF PASS (29) with --record; 22 spares, 43 nets
       rerouted on M1 to M5, no cell added, moved or resized; pivot cases
       and model check pass, and fail on release 3.2; 42.80 mW
   * - ci_eco3
     - 0d05ffe
     - CI, release 3.3 in a third lane
     - -
     - -
     - -
     - -
     - -
     - -
     - 42 of 42 steps in 11.6 minutes on a clean clone with an empty HOME
   * - release_3_3
     - f38dafe
     - all nine levels, sign-off
     - +7.9
     - 0
     - +9.0
     - -
     - 0
     - 12,185
     - release: SIGNOFF PASS on the eight levels of release 3.2 and
       babbitt_dpd_eco3 (30), nothing open, lock compared; own checks on
       the nine blocks; eight releases' digests equal, release 3.3's DEF
       and GDS equal the working build's; hand-off views of 3.3 built, LEF
       passes the comparison with 3.2's; DRC draws seed 2 and 3 pass;
       246 minutes
   * - eco4
     - 3d3a038
     - ECO 4 on release 1.3, three logic arrangements
     - -151.7 to +5.2 (flow)
     - -
     - +8.9 (flow)
     - -
     - 0
     - 12,292
     - ECO 3's tree with the decode complement at the check -151.7, a
       deeper pivot tree after the decode moved -89.8 (pivot bits), the
       pivot tree of four beside a late tree of two +5.2; three released
       nets routed whole
   * - eco4
     - 3d3a038
     - release 1.4, sign-off
     - +9.4
     - 0
     - +9.4
     - -
     - 0
     - 12,292
     - run of record: SIGNOFF PASS (29) with --record; 22 spares, 43 nets
       rerouted on M1 to M5, no cell added, moved or resized; pivot cases
       and model check pass, and fail on release 1.3; 45.59 mW
   * - grade_pivot
     - 3d3a038
     - release 2.1, layout and sign-off
     - +6.2
     - 0
     - +11.6 (FF)
     - 1 track on 1 edge
     - 0
     - 12,563
     - first layout run of the patched RTL at 813.8 ps, +5.0 ps on the
       flow's extraction; run of record: SIGNOFF PASS (28) with --record;
       pivot cases and model check pass, and fail on release 2.0; 66.37 mW
   * - release_1_4
     - cf9a65d
     - nine releases' digests, release 1.4 sign-off
     - +9.4
     - 0
     - +9.4
     - -
     - 0
     - 12,292
     - release: the nine earlier releases' digests equal; SIGNOFF PASS on
       babbitt_dpd_eco4 (30), nothing open, lock compared; own checks
       pass; hand-off views built, LEF equal to 1.3's; DRC draws seed 2
       and 3 pass
   * - release_2_1
     - cf9a65d
     - release 2.1 sign-off, in the same run
     - +6.2
     - 0
     - +11.6 (FF)
     - -
     - 0
     - 12,563
     - release: SIGNOFF PASS on babbitt_dpd_1229mhz_pivot (29), nothing
       open, lock compared; own checks pass; hand-off views built, LEF
       equal to 2.0's; DRC draws seed 2 and 3 pass; the run took 97
       minutes
   * - ci_pivot
     - 1a34eca
     - CI, releases 1.4 and 2.1 in the third lane
     - -
     - -
     - -
     - -
     - -
     - -
     - 62 of 62 steps in 21.2 minutes on a clean clone with an empty HOME
   * - latency_probe
     - c45792c
     - RTL probe of every release
     - -
     - -
     - -
     - -
     - -
     - -
     - cycle figures of the documents: COMMAND_BUSY clear from 14 to 17
       ring_clk edges after the last byte, first capture edge SETTLE + 3
       after the last transfer, TIMEOUT T after the first capture edge,
       pass 0's E 532 after the 512th sample, drain at most 535; the same on
       the RTL of releases 1.0 to 3.3

Area is the standard-cell area for synthesis and the design area (cells,
taps and RAMs) for layout. "Trial" marks a global route run by hand on the
placement, outside the flow.
