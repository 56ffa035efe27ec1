# Jelep-FPU clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
flow_open_corners place
flow_read_constraints
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Cells and layers for repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Move the register-bus clock gate next to the clock pin
# The gate then sits beside the clock root and the bus registers, which keeps its branch short, and
# the tree builder balances that branch against the register tree.
set clock_pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_pin_x [expr {([$clock_pin_box xMin] + [$clock_pin_box xMax]) / 2}]
set axi_gate [$block findInst u_axi_clock_gate.u_gate]
if {$axi_gate eq "NULL"} {
    error "cts: the register-bus clock gate u_axi_clock_gate.u_gate was not found"
}
$axi_gate setLocation [expr {$clock_pin_x + 2 * $micron}] [expr {[[$block getCoreArea] yMin] + round(0.27 * $micron)}]
$axi_gate setPlacementStatus PLACED
detailed_placement
puts [format "cts: register-bus clock gate at %.2f %.2f um" \
    {*}[lmap value [$axi_gate getLocation] {expr {double($value) / $micron}}]]

# Take the register-file clock pins off the clock net
# The tree builder would put the macros on a branch of their own, with no control over how far ahead
# of the registers they are clocked. They are hung on the register tree after it is built.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        lappend macros $inst
        foreach pin {rclk wclk} {
            [$inst findITerm $pin] disconnect
        }
    }
}
puts "cts: took rclk and wclk of [llength $macros] macros off the clock net"

# Build the register tree
# Clock wires are estimated on M5 (19 ohm/um), where the router puts them, instead of at the
# platform's 51 ohm/um, which makes the builder insert more levels than the wires need.
# The register-bus clock is deleted for the build and comes back with the constraints below. The
# builder's latency balancing finds no path to registers behind a generated clock, and it then pads
# the gate with delay buffers (13 of them, 533 ps at the gate, when the clock was left in).
delete_generated_clock [get_clocks axi_clk]
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure the mean register arrival, late at SS
proc mean_register_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
        if {[get_name [[$pin instance] cell]] eq "fakeregfile_64x64"} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}
set register_mean [mean_register_arrival]
puts [format "cts: mean register arrival %.1f ps late at SS" $register_mean]

# Return the instance pin that drives a net, or nothing for a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# List the tree's nets with the arrival at their driver
# Only buffers are followed, so no net behind a clock gate can be chosen.
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [net_driver $net]
    set arrival [expr {$driver eq "" ? 0.0 : [get_property [get_pins [$driver getName]] arrival_max_rise]}]
    lappend tree_nets [list $net $arrival]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}
puts "cts: [llength $tree_nets] nets in the register tree"

# Return the distance in um from a point to the nearest pin of a net
proc net_distance {net x y} {
    global micron
    set best 1e9
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {$found} {
            set best [expr {min($best, (abs($pin_x - $x) + abs($pin_y - $y)) / double($micron))}]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set best [expr {min($best, (abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($micron))}]
    }
    return $best
}

# Return the mean late SS arrival at a list of macros' clock pins
proc macro_arrival {insts} {
    set sum 0.0
    foreach inst $insts {
        foreach pin {rclk wclk} {
            set sum [expr {$sum + [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]}]
        }
    }
    return [expr {$sum / (2 * [llength $insts])}]
}

# Return a new clock buffer centred on a point, with the net that it drives
proc add_clock_buffer {name x y} {
    global block buffer_master
    set buffer [odb::dbInst_create $block $buffer_master "regfile_clock_buffer_$name"]
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "regfile_clock_$name"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return [list $buffer $net]
}

# Give each facing pair a buffer in its channel
# One BUFx12 drives the pair's four clock pins (100 fF) and takes about 90 ps at SS to do so.
set buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
set pairs {}
foreach inst $macros {
    regexp {bank\\?\[([0-3])\\?\].*copy\\?\[([0-3])\\?\]} [$inst getName] -> bank copy
    dict lappend pairs "bank${bank}_[lindex {AB CS} [expr {$copy / 2}]]" $inst
}
set rows {}
dict for {pair insts} [lsort -stride 2 $pairs] {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [[$inst findITerm rclk] getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $insts]}]
    set y [expr {$y / [llength $insts]}]
    lassign [add_clock_buffer $pair $x $y] buffer net
    foreach inst $insts {
        foreach pin {rclk wclk} {
            [$inst findITerm $pin] connect $net
        }
    }
    set row [expr {[string index $pair 4] < 2 ? "north" : "south"}]
    dict lappend rows $row [list $buffer $x $y $insts]
}

# Give each row of four pairs a buffer at its middle
set row_buffers {}
dict for {row members} $rows {
    set x 0
    set y 0
    set loads {}
    set insts {}
    foreach member $members {
        lassign $member buffer pair_x pair_y pair_insts
        incr x $pair_x
        incr y $pair_y
        lappend loads [$buffer findITerm A]
        lappend insts {*}$pair_insts
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    lassign [add_clock_buffer $row $x $y] buffer net
    foreach load $loads {
        $load connect $net
    }
    dict set row_buffers $row [list $buffer $x $y $insts 160.0]
}

# Hang each row buffer on the register tree
# The tap is the tree net whose arrival puts the macro clock pins about 140 ps ahead of the mean
# register arrival at SS. At FF the lead is a little over half of that, which covers the macros' 50 ps
# input hold without delay cells, and at SS it stays well below the 200 ps that the write path allows. The branch delay from tap to pins is first taken as 160 ps plus 0.3 ps an um of wire
# to the tap, then corrected by what each round measures.
set macro_lead 140.0
set target [expr {$register_mean - $macro_lead}]
set taps {}
for {set round 1} {$round <= 3} {incr round} {
    dict for {row entry} $row_buffers {
        lassign $entry buffer x y insts branch
        set best {}
        foreach tree_entry $tree_nets {
            lassign $tree_entry net arrival
            set distance [net_distance $net $x $y]
            set error [expr {$arrival + 0.3 * $distance + $branch - $target}]
            if {$best eq "" || abs($error) < abs([lindex $best 0])} {
                set best [list $error $net $arrival $distance]
            }
        }
        lassign $best error net arrival distance
        [$buffer findITerm A] connect $net
        dict set taps $row [list $net $arrival $distance]
    }
    estimate_parasitics -placement
    set settled 1
    dict for {row entry} $row_buffers {
        lassign $entry buffer x y insts branch
        lassign [dict get $taps $row] net arrival distance
        set measured [macro_arrival $insts]
        set error [expr {$measured - $target}]
        puts [format "cts: round %d, %s row on %s (%.1f ps, %.1f um away), %+.1f ps from the target" \
            $round $row [$net getName] $arrival $distance $error]
        dict set row_buffers $row [list $buffer $x $y $insts [expr {$measured - $arrival - 0.3 * $distance}]]
        if {abs($error) > 15} {
            set settled 0
        }
    }
    if {$settled} break
}
global_connect
detailed_placement
estimate_parasitics -placement

# Check the macro lead before repair
set register_mean [mean_register_arrival]
set leads {}
foreach inst $macros {
    lappend leads [expr {$register_mean - [macro_arrival [list $inst]]}]
}
set least_lead [tcl::mathfunc::min {*}$leads]
set most_lead [tcl::mathfunc::max {*}$leads]
puts [format "cts: macros %.1f to %.1f ps ahead of the mean register arrival %.1f ps at SS" \
    $least_lead $most_lead $register_mean]
if {$least_lead < 78 || $most_lead > 200} {
    error "cts: the macro clock lead is outside 78 to 200 ps at SS"
}

# Order the scan chains along the clock tree
# Stitched after global placement, a chain links flops of different leaves at most steps, and each
# such link meets the tree's full skew in shift hold. Chain neighbours now share a leaf where they can.
source [file join [file dirname [info script]] scan_reorder.tcl]

# Read the constraints again on the built tree
flow_read_constraints_on_tree
estimate_parasitics -placement
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
puts [format "cts: before repair, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Sort the hold misses by endpoint pin
set hold_margin 4
set hold_misses {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 20000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set pin [lindex [split $endpoint /] end]
    if {[get_property $path slack] < 0} {
        dict incr hold_misses "$pin below 0"
    } else {
        dict incr hold_misses "$pin below margin"
    }
}
dict for {pin count} $hold_misses {
    puts "cts: hold before repair, $count endpoints at pin $pin"
}

# Repair setup with margin, then hold at both corners
# Global routing has cost about 90 ps of setup against the placement estimate, so setup is repaired to
# 20 ps here. The platform bars the delay cells (HB*) with every other xp cell. Hold repair may use them, which
# takes about half as many cells as BUFx2 chains for the same delay.
repair_timing -setup -skip_pin_swap -setup_margin 20
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells HB*]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Count hold buffers, and those in front of macro inputs
set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
set macro_hold_buffers {}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in {rclk wclk}} continue
        set net [$iterm getNet]
        set driver [net_driver $net]
        while {$driver ne "" && [string match hold* [[$driver getInst] getName]]} {
            dict set macro_hold_buffers [[$driver getInst] getName] 1
            set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
        }
    }
}

# Report
set clock_buffers 0
foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|delaybuf|regfile_clock_buffer)} [$inst getName]]} {
        incr clock_buffers
    }
}
set register_mean [mean_register_arrival]
set leads {}
foreach inst $macros {
    lappend leads [expr {$register_mean - [macro_arrival [list $inst]]}]
}
set lines {}
lappend lines "clock_buffers $clock_buffers"
lappend lines [format "register_mean_arrival_ss_ps %.1f" $register_mean]
lappend lines [format "macro_lead_ss_ps %.1f %.1f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
dict for {row tap} $taps {
    lappend lines "macro_tap_$row [[lindex $tap 0] getName]"
}
lappend lines [format "setup_before_repair_ps %.1f" $setup_before]
lappend lines [format "hold_before_repair_ps %.1f" $hold_before]
lappend lines [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
lappend lines [format "worst_hold_slack_ps %.1f" [sta::worst_slack -min]]
lappend lines [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
lappend lines "hold_buffers $hold_buffers"
lappend lines "macro_input_hold_buffers [dict size $macro_hold_buffers]"
flow_save cts_tree $lines placement_estimates
