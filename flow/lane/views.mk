LANE_VIEW_SOURCE ?= 3_place
LANE_VIEW_DIR     = $(LANE_RESULTS)
LANE_RELEASE     ?= $(LANE_ROOT)/build/lane_release

# abstract and timing views of the lane, one corner per session
.PHONY: lane-views lane-release
lane-views:
	mkdir -p $(LANE_VIEW_DIR)
	for corner in WC BC TC; do \
	  $(LANE_ORFS) run RUN_SCRIPT=$(LANE_ROOT)/flow/lane/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner TC_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    VIEW_ODB=$(LANE_RESULTS)/$(LANE_VIEW_SOURCE).odb VIEW_SDC=$(LANE_ROOT)/flow/lane/fbc_lane.sdc \
	    VIEW_DIR=$(LANE_VIEW_DIR) || exit 1; \
	done

# The lane's hand-off to the top, in a folder of its own so that the lane can
# be rerouted while the top works from the last release: the views, and from
# a routed lane its GDS, netlist and database, with the stage and the input
# digest they come from. The top reads nothing else of the lane, and builds
# its floorplan only from a release of the routed lane.
lane-release: lane-views
	rm -rf $(LANE_RELEASE)
	mkdir -p $(LANE_RELEASE)
	cp $(LANE_RESULTS)/fbc_lane.lef $(LANE_RESULTS)/fbc_lane_WC.lib $(LANE_RESULTS)/fbc_lane_BC.lib \
	  $(LANE_RESULTS)/fbc_lane_TC.lib $(LANE_RELEASE)/
	if [ "$(LANE_VIEW_SOURCE)" = 6_final ]; then \
	  cp $(LANE_RESULTS)/6_final.gds $(LANE_RELEASE)/fbc_lane.gds && \
	  cp $(LANE_RESULTS)/6_final.v $(LANE_RELEASE)/fbc_lane.v && \
	  cp $(LANE_RESULTS)/6_final.odb $(LANE_RELEASE)/fbc_lane.odb && \
	  cp $(LANE_RESULTS)/6_final.spef $(LANE_RELEASE)/fbc_lane.spef && \
	  cp $(LANE_WORK)/reports/asap7/fbc_lane/base/scan_chains.rpt $(LANE_RELEASE)/scan_chains.rpt || exit 1; \
	fi
	echo "$(LANE_VIEW_SOURCE) $$(cat $(LANE_STAMP))" > $(LANE_RELEASE)/source.txt
