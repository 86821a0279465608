# edv_tile: ORFS settings for the hardened tile, ASAP7

export EDV_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
EDV_TILE_FLOW := $(EDV_ROOT)/flow/edv_tile

export PLATFORM = asap7
export DESIGN_NAME = edv_tile
export DESIGN_NICKNAME = edv_tile

# design
export VERILOG_FILES ?= $(sort $(wildcard $(EDV_ROOT)/rtl/edv_tile*.sv)) $(EDV_ROOT)/rtl/edv_clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(EDV_ROOT)/constraints/edv_tile_func.sdc
export EDV_TILE_SDC = $(SDC_FILE)
# read over it for the shift mode's hold repair after the tree (cts_repair.tcl)
export EDV_TILE_SHIFT_SDC = $(EDV_ROOT)/constraints/edv_tile_shift.sdc

# libraries and corners
# Flops and clock buffers come from the first flavour named.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(EDV_DRIVER_LIB_SS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(EDV_DRIVER_LIB_FF)
export DFF_LIB_FILE = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The port driver in the SDC is an RVT buffer, so that flavour's buffer
# library is read at every corner and its cells are kept out of the netlist.
EDV_DRIVER_LIB_SS = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
EDV_DRIVER_LIB_FF = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export ADDITIONAL_LIBS = $(EDV_DRIVER_LIB_SS)

# The platform assigns this list after the design's settings, so the whole
# list is given here with override. DFFHQx4 has no scan twin, and plain flops
# are swapped for SDFH after the floorplan.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# synthesis
# The stock adder map turns full adders into FAx1 cells, which are slow at
# SS, so the RTL's Kogge-Stone carries are left to ABC. The generic abc pass
# inside synth is skipped, so ABC maps once, onto the libraries.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# floorplan
export EDV_TILE_UTILIZATION = 58
export PRE_FLOORPLAN_TCL = $(EDV_TILE_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(EDV_TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(EDV_TILE_FLOW)/scan_flops.tcl
export PDN_TCL = $(EDV_TILE_FLOW)/power_grid.tcl
export POST_PDN_TCL = $(EDV_TILE_FLOW)/floorplan_checks.tcl
export MAX_ROUTING_LAYER = M5

# placement
# The cells fill the core evenly rather than crowding the pin edge: at a
# density of 0.71 detailed routing on M2 to M5 met 14,210 violations in its
# first pass (runs/tile-route-1.rst).
export PLACE_DENSITY_LB_ADDON = 0.03
export POST_GLOBAL_PLACE_TCL = $(EDV_TILE_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(EDV_ROOT)/flow/common/scan_enable.tcl
export POST_DETAIL_PLACE_TCL = $(EDV_TILE_FLOW)/place_checks.tcl

# clock tree
# Flops with more than 24 loads are cloned by location before the tree, which
# is estimated on M5 wires (clone_flops.tcl sources cts_wires.tcl). After the
# tree the chains are reordered by clock arrival and timing is repaired in
# cts_repair.tcl, once the SDC has read the tree's latency. Gate cloning in
# the repair would add loads to the cloned flops' nets.
export PRE_CTS_TCL = $(EDV_TILE_FLOW)/clone_flops.tcl
export SKIP_GATE_CLONING = 1
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(EDV_TILE_FLOW)/cts_repair.tcl
# Hold inside the tile reads worse in the cluster's flat timing than in the
# tile alone, so hold is repaired with a margin (ps) that covers the
# difference: 12.0 ps at FF on the clock-tree cluster (runs/flat-tile-routed.rst).
# At the earlier margin of 5 ps the routed tile missed hold by 1.5 ps at FF
# on one scan link, and 975 endpoints read under 12 ps (runs/tile-route-5.rst).
export HOLD_SLACK_MARGIN = 12

# routing and final
export SKIP_REPORT_METRICS = 1
# The floorplan stores these settings in the database, so the global route
# step reads them again, which lets a change start from that step.
export FASTROUTE_TCL = $(EDV_TILE_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(EDV_TILE_FLOW)/fastroute.tcl
