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
# times against axi_clk can miss hold here alone.
read_spef $flow_dir/route.spef
flow_read_signoff_constraints shift
set hold_before [sta::worst_slack -min]
puts [format "fix_shift: routed hold %.1f ps at FF in shift" $hold_before]

# Delay the late scan inputs alone
source [file join [file dirname [info script]] shift_hold.tcl]
set delay_count [repair_scan_inputs shift_hold 8.0]
global_connect

# Repair the remaining hold misses with the delay cells allowed
global_route -start_incremental
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -skip_buffer_removal -hold_margin 5
set_dont_use [get_lib_cells HB*]
set hold_after [sta::worst_slack -min]

set report [open $flow_dir/fix_shift.rpt w]
puts $report [format "routed_hold_slack_ff_shift_ps %.1f\nscan_input_delay_cells %d\nrepaired_hold_slack_ff_shift_ps %.1f" \
    $hold_before $delay_count $hold_after]
close $report
puts [format "fix_shift: hold %.1f ps at FF in shift" $hold_after]
write_db $flow_dir/fix_shift.odb
