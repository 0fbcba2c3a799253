# Clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the leaves of the register tree
# A leaf net is driven by a tree buffer and clocks registers. Only leaves
# reached from the clock port through buffers alone, with no clock gate and an
# even count of inverters, are taken, so that a macro never inherits an
# enable or the wrong edge.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc free_leaf {net root} {
  set inversions 0
  while {$net ne $root} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master] || [string match CKINV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return 0
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net $input
  }
  expr {$inversions % 2 == 0}
}
set root [[$block findBTerm clk] getNet]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net eq $root} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers && [free_leaf $net $root]} {
    set driver [[driver_of $net] getInst]
    set box [$driver getBBox]
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {![llength $leaves]} {
  utl::error FLW 961 "clock tree: no ungated leaf net to hang the macro clocks on"
}

# Give each macro a leaf of its own
# A strong buffer beside the macro's clock pins is fed one level above the
# nearest leaf, so that the macro is clocked a little ahead of the registers
# around it. Hanging the pins on the leaf itself loaded it with up to 60 um
# of wire and made its registers 120 ps late, and a weak buffer at the
# leaf's level still left the staging macros 45 ps late, which cost 4,000
# hold buffers. The SRAM paths have several hundred ps of setup slack, so an
# early macro costs nothing there.
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set macro_buffer [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set macros [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry name pin
  dict lappend macros $name $pin
}
set count 0
dict for {name pins} $macros {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set iterms [lmap pin $pins {$inst findITerm $pin}]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set best {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  set leaf_driver [[driver_of [lindex $best 0]] getInst]
  set feed [input_net $leaf_driver]
  if {$feed ne $root && [[[driver_of $feed] getInst] getMaster] ne "NULL"} {
    set upper [input_net [[driver_of $feed] getInst]]
    if {$upper ne "NULL" && [free_leaf $upper $root]} {
      set feed $upper
    }
  }
  if {![free_leaf $feed $root] && $feed ne $root} {
    utl::error FLW 962 "clock tree: [$feed getName] is no ungated net of the tree"
  }
  set buffer [odb::dbInst_create $block $macro_buffer "macro_clock_buffer_$count"]
  set net [odb::dbNet_create $block "macro_clock_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set outside [expr {2 * $x < [$box xMin] + [$box xMax] ? [$box xMin] - 3 * $dbu : [$box xMax] + 3 * $dbu}]
  $buffer setLocation $outside $y
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s (%s) on macro_clock_buffer_%d, fed from %s like %s, %.1f um away" $name \
    [join $pins ", "] $count [$feed getName] [$leaf_driver getName] [expr {double([lindex $best 1]) / $dbu}]]
  incr count
}
global_connect

# Time the built tree
# The constraints are read again now that the tree stands, so that the port
# delays count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_PATH)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
