# Loads of the release netlist that move, for scripts/eco_diff: the registers
# whose reset changes take a new type from synthesis, and their loads follow
# them. The decoder's copy of the audio channel count now resets to two
# channels, and its bit 0 is stored as its complement.
u_core.u_decoder.u_packet.aif_channels[0]$_DFFE_PP_/Q -> !u_core.u_decoder.u_packet.aif_channels[0]$_DFFE_PN1P_/Q
u_core.u_decoder.u_packet.aif_channels[1]$_DFFE_PP_/Q -> u_core.u_decoder.u_packet.aif_channels[1]$_DFFE_PN0P_/Q
u_core.u_decoder.u_packet.aif_channels[2]$_DFFE_PP_/Q -> u_core.u_decoder.u_packet.aif_channels[2]$_DFFE_PN0P_/Q
u_core.u_line_buffer.u_bank.bank_bist_en[0]$_DFF_PN0_/Q -> u_core.u_line_buffer.u_bank.bank_bist_en[0]$_DFF_P_/Q
u_core.u_line_buffer.u_bank.bank_bist_en[1]$_DFF_PN0_/Q -> u_core.u_line_buffer.u_bank.bank_bist_en[1]$_DFF_P_/Q
u_core.u_line_buffer.u_bank.bank_bist_en[2]$_DFF_PN0_/Q -> u_core.u_line_buffer.u_bank.bank_bist_en[2]$_DFF_P_/Q
u_core.u_line_buffer.u_bank.bank_bist_en[3]$_DFF_PN0_/Q -> u_core.u_line_buffer.u_bank.bank_bist_en[3]$_DFF_P_/Q
u_core.u_line_buffer.u_bank.bank_bist_en[4]$_DFF_PN0_/Q -> u_core.u_line_buffer.u_bank.bank_bist_en[4]$_DFF_P_/Q
u_core.u_mbist.bist_en$_DFFE_PN0P_/Q -> u_core.u_mbist.bist_en$_DFFE_PP_/Q
# the layout's own cells that synthesis does not know: scan lockup latches,
# scan outputs and the spare groups
keep scan_lockup_*
keep u_pad_scan_out_*/c2p
keep spare_*
