# Jelep-FPU routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
flow_open_corners cts
flow_read_constraints_on_tree
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Cells and layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $flow_dir/route_congestion.rpt -allow_congestion -verbose
set router_log [utl::teeStringEnd]
estimate_parasitics -global_routing
set unrepaired_setup [sta::worst_slack -max]
set unrepaired_hold [sta::worst_slack -min]
puts [format "route: before repair, setup %.1f ps, hold %.1f ps" $unrepaired_setup $unrepaired_hold]

set overflow [lindex [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} $router_log] end]
if {$overflow eq ""} {
    error "route: no overflow figure in the global router's report"
}
puts "route: global route overflow $overflow before repair"

# Count the congested cells of an incremental route
# The incremental router prints no overflow table. It writes the congestion report only for congested
# cells, so the report is removed first and a missing report counts as none.
proc flow_incremental_overflow {report} {
    if {![file exists $report]} {
        return 0
    }
    set source [open $report]
    set text [read $source]
    close $source
    set cells [regexp -all -line {^violation type} $text]
    if {$cells == 0 && [string trim $text] ne ""} {
        error "route: unread congestion report $report"
    }
    return $cells
}

# Repair timing on the global route
# The routed layers' resistance costs setup that the placement estimate did not show, so repair runs
# again on the global route's parasitics, and only the nets that it touches are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin 25
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 8
set_dont_use [get_lib_cells HB*]
detailed_placement
set congestion_report $flow_dir/route_congestion_repaired.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
set overflow [expr {$overflow + [flow_incremental_overflow $congestion_report]}]
estimate_parasitics -global_routing
puts [format "route: global route overflow %d, setup %.1f ps after the first repair" $overflow [sta::worst_slack -max]]

# Repair setup again on the new global route
# Routing the repaired nets again can cost more than the repair won. In route-4 the worst FMA paths went
# from +5.0 to -31.9 ps, mostly on a 60-load net whose new route reached a far clone, so up to two more
# rounds size and buffer on the updated route.
for {set round 2} {$round <= 3 && [sta::worst_slack -max] < 15} {incr round} {
    global_route -start_incremental
    repair_timing -setup -skip_pin_swap -setup_margin 25
    detailed_placement
    file delete $congestion_report
    global_route -end_incremental -congestion_report_file $congestion_report
    set overflow [flow_incremental_overflow $congestion_report]
    estimate_parasitics -global_routing
    puts [format "route: round %d, overflow %d, setup %.1f ps" $round $overflow [sta::worst_slack -max]]
}
set global_setup [sta::worst_slack -max]
set global_hold [sta::worst_slack -min]
puts [format "route: global route overflow %d, setup %.1f ps, hold %.1f ps" $overflow $global_setup $global_hold]

# Judge the global route
# Detailed routing takes most of the run and cannot mend congestion or slack, so the stage stops here
# and keeps the database for a look at the congestion map.
if {$overflow > 0 || $global_setup < -20} {
    write_db $flow_dir/route_global.odb
    error "route: global route has $overflow overflow and [format %.1f $global_setup] ps of setup, so detailed routing is not started"
}

# Repair antennas
repair_antennas -iterations 5
check_placement -verbose

# Route in detail
# The router takes its layers from set_routing_layers, so signals stay at or below M7 and M8 and M9
# are left to the core's grid.
utl::teeStringBegin
detailed_route -output_drc $flow_dir/route_drc.rpt -output_maze $flow_dir/route_maze.log \
    -droute_end_iter 64 -verbose 1
set router_log [utl::teeStringEnd]
set markers [lindex [regexp -all -inline {Number of violations = (\d+)} $router_log] end]
set wire_length [lindex [regexp -all -inline {Total wire length = ([0-9.]+) um} $router_log] end]
if {$markers eq "" || $wire_length eq ""} {
    error "route: no violation count or wire length in the detailed router's report"
}
set antennas [check_antennas -report_file $flow_dir/route_antennas.rpt]
if {![design_is_routed]} {
    error "route: some nets are not routed"
}

# Check the keep-out for wires
set keepout ""
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout $box
    }
}
if {$keepout eq ""} {
    error "route: no keep-out at the northeast corner"
}
set keepout_points 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} continue
        lassign [$decoder getPoint] x y
        if {$x > [$keepout xMin] && $y > [$keepout yMin]} {
            incr keepout_points
        }
    }
}
puts "route: $keepout_points wire points inside the keep-out"

# Fill every row
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
set row_area 0.0
foreach row [$block getRows] {
    set site [$row getSite]
    set row_area [expr {$row_area + double([$row getSiteCount]) * [$site getWidth] * [$site getHeight]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set empty_sites [expr {round(($row_area - $cell_area) / ([$site getWidth] * [$site getHeight]))}]
puts "route: $empty_sites empty sites after fill"

# Stop on anything that sign-off would reject
if {$markers > 0 || $keepout_points > 0 || $empty_sites != 0} {
    write_db $flow_dir/route_failed.odb
    error "route: $markers routing markers, $keepout_points wire points in the keep-out, $empty_sites empty sites"
}

# Save before extraction, which drops the router's patches
estimate_parasitics -global_routing
flow_save route [list \
    "global_overflow $overflow" \
    [format "global_setup_before_repair_ps %.1f" $unrepaired_setup] \
    [format "global_hold_before_repair_ps %.1f" $unrepaired_hold] \
    [format "global_setup_slack_ps %.1f" $global_setup] \
    [format "global_hold_slack_ps %.1f" $global_hold] \
    "drc_markers $markers" \
    "antenna_violations $antennas" \
    [format "wire_length_um %.0f" $wire_length] \
    "keepout_wire_points $keepout_points" \
    "empty_sites $empty_sites" \
    [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]] \
    [format "worst_hold_slack_ps %.1f" [sta::worst_slack -min]]] global_route_estimates
