# edv_cluster flow targets, run from the repository root

EDV_CLUSTER_THREADS ?= 4
EDV_CLUSTER_WORK ?= build/edv_cluster
EDV_CLUSTER_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/edv_cluster/config.mk \
	WORK_HOME=$(CURDIR)/$(EDV_CLUSTER_WORK) \
	NUM_CORES=$(EDV_CLUSTER_THREADS)
EDV_CLUSTER_RESULTS = $(EDV_CLUSTER_WORK)/results/asap7/edv_cluster/base
EDV_CLUSTER_SYNTH_V = $(EDV_CLUSTER_RESULTS)/1_2_yosys.v
EDV_CLUSTER_PLACED_ODB = $(EDV_CLUSTER_RESULTS)/3_place.odb

.PHONY: edv_cluster-synth edv_cluster-floorplan edv_cluster-place edv_cluster-cts edv_cluster-route edv_cluster-final edv_cluster-eco edv_cluster-eco-2 edv_cluster-eco-3 edv_cluster-eco-4

# Each stage starts again from the database that the previous one saved.
edv_cluster-synth:
	$(EDV_CLUSTER_ORFS) clean_synth
	$(EDV_CLUSTER_ORFS) synth

# Both modes' constraints are read on the floorplan, each in a session of its
# own, and must match every name and leave no endpoint unconstrained.
edv_cluster-floorplan:
	test -f $(EDV_CLUSTER_RESULTS)/1_synth.odb
	$(EDV_CLUSTER_ORFS) clean_floorplan
	$(EDV_CLUSTER_ORFS) do-floorplan
	for mode in func shift; do \
		$(EDV_CLUSTER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/edv_cluster/check_modes.tcl \
			RUN_LOG_NAME_STEM=2_5_check_$$mode EDV_CHECK_MODE=$$mode \
			EDV_CHECK_ODB=2_floorplan.odb || exit 1; \
	done

edv_cluster-place:
	test -f $(EDV_CLUSTER_RESULTS)/2_floorplan.odb
	$(EDV_CLUSTER_ORFS) clean_place
	$(EDV_CLUSTER_ORFS) do-place
	$(EDV_CLUSTER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/edv_cluster/place_report.tcl \
		RUN_LOG_NAME_STEM=3_6_place_report

# As at the tile, the scan nets are split and shift-mode hold from the scan
# ports is repaired in a session of its own after the tree step, here with
# the top's 10 ps hold margin.
edv_cluster-cts:
	test -f $(EDV_CLUSTER_RESULTS)/3_place.odb
	$(EDV_CLUSTER_ORFS) clean_cts
	$(EDV_CLUSTER_ORFS) do-cts
	$(EDV_CLUSTER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold \
		EDV_SHIFT_SDC=$(CURDIR)/constraints/edv_cluster_shift.sdc EDV_SHIFT_HOLD_MARGIN=10

# Detailed routing takes most of the machine. Its result depends on the
# thread count, so the count is fixed here.
EDV_CLUSTER_ROUTE_THREADS ?= 14

# The detailed route ends after DETAILED_ROUTE_END_ITERATION passes.
# flow/edv_cluster/route_fix.tcl, which routes the nets of the markers left
# again, is not part of the flow, because on cluster-route-9 its router took
# the 2 markers to 1,537 in its first pass.
edv_cluster-route:
	test -f $(EDV_CLUSTER_RESULTS)/4_cts.odb
	$(EDV_CLUSTER_ORFS) clean_route
	$(EDV_CLUSTER_ORFS) NUM_CORES=$(EDV_CLUSTER_ROUTE_THREADS) do-route

edv_cluster-final:
	test -f $(EDV_CLUSTER_RESULTS)/5_route.odb
	$(EDV_CLUSTER_ORFS) clean_finish
	$(EDV_CLUSTER_ORFS) do-finish
	$(EDV_CLUSTER_ORFS) do-gds

# The ECO on the routed database (flow/common/eco.tcl), at the route's thread
# count: M7 straps over the tile centres that have none within 1.5 um,
# repeaters on clock nets whose worst load slew exceeds 80 ps at SS (20 of
# 1,434 clock nets on cluster-route-12, up to 609 ps), then slew,
# setup and hold repair in both modes on the routed parasitics, and the
# detailed route of the changed nets, which may take 24 passes as the whole
# route does. The final report and GDS are then written again from its
# database.
edv_cluster-eco:
	test -f $(EDV_CLUSTER_RESULTS)/6_final.odb
	$(EDV_CLUSTER_ORFS) NUM_CORES=$(EDV_CLUSTER_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco \
		EDV_ECO_SHIFT_SDC=$(CURDIR)/constraints/edv_cluster_shift.sdc EDV_ECO_SETUP=1 EDV_ECO_CLOCK_SLEW=80 \
		EDV_ECO_TILE_STRAPS=1.5 EDV_ECO_ROUTE_PASSES=24
	$(EDV_CLUSTER_ORFS) do-6_final.sdc do-6_report do-gds

# A second round on the first round's routed parasitics. The first round's
# new nets had no parasitics while it repaired, so that its hold buffers and
# clock repeaters were timed without wire (runs/cluster-eco-2.rst).
edv_cluster-eco-2:
	test -f $(EDV_CLUSTER_RESULTS)/6_final.odb
	$(EDV_CLUSTER_ORFS) NUM_CORES=$(EDV_CLUSTER_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco_2 \
		EDV_ECO_SHIFT_SDC=$(CURDIR)/constraints/edv_cluster_shift.sdc EDV_ECO_SETUP=1 EDV_ECO_CLOCK_SLEW=80 \
		EDV_ECO_TILE_STRAPS=1.5 EDV_ECO_ROUTE_PASSES=24
	$(EDV_CLUSTER_ORFS) do-6_final.sdc do-6_report do-gds

# A third round on the second round's routed parasitics. The second round's
# shift-mode hold repair, timed on shift's 10 ns clock, had put delay cells
# on gates that functional paths share (runs/cluster-eco-4.rst). This round
# removes hold buffers that miss setup by over 20 ps where both corners keep
# 15 ps of hold without them, repairs setup by sizing only, and in shift
# repairs only the paths from the scan ports, with the functional SDC's hold
# exceptions between the clocks taken off. Its clock repeaters also take
# clock nets with one load, such as the one that read 120 ps of clock slew
# at TT on cluster-eco-3.
edv_cluster-eco-3:
	test -f $(EDV_CLUSTER_RESULTS)/6_final.odb
	$(EDV_CLUSTER_ORFS) NUM_CORES=$(EDV_CLUSTER_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco_3 \
		EDV_ECO_SHIFT_SDC=$(CURDIR)/constraints/edv_cluster_shift.sdc EDV_ECO_SETUP=2 EDV_ECO_CLOCK_SLEW=80 \
		EDV_ECO_TILE_STRAPS=1.5 EDV_ECO_ROUTE_PASSES=24 EDV_ECO_UNHOLD="-20 15" EDV_ECO_SHIFT_SCAN_ONLY=1 \
		EDV_ECO_CLOCK_SINGLE_LOADS=1
	$(EDV_CLUSTER_ORFS) do-6_final.sdc do-6_report do-gds

# A fourth round, outside make edv_cluster-all: on cluster-eco-4 it left
# port skew at 52.8 ps and broke clock slew and hold at TT
# (runs/cluster-eco-5.rst). It takes the third round's settings, and moves
# the port registers over 35 ps from their clock's mean arrival, measured as
# for the port budgets, to leaf nets within 40 um that sit nearer it, at
# most 6 to a leaf. The limit is 46.9 ps, and u_parser.entry_count[0] read
# 52.8 ps on cluster-eco-4.
edv_cluster-eco-4:
	test -f $(EDV_CLUSTER_RESULTS)/6_final.odb
	$(EDV_CLUSTER_ORFS) NUM_CORES=$(EDV_CLUSTER_ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco_4 \
		EDV_ECO_SHIFT_SDC=$(CURDIR)/constraints/edv_cluster_shift.sdc EDV_ECO_SETUP=2 EDV_ECO_CLOCK_SLEW=80 \
		EDV_ECO_TILE_STRAPS=1.5 EDV_ECO_ROUTE_PASSES=24 EDV_ECO_UNHOLD="-20 15" EDV_ECO_SHIFT_SCAN_ONLY=1 \
		EDV_ECO_CLOCK_SINGLE_LOADS=1 EDV_ECO_PORT_ALIGN="35 40 6"
	$(EDV_CLUSTER_ORFS) do-6_final.sdc do-6_report do-gds
