# Inputs of eco/eco3_logic.v, each bound to a released net of the same
# function, found by random simulation of release 3.2's final netlist.
# q(R) is register R's state, port(P) an input port, d(R) the net at R's
# data pin.
pivot31           q(u_solve.pivot[31])
pivot30           q(u_solve.pivot[30])
pivot29           q(u_solve.pivot[29])
pivot28           q(u_solve.pivot[28])
pivot27           q(u_solve.pivot[27])
pivot26           q(u_solve.pivot[26])
pivot25           q(u_solve.pivot[25])
pivot24           q(u_solve.pivot[24])
pivot23           q(u_solve.pivot[23])
phase_rsqrt       ~q(u_solve.phase[3]) & ~q(u_solve.phase[2]) & q(u_solve.phase[1]) & ~q(u_solve.phase[0])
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

# Released loads of the RSQRT decode (phase_rsqrt) that move to the spare
# buffer: all but u_solve._3941_/A, which lies on release 3.2's worst path
# in the solve (10.6 ps of setup at SS on the flow's extraction). Each of
# the fifteen has 121 ps or more.
move phase_rsqrt_split u_solve._3937_/B u_solve._4427_/A u_solve._4437_/B u_solve._4438_/A
move phase_rsqrt_split u_solve._4444_/A1 u_solve._4444_/A2 u_solve._4444_/A3 u_solve._4452_/A
move phase_rsqrt_split u_solve._4742_/C u_solve._4814_/B u_solve._5502_/B u_solve._6000_/A
move phase_rsqrt_split u_solve._6070_/A3 u_solve.u_fma._05152_/B u_solve.u_fma._08867_/B2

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
# data had the least setup to spare in release 3.2 (171 ps at SS on the
# flow's extraction), then result[0] (249), result[1] (245) and done_q
# (284), then the stop signal.
priority u_phase1 u_result0 u_result1 u_done
priority u_phase1_released u_result0_released u_result1_released u_done_released
priority u_stop_n u_stop u_kill u_phase_rsqrt_split
