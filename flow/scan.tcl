# Jelep-FPU scan replacement

source [file join [file dirname [info script]] setup.tcl]
flow_open pdn
flow_read_constraints
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every DFFHQN for its SDFH twin
# The platform's scan flops have QN only, like DFFHQN, so D, CLK and QN keep their nets. The reset
# synchronizers are DFFHQx4, which has no scan twin, and stay out of the chains.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} scan_name]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: swapped $swapped flops"

# Count what was left
set others {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $name]} {
        dict incr others $name
    }
}
dict for {name count} $others {
    puts "scan: $count $name"
}

# Save
flow_save scan [list "scan_flops $swapped"]
