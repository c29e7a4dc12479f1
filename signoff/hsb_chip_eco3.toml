include = "signoff/hsb_chip.limits.toml"
design = "build/eco3/src.json"
patience = 6

# ECO 3 (release 1.3): the release 1.2 database with the functional patch of
# eco/, made by the ECO stage of tools/eco3.mk; the sources are the frozen ones
# with ECO 1's and ECO 3's patches, in build/eco3/src
[files]
synth = "build/eco3/1_synth.v"
def = "build/eco3/hsb_chip/7_route.def"
gds = "build/eco3/hsb_chip/hsb_chip.gds"

# The kit's extra DRC rules run on one core for over an hour on this die and
# are left out, as at a release; the record run of release 1.2 ran them on the
# same base layout (runs/eco2.rst).
[decks]
density = true
extra_rules = false

# modes

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# corners: the pads' Liberty is named by its own supplies

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the kit's cells with its pad cells and bond pad: the pads come in one LEF,
# GDS and CDL for the whole library, which no [[macro]] entry of a single
# cell names
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# macros

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/models/hsb_sram_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/hsb_sram_model.sv"]

[[macro]]
name = "hsb_rx_phy"
lef = "phy/hsb_rx_phy.lef"
lib = { slow_1p08V_125C = "phy/hsb_rx_phy_slow_1p08V_125C.lib", typ_1p20V_25C = "phy/hsb_rx_phy_typ_1p20V_25C.lib", fast_1p32V_m40C = "phy/hsb_rx_phy_fast_1p32V_m40C.lib" }
model = ["phy/hsb_rx_phy_model.sv"]

[[macro]]
name = "hsb_ser_phy"
lef = "phy/hsb_ser_phy.lef"
lib = { slow_1p08V_125C = "phy/hsb_ser_phy_slow_1p08V_125C.lib", typ_1p20V_25C = "phy/hsb_ser_phy_typ_1p20V_25C.lib", fast_1p32V_m40C = "phy/hsb_ser_phy_fast_1p32V_m40C.lib" }
model = ["phy/hsb_ser_phy_model.sv"]

# ports

# the board drives the core clock and the reset like the SPI pads
[[timing.port]]
name = "clk_core"
modes = ["func", "mbist"]
driver = "sg13g2_IOPadOut16mA"

[[timing.port]]
name = "rst_n"
modes = ["func", "mbist"]
driver = "sg13g2_IOPadOut16mA"

[[timing.analog_port]]
name = ["hdmi_clk_p", "hdmi_clk_n", "hdmi_d_p", "hdmi_d_n", "link_p", "link_n"]
reason = "TMDS and serial-link pairs run straight between the chip's ports and the PHYs' own pads and receivers"

[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "the 10 pF board load lies beyond the output pad's Liberty limit of about 2 pF, inside its delay tables"

[[timing.macro_pin]]
name = ["u_core.u_line_buffer.u_bank.g_macro*.u_sram.u_macro/A_DOUT*"]
reason = "the platform's Liberty of the 256x48 SRAM gives A_DOUT a max_capacitance of 6.4e-14 pF, which no wire meets; the kit's own Liberty of the same macro and the largest load of its delay tables give 0.064 pF, and each pin drives one register beside the macro"

# crossings

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
modes = ["func", "mbist"]
reason = "rst_n clears the SPI frame logic and the SPI side of its request handshakes directly, as spi_cs_n high does; SCLK runs only during a transfer, which starts with spi_cs_n falling after the release, so no SCLK edge meets the release (specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "chip reset, released through hsb_sync in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "in test mode rst_n clears every register directly and the reset synchronizers are bypassed"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_phy/rx_locked"]
reason = "the RX PHY's lock status, launched in the character domain, taken through hsb_sync into the core's status register"

[[crossing]]
scheme = "synchroniser"
from = ["*.u_fifo.write_gray", "*.u_fifo.read_gray", "*.u_fifo.request", "*.u_fifo.acknowledge"]
reason = "Gray-coded pointers and the receive-path reset handshake of the asynchronous FIFOs, each bit into hsb_sync"

[[crossing]]
scheme = "synchroniser"
from = ["*_cdc.request", "*_request.request", "u_core.u_regs.u_avi_format.request", "*.u_request_sync.q"]
reason = "request and acknowledge of the four-phase handshakes of hsb_cdc_word"

[[crossing]]
scheme = "synchroniser"
from = ["*.src_toggle"]
reason = "toggle of an hsb_cdc_pulse, into hsb_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.rx_hold", "u_core.u_regs.control[2]"]
reason = "receive-path hold from memory BIST and CONTROL.rx_reset, into hsb_sync in the character domain"

[[crossing]]
scheme = "qualified"
from = ["*.held"]
to = ["*.dst_data"]
reason = "word held by an hsb_cdc_word source and loaded when the synchronised request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_audio.u_fifo.storage", "u_core.u_video_cdc.u_fifo.storage"]
reason = "FIFO words read only behind the synchronised write pointer"

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.reg_read_data"]
to = ["u_core.u_spi_slave.read_shift"]
reason = "read data held by the core from three core cycles after the request until the next one, about 270 ns before the dummy byte's last SCLK edge loads it (interface specification, SPI protocol); the constraints bound the path to one SCLK period"

# scan: lockup latches stand where a chain changes clock subtree or group

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan segments of different clock subtrees or shift groups"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement"

# the ECO against the routed release 1.2 database
[frozen]
start = "build/eco2/hsb_chip/7_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["hold43100", "hold43137", "load_slew21267", "load_slew33577", "load_slew33578", "load_slew33771",
    "load_slew33836", "u_core.u_decoder.u_packet._5575_", "u_core.u_decoder.u_packet._5576_",
    "u_core.u_decoder.u_packet._5577_", "u_core.u_decoder.u_packet._5578_",
    "u_core.u_decoder.u_packet._5579_", "u_core.u_decoder.u_packet._5580_",
    "u_core.u_decoder.u_packet._5852_", "u_core.u_decoder.u_packet.aif_channels*0*$_DFFE_PP_",
    "u_core.u_decoder.u_packet.aif_channels*1*$_DFFE_PP_",
    "u_core.u_decoder.u_packet.aif_channels*2*$_DFFE_PP_",
    "u_core.u_line_buffer.u_bank.bank_bist_en*0*$_DFF_PN0_",
    "u_core.u_line_buffer.u_bank.bank_bist_en*1*$_DFF_PN0_",
    "u_core.u_line_buffer.u_bank.bank_bist_en*2*$_DFF_PN0_",
    "u_core.u_line_buffer.u_bank.bank_bist_en*3*$_DFF_PN0_",
    "u_core.u_line_buffer.u_bank.bank_bist_en*4*$_DFF_PN0_", "u_core.u_mbist._0141_",
    "u_core.u_mbist._0155_", "rebuffer8862", "u_core.u_mbist.bist_en$_DFFE_PN0P_",
    "u_core.u_decoder.u_packet.aif_channels*0*$_DFFE_PN1P_",
    "u_core.u_decoder.u_packet.aif_channels*1*$_DFFE_PN0P_",
    "u_core.u_decoder.u_packet.aif_channels*2*$_DFFE_PN0P_",
    "u_core.u_line_buffer.u_bank.bank_bist_en*0*$_DFF_P_",
    "u_core.u_line_buffer.u_bank.bank_bist_en*1*$_DFF_P_",
    "u_core.u_line_buffer.u_bank.bank_bist_en*2*$_DFF_P_",
    "u_core.u_line_buffer.u_bank.bank_bist_en*3*$_DFF_P_",
    "u_core.u_line_buffer.u_bank.bank_bist_en*4*$_DFF_P_", "u_core.u_mbist.bist_en$_DFFE_PP_",
    "u_core.u_mbist.busy_before$_DFF_P_"]
reason = "names with brackets are matched with * for the brackets; placement: the patch removes the nine registers whose reset changes (the decoder's audio channel count, the BIST enable and its five bank copies) and the gates, hold and slew buffers and the inverter of a chain link that no longer drive anything; clock_tree: the patch adds ten registers, the nine of the new types and mbist's busy_before, each on the clock leaf of a register of its unit nearest to it with room under the fanout limit"

# the ECO's own targets, set from the ECO stage's run before the sign-off
# (runs/eco3.rst, Estimate): 39 cells of the patch with 2 buffers for full
# nets and the 35 repair cells of its rounds, 24 cells removed (26 in the
# final build), no cell of release 1.2 moved or resized
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000
