# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    utl::error FLW 921 "scan: the design has no port scan_en"
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
}

# Swap every flop for its scan twin
# SDFH has the pins of DFFHQN plus SE and SI, and the same inverted output.
# The twin has more pins, so each flop is made anew under its own name. At
# the top the swap runs before the regions are made, which it would
# otherwise empty.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [$master getName] -> drive flavour]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        utl::error FLW 922 "scan: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $enable
    incr swapped
}

# Check the flops left out
# Only flops with an asynchronous clear that SCAN_KEEP names may stay, since
# that clear has no scan twin: the top's two reset synchronizers.
set keep [expr {[info exists ::env(SCAN_KEEP)] ? $::env(SCAN_KEEP) : ""}]
set kept 0
set plain 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match DFF* $name] && ![string match DHL* $name] && ![string match DLL* $name]} {
        continue
    }
    if {$keep ne "" && [string match DFFASRHQN* $name] && [string match $keep [$inst getName]]} {
        puts "scan: [$inst getName] stays out of the chains"
        incr kept
        continue
    }
    puts "scan: [$inst getName] ($name) has no scan twin"
    incr plain
}
puts "scan: $swapped flops swapped, $kept left out"
if {$plain} {
    utl::error FLW 923 "scan: $plain registers are not scan flops"
}
