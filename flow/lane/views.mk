LANE_VIEW_SOURCE ?= 3_place
LANE_VIEW_DIR     = $(LANE_RESULTS)

# abstract and timing views of the lane, one corner per session
.PHONY: lane-views
lane-views:
	mkdir -p $(LANE_VIEW_DIR)
	for corner in WC BC TC; do \
	  $(LANE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/flow/lane/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner TC_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    VIEW_ODB=$(LANE_RESULTS)/$(LANE_VIEW_SOURCE).odb VIEW_SDC=$(LANE_ROOT)/flow/lane/fbc_lane.sdc \
	    VIEW_DIR=$(LANE_VIEW_DIR) || exit 1; \
	done
