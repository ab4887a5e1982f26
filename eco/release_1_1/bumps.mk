# Release 1.1's bumps stand on the one lattice of the SoC's bump array, for
# signoff/fbc_encoder_ports.toml. Both targets read the floorplan of the
# frozen top, whose grid the ports ECO leaves as it is.
BUMPS_PORTS = signoff/fbc_encoder_ports.bumps.toml

.PHONY: top-bumps-ports top-bumps-ports-check
top-bumps-ports: top-floorplan
	cd $(TOP_ROOT) && BUMPS_LATTICE=1 BUMPS_ODB=$(TOP_RESULTS)/2_floorplan.odb BUMPS_OUT=$(BUMPS_PORTS) \
	  openroad -exit -no_splash scripts/bumps.tcl

# It reads the floorplan as it stands, never rebuilding it.
top-bumps-ports-check:
	cd $(TOP_ROOT) && $(PYTHON) scripts/check_bumps.py $(TOP_RESULTS)/2_floorplan.odb $(BUMPS_PORTS) $(TOP_WORK)/bumps
