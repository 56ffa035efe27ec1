# Jelep-FPU clock tree, hold in scan shift

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] signoff_view.tcl]
flow_open_signoff_corners cts_tree
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Read the shift constraints on the built tree
# Both corners are loaded, so hold is repaired at FF while setup at SS guards every change. The
# parasitics come first, because the constraints find the register at the mean clock arrival.
estimate_parasitics -placement
flow_read_signoff_constraints shift
set hold_before [sta::worst_slack -min]
puts [format "cts_shift: hold %.1f ps in shift before repair" $hold_before]

# Delay the late scan inputs alone, then repair what is left
# The scan inputs get a margin that covers the change from placement parasitics to the routed ones,
# so that the routed database needs only a few cells more. Other endpoints keep the functional
# repair's 4 ps, because their hold cells would sit on functional paths.
source [file join [file dirname [info script]] shift_hold.tcl]
set delay_cells [repair_scan_inputs cts_shift_hold 10.0]
estimate_parasitics -placement
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 4
set_dont_use [get_lib_cells HB*]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
set hold_after [sta::worst_slack -min]
puts [format "cts_shift: hold %.1f ps in shift after repair, %d scan input delay cells" $hold_after $delay_cells]

# Save with the tree's report
set source [open $flow_dir/cts_tree.rpt]
set lines [split [string trim [read $source]] \n]
close $source
lappend lines [format "shift_hold_before_repair_ps %.1f" $hold_before]
lappend lines "shift_scan_input_delay_cells $delay_cells"
lappend lines [format "shift_hold_slack_ps %.1f" $hold_after]
lappend lines "shift_run_time_s [expr {[clock seconds] - $flow_start}]"
write_db $flow_dir/cts.odb
set report [open $flow_dir/cts.rpt w]
puts $report [join $lines \n]
close $report
puts "flow: wrote cts.odb and cts.rpt"
