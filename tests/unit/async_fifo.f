rtl/hsb_pkg.sv
rtl/hsb_async_fifo.sv
rtl/video_cdc.sv
tests/unit/hsb_sync_random_delay.sv
tests/unit/async_fifo_tb.sv
