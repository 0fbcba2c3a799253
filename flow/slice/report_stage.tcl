# Slice stage report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
if {[string match 5_* $::env(STAGE)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Count cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create logic 0 clock 0 flops 0 taps 0 macros 0]
set area [dict create logic 0 clock 0 flops 0 taps 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[string match SDFH* $name]} {
    set kind flops
  } elseif {[string match clkbuf* [$inst getName]] || [string match ICG* $name]} {
    set kind clock
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts "\nCells at $::env(STAGE)"
dict for {kind count} $counts {
  puts [format "  %-8s %7d  %10.1f um2" $kind $count [dict get $area $kind]]
}
report_design_area

# Report the clock tree
puts "\nClock tree"
report_clock_skew
report_clock_latency

# Report timing at each corner
foreach corner {slow fast} {
  puts "\nCorner $corner"
  puts [format "  setup worst %.1f ps, total %.1f ps" \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner]]
  puts [format "  hold worst %.1f ps, total %.1f ps" \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts "\nWorst paths"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -group_path_count 2 -fields {fanout capacitance slew}
report_checks -path_delay min -scenes fast -group_path_count 2 -fields {fanout capacitance slew}
