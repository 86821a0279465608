# edv_cluster: ORFS settings for the cluster top, ASAP7

export EDV_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
EDV_CLUSTER_FLOW := $(EDV_ROOT)/flow/edv_cluster

export PLATFORM = asap7
export DESIGN_NAME = edv_cluster
export DESIGN_NICKNAME = edv_cluster

# design
# The tile is a hardened block at this level: its RTL stays out and its
# Liberty view stands in for it during synthesis.
export VERILOG_FILES ?= $(filter-out $(EDV_ROOT)/rtl/edv_tile%,$(sort $(wildcard $(EDV_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(EDV_ROOT)/constraints/edv_cluster_func.sdc
export EDV_CLUSTER_SDC = $(SDC_FILE)

# hardened tile
export EDV_TILE_ABSTRACT ?= $(EDV_ROOT)/build/edv_tile/abstract
EDV_TILE_LEF = $(EDV_TILE_ABSTRACT)/edv_tile.lef
EDV_TILE_LIB_SLOW = $(EDV_TILE_ABSTRACT)/edv_tile_slow.lib
EDV_TILE_LIB_FAST = $(EDV_TILE_ABSTRACT)/edv_tile_fast.lib

# SRAMs
# The kit has a typical view only, read at every corner. The SDC derates it.
EDV_SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
EDV_SRAM_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x256.lib

export ADDITIONAL_LEFS = $(EDV_TILE_LEF) $(EDV_SRAM_LEFS)
# The tile's layout is merged into the cluster's GDS. The kit's SRAMs have no
# layout, which the platform allows (GDS_ALLOW_EMPTY).
export EDV_TILE_GDS ?= $(EDV_ROOT)/build/edv_tile/results/asap7/edv_tile/base/6_final.gds
export ADDITIONAL_GDS = $(EDV_TILE_GDS)

# libraries and corners
# Flops and clock buffers come from the first flavour named.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(EDV_DRIVER_LIB_SS) $(EDV_TILE_LIB_SLOW) $(EDV_SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(EDV_DRIVER_LIB_FF) $(EDV_TILE_LIB_FAST) $(EDV_SRAM_LIBS)
export DFF_LIB_FILE = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The port driver in the SDC is an RVT buffer, so that flavour's buffer
# library is read at every corner and its cells are kept out of the netlist.
EDV_DRIVER_LIB_SS = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
EDV_DRIVER_LIB_FF = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export ADDITIONAL_LIBS = $(EDV_DRIVER_LIB_SS) $(EDV_TILE_LIB_SLOW) $(EDV_SRAM_LIBS)

# The platform assigns this list after the design's settings, so the whole
# list is given here with override. DFFHQx4 has no scan twin, and plain flops
# are swapped for SDFH after the floorplan.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# synthesis
# Register names must survive synthesis for the RTL comparison. Arrays are
# mapped to flops before the coarse passes, because the memory passes had
# widened them (held_segment[1][0] became held_segment[0][6]), and state
# machines keep their encoding (last_tile had become one-hot).
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(EDV_CLUSTER_FLOW)/synth_names.tcl
export SYNTH_HIERARCHICAL = 0

# floorplan
# Tile channels and the centre's width are set here, and outline.tcl builds
# the strip around the tile's own outline. The channels between tile columns
# are plain. The middle channel holds the feeder, chain and reset registers
# and carries the east-west buses next to M6 over the tiles: at 11.88 um the
# placed design overflowed global routing on 27,000 to 53,000 edges, at 23.76
# um on 4,100 (runs/cluster-place-4.rst).
export EDV_TILE_GAP = 8.64
export EDV_MIDDLE_CHANNEL = 23.76
export EDV_CENTRE_WIDTH = 207.36
export EDV_EDGE_X = 6.48
export EDV_EDGE_Y = 1.08
export PRE_FLOORPLAN_TCL = $(EDV_CLUSTER_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(EDV_CLUSTER_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(EDV_CLUSTER_FLOW)/scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(EDV_CLUSTER_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(EDV_CLUSTER_FLOW)/power_grid.tcl
export POST_PDN_TCL = $(EDV_CLUSTER_FLOW)/floorplan_checks.tcl

# routing layers: signals up to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# The routability mode spread the cells for 45 minutes and raised the wire
# length from 1.2 m to 19.5 m, but the overflow stayed, because it sits in the
# fixed channels that spreading can't widen.
# The top's cells take 15% of the centre's free area and 8% of the channels'.
# At a density of 0.60 they gathered in a few clumps at the SRAM pin edges,
# where the first router pass left most of its 26,141 markers on M2 and M3
# (runs/cluster-route-5.rst). At 0.35 the clumps are spread to about half the
# tile's routed utilization.
export PLACE_DENSITY = 0.35
export GPL_ROUTABILITY_DRIVEN = 0
export POST_DETAIL_PLACE_TCL = $(EDV_CLUSTER_FLOW)/place_checks.tcl
export POST_GLOBAL_PLACE_TCL = $(EDV_CLUSTER_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(EDV_CLUSTER_FLOW)/scan_enable.tcl

# clock tree
# The tree builder balances the tiles' clock pins against the insertion delay
# in their Liberty views. Timing is repaired in cts_repair.tcl after the SRAMs
# have joined the register tree and the SDC has read the tree's latency.
# The tree builder's own clustering stays. With leaves of 16 sinks and 40 um
# it placed trunk buffers over the tiles, out of the legalizer's reach
# (DPL-0036).
export PRE_CTS_TCL = $(EDV_CLUSTER_FLOW)/cts_prepare.tcl
# The last-level clock split (clock_split.tcl) is off. At 60 um it left the
# global-route step's hold repair stalled at -83.8 ps, where the runs
# without it ended their repair (runs/cluster-cts-17.rst).
export EDV_CLOCK_SPLIT_REACH ?= 0
# Clock repeaters at the tree step are off until a global route judges them.
export EDV_CLOCK_REPEAT_SLEW ?= 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(EDV_CLUSTER_FLOW)/cts_repair.tcl
# Hold is repaired with a 10 ps margin. The 24.7 ps by which flat timing read
# hold across the tiles' edges worse than the tiles' views did
# (runs/signoff-cluster-2.rst) came from views written with the clock port's
# driving cell in every arc; without it the flat loss is 5.0 ps
# (flat-timing on tile-route-6). At 25 ps the repair counted 9,224
# endpoints, nearly every D and SI pin of the top, since a register's direct
# link to its neighbour has about 20 ps of hold slack at FF (cluster-cts-8).
export HOLD_SLACK_MARGIN = 10
# Hold buffers are the kit's delay cell HB4xp67, which the platform's *xp*
# pattern bars elsewhere (flow/common/hold_cells.tcl). With BUFx2 the
# global-route step left 3,297 hold buffers in the square of the west gather
# registers, where the router did not converge (cluster-route-10). On one
# placement, that step ended with 21,832 hold buffers, 2,298 of them in the
# square, and setup -154.2 ps with BUFx2 (cluster-grt-10); with HB4xp67 it
# ended with 8,166, 694 in the square, and setup -114.5 ps (cluster-grt-11).
export EDV_HOLD_CELLS ?= HB4xp67_ASAP7_75t_L

# routing and final
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis, so they get the extraction rules' values there.
export PRE_FINAL_REPORT_TCL = $(EDV_CLUSTER_FLOW)/final_layers.tcl
export SKIP_REPORT_METRICS = 1
# The floorplan stores these settings in the database, so the global route
# step reads them again, which lets a change start from that step.
export FASTROUTE_TCL = $(EDV_CLUSTER_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(EDV_CLUSTER_FLOW)/fastroute.tcl
# Global routing finishes with whatever overflow is left after its rip-up
# rounds, so that the congestion report shows where it lies. Ten rounds left
# 22 overflowing edges and thirty left 3 (runs/cluster-route-1.rst,
# runs/cluster-route-3.rst), so fifty are allowed.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -allow_congestion -verbose
# The flow's own repair at global routing stays off: on the global route the
# tiles' clock pins stood up to 76 ps ahead of their partner registers, and
# its hold repair stalled at -124.7 ps behind them (cluster-grt-3). After the
# global route, grt_repair.tcl sets the tile and SRAM clock chains again on
# the global route's parasitics and then repairs slew, setup and hold.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(EDV_CLUSTER_FLOW)/grt_repair.tcl
# The kit has no antenna rules, and after a global route that ends with
# overflow the repair left no routes behind (EST-0005, runs/cluster-route-1.rst).
# cluster-route-8 kept two markers on M3 from its 23rd pass to its 40th,
# so the router stops after 24.
export DETAILED_ROUTE_END_ITERATION = 24
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
