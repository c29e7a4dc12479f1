export DESIGN = hsb_chip
export BUILD_DIR = build/$(DESIGN)
export REPORT_DIR = $(BUILD_DIR)/reports
export LOG_DIR = $(BUILD_DIR)/logs
export THREADS = 8

# views: the platform's copies of the kit's views, which sign-off reads too;
# the 256x32 SRAM is only in the kit
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF = $(PLATFORM)/lef/sg13g2_tech.lef
export LEF_FILES = $(PLATFORM)/lef/sg13g2_stdcell.lef \
    $(PLATFORM)/lef/sg13g2_io.lef \
    $(PLATFORM)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
    $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
    phy/hsb_rx_phy.lef \
    phy/hsb_ser_phy.lef
export SLOW_LIB_FILES = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(PLATFORM)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    phy/hsb_rx_phy_slow_1p08V_125C.lib \
    phy/hsb_ser_phy_slow_1p08V_125C.lib
export FUNC_SDC = constraints/func.sdc

# floorplan
export UTILIZATION = 0.66
export GROWTH = 0.10
export SEAL_RING = 50
export BOND_PAD = 70
export PAD_CELL = 180
export CORE_RING = 25
export TRACK_X = 0.48
export TRACK_Y = 0.42
export LINE_SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
export AUDIO_SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
export SRAM_GAP = 10
export SRAM_HALO = 10
export SRAM_PIN_HALO = 20
export STRIP_CHANNEL = 0

# scan
export SCAN_KEEP = u_core.u_clock_reset.stagger* u_core.u_clock_reset.u_sync_*
export SCAN_CHAINS = 8
export SCAN_BALANCE = 0.02
export LOCKUP_CELL = sg13g2_dllrq_1

# placement
export PLACE_DENSITY = 0.70
export PLACE_TIMING_DRIVEN = 1
export SIGNAL_LAYERS = Metal1-Metal5
