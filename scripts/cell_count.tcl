# Jelep-FPU cell count

set project_root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CELL_COUNT_DB)] ? $::env(CELL_COUNT_DB) : "$project_root/build/flow/final.odb"}]

# Planned standard cells in the final layout
# The 53,526 synthesized cells of the current RTL, plus the ties, buffers, clock tree and hold cells that
# route-5 and its timing fix (eco-3) added. The band holds the 3% that an ECO revision may add, and one
# more writeback entry a thread (about 3,000 cells) falls outside it.
set planned 59500
set band 0.05

if {![file exists $database]} {
    puts "cell_count: FAIL, database $database is missing"
    exit 1
}
puts "cell_count: reading $database"
read_db $database
set block [ord::get_db_block]

# Sort the instances by what they do
# Fill, decap and tap cells carry no logic and are left out of the count. Buffers are split by the
# step that added them, which the instance name gives.
set classes {macro 0 tap 0 fill 0 tie 0 clock_buffer 0 hold_buffer 0 port_buffer 0 placement_buffer 0 repair_buffer 0 flop 0 logic 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} {
        set class macro
    } elseif {[string match TAPCELL* $cell]} {
        set class tap
    } elseif {[regexp {^(FILLER|DECAP)} $cell]} {
        set class fill
    } elseif {[string match TIE* $cell]} {
        set class tie
    } elseif {[regexp {^(clkbuf|clkload|delaybuf|regfile_clock_buffer|cts_)} $name]} {
        set class clock_buffer
    } elseif {[string match hold* $name]} {
        set class hold_buffer
    } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
        set class port_buffer
    } elseif {[regexp {^place[0-9]+$} $name]} {
        set class placement_buffer
    } elseif {[regexp {^(rebuffer|split|wire|max_cap|max_length|load_slew|gate_clone|clone)} $name]} {
        set class repair_buffer
    } elseif {[$master isSequential]} {
        set class flop
    } else {
        set class logic
    }
    dict incr classes $class
}
if {[dict get $classes macro] != 16} {
    puts "cell_count: FAIL, [dict get $classes macro] macros, wanted 16"
    exit 1
}

# Compare with the plan
set counted 0
dict for {class count} $classes {
    puts [format "cell_count: %-16s %6d" $class $count]
    if {$class ni {macro tap fill}} {
        incr counted $count
    }
}
set ratio [expr {double($counted) / $planned}]
puts [format "cell_count: %d standard cells without fill and taps, %.2f times the planned %d" $counted $ratio $planned]
if {abs($ratio - 1.0) > $band} {
    puts [format "cell_count: FAIL, outside %d%% of the planned count" [expr {round(100 * $band)}]]
    exit 1
}
puts "cell_count: PASS"
