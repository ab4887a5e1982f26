# every hand-off view from the routed databases, into $(HANDOFF_DIR)
# The integration notes' tables name the runs they come from, so
# NOTES_TOP_RUN and NOTES_LANE_RUN must be given.
.PHONY: handoff handoff-sensor
handoff: handoff-abstract handoff-model-compare handoff-model-sweep handoff-netlist handoff-sensor handoff-picture handoff-lane-picture handoff-notes-check

# The keep-out file goes with the LEF, and the delivered copy must rebuild
# the routed top's own keep-out around the sensor.
handoff-sensor:
	mkdir -p $(HANDOFF_DIR)/sensor
	cp views/fbc_sensor.lef views/fbc_sensor_keepout.tcl views/fbc_sensor_ss.lib views/fbc_sensor_tt.lib \
	  views/fbc_sensor_ff.lib views/fbc_sensor_blackbox.v models/fbc_sensor.sv $(HANDOFF_DIR)/sensor/
	KEEPOUT_ODB=$(HANDOFF_ODB) KEEPOUT_TCL=$(HANDOFF_DIR)/sensor/fbc_sensor_keepout.tcl \
	  openroad -exit -no_splash scripts/check_sensor_keepout.tcl
