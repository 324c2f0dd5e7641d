# Spine trim of the hold-off ECO on the top of release 1.5 (commit 48a13fc, run record 040)
# Released clock cells sized in their places against the change's load: cell, released master, new master.
# The top of release 1.6 has none of these cells, and this list is not read by the build. To replay release
# 1.5, check out commit 48a13fc, whose ECO script holds the same list.
set spine_trim {
    clkbuf_1_1_0_htree_spine_tap_clk sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_4
    pclk_pad29240 sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s50_1
    clkbuf_leaf_33_htree_spine_tap_clk sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    clkbuf_leaf_37_htree_spine_tap_clk sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
}
