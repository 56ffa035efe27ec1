# Post-route timing fix, routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] signoff_view.tcl]
flow_open_signoff fix_slew FF
set block [ord::get_db_block]

# Cells and layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Read the routed parasitics at FF
# Hold is repaired at the fast corner alone and with scan_en held at 0, as sign-off times it. The flow's
# own view found 14 hold misses on the first routed database where this one finds 166, most of them
# on scan inputs behind clock gates. The shift session's new cells split some routed nets, which
# route.spef then names with pins that are no longer on them (STA-1651), so the repair sees those nets
# without their wires. The repair is kept as released, and no hold figure is printed from this view.
read_spef $flow_dir/route.spef
flow_read_signoff_constraints

# Read every cell's master and place before the ECO
set before {}
set record [open $flow_dir/fix_before.txt]
while {[gets $record line] >= 0} {
    lassign $line name master x y
    dict set before $name [list $master [list $x $y]]
}
close $record

# Open the incremental global route
global_route -start_incremental

# Upsize slew drivers at FF, then repair hold with the delay cells allowed
flow_upsize_slew_drivers fix
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -skip_buffer_removal -hold_margin 5
set_dont_use [get_lib_cells HB*]

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] \
            && [lindex [dict get $before $name] 1] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Find the cells that changed and unroute their nets
set added 0
set resized 0
set moved 0
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        incr moved
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
# Route every signal net afresh after a pin lost access
# An incremental route stopped on DRT-1231 at a pin of a net that the fix did not touch, and removing
# that net's wires alone let the next route stop at another such pin, 40 minutes later each time
# (fix-3). After such a stop, the wires of every signal net are removed and the router runs on the
# global route's guides, which the database keeps. Clock nets keep their wires.
set access_file $flow_dir/fix_access_nets.txt
set reroute_all [file exists $access_file]
if {$reroute_all} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    puts "fix: wires of $destroyed signal nets removed for a full detailed route"
}

# The global router only routes nets that change while it is open, and the earlier phases changed
# cells in sessions of their own. Each net is therefore cut from one pin and joined again.
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental

# Give guides to the nets that the global router left without
# Nets that an earlier session added and whose pins share one routing cell get no guide from the
# incremental global route. Each gets the cells around its pins on M1 to M3, as the router gives a
# local net, and detailed routing stops if any net is still without one.
set tech [[ord::get_db] getTech]
set cell_size 570
set guided 0
set unguided {}
set guide_nets $nets
if {$reroute_all} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL"} {
            dict set guide_nets [$net getName] $net
        }
    }
}
dict for {name net} $guide_nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [llength [$net getGuides]] > 0} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        lappend unguided $name
        continue
    }
    set box [odb::Rect] 
    $box init [expr {[tcl::mathfunc::min {*}$xs] / $cell_size * $cell_size}] \
        [expr {[tcl::mathfunc::min {*}$ys] / $cell_size * $cell_size}] \
        [expr {([tcl::mathfunc::max {*}$xs] / $cell_size + 1) * $cell_size}] \
        [expr {([tcl::mathfunc::max {*}$ys] / $cell_size + 1) * $cell_size}]
    set m1 [$tech findLayer M1]
    set m2 [$tech findLayer M2]
    set m3 [$tech findLayer M3]
    [odb::dbGuide_create $net $m1 $m2 $box 0] setIsConnectedToTerm 1
    odb::dbGuide_create $net $m2 $m3 $box 0
    odb::dbGuide_create $net $m3 $m2 $box 0
    incr guided
}
puts "fix: gave guides to $guided local nets"
if {[llength $unguided] > 0} {
    error "fix: [llength $unguided] nets to route have no global route, for example [lrange $unguided 0 4]"
}
puts "fix: $added cells added, $resized resized, $moved moved, [dict size $nets] nets to route again"

# Route the changed nets
set markers 0
if {[dict size $nets] > 0} {
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $flow_dir/fix_drc.rpt -output_maze $flow_dir/fix_maze.log \
            -droute_end_iter 64 -verbose 1
    } message]
    set router_log [utl::teeStringEnd]

    # Note a pin without access point for the next attempt
    if {$failed} {
        if {![regexp {Pin (\S+) does not have access point} "$router_log $message" -> pin_name]} {
            error "fix: detailed routing stopped: $message"
        }
        if {$reroute_all} {
            error "fix: $pin_name has no access point in a full detailed route"
        }
        set file [open $access_file a]
        puts $file $pin_name
        close $file
        puts "fix: $pin_name has no access point, every signal net is routed afresh in the next attempt"
        exit 3
    }
    set markers [lindex [regexp -all -inline {Number of violations = (\d+)} $router_log] end]
    if {$markers eq ""} {
        error "fix: no violation count in the detailed router's report"
    }
}
if {![design_is_routed -verbose]} {
    write_db $flow_dir/fix_failed.odb
    error "fix: some nets are not routed"
}

# Fill every row again
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
if {$markers > 0} {
    write_db $flow_dir/fix_failed.odb
    error "fix: $markers routing markers after the ECO"
}

# Save
# Timing of the routed fix is read on its extracted parasitics by the clock reports that follow.
set setup_lines {}
foreach phase {fix_setup fix_shift fix_slew} {
    set report [open $flow_dir/$phase.rpt]
    lappend setup_lines {*}[split [string trim [read $report]] \n]
    close $report
}
flow_save fix [list {*}$setup_lines \
    "cells_added $added" \
    "cells_resized $resized" \
    "cells_moved $moved" \
    "nets_rerouted [dict size $nets]" \
    "drc_markers $markers"]
