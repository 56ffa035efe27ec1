# Post-route timing fix, setup at SS

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] signoff_view.tcl]
flow_open_signoff route SS
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Read the routed parasitics, then the constraints
# The port budgets count from the register at the mean clock arrival, which the constraints find
# when they are read, so the parasitics must be in place by then.
read_spef $flow_dir/route.spef
flow_read_signoff_constraints
flow_tighten_loop
set setup_before [sta::worst_slack -max]
puts [format "fix_setup: routed setup %.1f ps at SS, read on route.spef" $setup_before]
set net_count [llength [$block getNets]]

# Record every cell's master and place for the routing phase
set before {}
set record [open $flow_dir/fix_before.txt w]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
    puts $record [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $record

# Upsize the drivers of pins over the slew limit
# Register clock pins are held to 58 ps at SS. Sign-off allows 60 ps at TT, and SS reads about 4%
# above TT on the clock leaves. An upsized clock buffer clocks its sinks earlier, which costs their
# input paths setup, so this comes before the setup repair. The incremental global route must be
# open while cells change, or the router's callback crashes.
# Data pins are held to 304 ps, 95% of the kit's 320 ps. The fix reads route.spef, while sign-off
# extracts the wiring after the fix's own route, which routes every net afresh once a pin loses
# access. One net read 318.9 ps here and 327.8 ps in sign-off on signoff-10.
set_max_transition 304 [current_design]
remove_fillers
global_route -start_incremental
flow_upsize_slew_drivers fix_setup 58

# Repair setup by sizing alone
# Buffering builds a net's tree from its global route, and the routed database does not hold one for
# every net (RSZ-0074). Pin swaps and buffer removal would rewire cells that are otherwise untouched.
repair_timing -setup -skip_pin_swap -skip_buffer_removal -skip_buffering -skip_gate_cloning -setup_margin 15

# Upsize again where the repair's sizing left a pin over the limit
flow_upsize_slew_drivers fix_setup 58
set slew_violations [sta::max_slew_violation_count]
puts "fix_setup: $slew_violations pins over the slew limit"

# Read the sized netlist on the same parasitics
# Sizing changes no net, so route.spef still describes every wire. Should a net ever be added, the
# figure would rest on nets without parasitics and is left out.
set sized_on route_spef
if {[llength [$block getNets]] != $net_count} {
    set sized_on none
}

# Count the resized cells
set resized {}
foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
        lappend resized [$inst getName]
    }
}
set report [open $flow_dir/fix_setup.rpt w]
puts $report "parasitics_routed route_spef"
puts $report [format "routed_setup_slack_ss_ps %.1f" $setup_before]
puts $report "parasitics_sized $sized_on"
if {$sized_on ne "none"} {
    set setup_after [sta::worst_slack -max]
    puts $report [format "repaired_setup_slack_ss_ps %.1f" $setup_after]
    puts [format "fix_setup: setup %.1f ps at SS after sizing, read on route.spef" $setup_after]
} else {
    puts "fix_setup: the sizing added nets, so no setup figure is read after it"
}
puts $report [format "cells_resized_ss %d\nslew_violations_ss %d" [llength $resized] $slew_violations]
close $report
puts "fix_setup: [llength $resized] cells resized"
write_db $flow_dir/fix_setup.odb
