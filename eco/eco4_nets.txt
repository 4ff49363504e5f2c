# Inputs of eco/eco4_logic.v, each bound to a released net of the same
# function, found by random simulation of release 1.3's final netlist.
# q(R) is register R's state, port(P) an input port, d(R) the net at R's
# data pin.
pivot31_n         ~q(u_solve.pivot[31])
pivot30           q(u_solve.pivot[30])
pivot29           q(u_solve.pivot[29])
pivot28           q(u_solve.pivot[28])
pivot27           q(u_solve.pivot[27])
pivot26           q(u_solve.pivot[26])
pivot25           q(u_solve.pivot[25])
pivot24           q(u_solve.pivot[24])
pivot23           q(u_solve.pivot[23])
phase_rsqrt_n     ~(~q(u_solve.phase[3]) & ~q(u_solve.phase[2]) & q(u_solve.phase[1]) & ~q(u_solve.phase[0]))
count_3           ~q(u_solve.count[7]) & ~q(u_solve.count[6]) & ~q(u_solve.count[5]) & ~q(u_solve.count[4]) & ~q(u_solve.count[3]) & ~q(u_solve.count[2]) & q(u_solve.count[1]) & q(u_solve.count[0])
solve_reset       ~(mux(port(test_mode), port(rst_n), q(u_rst_sync_core.late)) & ~(q(u_seq.solve_abort) & ~q(u_solve.committing) & (q(u_solve.phase[0]) | q(u_solve.phase[1]) | q(u_solve.phase[2]) | q(u_solve.phase[3]))))
drain_done        q(u_solve.draining) & ~q(u_solve.quiet[3]) & q(u_solve.quiet[2]) & q(u_solve.quiet[1]) & q(u_solve.quiet[0])
phase1_released   d(u_solve.phase[1])
done_released     d(u_solve.done_q)
result0_released  d(u_solve.result[0])
result1_released  d(u_solve.result[1])

# Released registers whose data input moves to the new logic
endpoint phase1_d   u_solve.phase[1]
endpoint done_d     u_solve.done_q
endpoint result0_d  u_solve.result[0]
endpoint result1_d  u_solve.result[1]

# Released loads of the RSQRT decode's complement (phase_rsqrt_n) that
# move to the spare buffer: all but u_solve._3923_/B, which lies on release
# 1.3's worst path in the solve (27.2 ps of setup at SS on the flow's
# extraction), and u_solve._4387_/A (74.3 ps). Each of the seven has
# 121 ps or more.
move phase_rsqrt_n_split u_solve._4384_/B u_solve._4385_/A u_solve._4393_/B1 u_solve._4393_/B2
move phase_rsqrt_n_split u_solve._5941_/A u_solve.u_fma._05671_/B u_solve.u_fma._08736_/B

# The changed function shows only at the check of a pivot with biased
# exponent 252, in phase RSQRT at count 3, which no random pattern of the
# 21 registers reaches. These hold them there in one half of the patterns.
focus u_solve.pivot[31] 0
focus u_solve.pivot[30] 1
focus u_solve.pivot[29] 1
focus u_solve.pivot[28] 1
focus u_solve.pivot[27] 1
focus u_solve.pivot[26] 1
focus u_solve.pivot[25] 1
focus u_solve.pivot[24] 0
focus u_solve.pivot[23] 0
focus u_solve.phase[3] 0
focus u_solve.phase[2] 0
focus u_solve.phase[1] 1
focus u_solve.phase[0] 0
focus u_solve.count[7] 0
focus u_solve.count[6] 0
focus u_solve.count[5] 0
focus u_solve.count[4] 0
focus u_solve.count[3] 0
focus u_solve.count[2] 0
focus u_solve.count[1] 1
focus u_solve.count[0] 1

# The last gates before the four registers take the spares nearest them
# first, since the released data nets arrive late: phase[1] first, whose
# data had the least setup to spare in release 1.3 (170.8 ps at SS on the
# flow's extraction), then result[0] (246.5), result[1] (248.4) and done_q
# (295.9), then the stop signal, the late decodes and the buffer.
priority u_phase1 u_result0 u_result1 u_done
priority u_phase1_released u_result0_released u_result1_released u_done_released
priority u_stop u_stop_n u_drain_done_n u_count u_rsqrt u_phase_rsqrt_split

# The spare flops of ECO 2 in release 1.3, each with the register of the
# patched netlist that it holds (release 1.3's plan, record eco2)
held spare_1_0_sdfh_0 u_cdc.status_word[77]
held spare_1_1_sdfh_0 u_cdc.status_hold[77]
held spare_2_0_sdfh_0 u_ring.coef_wait
held spare_3_2_sdfh_0 coef_wait_core

# The sign bit's inverted output and the solve's reset term gain the
# check's branches, for which the router moves released wires of theirs
# (M5 and M4), so both are routed whole, as the decode's complement is
# once loads leave it
whole u_solve._0821_ u_solve._1377_
