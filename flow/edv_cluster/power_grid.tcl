# Cluster power grid: M1 and M2 rails, M5, M6 and M7 straps, an M8 and M9
# mesh with the supply pins on M9

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and the mesh. The M7 straps keep the tile's 10.8 um step, so
# that every tile supply pin is crossed.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default via arrays above M6 break the cut spacing rules, so the
# cut pitch is given.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 supply pins meet the M7 straps
define_pdn_grid -name tiles -macro -cells edv_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 supply pins meet the M5 straps that pass over them. The
# halo stays inside the rows' own 0.54 um, because the core grid puts no via
# into a halo: at 1.0 um the rows 0.54 to 1.0 um above and below each SRAM
# were fed only from their ends, 35 um apart, and read 53 mV of drop on the
# routed cluster (runs/signoff-cluster-2.rst).
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_64x256} \
  -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid srams -layers {M4 M5}

# M6 over the tiles is kept for the east-west buses. pdngen, which the flow
# runs right after this file, would lay the M6 straps across the tiles, so an
# M6 obstruction covers each tile while it runs. floorplan_checks.tcl removes
# them again.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "edv_tile" } {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
