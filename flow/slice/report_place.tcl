# Slice placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Count cells
set block [ord::get_db_block]
set counts [dict create logic 0 flops 0 taps 0 macros 0]
set area [dict create logic 0 flops 0 taps 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[string match SDFH* $name] || [string match DFF* $name]} {
    set kind flops
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight]}]
}
set dbu [$block getDbUnitsPerMicron]
puts "\nCells"
dict for {kind count} $counts {
  puts [format "  %-8s %7d  %10.1f um2" $kind $count [expr {[dict get $area $kind] / $dbu / $dbu}]]
}
set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "  die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
report_design_area

# Check that no M5 stripe covers an end of a macro's supply bars
# Where one does, the grid's via array there is cut short by the bar's end
# and leaves an M4 pad as tall as the bar, which the top's DRC sees alone
# (macro_place.tcl).
set stripes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5" && [$sbox getDY] > [$sbox getDX]} {
        lappend stripes [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
}
set covered {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set low {}
  set high {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          lappend low [$box xMin]
          lappend high [$box xMax]
        }
      }
    }
  }
  if {![llength $low]} continue
  set x [[$inst getBBox] xMin]
  set ends [list [expr {$x + [tcl::mathfunc::min {*}$low]}] [expr {$x + [tcl::mathfunc::max {*}$high]}]]
  if {[$inst getOrient] eq "MY"} {
    set ends [list [expr {$x + [$master getWidth] - [tcl::mathfunc::max {*}$high]}] \
                   [expr {$x + [$master getWidth] - [tcl::mathfunc::min {*}$low]}]]
  }
  foreach end $ends {
    foreach stripe $stripes {
      if {$end > [lindex $stripe 0] && $end < [lindex $stripe 1]} {
        lappend covered [format "%s at %.3f um" [$inst getName] [expr {double($end) / $dbu}]]
      }
    }
  }
}
puts [format "  supply bar ends of the macros under M5 stripes: %d (%d stripes)" [llength $covered] [llength $stripes]]
if {[llength $covered]} {
  utl::error FLW 945 "report: M5 stripes cover the supply bar ends of [join $covered {, }];\
    macro_place.tcl keeps them clear of the stripes that SUPPLY_STRIPE_* in config.mk describe, so check those\
    against the stripes that pdn.tcl draws"
}

# Report timing at each corner
foreach corner {slow fast} {
  puts "\nCorner $corner"
  puts [format "  setup worst %.1f ps, total %.1f ps" \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
  puts [format "  hold worst %.1f ps, total %.1f ps" \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts "\nWorst setup paths at the slow corner"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew}
