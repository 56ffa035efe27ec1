# Shared stage set-up

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set project_root [file normalize [file join [file dirname [info script]] ..]]
set_thread_count $::env(THREADS)
set flow_start [clock seconds]

# Read one corner, LVT and SLVT, and the register-file view
proc flow_read_libraries {corner} {
    global platform_dir
    source $platform_dir/liberty_suppressions.tcl
    foreach vt {LVT SLVT} {
        foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${corner}_nldm_*.lib*]] {
            read_liberty $library
        }
    }
    read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
}

# Open a stage's database at the slow corner, or at another
proc flow_open {stage {corner SS}} {
    global flow_dir platform_dir
    puts "flow: reading $stage.odb at $corner"
    flow_read_libraries $corner
    read_db $flow_dir/$stage.odb
    source $platform_dir/setRC.tcl
}

# Read the functional constraints with scan_en free
# scan_en changes only in shift, where sign-off times it against the 10 ns clock, and func holds it at 0.
# Its fan-out to every SE pin is therefore left out of setup here, so that placement and repair do not
# chase a core-period budget that no mode has. Its hold, and the shift paths through SI, stay timed.
proc flow_read_constraints {} {
    global project_root
    set ::flow_scan_free 1
    utl::teeStringBegin
    read_sdc $project_root/constraints/func/jelep_fpu.sdc
    set text [utl::teeStringEnd]
    if {[regexp {not found|STA-0(3|4)[0-9][0-9]} $text]} {
        error "flow: the functional constraints name objects that do not exist"
    }
    set_false_path -setup -from [get_ports scan_en]
}

# Stop on an unconstrained endpoint, an unclocked register or a loop
proc flow_check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set text [utl::teeStringEnd]
    if {[string trim $text] ne ""} {
        error "flow: check_setup found problems in the functional constraints"
    }
    puts "flow: check_setup is clean"
}

# Stop on a supply pin that is on no supply net
proc flow_check_supply_pins {} {
    set block [ord::get_db_block]
    set loose 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr loose
            }
        }
    }
    if {$loose > 0} {
        error "flow: $loose supply pins are on no supply net of their kind"
    }
    puts "flow: every supply pin is on its supply net"
}

# Stop on a supply net that is not in one piece or not fed
proc flow_check_supplies {} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            error "flow: supply net $net fails check_power_grid: $message"
        }
    }
    puts "flow: VDD and VSS pass check_power_grid"
}

# Save the stage and its report
# The worst setup slack is reported only with the parasitics that it is read on, which must be those
# of the netlist being saved. A stage that has none leaves the figure out.
proc flow_save {stage {lines {}} {parasitics ""}} {
    global flow_dir flow_start
    lassign [flow_utilization] used free
    set head [list [format "utilization_pct %.1f" [expr {100 * $used / $free}]]]
    if {$parasitics ne ""} {
        lappend head "parasitics $parasitics" [format "worst_setup_slack_ps %.1f" [sta::worst_slack -max]]
    }
    set lines [concat $head $lines]
    lappend lines "run_time_s [expr {[clock seconds] - $flow_start}]"
    foreach line $lines {
        puts "$stage: $line"
    }
    write_db $flow_dir/$stage.odb
    set report [open $flow_dir/$stage.rpt w]
    puts $report [join $lines \n]
    close $report
    puts "flow: wrote $stage.odb and $stage.rpt"
}

# Measure utilization outside the keep-out
proc flow_utilization {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy]}]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set x0 [expr {max([$box xMin], [$core xMin])}]
        set y0 [expr {max([$box yMin], [$core yMin])}]
        set x1 [expr {min([$box xMax], [$core xMax])}]
        set y1 [expr {min([$box yMax], [$core yMax])}]
        if {$x1 > $x0 && $y1 > $y0} {
            set core_area [expr {$core_area - double($x1 - $x0) * ($y1 - $y0)}]
        }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    return [list [expr {$used / $micron / $micron}] [expr {$core_area / $micron / $micron}]]
}
