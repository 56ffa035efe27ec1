# Jelep-FPU clock report at one corner

set project_root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CLOCK_REPORT_DB)] ? $::env(CLOCK_REPORT_DB) : "$project_root/build/flow/cts.odb"}]
set corner [expr {[info exists ::env(CLOCK_REPORT_CORNER)] ? $::env(CLOCK_REPORT_CORNER) : "SS"}]
if {$corner ni {SS FF}} {
    error "clock_report: corner $corner is neither SS nor FF"
}
if {![file exists $database]} {
    error "clock_report: database $database is missing"
}
if {![info exists ::env(FLOW_DIR)]} {
    set ::env(FLOW_DIR) [file dirname $database]
}
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 4
}
source $project_root/flow/setup.tcl

# Open the database at one corner
# Each corner gets a session of its own, so that no arrival mixes the two corners' libraries.
puts "clock_report: reading $database at $corner"
flow_read_libraries $corner
read_db $database
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Extract a routed database, estimate a placed one
# The port budgets count from the register at the mean clock arrival, which the constraints find when
# they are read, so extracted parasitics are read first. The placement estimate needs the clocks
# to tell clock nets, so it follows the constraints.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    puts "clock_report: extracting the routed wires"
    # The timer sees extracted parasitics only once they are read back as SPEF.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file join [file dirname $database] clock_report_$corner.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics extracted
} else {
    set parasitics placement
}

# Read the functional constraints as sign-off does, on the built tree
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $project_root/constraints/func/jelep_fpu.sdc
set text [utl::teeStringEnd]
if {[regexp {not found|STA-0(3|4)[0-9][0-9]} $text]} {
    error "clock_report: the functional constraints name objects that do not exist"
}
set_propagated_clock [all_clocks]

# Estimate a placed database's wires
if {$parasitics eq "placement"} {
    puts "clock_report: estimating wires from the placement, clock wires on M5 as the flow does"
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Return the clock latency of a pin, midway between early and late
proc latency {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# Collect register and macro clock pins
set macro_pins {}
set macro_inputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in {rclk wclk}} {
            lappend macro_pins [get_pins [$iterm getName]]
        } else {
            lappend macro_inputs [get_pins [$iterm getName]]
        }
    }
}
if {[llength $macro_pins] != 32} {
    error "clock_report: found [llength $macro_pins] connected macro clock pins, not 32"
}
set lines [list "corner $corner" "parasitics $parasitics"]
foreach clock {clk axi_clk} {
    set latencies {}
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        if {[get_name [[$pin instance] cell]] ne "fakeregfile_64x64"} {
            lappend latencies [latency $pin]
        }
    }
    if {[llength $latencies] == 0} {
        error "clock_report: no register is clocked by $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set early [tcl::mathfunc::min {*}$latencies]
    set late [tcl::mathfunc::max {*}$latencies]
    dict set means $clock $mean
    lappend lines "${clock}_registers [llength $latencies]"
    lappend lines [format "${clock}_insertion_ps %.1f mean, %.1f to %.1f" $mean $early $late]
    lappend lines [format "${clock}_skew_ps %.1f" [expr {$late - $early}]]
}
if {[dict get $means clk] < 50} {
    error "clock_report: the mean register latency is [format %.1f [dict get $means clk]] ps, so the database has no clock tree"
}

# Compare the macro clock pins with the mean register arrival
set latencies [lmap pin $macro_pins {latency $pin}]
set early [tcl::mathfunc::min {*}$latencies]
set late [tcl::mathfunc::max {*}$latencies]
set least_lead [expr {[dict get $means clk] - $late}]
set most_lead [expr {[dict get $means clk] - $early}]
lappend lines [format "macro_insertion_ps %.1f to %.1f" $early $late]
lappend lines [format "macro_skew_ps %.1f" [expr {$late - $early}]]
lappend lines [format "macro_lead_ps %.1f to %.1f" $least_lead $most_lead]

# Count hold buffers in front of macro inputs
set hold_buffers {}
set worst_macro_hold 1e9
foreach pin $macro_inputs {
    set worst_macro_hold [expr {min($worst_macro_hold, [get_property $pin slack_min])}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match hold* [$driver getName]]} break
        dict set hold_buffers [$driver getName] 1
        set net [[$driver findITerm A] getNet]
    }
}
lappend lines "macro_input_hold_buffers [dict size $hold_buffers]"
lappend lines [format "macro_input_hold_slack_ps %.1f" $worst_macro_hold]

# Report slack
lappend lines [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
lappend lines [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
lappend lines [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
lappend lines [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
report_clock_skew

# Report the wakeup-select loop at SS
# Its registers are the select cluster, the writeback queues with their bank arbiters and the op queue
# heads. The base needs 50 ps of setup slack at SS for the writeback-priority ECO, and an ECO revision
# needs positive slack (CLOCK_REPORT_LOOP_FLOOR_PS=0).
set loop_floor 50
if {[info exists ::env(CLOCK_REPORT_LOOP_FLOOR_PS)]} {
    set loop_floor $::env(CLOCK_REPORT_LOOP_FLOOR_PS)
}
set loop_verdict PASS
if {$corner eq "SS"} {
    set loop_registers {}
    foreach cell [all_registers -cells] {
        if {[regexp {^(u_select|u_writeback)\.|(^|\.)u_op_queue\.} [get_full_name $cell]]} {
            lappend loop_registers $cell
        }
    }
    set loop_path [lindex [find_timing_paths -from $loop_registers -to $loop_registers -path_delay max] 0]
    if {$loop_path eq ""} {
        error "clock_report: no path between the wakeup-select loop's [llength $loop_registers] registers"
    }
    set loop_slack [get_property $loop_path slack]
    lappend lines "loop_registers [llength $loop_registers]"
    lappend lines [format "loop_setup_slack_ps %.1f" $loop_slack]
    lappend lines "loop_worst_path [get_full_name [get_property $loop_path startpoint]] [get_full_name [get_property $loop_path endpoint]]"
    if {$loop_slack < $loop_floor || $loop_slack <= 0} {
        set loop_verdict FAIL
    }
    lappend lines "loop_check $loop_verdict"
}

# Hold the macro lead to its window
# The macros need at least 45 ps of lead at FF for their input hold, and at most 200 ps at SS for the
# write path's setup.
set verdict PASS
if {($corner eq "FF" && $least_lead < 45) || ($corner eq "SS" && $most_lead > 200)} {
    set verdict FAIL
}
lappend lines "macro_lead_check $verdict"
foreach line $lines {
    puts "clock_report: $line"
}
if {[info exists ::env(CLOCK_REPORT_OUT)]} {
    set report [open $::env(CLOCK_REPORT_OUT) w]
    puts $report [join $lines \n]
    close $report
}
if {$verdict ne "PASS"} {
    error "clock_report: the macro clock lead is outside its window at $corner"
}
if {$loop_verdict ne "PASS"} {
    error "clock_report: the wakeup-select loop has less than $loop_floor ps of setup slack at SS, or none"
}
