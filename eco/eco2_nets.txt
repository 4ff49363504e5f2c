# Inputs of eco/eco2_logic.v, each bound to a released net of the same
# function, found by random simulation of release 1.2's final netlist.
# q(R) is register R's state, port(P) an input port.
coef_valid        q(u_coef_out.coef_valid)
coef_ready        port(coef_ready)
core_reset_n      mux(port(test_mode), port(rst_n), q(u_rst_sync_core.late))
status_load       ~q(u_cdc.status_request) & ~q(u_cdc.u_sync_status_ack.q) & mux(port(test_mode), port(rst_n), q(u_rst_sync_core.late))
status_keep       ~(~q(u_cdc.status_request) & ~q(u_cdc.u_sync_status_ack.q) & mux(port(test_mode), port(rst_n), q(u_rst_sync_core.late)))
status_arrival    q(u_cdc.u_sync_status_request.q) & ~q(u_cdc.status_request_seen)
status_word_keep  ~(q(u_cdc.u_sync_status_request.q) & ~q(u_cdc.status_request_seen))
status_valid      q(u_cdc.status_valid)
status_valid_n    ~q(u_cdc.status_valid)
ring_reset_n      mux(port(test_mode), port(ring_rst_n), q(u_rst_sync_ring.late))
ring_reset        ~mux(port(test_mode), port(ring_rst_n), q(u_rst_sync_ring.late))
read_load_n       ~(q(u_ring.in_valid) & ~q(u_ring.dropping) & q(u_ring.byte_index[0]) & ~q(u_ring.byte_index[1]) & ~q(u_ring.byte_index[2]))
address_status_n  ~(q(u_ring.in_data[0]) & ~q(u_ring.in_data[1]) & ~q(u_ring.in_data[2]) & q(u_ring.in_data[3]) & ~q(u_ring.in_data[4]))
address_id        ~q(u_ring.in_data[0]) & ~q(u_ring.in_data[1]) & ~q(u_ring.in_data[2]) & ~q(u_ring.in_data[3]) & ~q(u_ring.in_data[4])
read6_released    d(u_ring.read_word[6])
read16_released   d(u_ring.read_word[16])

# New registers on spare flops: name in eco/eco2_logic.v (NAME_qn, NAME_d),
# register of the patched RTL, clock, and the released register beside it
flop source  coef_wait_core           clk       u_coef_out.coef_valid
flop hold    u_cdc.status_hold[77]    clk       u_cdc.status_hold[76]
flop word    u_cdc.status_word[77]    ring_clk  u_cdc.status_word[76]
flop wait    u_ring.coef_wait         ring_clk  u_ring.measured

# Released registers whose data input moves to the new logic
endpoint read6_d   u_ring.read_word[6]
endpoint read16_d  u_ring.read_word[16]

# Hold at FF on the port path into the source flop: two spare buffers
delay coef_ready 2
