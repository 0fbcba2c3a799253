# Synthesis of the top around its hardened slices

# The common script reads each macro's views from the kit. The slice's views
# come from its own build instead, named by SLICE_LIB and SLICE_LEF, so reads
# of smf_slice.lib and smf_slice.lef are sent there.
foreach name {SLICE_LIB SLICE_LEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "top_synth.tcl: $name does not name a file"
  }
}
puts "top_synth.tcl: slice views $::env(SLICE_LIB) and $::env(SLICE_LEF)"

rename read_liberty kit_read_liberty
proc read_liberty {args} {
  if {[file tail [lindex $args end]] eq "smf_slice.lib"} {
    set args [lreplace $args end end $::env(SLICE_LIB)]
  }
  kit_read_liberty {*}$args
}

rename read_lef kit_read_lef
proc read_lef {args} {
  if {[file tail [lindex $args end]] eq "smf_slice.lef"} {
    set args [lreplace $args end end $::env(SLICE_LEF)]
  }
  kit_read_lef {*}$args
}

# Free the flop with asynchronous clear, which the common script bars. The
# two reset synchronizers need it, and they are the only flops left out of
# the scan chains.
rename set_dont_use kit_set_dont_use
proc set_dont_use {args} {
  set cells [lsearch -all -inline -not -exact [lindex $args end] DFFASRHQN*]
  kit_set_dont_use {*}[lreplace $args end end $cells]
}

# Keep the units' names on their cells
# The floorplan fences each crossbar tap and source register into its
# channel by these names. Logic is optimized across the borders of the other
# units, but these keep their own, or the tap's select logic could move out
# of the channel and a copy could share the clock gates of the source
# register in the channel west of it.
set_keep_hierarchy -all -across smf_xbar_tap smf_xbar_source

source [file join [file dirname [info script]] synth.tcl]
