// ECO 4 logic on release 1.3's block, over nets that the block carries
//
// A pivot with biased exponent 252 and its sign clear (2^125 <= s < 2^126)
// stops the solve with PIVOT_ERROR, as one above 252 already does: at the
// check (phase RSQRT, count 3), outside a reset or an abort, the phase
// returns to IDLE, done_q rises and the result is 1. Inputs are released
// nets found by their function (eco/eco4_nets.txt): the pivot register's
// bits, the phase and count decodes, the solve's reset term, the end of a
// drain and the data nets of the four registers whose function changes.
// Outputs drive the data pins of those registers, and the buffered RSQRT
// decode the released loads that move to it. The logic is ECO 3's, arranged
// for release 1.3's nets and arrival times.
module eco4_logic (
    input  wire pivot31_n,
    input  wire pivot30,
    input  wire pivot29,
    input  wire pivot28,
    input  wire pivot27,
    input  wire pivot26,
    input  wire pivot25,
    input  wire pivot24,
    input  wire pivot23,
    input  wire phase_rsqrt_n,
    input  wire count_3,
    input  wire solve_reset,
    input  wire drain_done,
    input  wire phase1_released,
    input  wire done_released,
    input  wire result0_released,
    input  wire result1_released,
    output wire phase1_d,
    output wire done_d,
    output wire result0_d,
    output wire result1_d,
    output wire phase_rsqrt_n_split
);

    // Written as the spare gates themselves, so that the mapping keeps
    // this order. The pivot bits settle first and go through a tree of
    // four gates; the RSQRT decode, the count decode and the solve's reset
    // term, which settle later, meet in a tree of two beside it, one gate
    // before the stop; the released data nets, which settle last, come one
    // gate before their register.
    wire pivot30_29_n, pivot28_27_n, pivot26_25_n, pivot24_23_zero, pivot30_27, low_sign_n, pivot26_23_sign;
    wire pivot_stop_n, rsqrt_run, late_stop_n, stop, stop_n, drain_done_n;
    wire phase1_released_n, done_released_n, result0_released_n, result1_released_n;

    // The RSQRT decode's complement drives one load of release 1.3's worst
    // path in the solve, one with 74 ps of setup and seven others, each
    // with 121 ps or more. A spare buffer takes over those seven and feeds
    // the check here, so that the decode's net gets lighter, not heavier.
    BUFx2_ASAP7_75t_R   u_phase_rsqrt_split (.A(phase_rsqrt_n), .Y(phase_rsqrt_n_split));

    // Biased exponent 252 (11111100) with the sign clear: pivot_stop_n.
    // The sign bit's flop drives only its inverted output, and no released
    // net carries its true value.
    NAND2x1_ASAP7_75t_R u_pivot30_29 (.A(pivot30), .B(pivot29), .Y(pivot30_29_n));
    NAND2x1_ASAP7_75t_R u_pivot28_27 (.A(pivot28), .B(pivot27), .Y(pivot28_27_n));
    NAND2x1_ASAP7_75t_R u_pivot26_25 (.A(pivot26), .B(pivot25), .Y(pivot26_25_n));
    NOR2x1_ASAP7_75t_R  u_pivot24_23 (.A(pivot24), .B(pivot23), .Y(pivot24_23_zero));
    NOR2x1_ASAP7_75t_R  u_pivot30_27 (.A(pivot30_29_n), .B(pivot28_27_n), .Y(pivot30_27));
    NAND2x1_ASAP7_75t_R u_low_sign (.A(pivot24_23_zero), .B(pivot31_n), .Y(low_sign_n));
    NOR2x1_ASAP7_75t_R  u_pivot26_23 (.A(pivot26_25_n), .B(low_sign_n), .Y(pivot26_23_sign));
    NAND2x1_ASAP7_75t_R u_pivot (.A(pivot30_27), .B(pivot26_23_sign), .Y(pivot_stop_n));

    // In phase RSQRT at count 3, outside a reset or an abort: late_stop_n
    NOR2x1_ASAP7_75t_R  u_rsqrt (.A(phase_rsqrt_n_split), .B(solve_reset), .Y(rsqrt_run));
    NAND2x1_ASAP7_75t_R u_count (.A(rsqrt_run), .B(count_3), .Y(late_stop_n));

    // Both: stop and its complement
    NOR2x1_ASAP7_75t_R  u_stop (.A(pivot_stop_n), .B(late_stop_n), .Y(stop));
    INVx1_ASAP7_75t_R   u_stop_n (.A(stop), .Y(stop_n));

    // phase <= IDLE, unless a drain ends in the same cycle, whose SCALE
    // the RTL assigns later and the released logic already gives; phase[1]
    // is the only bit that differs between RSQRT and IDLE. In a reset the
    // released data of phase[1] and result[1] are 0 already. The AOI22
    // takes the released data's complement on both pins of one pair.
    INVx1_ASAP7_75t_R   u_drain_done_n (.A(drain_done), .Y(drain_done_n));
    INVx1_ASAP7_75t_R   u_phase1_released (.A(phase1_released), .Y(phase1_released_n));
    AOI22x1_ASAP7_75t_R u_phase1 (.A1(phase1_released_n), .A2(phase1_released_n), .B1(stop), .B2(drain_done_n),
                                  .Y(phase1_d));

    // done_q <= 1, result <= 1
    INVx1_ASAP7_75t_R   u_done_released (.A(done_released), .Y(done_released_n));
    NAND2x1_ASAP7_75t_R u_done (.A(done_released_n), .B(stop_n), .Y(done_d));
    INVx1_ASAP7_75t_R   u_result0_released (.A(result0_released), .Y(result0_released_n));
    NAND2x1_ASAP7_75t_R u_result0 (.A(result0_released_n), .B(stop_n), .Y(result0_d));
    INVx1_ASAP7_75t_R   u_result1_released (.A(result1_released), .Y(result1_released_n));
    NOR2x1_ASAP7_75t_R  u_result1 (.A(result1_released_n), .B(stop), .Y(result1_d));

endmodule
