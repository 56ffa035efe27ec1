# Post-route timing fix, hold in scan shift at FF

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] signoff_view.tcl]
flow_open_signoff fix_setup FF
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Read the routed parasitics
# In shift every input counts from the core clock's mean arrival, so inputs that functional mode
# times against axi_clk can miss hold here alone. The setup session only resized cells, so
# route.spef describes every net of this netlist.
read_spef $flow_dir/route.spef
flow_read_signoff_constraints shift
set hold_before [sta::worst_slack -min]
puts [format "fix_shift: routed hold %.1f ps at FF in shift, read on route.spef" $hold_before]
set cells_before [llength [$block getInsts]]

# Delay the late scan inputs alone
source [file join [file dirname [info script]] shift_hold.tcl]
set delay_count [repair_scan_inputs shift_hold 8.0]
global_connect

# Repair the remaining hold misses with the delay cells allowed
global_route -start_incremental
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -skip_buffer_removal -hold_margin 5
set_dont_use [get_lib_cells HB*]

# Report without a figure after the repair
# The new delay cells' nets have no parasitics until they are routed, so hold after this repair is
# read only by the clock reports and sign-off on the extracted final database.
set hold_cells [expr {[llength [$block getInsts]] - $cells_before - $delay_count}]
set report [open $flow_dir/fix_shift.rpt w]
puts $report [format "parasitics_routed route_spef\nrouted_hold_slack_ff_shift_ps %.1f\nscan_input_delay_cells %d\nshift_hold_cells %d" \
    $hold_before $delay_count $hold_cells]
close $report
puts "fix_shift: $delay_count scan-input delay cells and $hold_cells hold cells added"
write_db $flow_dir/fix_shift.odb
