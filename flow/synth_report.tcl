# Jelep-FPU synthesis report

source [file join [file dirname [info script]] setup.tcl]
flow_open synth
flow_read_constraints
set block [ord::get_db_block]

# Sort cells into classes
set classes {}
set slvt 0
set cells 0
set area 0.0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr classes macros
        continue
    }
    switch -regexp -- $name {
        {^(DFF|SDF)} { set class flops }
        {^ICG} { set class clock_gates }
        {^(BUF|INV|HB)} { set class buffers }
        {^TIE} { set class ties }
        default { set class logic }
    }
    dict incr classes $class
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# Time the netlist without wires
set lines {}
dict for {class count} $classes {
    lappend lines "cells_$class $count"
}
lappend lines "cells_standard $cells"
lappend lines [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $cells}]]
lappend lines [format "cell_area_um2 %.1f" $area]
lappend lines "parasitics none"
lappend lines [format "worst_setup_slack_ps %.1f" [sta::worst_slack -max]]
foreach line $lines {
    puts "synth: $line"
}
set report [open $flow_dir/synth.rpt w]
puts $report [join $lines \n]
close $report
