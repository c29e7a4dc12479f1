rtl/hsb_pkg.sv
rtl/pixel_lane_window.sv
rtl/pixel_lane_chroma.sv
rtl/pixel_lane_matrix.sv
rtl/pixel_lane.sv
tests/unit/review_lane_settings_tb.sv
