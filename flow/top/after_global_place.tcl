# After global placement

# Free the port buffers for repair
set released 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 0
            incr released
        }
    }
}
puts "after_global_place: $released port buffers free for repair"

source $::env(FLOW_TOP_DIR)/source_bits.tcl
source $::env(FLOW_TOP_DIR)/scan_stitch.tcl
source $::env(FLOW_TOP_DIR)/channel_chains.tcl
source $::env(FLOW_TOP_DIR)/tap_bits.tcl
source $::env(FLOW_TOP_DIR)/join_regions.tcl
