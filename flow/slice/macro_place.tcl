# Slice macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# Grid for macro origins
# Origins sit on the site grid in x. In y they sit on rows and on the M4
# track pitch, so that the macros' M4 pins land on tracks.
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitchY]
proc lcm {a b} {
  set x $a
  set y $b
  while {$y} { lassign [list $y [expr {$x % $y}]] x y }
  expr {$a / $x * $b}
}
set y_grid [lcm $row_height $m4_pitch]

# In x they sit on the sites and on the M5 track pitch, so that every macro
# meets the vertical tracks alike. The router reaches the staging macros'
# M4 pins cleanly only where the pin edge lies 8 nm past an M5 pitch (MY) or
# 30 nm past it (R0); at 0 and 20 nm it left spacing faults and shorts
# against their supply bars. R0 staging macros therefore sit five sites
# east of the grid.
set m5_pitch [[[ord::get_db_tech] findLayer M5] getPitchX]
set x_grid [lcm $site_width $m5_pitch]
set r0_shift [expr {5 * $site_width}]

proc snap {value origin step {direction down}} {
  set steps [expr {double($value - $origin) / $step}]
  set steps [expr {$direction eq "up" ? int(ceil($steps - 1e-9)) : int(floor($steps + 1e-9))}]
  expr {$origin + $steps * $step}
}

# Find macros by master
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}
set banks [macros_of $block fakeram_256x128]
set stages [macros_of $block fakeregfile_128x64]
if {[llength $banks] != 4 || [llength $stages] != 4} {
  utl::error FLW 901 "slice: expected 4 banks and 4 staging macros, found [llength $banks] and [llength $stages]"
}

# Each macro is flipped (MY) or not (R0). Its pins are on the west edge in R0
# and on the east edge in MY, so a pair MY, R0 faces its pins into the channel
# between the two.
proc put {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "  %-36s %-2s x %8.3f to %8.3f  y %8.3f to %8.3f" [$inst getName] $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Place banks along the north edge
# Two mirrored pairs, each facing a logic channel: MY channel R0, R0 backed
# onto MY of the next pair. The channels share the width left over. A band
# of rows above the banks carries the fill data between the two channels.
set bank_width [[[lindex $banks 0] getMaster] getWidth]
set bank_height [[[lindex $banks 0] getMaster] getHeight]
set bank_gap [expr {round($::env(BANK_TOP_GAP) * $dbu)}]
set bank_y [snap [expr {$core_y1 - $bank_gap - $bank_height}] $core_y0 $y_grid]
set edge_gap [expr {round($::env(MACRO_EDGE_GAP) * $dbu)}]
set bank_channel [expr {($core_x1 - $core_x0 - 2 * $edge_gap - 4 * $bank_width) / 2}]
if {$bank_channel < 14 * $dbu} {
  utl::error FLW 902 "slice: bank channels of [expr {double($bank_channel) / $dbu}] um are too narrow"
}
# The backs of the two inner banks carry M4 to their edges, so they keep at
# least two sites apart, more than the M4 spacing.
set bank_step [snap [expr {$core_x0 + $bank_width + 2 * $site_width}] $core_x0 $x_grid up]
set bank_step [expr {$bank_step - $core_x0}]
set x0 [snap [expr {$core_x0 + $edge_gap}] $core_x0 $x_grid up]
set x1 [snap [expr {$x0 + $bank_width + $bank_channel}] $core_x0 $x_grid]
set x3 [snap [expr {$core_x1 - $edge_gap - $bank_width}] $core_x0 $x_grid]
set x2 [expr {$x1 + $bank_step}]
set plan {}
foreach inst $banks x [list $x0 $x1 $x2 $x3] orientation {MY R0 MY R0} {
  lappend plan [list $inst $x $bank_y $orientation]
}

# Place staging macros along the south edge
# Operand A's pair at the west end, B's at the east end, each MY channel R0.
set stage_width [[[lindex $stages 0] getMaster] getWidth]
set stage_height [[[lindex $stages 0] getMaster] getHeight]
set stage_y [snap $core_y0 $core_y0 $y_grid up]
set stage_channel [expr {int($::env(STAGE_CHANNEL) * $dbu)}]
set operand_a {}
set operand_b {}
foreach inst $stages {
  if {[string match *stage_a* [$inst getName]]} {
    lappend operand_a $inst
  } elseif {[string match *stage_b* [$inst getName]]} {
    lappend operand_b $inst
  } else {
    utl::error FLW 903 "slice: [$inst getName] belongs to neither staging FIFO"
  }
}
if {[llength $operand_a] != 2 || [llength $operand_b] != 2} {
  utl::error FLW 904 "slice: expected two staging macros per operand"
}
set a0 [snap [expr {$core_x0 + $edge_gap}] $core_x0 $x_grid up]
set a1 [expr {[snap [expr {$a0 + $stage_width + $stage_channel}] $core_x0 $x_grid] + $r0_shift}]
set b1 [expr {[snap [expr {$core_x1 - $edge_gap - $stage_width - $r0_shift}] $core_x0 $x_grid] + $r0_shift}]
set b0 [snap [expr {$b1 - $stage_channel - $stage_width}] $core_x0 $x_grid]
foreach inst [concat $operand_a $operand_b] x [list $a0 $a1 $b0 $b1] orientation {MY R0 MY R0} {
  lappend plan [list $inst $x $stage_y $orientation]
}

# Keep the ends of the macros' supply bars off the M5 stripes
# The macros' VDD and VSS pins are M4 bars across their whole width, and
# pdn.tcl joins them to every M5 stripe that crosses them. Where a stripe
# covers the end of a bar, the via array is cut short by the end and its M4
# pad is drawn as tall as the bar, 96 nm or four M4 widths, but only 216 or
# 256 nm long. In the slice the bar under it hides it. In the top's GDS the
# macros are empty cells, so each such pad stands alone and breaks M4.W.3 at
# both its ends, and at the pin edge of a bank it also stands 24 nm from the
# router's wire on a pin that shares the bar's height (M4.S.2). A macro
# whose bars end under a stripe therefore moves by whole grid steps, the
# fewest that clear both ends, east before west, never into the edge column
# and never nearer to another macro than 4 um or than it was. A grid step
# is 9 M5 tracks and the stripes repeat every 23, so eight steps either way
# reach a clear place from any start, even where only one way is open.
set stripe_x0 [expr {round($::env(SUPPLY_STRIPE_X0) * $dbu)}]
set stripe_step [expr {round($::env(SUPPLY_STRIPE_STEP) * $dbu)}]
set stripe_width [expr {round($::env(SUPPLY_STRIPE_WIDTH) * $dbu)}]
set stripe_margin [expr {$m5_pitch / 2}]
proc bar_ends {master orientation} {
  set low {}
  set high {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} continue
        lappend low [$box xMin]
        lappend high [$box xMax]
      }
    }
  }
  if {![llength $low]} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$low]
  set high [tcl::mathfunc::max {*}$high]
  if {$orientation eq "MY"} {
    return [list [expr {[$master getWidth] - $high}] [expr {[$master getWidth] - $low}]]
  }
  list $low $high
}
proc under_stripe {x} {
  upvar #0 stripe_x0 x0 stripe_step step stripe_width width stripe_margin margin
  set phase [expr {($x - $x0) % $step}]
  expr {$phase < $width + $margin || $phase > $step - $margin}
}
set sites [dict create]
foreach entry $plan {
  lassign $entry inst x y orientation
  dict set sites $inst [list $x $y [expr {$x + [[$inst getMaster] getWidth]}] [expr {$y + [[$inst getMaster] getHeight]}]]
}
proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {$ay1 <= $by0 || $by1 <= $ay0} {
    return Inf
  }
  expr {max($bx0 - $ax1, $ax0 - $bx1)}
}
set least_gap [expr {4 * $dbu}]
for {set index 0} {$index < [llength $plan]} {incr index} {
  lassign [lindex $plan $index] inst x y orientation
  set ends [bar_ends [$inst getMaster] $orientation]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set chosen ""
  foreach steps {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set new_x [expr {$x + $steps * $x_grid}]
    if {[llength $ends] && ([under_stripe [expr {$new_x + [lindex $ends 0]}]] || \
        [under_stripe [expr {$new_x + [lindex $ends 1]}]])} {
      continue
    }
    if {$new_x < $core_x0 + $edge_gap || $new_x + $width > $core_x1 - $edge_gap} {
      continue
    }
    set box [list $new_x $y [expr {$new_x + $width}] [expr {$y + $height}]]
    set crowded 0
    dict for {other site} $sites {
      if {$other eq $inst} continue
      set before [gap [dict get $sites $inst] $site]
      if {[gap $box $site] < min($before, $least_gap)} {
        set crowded 1
      }
    }
    if {!$crowded} {
      set chosen $new_x
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 907 "slice: no place within eight grid steps keeps the supply bars of [$inst getName] off the M5 stripes"
  }
  if {$chosen != $x} {
    puts [format "  %s moves %+.3f um so that its supply bars end between M5 stripes" [$inst getName] \
      [expr {double($chosen - $x) / $dbu}]]
    dict set sites $inst [list $chosen $y [expr {$chosen + $width}] [expr {$y + $height}]]
  }
  lset plan $index [list $inst $chosen $y $orientation]
}

# Place them
set placed [dict create]
foreach entry $plan {
  lassign $entry inst x
  dict set placed $inst $x
}
proc channel {placed left right width} {
  format %.2f [expr {double([dict get $placed $right] - [dict get $placed $left] - $width) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
puts "Banks, channels [channel $placed [lindex $banks 0] [lindex $banks 1] $bank_width] and\
  [channel $placed [lindex $banks 2] [lindex $banks 3] $bank_width] um:"
foreach entry [lrange $plan 0 3] {
  put {*}$entry
}
puts "Staging macros, channels [channel $placed [lindex $operand_a 0] [lindex $operand_a 1] $stage_width] and\
  [channel $placed [lindex $operand_b 0] [lindex $operand_b 1] $stage_width] um:"
foreach entry [lrange $plan 4 7] {
  put {*}$entry
}

# Check the result
foreach inst [concat $banks $stages] {
  set box [$inst getBBox]
  if {[$box xMin] < $core_x0 || [$box xMax] > $core_x1 || [$box yMin] < $core_y0 || [$box yMax] > $core_y1} {
    utl::error FLW 905 "slice: [$inst getName] lies outside the core"
  }
  if {([$box yMin] - $core_y0) % $row_height || [$box yMin] % $m4_pitch} {
    utl::error FLW 906 "slice: [$inst getName] is off the row or M4 track grid"
  }
}
