// ECO 3 logic on release 3.2's block, over nets that the block carries
//
// A pivot with biased exponent 252 and its sign clear (2^125 <= s < 2^126)
// stops the solve with PIVOT_ERROR, as one above 252 already does: at the
// check (phase RSQRT, count 3), outside a reset or an abort, the phase
// returns to IDLE, done_q rises and the result is 1. Inputs are released
// nets found by their function (eco/eco3_nets.txt): the pivot register's
// bits, the phase and count decodes, the solve's reset term, the end of a
// drain and the data nets of the four registers whose function changes. Outputs
// drive the data pins of those registers, and the buffered RSQRT decode
// the released loads that move to it.
module eco3_logic (
    input  wire pivot31,
    input  wire pivot30,
    input  wire pivot29,
    input  wire pivot28,
    input  wire pivot27,
    input  wire pivot26,
    input  wire pivot25,
    input  wire pivot24,
    input  wire pivot23,
    input  wire phase_rsqrt,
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
    output wire phase_rsqrt_split
);

    // Written as the spare gates themselves, so that the mapping keeps
    // this order: the pivot bits and the decodes, which settle early, go
    // through the tree, and the reset term and the released data nets,
    // which settle late, meet one gate before their register or two.
    wire pivot30_29_n, pivot28_27_n, pivot26_25_n, pivot30_27, pivot24_23_zero, middle_n, sign_clear_26_25;
    wire check_n, exponent_check, stop_n_early, stop, stop_n, kill;
    wire phase1_released_n, done_released_n, result0_released_n, result1_released_n;

    // The RSQRT decode drives the one load of release 3.2's worst path in
    // the solve and fifteen others, each with 120 ps of setup to spare or
    // more. A spare buffer takes over those fifteen and feeds the check
    // here, so that the decode's net gets lighter, not heavier.
    BUFx2_ASAP7_75t_R   u_phase_rsqrt_split (.A(phase_rsqrt), .Y(phase_rsqrt_split));

    // Biased exponent 252 (11111100) with the sign clear, in phase RSQRT
    // at count 3: stop_n_early
    NAND2x1_ASAP7_75t_R u_pivot30_29 (.A(pivot30), .B(pivot29), .Y(pivot30_29_n));
    NAND2x1_ASAP7_75t_R u_pivot28_27 (.A(pivot28), .B(pivot27), .Y(pivot28_27_n));
    NAND2x1_ASAP7_75t_R u_pivot26_25 (.A(pivot26), .B(pivot25), .Y(pivot26_25_n));
    NOR2x1_ASAP7_75t_R  u_pivot30_27 (.A(pivot30_29_n), .B(pivot28_27_n), .Y(pivot30_27));
    NOR2x1_ASAP7_75t_R  u_pivot24_23 (.A(pivot24), .B(pivot23), .Y(pivot24_23_zero));
    NAND2x1_ASAP7_75t_R u_middle (.A(pivot30_27), .B(pivot24_23_zero), .Y(middle_n));
    NOR2x1_ASAP7_75t_R  u_sign (.A(pivot26_25_n), .B(pivot31), .Y(sign_clear_26_25));
    NAND2x1_ASAP7_75t_R u_check (.A(sign_clear_26_25), .B(phase_rsqrt_split), .Y(check_n));
    NOR2x1_ASAP7_75t_R  u_exponent (.A(middle_n), .B(check_n), .Y(exponent_check));
    NAND2x1_ASAP7_75t_R u_count (.A(exponent_check), .B(count_3), .Y(stop_n_early));

    // Outside a reset or an abort: stop and its complement
    NOR2x1_ASAP7_75t_R  u_stop (.A(stop_n_early), .B(solve_reset), .Y(stop));
    INVx1_ASAP7_75t_R   u_stop_n (.A(stop), .Y(stop_n));

    // phase <= IDLE, unless a drain ends in the same cycle, whose SCALE
    // the RTL assigns later and the released logic already gives; phase[1]
    // is the only bit that differs between RSQRT and IDLE. In a reset the
    // released data of phase[1] and result[1] are 0 already.
    NOR2x1_ASAP7_75t_R  u_kill (.A(stop_n), .B(drain_done), .Y(kill));
    INVx1_ASAP7_75t_R   u_phase1_released (.A(phase1_released), .Y(phase1_released_n));
    NOR2x1_ASAP7_75t_R  u_phase1 (.A(phase1_released_n), .B(kill), .Y(phase1_d));

    // done_q <= 1, result <= 1
    INVx1_ASAP7_75t_R   u_done_released (.A(done_released), .Y(done_released_n));
    NAND2x1_ASAP7_75t_R u_done (.A(done_released_n), .B(stop_n), .Y(done_d));
    INVx1_ASAP7_75t_R   u_result0_released (.A(result0_released), .Y(result0_released_n));
    NAND2x1_ASAP7_75t_R u_result0 (.A(result0_released_n), .B(stop_n), .Y(result0_d));
    INVx1_ASAP7_75t_R   u_result1_released (.A(result1_released), .Y(result1_released_n));
    NOR2x1_ASAP7_75t_R  u_result1 (.A(result1_released_n), .B(stop), .Y(result1_d));

endmodule
