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
# and the banks, where M4 is open. Operand pins stay below their own
# staging pair.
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
proc microns {value} {
  format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set banks [span $block fakeram_256x128 *]
set operand_a [span $block fakeregfile_128x64 *stage_a*]
set operand_b [span $block fakeregfile_128x64 *stage_b*]
set band_low [expr {max([lindex $operand_a 3], [lindex $operand_b 3]) + $halo}]
set band_high [expr {[lindex $banks 1] - $halo}]
set regions [dict create \
  north   top:* \
  south_a "bottom:[microns [lindex $operand_a 0]]-[microns [lindex $operand_a 2]]" \
  south_b "bottom:[microns [lindex $operand_b 0]]-[microns [lindex $operand_b 2]]" \
  east    "right:[microns $band_low]-[microns $band_high]" \
  west    "left:[microns $band_low]-[microns $band_high]"]

# Constrain each edge
dict for {edge names} $members {
  puts "Pins: [llength $names] on $edge, [dict get $regions $edge]"
  set_io_pin_constraint -pin_names $names -region [dict get $regions $edge]
}
