# Jelep-FPU placement

source [file join [file dirname [info script]] setup.tcl]
flow_open gpl
flow_read_constraints
set block [ord::get_db_block]

# Cells and layers for repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Buffer ports and repair slew, capacitance and fanout
# A fanout bound splits wide data nets here, before the tree. Without it, the FMA's normalization
# limit (x4_limit into the X5 increment registers) reached the global route as a 60-load BUFx24 net
# whose registers sat 60 ps apart on the tree, and repairs on the route kept moving it (route-4).
estimate_parasitics -placement
buffer_ports
set_max_fanout 24 [current_design]
repair_design

# Legalize, then repair setup on the legal placement
# The clock tree and global routing each cost about 90 ps on the worst paths, so setup is repaired to
# a margin of 20 ps, and the repair may swap cells to SLVT where that is the cheaper move.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin 20
detailed_placement

# Check legality, connect the new cells' supply pins and check the grid
check_placement -verbose
global_connect
flow_check_supply_pins
flow_check_supplies
estimate_parasitics -placement

# Report the wakeup-select loop
# Its registers are the select cluster, the writeback queues with their bank arbiters, and the op queue
# heads, so the slack below covers the whole single-cycle loop.
set loop_registers {}
foreach cell [all_registers -cells] {
    if {[regexp {^(u_select|u_writeback)\.|(^|\.)u_op_queue\.} [get_full_name $cell]]} {
        lappend loop_registers $cell
    }
}
set loop_path [lindex [find_timing_paths -from $loop_registers -to $loop_registers -path_delay max] 0]
set loop_slack [get_property $loop_path slack]

# Count the SLVT share of standard cells
set standard 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr standard
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

# Report the worst paths
set lines {}
lappend lines "standard_cells $standard"
lappend lines [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $standard}]]
lappend lines [format "loop_setup_slack_ps %.1f" $loop_slack]
lappend lines [format "loop_worst_path %s %s" [get_full_name [get_property $loop_path startpoint]] \
    [get_full_name [get_property $loop_path endpoint]]]
lappend lines [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
foreach path [lrange [lsort -real -index 0 $paths] 0 9] {
    lassign $path slack start end
    lappend lines [format "path %s %s %.1f" $start $end $slack]
}
flow_save place $lines placement_estimates
