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
