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

Area is the standard-cell area for synthesis and the design area (cells,
taps and RAMs) for layout. "Trial" marks a global route run by hand on the
placement, outside the flow.
