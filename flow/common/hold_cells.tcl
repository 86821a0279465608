# Hold repair with the kit's delay cells, where the level names them
#
# EDV_HOLD_CELLS lists Liberty cell patterns that stay out of every other
# repair and serve only as hold buffers. The resizer picks the buffer with
# the most delay per area, which among the kit's delay cells (HBxp67) is
# HB4xp67 at about 29 ps at FF, against 11 ps for BUFx2 at 1.4 times its area.
# Without the setting the body runs as written.
proc edv_with_hold_cells { body } {
  set cells {}
  if { [info exists ::env(EDV_HOLD_CELLS)] && $::env(EDV_HOLD_CELLS) != "" } {
    foreach pattern $::env(EDV_HOLD_CELLS) {
      set found [get_lib_cells -quiet $pattern]
      if { [llength $found] == 0 } {
        error "hold_cells: no Liberty cell matches $pattern"
      }
      lappend cells {*}$found
    }
    unset_dont_use $cells
    puts "Hold cells free for this repair: [llength $cells]"
  }
  set code [catch { uplevel 1 $body } result options]
  if { [llength $cells] > 0 } {
    set_dont_use $cells
  }
  return -options $options $result
}
