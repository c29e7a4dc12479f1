.PHONY: gds

FINISH_DEF ?= $(BUILD_DIR)/7_route.def
FINISH_GDS = $(BUILD_DIR)/$(DESIGN).gds
SEAL_GDS = $(BUILD_DIR)/sealring.gds
KLAYOUT_TECH = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_GDS_FILES = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
    $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
    $(PLATFORM)/gds/bondpad_70x70.gds \
    $(KIT)/sg13g2_sram/gds/$(LINE_SRAM).gds \
    $(KIT)/sg13g2_sram/gds/$(AUDIO_SRAM).gds
FINISH_MAP = $(BUILD_DIR)/finish.map
BLACK_BOXES = hsb_rx_phy hsb_ser_phy

gds: $(FINISH_GDS) $(REPORT_DIR)/final.png

# the platform's layer map with labels on LEF pins, which the black boxes keep
$(FINISH_MAP): $(PLATFORM)/sg13g2.map
	@mkdir -p $(@D)
	cp $< $@.new
	for layer in Metal1:8 Metal2:10 Metal3:30 Metal4:50 Metal5:67 TopMetal1:126 TopMetal2:134; do \
	    echo "NAME $${layer%:*}/LEFPIN $${layer#*:} 25" >> $@.new; \
	done
	mv $@.new $@

# The kit's seal ring, as large as the die, 15 um from its edge where the
# kit's default is 25 um: the bond pads' openings then keep the 25 um from
# the seal ring that Pad.dR recommends for wedge bonding (15.7 um at the
# default) inside the die that 66% utilization gives.
$(SEAL_GDS): $(FINISH_DEF) flow/sealring.py
	@mkdir -p $(LOG_DIR)
	size=$$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/\1 \2/p' $<); \
	[ -n "$$size" ] || { echo "$<: no DIEAREA from the origin"; exit 1; }; \
	set -- $$size; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz -r flow/sealring.py \
	    -rd width=$$(($$1 / 1000)) -rd height=$$(($$2 / 1000)) -rd edge=$(SEAL_EDGE) -rd output=$@ > $(LOG_DIR)/sealring.log 2>&1

$(FINISH_GDS): $(FINISH_DEF) $(SEAL_GDS) $(FINISH_MAP) flow/finish.py $(KIT_GDS_FILES) $(wildcard phy/*.lef)
	@mkdir -p $(REPORT_DIR)
	$(PYTHON_EXE) flow/finish.py gds --def $(FINISH_DEF) --top $(DESIGN) --map $(FINISH_MAP) \
	    --lef $(TECH_LEF) $(LEF_FILES) --gds $(KIT_GDS_FILES) --seal $(SEAL_GDS) \
	    --black-box $(BLACK_BOXES) --out $@ > $(LOG_DIR)/finish.log 2>&1 || { tail -20 $(LOG_DIR)/finish.log; exit 1; }
	$(PYTHON_EXE) flow/finish.py density --gds $@ --top $(DESIGN) --threads 3 --out $(REPORT_DIR)/final_density.txt >> $(LOG_DIR)/finish.log 2>&1
	cat $(REPORT_DIR)/final_density.txt

$(REPORT_DIR)/final.png: $(FINISH_GDS)
	$(PYTHON_EXE) flow/finish.py image --gds $< --lyp $(KLAYOUT_TECH)/tech/sg13g2.lyp --out $@ \
	    > $(LOG_DIR)/final_image.log 2>&1
