u_gap_seq.refused*/Q
u_core_reset_to_hclk.stage\[0\]*/Q
u_core_reset_to_hclk.stage\[1\]*/Q
