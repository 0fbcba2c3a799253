# Clock tree preparation

# Estimate clock wires on M5
# The platform prices clock wires at 51 ohm/um, but the tree runs on M4 and
# M5, and M5 has 19. With the stock value the tree is built for wires far
# slower than it gets.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the clock
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. The pins join the register tree once it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins held back"
