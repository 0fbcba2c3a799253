# Slice pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {2 * $dbu}]

# Edge of each port
# fill_data comes from L1 above, operand rows leave to the engine below,
# commands and crossbar data come from the west, read data and reports leave
# east. A port that fits none of these stops the run.
set edges {
  north    {fill_data*}
  south_a  {opa_data*}
  south_b  {opb_data*}
  east     {rd_a_* rd_b_* step_a_pop step_b_pop fill_pop stage_a_write stage_b_write}
  west     {clk rst_n slice_id* scan_en test_mode scan_in* scan_out* fill_cmd_* step_a_* step_b_*
            xbar_a_data* xbar_b_data* pop_a_* pop_b_*}
}
set members [dict create]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set edge ""
  foreach {candidate patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $candidate
        break
      }
    }
    if {$edge ne ""} break
  }
  if {$edge eq ""} {
    utl::error FLW 941 "pins: port $name has no edge"
  }
  dict lappend members $edge $name
}

# Bands free of macros
# West and east pins stay in the middle band, between the staging macros
# and the banks, where M4 is open. North and south pins stay over the logic
# channels between the macros of a pair, since a pin over a macro can only
# be reached along the strip between the macro and the die edge, which
# overflowed at global route: fill_data over the two bank channels, which
# hold the fill queue, and each operand over the channel of its staging
# pair, which holds its output register.
proc span {block master pattern} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  if {![llength $boxes]} {
    utl::error FLW 942 "pins: no $master matches $pattern"
  }
  list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
       [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
       [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
       [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
}
proc between {block master pattern} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  if {[llength $boxes] != 2} {
    utl::error FLW 944 "pins: expected two $master macros matching $pattern"
  }
  set boxes [lsort -integer -index 0 $boxes]
  list [lindex $boxes 0 1] [lindex $boxes 1 0]
}
proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set banks [span $block fakeram_256x128 *]
set operand_a [span $block fakeregfile_128x64 *stage_a*]
set operand_b [span $block fakeregfile_128x64 *stage_b*]
set band_low [expr {max([lindex $operand_a 3], [lindex $operand_b 3]) + $halo}]
set band_high [expr {[lindex $banks 1] - $halo}]
set fill_low [between $block fakeram_256x128 {u_bank[01]*}]
set fill_high [between $block fakeram_256x128 {u_bank[23]*}]
set stage_a [between $block fakeregfile_128x64 *stage_a*]
set stage_b [between $block fakeregfile_128x64 *stage_b*]
set regions [dict create \
  north_low  "top:[microns [lindex $fill_low 0]]-[microns [lindex $fill_low 1]]" \
  north_high "top:[microns [lindex $fill_high 0]]-[microns [lindex $fill_high 1]]" \
  south_a "bottom:[microns [lindex $stage_a 0]]-[microns [lindex $stage_a 1]]" \
  south_b "bottom:[microns [lindex $stage_b 0]]-[microns [lindex $stage_b 1]]" \
  east    "right:[microns $band_low]-[microns $band_high]" \
  west    "left:[microns $band_low]-[microns $band_high]"]

# Keep east and west pins off the drop rows
# The top's supply stacks land on the M5 stripes at these rows, and their M6
# pads block the tracks there.
set keepout $::env(DROP_ROW_KEEPOUT)
set drop_rows {}
set exclusions {}
for {set row 0} {$row < $::env(DROP_ROW_COUNT)} {incr row} {
  for {set strap 0} {$strap < $::env(DROP_STRAP_COUNT)} {incr strap} {
    set y [expr {$::env(DROP_ROW_FIRST) + $row * $::env(DROP_ROW_PITCH) + $strap * $::env(DROP_STRAP_PITCH)}]
    lappend drop_rows $y
    foreach edge {left right} {
      lappend exclusions -exclude [format "%s:%.3f-%.3f" $edge [expr {$y - $keepout}] [expr {$y + $keepout}]]
    }
  }
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $exclusions]

# Pair the crossbar pins
# Bit i of rd_a_data leaves east at the height at which bit i of xbar_a_data
# enters west, and so for B, so that the top's bus runs straight along the
# strip. The pairs are spread evenly over the M4 tracks of the whole core
# height, A and B alternating, and are fixed before the other pins are
# placed. Over the full height the bus uses the top's M6 tracks across the
# whole slice. Confined to the middle band it needed more tracks than the
# band has, and the top's global route overflowed. Pins beside a macro are
# reached through the column that MACRO_EDGE_GAP keeps free of macros.
set m4 [[ord::get_db_tech] findLayer M4]
set track_grid [$block findTrackGrid $m4]
set core [$block getCoreArea]
set tracks {}
foreach y [$track_grid getGridY] {
  set y_um [expr {double($y) / $dbu}]
  if {$y < [$core yMin] + $halo || $y > [$core yMax] - $halo} {
    continue
  }
  set clear 1
  foreach row $drop_rows {
    if {abs($y_um - $row) <= $keepout + 0.05} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend tracks $y_um
  }
}
set pair_count 256
if {[llength $tracks] < 2 * $pair_count} {
  utl::error FLW 943 "pins: [llength $tracks] free M4 tracks on the edge, too few for $pair_count crossbar pairs"
}
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
for {set slot 0} {$slot < $pair_count} {incr slot} {
  set y [lindex $tracks [expr {int(($slot + 0.5) * [llength $tracks] / $pair_count)}]]
  set bit [expr {$slot / 2}]
  set operand [expr {$slot % 2 ? "b" : "a"}]
  place_pin -pin_name "xbar_${operand}_data\[$bit\]" -layer M4 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "rd_${operand}_data\[$bit\]" -layer M4 -location [list $die_width $y] -force_to_die_boundary
}
puts "Pins: $pair_count crossbar pairs fixed at equal heights, [llength $drop_rows] drop straps kept clear"

# Split fill_data over the two bank channels
set north [dict get $members north]
dict unset members north
dict set members north_low [lsearch -all -inline -regexp $north {^fill_data\[([0-9]|[1-5][0-9]|6[0-3])\]$}]
dict set members north_high [lsearch -all -inline -not -regexp $north {^fill_data\[([0-9]|[1-5][0-9]|6[0-3])\]$}]

# Constrain each edge
dict for {edge names} $members {
  set names [lsearch -all -inline -not -regexp $names {^(xbar|rd)_[ab]_data}]
  puts "Pins: [llength $names] on $edge, [dict get $regions $edge]"
  set_io_pin_constraint -pin_names $names -region [dict get $regions $edge]
}
