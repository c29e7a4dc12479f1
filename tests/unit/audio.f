-DFUNCTIONAL
rtl/hsb_pkg.sv
rtl/hsb_sync.sv
rtl/hsb_cdc_pulse.sv
rtl/hsb_cdc_word.sv
rtl/hsb_async_fifo.sv
rtl/hsb_sram_256x32.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
rtl/audio_buffer.sv
rtl/audio_divider.sv
rtl/audio_nco.sv
rtl/audio_stream.sv
rtl/audio_tick.sv
rtl/audio_tracker.sv
rtl/audio.sv
tests/unit/audio_tb.sv
