# Jelep-FPU ECO revision timing report at one corner

source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow signoff_view.tcl]
set corner $::env(ECO_REPORT_CORNER)
set mode $::env(ECO_REPORT_MODE)
flow_open_signoff eco $corner
set block [ord::get_db_block]

# Extract the routed wires
# The timer sees extracted parasitics only once they are read back as SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $flow_dir/eco_report_${corner}_$mode.spef
write_spef $spef
read_spef $spef
file delete $spef
flow_read_signoff_constraints $mode

# Read the revision's changes
set added {}
set joined {}
set record [open $flow_dir/eco_changes.txt]
while {[gets $record line] >= 0} {
    switch [lindex $line 0] {
        added {lappend added [lindex $line 1]}
        joined {lappend joined [lrange $line 1 end]}
    }
}
close $record
if {[llength $added] == 0} {
    error "eco_report: eco_changes.txt lists no added cell"
}

# Return the clock latency of a pin, midway between early and late
proc latency {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# Compare each new register with the other registers on its clock leaf
set lines [list "corner $corner" "mode $mode"]
set chain_pins {}
foreach item $joined {
    lassign $item flop leaf neighbour
    set latencies {}
    foreach iterm [[$block findNet $leaf] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend latencies [latency [get_pins [$iterm getName]]]
        }
    }
    set own [latency [get_pins [[[$block findInst $flop] findITerm CLK] getName]]]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    lappend lines [format "leaf %s: %d sinks, skew %.1f ps, %s at %+.1f ps from the leaf's mean" $leaf \
        [llength $latencies] [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}] \
        $flop [expr {$own - $mean}]]
    lappend chain_pins [get_pins [[[$block findInst $neighbour] findITerm SI] getName]]
}

# Find the worst slack on the new cells and on the scan inputs that they now drive
# Pins on no timed path read as unbounded and are left out.
set pins $chain_pins
foreach name $added {
    lappend pins {*}[get_pins -of_objects [get_cells $name]]
}
set setup 1e9
set hold 1e9
foreach pin $pins {
    set late [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    if {[string is double -strict $late] && abs($late) < 1e6} {
        set setup [expr {min($setup, $late)}]
    }
    if {[string is double -strict $early] && abs($early) < 1e6} {
        set hold [expr {min($hold, $early)}]
    }
}
lappend lines [format "new_cells_setup_slack_ps %.1f" $setup]
lappend lines [format "new_cells_hold_slack_ps %.1f" $hold]
lappend lines [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
lappend lines [format "hold_wns_ps %.1f" [sta::worst_slack -min]]

# Save
set report [open $flow_dir/eco_timing_${corner}_$mode.rpt w]
puts $report [join $lines \n]
close $report
foreach line $lines {
    puts "eco_report: $line"
}
