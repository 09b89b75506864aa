# release 1.3 partition: a held map_strobe is taken in its first cycle only (ewa_part.rtl.patch),
# on spare module 9_4, 25 um from the strobe register

# strobe_level: the module's flop, out of reset, on the strobe register's clock leaf and its data
create_net strobe_level_high
connect spare_9_4_tiehi_0 L_HI strobe_level_high
disconnect spare_9_4_dfrbp_0 RESET_B
connect spare_9_4_dfrbp_0 RESET_B strobe_level_high
disconnect spare_9_4_dfrbp_0 CLK
connect spare_9_4_dfrbp_0 CLK clknet_leaf_23_sys_clk
disconnect spare_9_4_dfrbp_0 D
connect spare_9_4_dfrbp_0 D net6755
create_net strobe_level
connect spare_9_4_dfrbp_0 Q strobe_level

# strobe register data: map_strobe and rst_n, and not strobe_level
disconnect spare_9_4_inv_0 A
connect spare_9_4_inv_0 A strobe_level
create_net strobe_level_n
connect spare_9_4_inv_0 Y strobe_level_n
disconnect spare_9_4_nand2_0 A
connect spare_9_4_nand2_0 A net6755
disconnect spare_9_4_nand2_0 B
connect spare_9_4_nand2_0 B strobe_level_n
create_net strobe_first_n
connect spare_9_4_nand2_0 Y strobe_first_n
disconnect spare_9_4_inv4_0 A
connect spare_9_4_inv4_0 A strobe_first_n
create_net strobe_first
connect spare_9_4_inv4_0 Y strobe_first
disconnect strobe$_SDFF_PP0_ D
connect strobe$_SDFF_PP0_ D strobe_first
