# Placement checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

set mode $::env(SDC_MODE)
set failures {}
puts "Placement checks of $::env(CHECK_DB) in mode $mode"

# Wrap the object queries
# Every pattern of a query in the constraints must match something. Each
# pattern is tried alone, so that a list with one stale name is caught too.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $command _all_$command
  proc $command {args} [string map [list @ $command] {
    set flags {}
    set patterns {}
    set of_objects 0
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects -hsc}} {
        lappend flags $word [lindex $args [incr i]]
        if {$word eq "-of_objects"} {
          set of_objects 1
        }
      } elseif {[string match -* $word]} {
        lappend flags $word
      } else {
        lappend patterns {*}$word
      }
    }
    set result [_all_@ {*}$args]
    if {"-quiet" ni $flags} {
      if {$of_objects && ![llength $result]} {
        lappend ::unmatched "@ $args"
      }
      foreach pattern $patterns {
        if {![llength [_all_@ {*}$flags -quiet $pattern]]} {
          lappend ::unmatched "@ $pattern"
        }
      }
    }
    return $result
  }]
}

# Read the constraints
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Apply a test case
# A case is a script that breaks the design or its constraints on purpose,
# after they are read and before they are checked.
if {[env_var_exists_and_non_empty CHECK_CASE]} {
  puts "Case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Count the queries without a match
foreach query $unmatched {
  puts "  no match: $query"
}
puts "Constraints: [llength $unmatched] queries without a match"
if {[llength $unmatched]} {
  lappend failures "[llength $unmatched] constraint queries match nothing"
}

# Find unconstrained endpoints and unclocked registers
set report [file join $::env(CHECK_DIR) check_setup_$mode.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
set lines [split [string trim [read [set channel [open $report]]]] "\n"]
close $channel
set gaps [lsearch -all -inline -not -exact $lines {}]
foreach line [lrange $gaps 0 19] {
  puts "  $line"
}
puts "Endpoints: [llength $gaps] lines of gaps in $report"
if {[llength $gaps]} {
  lappend failures "check_setup reports unconstrained or unclocked pins"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# Check the macros
# Each lies inside the core, on the site grid, in an allowed orientation, is
# fixed in place and overlaps no other macro.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set orientations $::env(MACRO_ORIENTATIONS)
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni $orientations} {
    lappend failures "macro $name has orientation [$inst getOrient], not one of $orientations"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name at ([microns [$box xMin]], [microns [$box yMin]]) lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    lappend failures "macro $name at x [microns [$box xMin]] is off the site grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "Macros: [llength $macros] checked"

# Check legality of the standard cells
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# Check every supply pin
# A supply pin must sit on a net of its own kind, and every supply net must
# reach its instances through the grid.
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr loose
      if {$loose <= 20} {
        puts "  supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
puts "Supplies: $loose supply pins off their nets"
if {$loose} {
  lappend failures "$loose supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid -net $net: $message"
  }
}

# Report the verdict
foreach failure $failures {
  puts "FAILED: $failure"
}
if {[llength $failures]} {
  utl::error FLW 950 "placement checks failed in mode $mode: [llength $failures] problems"
}
puts "Placement checks passed in mode $mode"
