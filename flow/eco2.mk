# ECO 2 settings: spare groups and decap cells on the routed release 1.1
# database (doc/floorplan.rst, Spare cells and decoupling)
ECO2_DIR = build/eco2
ECO2_BUILD = $(ECO2_DIR)/hsb_chip
ECO2_START = $(ECO1_BUILD)/7_route.odb

export SPARE_PITCH = 190
export SPARE_ORIGIN = 180 30
export SPARE_SNAP_SITES = 8
export SPARE_REACH = 200
export SPARE_MARGIN = 5
export SPARE_MIX = nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 2 mux2 sg13g2_mux2_1 1 inv sg13g2_inv_1 1 buf sg13g2_buf_2 1 \
    dfrbp sg13g2_dfrbp_1 1
export SPARE_TIE = sg13g2_tielo
export SPARE_TIE_LOADS = 8
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
