# Jelep-FPU floorplan and scan check

set project_root [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$project_root/build/flow/place.odb"}]
set failures 0

# Print one item
proc item {name pass detail} {
    global failures
    puts [format "%-4s %-28s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $detail]
    if {!$pass} {
        incr failures
    }
}

# Stop with a failure
proc stop {message} {
    puts "FAIL $message"
    puts "check_floorplan: FAIL"
    exit 1
}

if {![file exists $database]} {
    stop "database $database is missing"
}
puts "check_floorplan: reading $database"
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $micron}]
set die_height [expr {[$die dy] / $micron}]

# Outline
set ratio [expr {$die_width / $die_height}]
item outline_ratio [expr {abs($ratio - 1.5) <= 0.015}] [format "%.3f x %.3f um, ratio %.3f, wanted 1.5 within 1%%" $die_width $die_height $ratio]

# Keep-out square at the northeast corner
set keepout {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout $box
    }
}
if {$keepout eq ""} {
    stop "no placement blockage at the northeast corner"
}
set side_x [expr {([$keepout xMax] - [$keepout xMin]) / $micron}]
set side_y [expr {([$keepout yMax] - [$keepout yMin]) / $micron}]
set share [expr {100 * $side_x * $side_y / $die_width / $die_height}]
item keepout_size [expr {abs($side_x - $side_y) <= 0.3 && abs($share - 6.0) <= 0.5}] \
    [format "%.2f x %.2f um, %.2f%% of the outline, wanted a square of 6%% within 0.5" $side_x $side_y $share]

# Return whether two boxes overlap with area
proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
set k0 [$keepout xMin]
set k1 [$keepout yMin]
set k2 [$keepout xMax]
set k3 [$keepout yMax]

# Keep-out free of cells
set inside {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $k0 $k1 $k2 $k3]} {
        lappend inside [$inst getName]
    }
}
item keepout_cells [expr {[llength $inside] == 0}] "[llength $inside] instances inside [lrange $inside 0 4]"

# Keep-out blocked on M1 to M7
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $k0 && [$box yMin] <= $k1 && [$box xMax] >= $k2 && [$box yMax] >= $k3} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set missing {}
for {set level 1} {$level <= 7} {incr level} {
    if {"M$level" ni $blocked} {
        lappend missing M$level
    }
}
item keepout_blockages [expr {[llength $missing] == 0}] "routing blockages missing on: $missing"

# Keep-out free of shapes on M1 to M7
set shapes 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set layers [list [[[$box getBlockVia] getBottomLayer] getName] [[[$box getBlockVia] getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            if {[overlaps $box $k0 $k1 $k2 $k3] && [llength [lsearch -all -regexp $layers {^M[1-7]$}]] > 0} {
                incr shapes
            }
        }
    }
    # A wire that enters the corner square has a point inside it.
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} continue
            lassign [$decoder getPoint] x y
            if {$x > $k0 && $y > $k1} {
                incr shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlaps $box $k0 $k1 $k2 $k3]} {
                incr shapes
            }
        }
    }
}
item keepout_shapes [expr {$shapes == 0}] "$shapes supply, pin or wire shapes inside"

# Utilization outside the keep-out
# The outline is sized for 46% from the synthesized cells after scan replacement. Port and repair
# buffers come on top after placement, so the placed figure may lie up to 8 points above it.
set core_area [expr {double([$core dx]) * [$core dy]}]
set x0 [expr {max($k0, [$core xMin])}]
set y0 [expr {max($k1, [$core yMin])}]
set core_area [expr {($core_area - double([$core xMax] - $x0) * ([$core yMax] - $y0)) / $micron / $micron}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set utilization [expr {100 * $used / $core_area}]
item utilization [expr {$utilization >= 45.0 && $utilization <= 54.0}] \
    [format "%.1f%% of %.0f um2, wanted 46%% with 1 point below and 8 above" $utilization $core_area]

# SLVT share of standard cells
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
set slvt_share [expr {$standard > 0 ? 100.0 * $slvt / $standard : 100.0}]
item slvt_share [expr {$standard > 0 && $slvt_share <= 35.0}] \
    [format "%d of %d standard cells SLVT, %.1f%%, at most 35%%" $slvt $standard $slvt_share]

# Pin sides
proc wanted_side {name} {
    switch -regexp -- $name {
        {^(op_|idiv_)} { return west }
        {^(load_|store_)} { return north }
        {^(s_axi_|scan_|clk$|rst_n$|axi_rst_n$|axi_clk_en$)} { return south }
        {^(VDD|VSS)$} { return supply }
    }
    return unknown
}
set wrong {}
set counts {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set wanted [wanted_side $name]
    if {$wanted eq "supply"} continue
    set box [$bterm getBBox]
    set side none
    if {[$box xMin] == [$die xMin]} { set side west }
    if {[$box xMax] == [$die xMax]} { set side east }
    if {[$box yMin] == [$die yMin]} { set side south }
    if {[$box yMax] == [$die yMax]} { set side north }
    dict incr counts $side
    if {$side ne $wanted || ($side eq "north" && [$box xMax] > $k0)} {
        lappend wrong "$name:$side"
    }
}
item pin_sides [expr {[llength $wrong] == 0}] "sides $counts, misplaced [llength $wrong] [lrange $wrong 0 5]"
item pins_east [expr {![dict exists $counts east]}] "no pin on the east edge"

# Register-file macros
# Copies A and C are FN (MY in the database) with pins east, B and S are N (R0) with pins west.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    if {![regexp {bank\\?\[([0-3])\\?\].*copy\\?\[([0-3])\\?\]} [$inst getName] -> bank copy]} {
        item macro_names 0 "cannot read bank and copy from [$inst getName]"
        continue
    }
    dict set macros $bank $copy $inst
}
set count 0
dict for {bank copies} $macros {
    incr count [dict size $copies]
}
item macro_count [expr {$count == 16}] "$count fakeregfile_64x64 instances, wanted 16"
set faults {}
dict for {bank copies} $macros {
    dict for {copy inst} $copies {
        set box [$inst getBBox]
        set orient [$inst getOrient]
        set wanted_orient [expr {$copy % 2 == 0 ? "MY" : "R0"}]
        if {$orient ne $wanted_orient} {
            lappend faults "bank $bank copy $copy is $orient, not $wanted_orient"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "bank $bank copy $copy is [$inst getPlacementStatus]"
        }
        if {$bank < 2 && abs([$core yMax] - [$box yMax]) > 0.5 * $micron} {
            lappend faults "bank $bank copy $copy is not flush with the north core edge"
        }
        if {$bank >= 2 && abs([$box yMin] - [$core yMin]) > 0.5 * $micron} {
            lappend faults "bank $bank copy $copy is not flush with the south core edge"
        }
        if {$bank < 2 && [$box xMax] > $k0} {
            lappend faults "bank $bank copy $copy reaches the keep-out column"
        }
    }
    # Facing pairs A-B and C-S share a channel of about 10 um, and the pairs stand back to back
    foreach {west east} {0 1 2 3} {
        if {![dict exists $copies $west] || ![dict exists $copies $east]} continue
        set channel [expr {([[[dict get $copies $east] getBBox] xMin] - [[[dict get $copies $west] getBBox] xMax]) / $micron}]
        if {$channel < 8.0 || $channel > 12.0} {
            lappend faults [format "bank %d pair %d-%d channel %.2f um" $bank $west $east $channel]
        }
    }
    if {[dict exists $copies 1] && [dict exists $copies 2]} {
        set gap [expr {([[[dict get $copies 2] getBBox] xMin] - [[[dict get $copies 1] getBBox] xMax]) / $micron}]
        if {$gap < 0 || $gap > 1.0} {
            lappend faults [format "bank %d pairs stand %.2f um apart" $bank $gap]
        }
    }
}
item macro_rows [expr {[llength $faults] == 0}] "[llength $faults] faults [lrange $faults 0 3]"

# Flops
# Every flop is a scan flop except the four reset synchronizer stages.
set scan_flops {}
set synchronizers {}
set plain {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name]} {
        lappend scan_flops $inst
    } elseif {[string match DFFHQx4* $name] && [regexp {^u_(core|bus)_reset\.u_stage[12]$} [$inst getName]]} {
        lappend synchronizers $inst
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        lappend plain "[$inst getName]:$name"
    }
}
item scan_flops [expr {[llength $plain] == 0 && [llength $scan_flops] > 0 && [llength $synchronizers] == 4}] \
    "[llength $scan_flops] scan flops, [llength $synchronizers] synchronizers, [llength $plain] others [lrange $plain 0 3]"

# Follow a net through buffers and inverters to scan inputs and ports
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

# Trace the scan chains from scan_in to scan_out
set lengths {}
set chain_faults {}
set visited 0
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set last ""
    while {1} {
        if {$net eq "NULL"} {
            lappend chain_faults "chain $chain open after $length flops"
            break
        }
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $chain forks or stops after $length flops ([llength $loads] scan loads)"
            break
        }
        set next [lindex $loads 0]
        if {[string match scan_out* $next]} {
            if {$next ne "scan_out\[$chain\]"} {
                lappend chain_faults "chain $chain ends on $next"
            }
            break
        }
        if {[$next getUserFlag1]} {
            lappend chain_faults "chain $chain meets [$next getName] twice"
            break
        }
        $next setUserFlag1
        incr length
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    if {$last ne "" && ![string match SDFH* [[$last getMaster] getName]]} {
        lappend chain_faults "chain $chain ends on [$last getName]"
    }
    lappend lengths $length
    incr visited $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set mean [expr {double($visited) / 16}]
item scan_chains [expr {[llength $chain_faults] == 0}] "16 chains traced, [llength $chain_faults] faults [lrange $chain_faults 0 2]"
item scan_coverage [expr {$visited == [llength $scan_flops]}] "$visited of [llength $scan_flops] scan flops on chains"
item scan_balance [expr {$mean > 0 && ($longest - $shortest) <= 0.1 * $mean}] \
    [format "lengths %d to %d, mean %.1f, wanted within 10%%" $shortest $longest $mean]

# Scan enable reaches every scan flop
set scan_enable [[$block findBTerm scan_en] getNet]
set enabled 0
proc enable_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[enable_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}
set enabled [llength [enable_loads $scan_enable]]
item scan_enable [expr {$enabled == [llength $scan_flops]}] "scan_en reaches SE of $enabled of [llength $scan_flops] scan flops"

# Signal layers
# Pins stay on M1 to M7, and so do the database's routing range and every range that the flow sets.
set high {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[regexp {^M([0-9]+)$} $layer -> level] && $level > 7} {
                lappend high "[$bterm getName]:$layer"
            }
        }
    }
}
set ranges 0
foreach script [glob -nocomplain $project_root/flow/*.tcl $project_root/flow/*.mk] {
    set file [open $script]
    set text [read $file]
    close $file
    foreach {match top} [regexp -all -inline {(?:set_routing_layers|ROUTING_LAYER)[^\n]*?M[0-9]+-M([0-9]+)} $text] {
        incr ranges
        if {$top > 7} {
            lappend high "[file tail $script]:M$top"
        }
    }
    foreach {match top} [regexp -all -inline {MAX_ROUTING_LAYER\s*[?:]?=\s*M([0-9]+)} $text] {
        incr ranges
        if {$top > 7} {
            lappend high "[file tail $script]:M$top"
        }
    }
}
set top_level [$block getMaxRoutingLayer]
if {$top_level > 7} {
    lappend high "database:M$top_level"
}
item signal_layers [expr {[llength $high] == 0 && $ranges > 0}] "$ranges layer ranges in the flow, above M7: [lrange $high 0 4]"

# Verdict
if {$failures > 0} {
    puts "check_floorplan: FAIL ($failures items)"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
