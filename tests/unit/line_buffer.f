-DFUNCTIONAL
rtl/hsb_pkg.sv
rtl/hsb_sram_256x48.sv
rtl/line_buffer.sv
rtl/line_buffer_pack.sv
rtl/line_buffer_writer.sv
rtl/line_buffer_slots.sv
rtl/line_buffer_reader.sv
rtl/line_buffer_bank.sv
rtl/packetizer.sv
rtl/packetizer_crc.sv
rtl/packetizer_output.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tests/unit/link_reference_pkg.sv
tests/unit/line_buffer_tb.sv
