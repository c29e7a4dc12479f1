.PHONY: spare-map spare-map-cases

# spare-cell map of the routed layout, beside the other hand-off views
SPARE_MAP = $(BUILD_DIR)/handoff/spare_map.csv
SPARE_MAP_SUMMARY = $(BUILD_DIR)/handoff/spare_map.rst

spare-map: $(SPARE_MAP)

$(SPARE_MAP) $(SPARE_MAP_SUMMARY) &: $(HANDOFF_WORK)/inputs $(BUILD_DIR)/7_route.def scripts/spare_map
	@mkdir -p $(@D)
	scripts/spare_map $(BUILD_DIR)/7_route.def $(SPARE_MAP) $(SPARE_MAP_SUMMARY)

# each case is a damaged copy of the routed DEF that the map must refuse, with
# a word of the message it must give
SPARE_MAP_CASES = untied:not.tied
SPARE_MAP_CASE_DIR = $(BUILD_DIR)/cases/spare_map

spare-map-cases:
	@test -s $(BUILD_DIR)/7_route.def || { echo "spare-map-cases: no $(BUILD_DIR)/7_route.def"; exit 1; }
	@for entry in $(SPARE_MAP_CASES); do \
	    case=$${entry%%:*}; message=$$(echo $${entry#*:} | tr . ' '); folder=$(SPARE_MAP_CASE_DIR)/$$case; \
	    rm -rf $$folder; mkdir -p $$folder; \
	    python3 tests/cases/spare_map_$$case/make_case.py $(BUILD_DIR)/7_route.def $$folder/7_route.def || exit 1; \
	    if scripts/spare_map $$folder/7_route.def $$folder/spare_map.csv $$folder/spare_map.rst 2> $$folder/spare_map.txt; then \
	        echo "spare_map passed the case $$case"; exit 1; fi; \
	    grep "$$message" $$folder/spare_map.txt || { echo "$$case: no '$$message' message"; exit 1; }; \
	    rm $$folder/7_route.def; \
	done
