rtl/hsb_pkg.sv
rtl/hsb_sync.sv
rtl/hsb_cdc_word.sv
rtl/hsb_cdc_pulse.sv
rtl/spi_slave.sv
rtl/regs.sv
tests/unit/spi_regs_tb.sv
