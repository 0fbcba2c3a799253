# Via resistance for extraction

# The technology LEF gives the cut layers no resistance, so extraction left
# every via at 0 ohm. The crossbar and broadcast chains climb to M6 and M7
# in every channel they cross, and the routed top read 40 to 50 ps faster
# on them than sign-off, which counts the vias. Take the platform's values
# (in kohm in its wire settings) and set them on the cut layers in ohm.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
        incr cuts
    }
}
close $rc_file
if {!$cuts} {
    utl::error FLW 970 "cut_resistance: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "cut_resistance: $cuts cut layers given the platform's via resistance"
