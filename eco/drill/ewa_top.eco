# release 1.3 top: metal revision 2 and a time counter that restarts once at the rise of
# time_sync (ewa_top.rtl.patch)

# revision 2: bit 0 onto its tie-low cell, bit 1 onto its tie-high cell
move_loads u_regfile.u_revision.g_bit\[0\].u_high L_HI u_regfile.u_revision.g_bit\[0\].u_low L_LO
move_loads u_regfile.u_revision.g_bit\[1\].u_low L_LO u_regfile.u_revision.g_bit\[1\].u_high L_HI

# sync_level on spare module 17_13, beside the time counter, from the buffered sync_seen and on
# the clock leaf of count[0]
create_net sync_level_high
connect spare_17_13_tiehi_0 L_HI sync_level_high
disconnect spare_17_13_dfrbp_0 RESET_B
connect spare_17_13_dfrbp_0 RESET_B sync_level_high
disconnect spare_17_13_dfrbp_0 CLK
connect spare_17_13_dfrbp_0 CLK clknet_leaf_70_u_spi_sck_mux_clk_test
disconnect spare_17_13_dfrbp_0 D
connect spare_17_13_dfrbp_0 D net17042
create_net sync_level
connect spare_17_13_dfrbp_0 Q sync_level

# sync_rise: sync_seen and not sync_level
disconnect spare_17_13_inv_0 A
connect spare_17_13_inv_0 A sync_level
create_net sync_level_n
connect spare_17_13_inv_0 Y sync_level_n
disconnect spare_17_13_nand2_0 A
connect spare_17_13_nand2_0 A net17042
disconnect spare_17_13_nand2_0 B
connect spare_17_13_nand2_0 B sync_level_n
create_net sync_rise_n
connect spare_17_13_nand2_0 Y sync_rise_n
disconnect spare_17_13_inv4_0 A
connect spare_17_13_inv4_0 A sync_rise_n
create_net sync_rise
connect spare_17_13_inv4_0 Y sync_rise

# the time counter's select loads move from sync_seen to sync_rise; the scan chain stays on it
disconnect _35010_ A
connect _35010_ A sync_rise
disconnect _35014_ A
connect _35014_ A sync_rise
disconnect _35031_ A
connect _35031_ A sync_rise
disconnect _35107_ B
connect _35107_ B sync_rise
