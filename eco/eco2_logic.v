// ECO 2 logic on release 1.2's block, over nets that the block carries
//
// Inputs are released nets found by their function (eco/eco2_nets.txt)
// and the outputs of the four spare flops. Outputs drive the data pins of
// those flops and of the two read bits whose function changes.
module eco2_logic (
    input  wire coef_valid,
    input  wire coef_ready,
    input  wire core_reset_n,
    input  wire status_load,
    input  wire status_keep,
    input  wire status_arrival,
    input  wire status_word_keep,
    input  wire status_valid,
    input  wire status_valid_n,
    input  wire ring_reset_n,
    input  wire ring_reset,
    input  wire read_load_n,
    input  wire address_status_n,
    input  wire address_id,
    input  wire read6_released,
    input  wire read16_released,
    input  wire source_qn,
    input  wire hold_qn,
    input  wire word_qn,
    input  wire wait_qn,
    output wire source_d,
    output wire hold_d,
    output wire word_d,
    output wire wait_d,
    output wire read6_d,
    output wire read16_d
);

    // Core side: the source flop and its held copy
    assign source_d = core_reset_n & coef_valid & ~coef_ready;
    assign hold_d   = ~((status_load & source_qn) | (status_keep & hold_qn));

    // Ring side: the word and the ring's register
    assign word_d = ~((status_arrival & hold_qn) | (status_word_keep & word_qn));
    assign wait_d = ~ring_reset & ~((status_valid & word_qn) | (status_valid_n & wait_qn));

    // Read path: STATUS bit 6 and the ID's version bit 16
    assign read6_d  = read6_released | (~read_load_n & ~address_status_n & ~wait_qn);
    assign read16_d = read16_released | (~read_load_n & address_id);

endmodule
