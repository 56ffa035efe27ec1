# Jelep-FPU ECO helpers

source [file join [file dirname [info script]] .. flow setup.tcl]

# Open the base database for a revision's change
# The change needs no timing, so no Liberty is read. Every cell's master and place is recorded, so
# that only new cells are legalized.
proc eco_open {name} {
    global block db revision before_cells
    set revision $name
    set db [ord::get_db]
    puts "$revision: reading $::env(ECO_DB)"
    read_db $::env(ECO_DB)
    set block [ord::get_db_block]
    set before_cells {}
    foreach inst [$block getInsts] {
        dict set before_cells [$inst getName] 1
    }
    eco_index_flops
}

# Index the flops by their RTL names, without escapes and the mapper's suffix
proc eco_index_flops {} {
    global block flops
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {} register
            dict set flops $register $inst
        }
    }
}

# Legalize the new cells alone, with every base cell locked in place
proc eco_legalize {} {
    global block before_cells revision
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Save the changed database for the routing session
proc eco_save {} {
    global flow_dir revision
    write_db $flow_dir/$revision.odb
    puts "$revision: wrote $revision.odb"
}

# Return a flop by its RTL register name
proc eco_flop {register} {
    global flops revision
    if {![dict exists $flops $register]} {
        error "$revision: no flop holds $register"
    }
    return [dict get $flops $register]
}

# Return the net on a flop's output, QN for scan flops
proc eco_flop_output {register} {
    set inst [eco_flop $register]
    foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "eco: flop [$inst getName] drives no net"
}

# Return the net of an input port behind its port buffer
# Repair may have resized the port buffer or put a hold cell in its place, so any single buffer or
# delay cell on the port net counts. New logic must never sit on the port net itself.
proc eco_input {port} {
    global block revision
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "$revision: no input port $port"
    }
    set loads [[$bterm getNet] getITerms]
    set first [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
    if {$first eq "NULL" || ![regexp {^(BUF|HB)} [[$first getMaster] getName]]} {
        error "$revision: input port $port does not drive a single buffer"
    }
    return [[$first findITerm Y] getNet]
}

# Return the net that an output port's buffer takes
proc eco_output_source {port} {
    global block revision
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm A] getNet]
        }
    }
    error "$revision: output port $port has no port buffer"
}

# Buffer an input port that the base leaves unread, as the base buffers its inputs
proc eco_buffer_input {port name} {
    global block
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    set buffer [eco_gate BUFx2 $name [list A $net]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    eco_place $buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    return [[$buffer findITerm Y] getNet]
}

# Return a net object, or the net of that name, made if it does not exist yet
proc eco_find_net {net} {
    global block
    if {[string match *_p_odb__dbNet $net]} {
        return $net
    }
    set found [$block findNet $net]
    if {$found eq "NULL"} {
        set found [odb::dbNet_create $block $net]
    }
    return $found
}

# Add a cell and connect its pins, each to a net object or a net name
proc eco_cell {master name pins} {
    global block db revision
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$revision: $master has no pin $pin"
        }
        $iterm connect [eco_find_net $net]
    }
    return $inst
}

# Add an LVT gate that drives the named net from Y
# The instance takes the net's name with _gate, because Verilog keeps cells and nets in one namespace.
proc eco_gate {cell output inputs} {
    global db revision
    if {[$db findMaster ${cell}_ASAP7_75t_L] eq "NULL"} {
        error "$revision: no cell ${cell}_ASAP7_75t_L"
    }
    return [eco_cell ${cell}_ASAP7_75t_L ${output}_gate [list {*}$inputs Y $output]]
}

# Put a delay cell in front of a pin, on a branch of its own
proc eco_delay {inst pin cell} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    set delay [eco_gate $cell [$net getName]_delayed [list A $net]]
    $iterm connect [eco_net $delay Y]
    return $delay
}

# Return the net on a pin of a new cell
proc eco_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# Place a cell at a point, to be legalized later
proc eco_place {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Place a new cell on the spot of a base cell, to be legalized beside it
proc eco_place_beside {inst anchor} {
    eco_place $inst {*}[$anchor getLocation]
}

# Place new cells at the middle of their placed loads
# A cell waits for a later round while its loads are unplaced new cells. Cells whose loads never get
# placed take the middle of every placed cell on their nets instead.
proc eco_place_near {insts} {
    global revision
    set waiting $insts
    for {set round 1} {$round <= 20 && [llength $waiting] > 0} {incr round} {
        set placed_now {}
        set still {}
        foreach inst $waiting {
            set points [eco_neighbours $inst 1 $placed_now]
            if {[llength $points] == 0} {
                lappend still $inst
                continue
            }
            eco_place $inst {*}[eco_middle $points]
            lappend placed_now $inst
        }
        set waiting $still
    }
    foreach inst $waiting {
        set points [eco_neighbours $inst 0 {}]
        if {[llength $points] == 0} {
            error "$revision: new cell [$inst getName] sees no placed cell"
        }
        eco_place $inst {*}[eco_middle $points]
    }
}

# List the placed pins on a cell's nets, its loads alone or all
# Nets of over 40 pins, such as resets and scan enables, are left out.
proc eco_neighbours {inst loads_only skipped} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
        if {$loads_only && ![$iterm isOutputSignal]} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ($loads_only && ![$other isInputSignal])} continue
            if {[$neighbour getPlacementStatus] eq "NONE" || [lsearch -exact $skipped $neighbour] >= 0} continue
            lappend points [$neighbour getLocation]
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend points [list [$box xMin] [$box yMin]]
        }
    }
    return $points
}

proc eco_middle {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Return the clock source of a clock net: the clk port or the clock gate above it
set clock_roots {}
proc clock_root {net} {
    global clock_roots
    set start [$net getName]
    if {[dict exists $clock_roots $start]} {
        return [dict get $clock_roots $start]
    }
    set root ""
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            set root [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set root [$driver getName]
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    dict set clock_roots $start $root
    return $root
}

# Join a new scan flop to the nearest flop of the same clock source
# The new flop takes that flop's clock leaf, scan enable and scan input, and drives its scan input in
# turn. Both then sit on one leaf, so the added shift path sees almost no skew.
proc eco_join {inst root} {
    global block revision
    lassign [$inst getLocation] x y
    set nearest ""
    set best 1e18
    foreach other [$block getInsts] {
        if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} continue
        set scan_input [[$other findITerm SI] getNet]
        set clock [[$other findITerm CLK] getNet]
        if {$scan_input eq "NULL" || $clock eq "NULL"} continue
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best && [clock_root $clock] eq $root} {
            set best $distance
            set nearest $other
        }
    }
    if {$nearest eq ""} {
        error "$revision: no scan flop clocked from $root"
    }
    set leaf [[$nearest findITerm CLK] getNet]
    set scan_input [$nearest findITerm SI]
    set chain_net [$scan_input getNet]
    [$inst findITerm CLK] connect $leaf
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    [$inst findITerm SI] connect $chain_net
    $scan_input disconnect
    $scan_input connect [[$inst findITerm QN] getNet]
    puts [format "%s: %s joins leaf %s and the chain ahead of %s, %.1f um away" $revision [$inst getName] \
        [$leaf getName] [$nearest getName] [expr {$best / 1000.0}]]
}

# Add a scan flop; its clock, scan enable and scan input come from eco_join
proc eco_flop_add {name data output} {
    return [eco_cell SDFHx1_ASAP7_75t_L $name [list D $data QN $output]]
}
