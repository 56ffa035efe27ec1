# Post-route timing fix, slew of the new cells at SS

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] signoff_view.tcl]
flow_open_signoff fix_shift SS
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Read the cells that stood before the fix
set before {}
set record [open $flow_dir/fix_before.txt]
while {[gets $record line] >= 0} {
    dict set before [lindex $line 0] 1
}
close $record

# Read the constraints on placement estimates
# A delay cell that the shift session puts at a chain's first flop takes over that flop's scan-in net,
# and route.spef names that net without the new pin. The new cells' inputs are therefore judged on
# placement estimates, and only their drivers are upsized, since the estimates differ from the routed
# wires elsewhere. The estimate read a routed 347.5 ps as 307.7 ps on signoff-8, so the new cells are
# held to 256 ps, 80% of the kit's 320 ps.
estimate_parasitics -placement
flow_read_signoff_constraints
set_max_transition 256 [current_design]

# Upsize the drivers of new cells' inputs over the slew limit
global_route -start_incremental
set upsized 0
for {set round 1} {$round <= 4} {incr round} {
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set drivers {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        set pin [get_pins $name]
        if {[get_property $pin direction] ne "input"} continue
        if {[dict exists $before [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} continue
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    set swapped 0
    foreach name [dict keys $drivers] {
        set cell [get_cells $name]
        set master [get_lib_cells -of_objects $cell]
        set vt [lindex [split [get_name $master] _] end]
        set best ""
        regexp {^(.*?)x[0-9]} [get_name $master] -> family
        foreach candidate [get_lib_cells "${family}x*_ASAP7_75t_$vt"] {
            if {[string match *xp* [get_name $candidate]] || ![sta::equiv_cells $master $candidate]} continue
            set area [get_property $candidate area]
            if {$area > [get_property $master area] && ($best eq "" || $area < [get_property $best area])} {
                set best $candidate
            }
        }
        if {$best ne ""} {
            puts "fix_slew: $name [get_name $master] to [get_name $best]"
            replace_cell $cell $best
            incr swapped
        }
    }
    puts "fix_slew: round $round, $swapped of [dict size $drivers] drivers of new cells upsized"
    incr upsized $swapped
    if {$swapped == 0} break
}

# Save with the phase's report
set report [open $flow_dir/fix_slew.rpt w]
puts $report "parasitics_slew placement_estimates\nnew_cell_slew_drivers_upsized $upsized"
close $report
write_db $flow_dir/fix_slew.odb
