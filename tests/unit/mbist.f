-DFUNCTIONAL
rtl/hsb_pkg.sv
rtl/mbist.sv
rtl/mbist_march.sv
rtl/mbist_checker.sv
rtl/hsb_sram_256x48.sv
rtl/hsb_sram_256x32.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
tests/unit/mbist_tb.sv
