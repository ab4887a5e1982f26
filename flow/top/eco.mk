# hold ECO on the routed top, between top-final and sign-off
TOP_ECO_DIR     = $(TOP_WORK)/eco
TOP_ECO_ODB     = $(TOP_ECO_DIR)/7_eco.odb
TOP_ECO_VARIANT = eco
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/fbc_encoder/$(TOP_ECO_VARIANT)
TOP_ECO_MARGIN ?= 10

# ASAP7 has one set of extraction rules, so the flow's SPEF of the final
# database serves every corner.
.PHONY: top-eco top-eco-gds
top-eco: top-final
	mkdir -p $(TOP_ECO_DIR)
	cd $(TOP_ECO_DIR) && ECO_ROOT=$(TOP_ROOT) ECO_LANE_VIEWS=$(LANE_RELEASE) \
	  ECO_IN_ODB=$(TOP_RESULTS)/6_final.odb ECO_OUT_ODB=$(TOP_ECO_ODB) \
	  ECO_SPEF_SLOW=$(TOP_RESULTS)/6_final.spef ECO_SPEF_TYPICAL=$(TOP_RESULTS)/6_final.spef \
	  ECO_SPEF_FAST=$(TOP_RESULTS)/6_final.spef ECO_HOLD_MARGIN=$(TOP_ECO_MARGIN) \
	  DONT_USE_CELLS='$(TOP_DONT_USE)' \
	  openroad -exit -no_splash -threads 8 $(TOP_ROOT)/flow/top/hold_eco.tcl 2>&1 | tee $(TOP_ECO_DIR)/7_eco.log; \
	  test $${PIPESTATUS[0]} -eq 0

# The flow's own merge streams the DEF from its results folder, where its
# layer map finds the LEFs, so the ECO's DEF goes into a variant of its own.
# The merge pipes its log into the variant's log folder, and fails when that
# folder is missing although the GDS is written.
top-eco-gds: top-eco
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_WORK)/logs/asap7/fbc_encoder/$(TOP_ECO_VARIANT)
	cp $(TOP_ECO_DIR)/7_eco.def $(TOP_ECO_RESULTS)/6_final.def
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-gds
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_DIR)/7_eco.gds
