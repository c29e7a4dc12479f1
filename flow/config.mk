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
    $(PLATFORM)/lef/bondpad_70x70.lef \
    $(PLATFORM)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
    $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
    phy/hsb_rx_phy.lef \
    phy/hsb_ser_phy.lef

# The platform's Liberty of the line SRAM gives A_DOUT a max_capacitance of
# 6.4e-14 pF, which no wire meets; the kit's own copy has 0.064 pF, the
# largest load of its tables. The flow reads run-time copies with that value.
VIEWS = $(BUILD_DIR)/views
SRAM_VIEWS = $(VIEWS)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
    $(VIEWS)/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib
export SLOW_LIB_FILES = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $(VIEWS)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    phy/hsb_rx_phy_slow_1p08V_125C.lib \
    phy/hsb_ser_phy_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(PLATFORM)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $(VIEWS)/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
    phy/hsb_rx_phy_fast_1p32V_m40C.lib \
    phy/hsb_ser_phy_fast_1p32V_m40C.lib
export FUNC_SDC = constraints/func.sdc

# wire parasitics for placement and global routing: the platform's layer
# values, which are fitted to the extraction rules
export RC_FILE = $(PLATFORM)/setRC.tcl

# floorplan
# The outline is fixed at RTL freeze (doc/floorplan.rst, Die and core): a
# square die of 2,513 um and the core inside the 320 um pad band, on the
# routing grid.
export DIE_AREA = 0 0 2513 2513
export CORE_AREA = 320.16 320.04 2192.64 2192.82
export UTILIZATION = 0.66
export UTILIZATION_TOLERANCE = 0.005
# placed cell area over the synthesized area with the scan swap, as measured
# at placement of the release layout; the floorplan stage predicts the
# utilization with it and stops when the cells leave the band
export PLACE_GROWTH = 0.0573
export SEAL_RING = 50
export SEAL_EDGE = 15
export BOND_PAD = 70
export PAD_CELL = 180
export CORE_RING = 20
export TRACK_X = 0.48
export TRACK_Y = 0.42
export LINE_SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
export AUDIO_SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
export SRAM_GAP = 10
export SRAM_COLUMN_GAP = 40
export SRAM_HALO = 10
export SRAM_PIN_HALO = 20
export STRIP_CHANNEL = 290
export ROOT_BOX_WIDTH = 120
export ROOT_BOX_HEIGHT = 60
export MARCH_DENSITY = 0.70

# scan
export SCAN_KEEP = u_core.u_clock_reset.stagger* u_core.u_clock_reset.u_sync_* \
    u_core.u_reset_* u_core.dual.u_reset_*
export SCAN_CHAINS = 8
export SCAN_BALANCE = 0.02
export LOCKUP_CELL = sg13g2_dllrq_1

# placement
export PLACE_DENSITY = 0.70
export PLACE_TIMING_DRIVEN = 1
export SETUP_MARGIN = 0.3
export REPAIR_SLEW = 1.2
export REPAIR_CAP_MARGIN = 30
export SIGNAL_LAYERS = Metal1-Metal5

# clock tree and repair behind it
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_MAX_SKEW = 0.3
export CTS_PAD_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1
export CTS_PAD_STEP = 0.06
export HOLD_MARGIN = 0.15
export INPUT_HOLD_GUARD = 0.4

# routing
export ROUTE_LAYERS = Metal1-Metal5
export ROUTE_ADJUSTMENTS = Metal1 0.5 Metal2 0.2 Metal3 0.15 Metal4 0.1 Metal5 0.1
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 30
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export ROUTE_TIME_LIMIT = 3000
# the routed repair aims above the flow's extraction, which reads up to 0.1 ns
# better than the sign-off's slow-corner extraction
export ECO_SETUP_MARGIN = 0.15
export ECO_TEST_HOLD_MARGIN = 0.05
export RCX_RULES = $(PLATFORM)/IHP_rcx_patterns.rules
# the sign-off's corners scale the extracted capacitance by these units
export SLOW_CAP_UNIT = 1.12
export FAST_CAP_UNIT = 0.88
