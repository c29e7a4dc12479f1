tb/hsb_phy_feed_pkg.sv
tb/hsb_hdmi_pkg.sv
phy/hsb_rx_phy_model.sv
phy/hsb_ser_phy_model.sv
tests/unit/hdmi_source_tb.sv
