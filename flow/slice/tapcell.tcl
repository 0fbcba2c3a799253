# Slice tap cells

# Place taps and end caps
# The distance keeps every cell within 25 um of a tap, inside the kit's 30.
# Row pieces too short for a tap are dropped by tapcell.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Check that every row has a tap
set block [ord::get_db_block]
set taps [dict create]
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
    incr tap_count
  }
}
set bare 0
set rows [$block getRows]
foreach row $rows {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare
    puts "row [$row getName] at [$box xMin] [$box yMin] has no tap"
  }
}
puts "Tap cells: $tap_count in [llength $rows] rows"
if {$bare} {
  utl::error FLW 911 "slice: $bare rows have no tap"
}
