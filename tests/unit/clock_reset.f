rtl/hsb_pkg.sv
rtl/hsb_sync.sv
rtl/hsb_clock_gate.sv
rtl/hsb_clock_mux.sv
rtl/hsb_reset_mux.sv
rtl/clock_reset.sv
tests/unit/clock_reset_tb.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
