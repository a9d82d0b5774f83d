# Tie the scan input of one emitter flop low, cutting its chain
/^ SDFH[^ ]* \\u_emitter\.g_bank\[7\]\.u_bank\.g_entry\[1\]\.data_q\[33\]\$_DFF_P_ /,/);$/s/\.SI([^)]*)/.SI(1'b0)/
