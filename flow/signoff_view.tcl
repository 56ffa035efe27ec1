# Sign-off's view of the constraints

# Read a mode's constraints as sign-off does, on the built tree
# In func, scan_en is held at 0. The clock gates' test enable then selects the same clock arcs as in
# sign-off, which moves the gated registers' latency by several ps against the flow's own view.
proc flow_read_signoff_constraints {{mode func}} {
    global project_root
    set ::clock_tree_built 1
    set ::flow_scan_free 0
    utl::teeStringBegin
    read_sdc $project_root/constraints/$mode/jelep_fpu.sdc
    set text [utl::teeStringEnd]
    if {[regexp {not found|STA-0(3|4)[0-9][0-9]} $text]} {
        error "flow: the $mode constraints name objects that do not exist"
    }
    set_propagated_clock [all_clocks]
}

# Return a run-time copy of a sequential Liberty with free clock-gate arcs
# The kit's clock gates pass the clock only "when (ENA) + (!ENA * SE)", so OpenSTA's clock arcs through
# them depend on ENA, and a gate whose enable is held at 1 passes no edge and leaves its registers untimed.
# The copy drops that condition, so that every gate passes the clock in both modes, as sign-off times it.
proc flow_free_gate_library {library} {
    global flow_dir
    if {![string match *_SEQ_* $library]} {
        return $library
    }
    file mkdir $flow_dir/lib
    set source [open $library]
    set text [read $source]
    close $source
    set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {$count == 0} {
        error "flow: no clock-gate condition found in $library"
    }
    set copy_path $flow_dir/lib/[file tail $library]
    set copy [open $copy_path w]
    puts -nonewline $copy $text
    close $copy
    return $copy_path
}

# Open a stage's database at one corner with free clock-gate arcs
proc flow_open_signoff {stage corner} {
    global flow_dir platform_dir
    puts "flow: reading $stage.odb at $corner with free clock-gate arcs"
    source $platform_dir/liberty_suppressions.tcl
    foreach vt {LVT SLVT} {
        foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${corner}_nldm_*.lib*]] {
            read_liberty [flow_free_gate_library $library]
        }
    }
    read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
    read_db $flow_dir/$stage.odb
    source $platform_dir/setRC.tcl
}

# Open a stage's database at SS and FF with free clock-gate arcs
proc flow_open_signoff_corners {stage} {
    global flow_dir platform_dir
    puts "flow: reading $stage.odb at SS and FF with free clock-gate arcs"
    define_corners SS FF
    source $platform_dir/liberty_suppressions.tcl
    foreach corner {SS FF} {
        foreach vt {LVT SLVT} {
            foreach library [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${corner}_nldm_*.lib*]] {
                read_liberty -corner $corner [flow_free_gate_library $library]
            }
        }
        read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_64x64.lib
    }
    read_db $flow_dir/$stage.odb
    source $platform_dir/setRC.tcl
}

# Upsize the drivers of pins over the slew limit
# repair_design would buffer from the global route as well (RSZ-0074), so each driver is swapped for
# the next larger cell of the same function and threshold voltage, up to three rounds.
# With a clock limit, register clock pins slower than it count as well.
proc flow_upsize_slew_drivers {stage {clock_limit ""}} {
    for {set round 1} {$round <= 3} {incr round} {
        utl::teeStringBegin
        report_check_types -max_slew -violators
        set text [utl::teeStringEnd]
        set pins [lmap {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {get_pins $pin}]
        if {$clock_limit ne ""} {
            foreach pin [all_registers -clock_pins] {
                if {[get_property $pin slew_max] > $clock_limit} {
                    lappend pins $pin
                }
            }
        }
        set drivers {}
        foreach pin $pins {
            foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
        if {[dict size $drivers] == 0} break
        set swapped 0
        foreach name [dict keys $drivers] {
            set cell [get_cells $name]
            set master [get_lib_cells -of_objects $cell]
            set vt [lindex [split [get_name $master] _] end]
            set area [get_property $master area]
            set best ""
            regexp {^(.*?)x[0-9]} [get_name $master] -> family
            foreach candidate [get_lib_cells "${family}x*_ASAP7_75t_$vt"] {
                set candidate_name [get_name $candidate]
                if {[string match *xp* $candidate_name] || ![sta::equiv_cells $master $candidate]} continue
                set candidate_area [get_property $candidate area]
                if {$candidate_area > $area && ($best eq "" || $candidate_area < [get_property $best area])} {
                    set best $candidate
                }
            }
            if {$best ne ""} {
                replace_cell $cell $best
                incr swapped
            }
        }
        puts "$stage: slew round $round, $swapped of [dict size $drivers] drivers upsized"
        if {$swapped == 0} break
    }
}
