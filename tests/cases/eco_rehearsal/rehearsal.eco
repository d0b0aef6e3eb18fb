# ECO rehearsal on revision A's final database: metal stepping 0x02, and a header beat transferred
# with beam_tlast = 1 adds one to FRAMING_ERROR_COUNT (tests/cases/eco_rehearsal/rehearsal.patch).
# The port registers stand in the north band near (860, 1050) um and framing_error in the east arm at
# (2787, 593) um, so the new register sits beside the port registers in island 56 and its output
# crosses the block through the buffers of islands 56 and 38 to the OR in island 36.

# Metal stepping 0x01 to 0x02
disconnect u_register_ring.g_stepping[0].u_revision_cell.u_high/L_HI
connect u_register_ring.g_stepping[0].u_revision_cell.u_low/L_LO u_register_ring.g_stepping[0].u_revision_cell.high
disconnect u_register_ring.g_stepping[1].u_revision_cell.u_low/L_LO
connect u_register_ring.g_stepping[1].u_revision_cell.u_high/L_HI u_register_ring.g_stepping[1].u_revision_cell.low

# take & port_user_q & port_last_q
net eco_take_n
net eco_header_last_n
net eco_header_last
connect spare_56_nand2_0/A pin:u_beam_input.port_valid_q$_DFF_PN0_/Q
connect spare_56_nand2_0/B pin:u_beam_input.port_ready_q$_DFF_PN0_/Q
connect spare_56_nand2_0/Y eco_take_n
connect spare_56_nand2_1/A pin:u_beam_input.port_user_q$_DFF_P_/Q
connect spare_56_nand2_1/B pin:u_beam_input.port_last_q$_DFF_P_/Q
connect spare_56_nand2_1/Y eco_header_last_n
connect spare_56_nor2_0/A eco_take_n
connect spare_56_nor2_0/B eco_header_last_n
connect spare_56_nor2_0/Y eco_header_last

# header_last_q, reset with the port registers
connect spare_56_flop_0/D eco_header_last
connect spare_56_flop_0/RESET_B pin:u_beam_input.port_valid_q$_DFF_PN0_/RESET_B

# Across the block
net eco_header_last_q_west
net eco_header_last_q_east
connect spare_56_buf4_0/A pin:spare_56_flop_0/Q
connect spare_56_buf4_0/X eco_header_last_q_west
connect spare_38_buf4_0/A eco_header_last_q_west
connect spare_38_buf4_0/X eco_header_last_q_east

# framing_error <= drop | tlast_error | header_last_q
net eco_framing_n
net eco_framing_d
connect spare_36_nor2_0/A pin:u_beam_input.framing_error$_DFF_PN0_/D
connect spare_36_nor2_0/B eco_header_last_q_east
connect spare_36_nor2_0/Y eco_framing_n
connect spare_36_inv_0/A eco_framing_n
connect spare_36_inv_0/Y eco_framing_d
connect u_beam_input.framing_error$_DFF_PN0_/D eco_framing_d

# Antenna diodes at the OR's inputs, whose nets now reach island 36 from islands 38 and near
# (2005, 722) um (both broke the antenna ratio in a trial of this file on the routed database)
connect spare_36_antenna_0/A eco_header_last_q_east
connect spare_36_antenna_1/A pin:spare_36_nor2_0/A
