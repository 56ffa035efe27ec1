# Jelep-FPU ECO routing of a revision's changed nets

source [file join [file dirname [info script]] .. flow setup.tcl]
set revision $::env(ECO_REVISION)

# Record the base database's cells and each net's pins
# The base is read into a database of its own, which is dropped again before the revision's is read.
proc physical_only {inst} {
    return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {$iterm getName}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $pins]
}

puts "$revision: reading the base $::env(ECO_DB)"
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_DB)
set base_block [[$base_db getChip] getBlock]
set before_cells {}
set standard_cells 0
foreach inst [$base_block getInsts] {
    if {[physical_only $inst]} continue
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![[$inst getMaster] isBlock]} {
        incr standard_cells
    }
}
set before_nets {}
foreach net [$base_block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set before_nets [$net getName] [net_pins $net]
    }
}
odb::dbDatabase_destroy $base_db
puts "$revision: the base holds $standard_cells standard cells and [dict size $before_nets] signal nets"

# Read the changed database
puts "$revision: reading $revision.odb"
read_db $flow_dir/$revision.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Compare cells with the base
set changes [dict create added {} removed {} resized {} moved {}]
set present {}
foreach inst [$block getInsts] {
    if {[physical_only $inst]} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $before_cells $name]} {
        dict lappend changes added $inst
        continue
    }
    lassign [dict get $before_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        dict lappend changes resized $inst
    } elseif {$location ne [$inst getLocation]} {
        dict lappend changes moved $inst
    }
}
dict for {name record} $before_cells {
    if {![dict exists $present $name]} {
        dict lappend changes removed $name
    }
}
foreach kind {added removed resized moved} {
    set count_$kind [llength [dict get $changes $kind]]
}
puts "$revision: $count_added cells added, $count_removed removed, $count_resized resized, $count_moved moved"

# Find the nets whose pins changed, and the nets of every new, resized or moved cell
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
        dict set nets $name $net
    }
}
foreach inst [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}

# Unroute the changed nets and route them again globally
# The changes were made in a session of their own, and the global router routes only nets that change
# while it is open. A base net is therefore cut from one pin and joined again. A net that the router
# does not know, because it is new or had a single pin in the base, is made again under its name.
remove_fillers
global_route -start_incremental
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[dict exists $before_nets $name] && [llength [dict get $before_nets $name]] > 1} {
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
        continue
    }
    set fresh [odb::dbNet_create $block ${name}_routed]
    $fresh setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
        $bterm disconnect
        $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
    dict set nets $name $fresh
}
global_route -end_incremental
puts "$revision: [dict size $nets] nets to route again"

# Give guides to the nets that the global router left without
# A net whose pins share one routing cell gets no guide from the incremental global route, and neither
# does a port net that had no load in the base. Each gets the routing cells around its pins on every
# layer from M1 up to its highest pin, as the router gives a local net.
set tech [[ord::get_db] getTech]
set cell_size [$block getGCellTileSize]
set guided 0
dict for {name net} $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [llength [$net getGuides]] > 0} continue
    set xs {}
    set ys {}
    set top 3
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                lappend xs [$pin_box xMin] [$pin_box xMax]
                lappend ys [$pin_box yMin] [$pin_box yMax]
                regexp {M([0-9]+)} [[$pin_box getTechLayer] getName] -> level
                set top [expr {max($top, $level)}]
            }
        }
    }
    if {[llength $xs] < 2} {
        error "$revision: net $name has no global route and fewer than two placed pins"
    }
    set box [odb::Rect]
    $box init [expr {[tcl::mathfunc::min {*}$xs] / $cell_size * $cell_size}] \
        [expr {[tcl::mathfunc::min {*}$ys] / $cell_size * $cell_size}] \
        [expr {([tcl::mathfunc::max {*}$xs] / $cell_size + 1) * $cell_size}] \
        [expr {([tcl::mathfunc::max {*}$ys] / $cell_size + 1) * $cell_size}]
    for {set level 1} {$level <= $top} {incr level} {
        set layer [$tech findLayer M$level]
        set via_layer [$tech findLayer M[expr {$level < $top ? $level + 1 : $level - 1}]]
        set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
        if {$level == 1 || ($level == $top && [llength [$net getBTerms]] > 0)} {
            $guide setIsConnectedToTerm 1
        }
    }
    incr guided
}
puts "$revision: gave guides to $guided nets"

# Remove the wires of the scan-enable nets and of nets that lost pin access before
# Detailed routing on this block stops with DRT-1231, a pin without an access point, at pins of nets
# that the change did not touch. Every stop seen so far was at the SE pin of a scan flop, and the
# stop moved to another such pin after the first net's wires alone were removed. The scan-enable
# nets therefore keep only their guides and are routed afresh. A stop at any other pin ends the
# session with code 3, after its net is noted in eco_access_nets.txt, and make starts the step
# again, which removes that net's wires as well.
set fresh_nets {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SE] getNet]
        if {$net ne "NULL"} {
            dict set fresh_nets [$net getName] $net
        }
    }
}
set access_file $flow_dir/eco_access_nets.txt
set access_nets {}
if {[file exists $access_file]} {
    set source [open $access_file]
    foreach name [split [string trim [read $source]] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "$revision: $access_file names net $name, which is not in the database"
        }
        dict set fresh_nets $name $net
        dict set access_nets $name 1
    }
    close $source
}
dict for {name net} $fresh_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set rerouted [llength [lsort -unique [concat [dict keys $nets] [dict keys $fresh_nets]]]]
puts "$revision: [dict size $fresh_nets] scan-enable and earlier stopped nets routed afresh"

# Route the changed nets in detail
utl::teeStringBegin
set failed [catch {
    detailed_route -output_drc $flow_dir/eco_drc.rpt -output_maze $flow_dir/eco_maze.log \
        -droute_end_iter 64 -verbose 1
} message]
set router_log [utl::teeStringEnd]
if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} "$router_log\n$message"]
    if {[llength $pins] == 0} {
        error "$revision: detailed routing stopped: $message"
    }
    set record [open $access_file a]
    foreach {line pin} $pins {
        set split [string last / $pin]
        set name [string range $pin 0 [expr {$split - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "$revision: DRT-1231 names pin $pin, which is not in the database"
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {$net eq "NULL" || [dict exists $fresh_nets [$net getName]]} {
            error "$revision: pin $pin lost access although its net was routed afresh"
        }
        puts $record [$net getName]
        puts "$revision: routing stopped at $pin, net [$net getName] is routed afresh in the next session"
    }
    close $record
    exit 3
}
set markers [lindex [regexp -all -inline {Number of violations = (\d+)} $router_log] end]
if {$markers eq ""} {
    error "$revision: no violation count in the detailed router's report"
}
if {![design_is_routed -verbose]} {
    write_db $flow_dir/eco_failed.odb
    error "$revision: some nets are not routed"
}

# Fill every row again
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
if {$markers > 0} {
    write_db $flow_dir/eco_failed.odb
    error "$revision: $markers routing markers after the ECO"
}

# Save the database and the list of changes
# A new flop is listed with its clock leaf and the base flop whose scan input it now drives.
write_db $flow_dir/eco.odb
set record [open $flow_dir/eco_changes.txt w]
foreach kind {added removed resized moved} {
    foreach item [dict get $changes $kind] {
        puts $record [list $kind [expr {$kind eq "removed" ? $item : [$item getName]}]]
    }
}
foreach inst [dict get $changes added] {
    set clock [$inst findITerm CLK]
    set output [$inst findITerm QN]
    if {$clock eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} continue
    set neighbour ""
    foreach iterm [[$output getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set neighbour [[$iterm getInst] getName]
        }
    }
    puts $record [list joined [$inst getName] [[$clock getNet] getName] $neighbour]
}
close $record

# Write the report
set lines [list \
    "base_standard_cells $standard_cells" \
    "cells_added $count_added" \
    "cells_removed $count_removed" \
    "cells_resized $count_resized" \
    "cells_moved $count_moved" \
    [format "added_and_moved_pct %.2f" [expr {100.0 * ($count_added + $count_moved) / $standard_cells}]] \
    "nets_rerouted $rerouted" \
    "nets_rerouted_for_pin_access [dict size $access_nets]" \
    "drc_markers $markers" \
    "run_time_s [expr {[clock seconds] - $flow_start}]"]
set report [open $flow_dir/eco.rpt w]
puts $report [join $lines \n]
close $report
foreach line $lines {
    puts "$revision: $line"
}
puts "$revision: wrote eco.odb, eco.rpt and eco_changes.txt"
