# Scan chain order by clock leaf

set block [ord::get_db_block]
set chain_count 16

# Return the net on an instance's output pin
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Return the clock net of a scan flop
proc clock_net {inst} {
    return [[$inst findITerm CLK] getNet]
}

# Find what a net reaches through buffers: the next scan input, or the chain's scan_out port
# The result is the kind (flop or port), the pin on this net where the way starts, and the flop.
proc scan_target {net chain} {
    set pending [list [list $net ""]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] current entry
        set pending [lrange $pending 1 end]
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} {
                return [list port [expr {$entry eq "" ? $bterm : $entry}] ""]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set first [expr {$entry eq "" ? $iterm : $entry}]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop $first $inst]
            }
            if {[regexp {^(BUF|HB)} $master] && [output_net $inst] ne "NULL"} {
                lappend pending [list [output_net $inst] $first]
            }
        }
    }
    return [list none "" ""]
}

# Trace one chain from its scan_in port
# The result is the net of the first scan input, the flops in order, and the pin or port that the
# last flop drives towards scan_out.
proc trace_chain {chain} {
    global block
    set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    lassign [scan_target $port_net $chain] kind entry inst
    if {$kind ne "flop"} {
        error "scan: scan_in\[$chain\] reaches no scan flop"
    }
    set head [[$inst findITerm SI] getNet]
    set flops [list $inst]
    while 1 {
        lassign [scan_target [[$inst findITerm QN] getNet] $chain] kind entry inst
        if {$kind eq "port"} {
            break
        }
        if {$kind ne "flop" || [llength $flops] > 100000} {
            error "scan: chain $chain ends without reaching scan_out\[$chain\]"
        }
        lappend flops $inst
    }

    # Take the port buffer's input, or the port itself, as the end to move
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tail $port
    foreach iterm [[$port getNet] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal] && [string match BUF* $master]} {
            set tail [[$iterm getInst] findITerm A]
        }
    }
    return [list $head $flops $tail]
}

# Return the distance between two points in database units
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Visit the clock tree depth first, nearest branch next
# A net's own scan flops come first, in nearest-neighbour order from where the walk stands, and then
# the nets that its buffers and clock gates drive, each time the nearest one next. Consecutive flops
# therefore share a leaf, and where they don't, their leaves are close on the tree.
proc visit_clock_net {net} {
    global scan_order walk_point visited
    if {[dict exists $visited [$net getName]]} return
    dict set visited [$net getName] 1
    set flops {}
    set branches {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops $inst
            }
        } elseif {[regexp {^(BUF|INV|ICG|CKINV|HB)} $master]} {
            set output [output_net $inst]
            if {$output ne "NULL"} {
                lappend branches [list $output [$inst getLocation]]
            }
        }
    }
    while {[llength $flops] > 0} {
        set best 0
        set best_distance [distance $walk_point [[lindex $flops 0] getLocation]]
        for {set index 1} {$index < [llength $flops]} {incr index} {
            set candidate [distance $walk_point [[lindex $flops $index] getLocation]]
            if {$candidate < $best_distance} {
                set best $index
                set best_distance $candidate
            }
        }
        set inst [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend scan_order $inst
        set walk_point [$inst getLocation]
    }
    while {[llength $branches] > 0} {
        set best 0
        set best_distance [distance $walk_point [lindex $branches 0 1]]
        for {set index 1} {$index < [llength $branches]} {incr index} {
            set candidate [distance $walk_point [lindex $branches $index 1]]
            if {$candidate < $best_distance} {
                set best $index
                set best_distance $candidate
            }
        }
        set branch [lindex $branches $best 0]
        set branches [lreplace $branches $best $best]
        visit_clock_net $branch
    }
}

# Count chain links whose two flops are on different clock nets
proc count_leaf_changes {chains} {
    set changes 0
    foreach flops $chains {
        for {set index 1} {$index < [llength $flops]} {incr index} {
            if {[clock_net [lindex $flops $index]] ne [clock_net [lindex $flops [expr {$index - 1}]]]} {
                incr changes
            }
        }
    }
    return $changes
}

# Trace the chains as stitched after global placement
set heads {}
set tails {}
set old_chains {}
set chained {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [trace_chain $chain] head flops tail
    lappend heads $head
    lappend tails $tail
    lappend old_chains $flops
    foreach inst $flops {
        dict set chained [$inst getName] 1
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {[dict size $chained] != $scan_flops} {
    error "scan: the chains hold [dict size $chained] of $scan_flops scan flops"
}

# Order every scan flop along the clock tree
set scan_order {}
set visited {}
set walk_point [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set walk_point [list [$walk_point xMin] [$walk_point yMin]]
visit_clock_net [[$block findBTerm clk] getNet]
if {[llength $scan_order] != $scan_flops} {
    error "scan: the clock tree reaches [llength $scan_order] of $scan_flops scan flops"
}

# Stitch the order into equal chains on the old ports
set new_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $scan_flops / $chain_count}]
    set last [expr {($chain + 1) * $scan_flops / $chain_count - 1}]
    set flops [lrange $scan_order $first $last]
    lappend new_chains $flops
    foreach inst $flops {
        [$inst findITerm SI] disconnect
    }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [lindex $heads $chain]
    foreach inst [lindex $new_chains $chain] {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            error "scan: [$inst getName] has no net on QN"
        }
    }
    set tail [lindex $tails $chain]
    $tail disconnect
    $tail connect $previous
}

# Remove nets left without a load
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1
            && [[lindex [$net getITerms] 0] isOutputSignal]} {
        set iterm [lindex [$net getITerms] 0]
        if {[[$iterm getMTerm] getName] eq "QN"} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
    }
}

set old_changes [count_leaf_changes $old_chains]
set new_changes [count_leaf_changes $new_chains]
set lengths [lmap flops $new_chains {llength $flops}]
puts "scan: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops in clock-tree order"
puts "scan: links between clock nets $old_changes before, $new_changes after"
