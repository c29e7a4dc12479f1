HANDOFF_PNR = THREADS=$(HANDOFF_THREADS) laypnr -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

# abstract and netlists, written by the router from its database
$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_pg.v &: $(HANDOFF_WORK)/inputs flow/handoff.tcl
	HANDOFF_DIR=$(HANDOFF) $(HANDOFF_PNR) flow/handoff.tcl > $(LOG_DIR)/handoff_layout.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/handoff_layout.log; exit 1; }

# timing model of one corner, in a session of its own
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_%.spef flow/handoff_model.tcl $(HANDOFF_SRAM_VIEWS)
	@test -n "$(HANDOFF_LIBS_$*)" || { echo "handoff: no Liberty list for the corner $*"; exit 1; }
	HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SPEF=$< HANDOFF_LIB=$@ HANDOFF_WORK=$(HANDOFF_WORK) \
	    $(HANDOFF_PNR) flow/handoff_model.tcl > $(LOG_DIR)/handoff_model_$*.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/handoff_model_$*.log; exit 1; }
