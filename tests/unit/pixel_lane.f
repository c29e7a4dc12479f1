rtl/hsb_pkg.sv
rtl/pixel_lane_window.sv
rtl/pixel_lane_chroma.sv
rtl/pixel_lane_matrix.sv
rtl/pixel_lane.sv
tests/unit/pixel_lane_tb.sv
