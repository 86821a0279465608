# edv_tile flow targets, run from the repository root

FLOW_HOME ?= /opt/orfs/flow
EDV_TILE_THREADS ?= 6
EDV_TILE_WORK ?= build/edv_tile
EDV_TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/edv_tile/config.mk \
	WORK_HOME=$(CURDIR)/$(EDV_TILE_WORK) \
	NUM_CORES=$(EDV_TILE_THREADS)
EDV_TILE_RESULTS = $(EDV_TILE_WORK)/results/asap7/edv_tile/base

.PHONY: edv_tile-synth edv_tile-floorplan edv_tile-place edv_tile-cts edv_tile-route edv_tile-final edv_tile-eco edv_tile-abstract

# Each stage starts again from the database that the previous one saved.
edv_tile-synth:
	$(EDV_TILE_ORFS) clean_synth
	$(EDV_TILE_ORFS) synth

edv_tile-floorplan:
	test -f $(EDV_TILE_RESULTS)/1_synth.odb
	$(EDV_TILE_ORFS) clean_floorplan
	$(EDV_TILE_ORFS) do-floorplan

edv_tile-place:
	test -f $(EDV_TILE_RESULTS)/2_floorplan.odb
	$(EDV_TILE_ORFS) clean_place
	$(EDV_TILE_ORFS) do-place

# The tree step times the functional mode. shift_hold.tcl then splits the
# scan enable's large nets and repairs hold in the shift mode on the paths
# from the scan ports, in a session of its own.
edv_tile-cts:
	test -f $(EDV_TILE_RESULTS)/3_place.odb
	$(EDV_TILE_ORFS) clean_cts
	$(EDV_TILE_ORFS) do-cts
	$(EDV_TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
		EDV_SHIFT_SDC=$(CURDIR)/constraints/edv_tile_shift.sdc

edv_tile-route:
	test -f $(EDV_TILE_RESULTS)/4_cts.odb
	$(EDV_TILE_ORFS) clean_route
	$(EDV_TILE_ORFS) do-route

edv_tile-final:
	test -f $(EDV_TILE_RESULTS)/5_route.odb
	$(EDV_TILE_ORFS) clean_finish
	$(EDV_TILE_ORFS) do-finish
	$(EDV_TILE_ORFS) do-gds

# Slew and hold repair on the routed database in both modes, then the final
# report and GDS again from the ECO's database. Slew is repaired with a 10%
# margin, because signoff's extraction read the scan enable's leaf pins up to
# 7 ps over the 0.32 ns limit where the flow's own SPEF read them under it
# (tile-route-6). Hold is repaired to zero slack here, not to the flow's
# 12 ps margin. With the margin the ECO added 242 hold buffers on paths that
# signoff already passed, and their routing did not converge (tile-eco-3).
edv_tile-eco:
	test -f $(EDV_TILE_RESULTS)/6_final.odb
	$(EDV_TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		EDV_ECO_SHIFT_SDC=$(CURDIR)/constraints/edv_tile_shift.sdc SLEW_MARGIN=10 HOLD_SLACK_MARGIN=0
	$(EDV_TILE_ORFS) do-6_final.sdc do-6_report do-gds

# One openroad session a corner, since with several corners loaded every
# timing view gets the slow corner's clock to output.
edv_tile-abstract:
	for corner in slow typical fast; do \
		$(EDV_TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/edv_tile/abstract.tcl \
			RUN_LOG_NAME_STEM=abstract_$$corner EDV_ABSTRACT_CORNER=$$corner || exit 1; \
	done
