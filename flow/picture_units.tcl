# Layout picture by unit

set database $::env(UNITS_DB)
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Units, their instance-name prefixes and colours
set units {
    op_queue   {Op queues}                  {^thread\[[0-7]\]\.u_op_queue\.}          #1f77b4
    int_slot   {Integer operand slots}      {^u_int_slot\.}                           #9ecae1
    select     {Scoreboard and select}      {^u_select\.}                             #9467bd
    regfile    {Register file}              {^u_regfile\.}                            #8c564b
    operand    {Operand stage}              {^u_operand\.}                            #e377c2
    fma        {FMA}                        {^u_fma\.}                                #d62728
    div        {Divider}                    {^u_div\.}                                #ff7f0e
    writeback  {Writeback queues}           {^u_writeback\.}                          #2ca02c
    load_store {Load, store, integer result} {^u_(load_list|store_fifo|idiv_result)\.} #bcbd22
    regs       {Register bus}               {^u_regs\.}                               #17becf
    top        {Resets and top level}       {^(u_core_reset|u_bus_reset|u_axi_clock_gate|core_run|bus_core_run|illegal_|thread_enable)} #000000
    clock      {Clock tree}                 {^(clkbuf|clkload|delaybuf|regfile_clock_buffer|cts_)}  #999999
    none       {Not traced}                 {^$}                                      #ffd700
}

# Name the cells that keep an RTL name
# Flops, clock gates and macros keep their hierarchical names in the flat netlist. Logic and buffers
# do not, so they are traced below.
set unit_of [dict create]
set cells {}
set named 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lappend cells $inst
    set name [string map {\\ {}} [$inst getName]]
    foreach {key label pattern colour} $units {
        if {$key ne "none" && [regexp $pattern $name]} {
            dict set unit_of $inst $key
            incr named
            break
        }
    }
}
puts "units: [llength $cells] cells, $named named by their RTL hierarchy"

# Find each net's driver once
set driver_of [dict create]
proc net_driver {net} {
    global driver_of
    if {[dict exists $driver_of $net]} {
        return [dict get $driver_of $net]
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            break
        }
    }
    dict set driver_of $net $driver
    return $driver
}

# Give each unnamed cell the unit of the nearest registers it feeds
# The trace runs back from the named cells one level of logic at a time, and a cell that feeds
# several units takes the one that most of its loads at that level belong to. Clock pins are not
# followed, so the clock tree keeps its own colour.
set frontier [dict keys $unit_of]
set level 0
while {[llength $frontier] > 0} {
    set votes [dict create]
    foreach inst $frontier {
        set unit [dict get $unit_of $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set driver [net_driver $net]
            if {$driver eq "" || [dict exists $unit_of $driver]} continue
            dict update votes $driver tally {
                dict incr tally $unit
            }
        }
    }
    set frontier {}
    dict for {driver tally} $votes {
        set best ""
        set most 0
        dict for {unit count} $tally {
            if {$count > $most} {
                set best $unit
                set most $count
            }
        }
        dict set unit_of $driver $best
        lappend frontier $driver
    }
    incr level
}
puts "units: traced back through $level levels, [dict size $unit_of] cells placed in a unit"

# Give what only feeds ports the unit of its driver
set frontier [dict keys $unit_of]
while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
        set unit [dict get $unit_of $inst]
        if {$unit eq "clock"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                set sink [$load getInst]
                if {[dict exists $unit_of $sink]} continue
                dict set unit_of $sink $unit
                lappend next $sink
            }
        }
    }
    set frontier $next
}

# Count each unit
foreach {key label pattern colour} $units {
    dict set count_of $key 0
    dict set area_of $key 0.0
}
foreach inst $cells {
    if {[[$inst getMaster] isBlock]} continue
    set unit [expr {[dict exists $unit_of $inst] ? [dict get $unit_of $inst] : "none"}]
    set box [$inst getBBox]
    dict incr count_of $unit
    dict set area_of $unit [expr {[dict get $area_of $unit] + double([$box getDX]) * [$box getDY] / $micron / $micron}]
}
set total 0
foreach {key label pattern colour} $units {
    puts [format "units: %-28s %6d cells %8.1f um2" $label [dict get $count_of $key] [dict get $area_of $key]]
    incr total [dict get $count_of $key]
}
puts [format "units: %-28s %6d cells" Total $total]

# Stop here on a netlist that is not placed
if {[llength [$block getRows]] == 0} {
    puts "units: $database has no rows, so there is nothing to draw"
    exit
}

# Place and bound each unit
foreach {key label pattern colour} $units {
    dict set sum_x $key 0.0
    dict set sum_y $key 0.0
    dict set xs $key {}
    dict set ys $key {}
    dict set boxes $key {}
}
set macro_boxes {}
foreach inst $cells {
    set unit [expr {[dict exists $unit_of $inst] ? [dict get $unit_of $inst] : "none"}]
    set box [$inst getBBox]
    set x0 [expr {double([$box xMin]) / $micron}]
    set y0 [expr {double([$box yMin]) / $micron}]
    set x1 [expr {double([$box xMax]) / $micron}]
    set y1 [expr {double([$box yMax]) / $micron}]
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [list $x0 $y0 $x1 $y1]
        continue
    }
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    dict set sum_x $unit [expr {[dict get $sum_x $unit] + $area * $x}]
    dict set sum_y $unit [expr {[dict get $sum_y $unit] + $area * $y}]
    dict lappend xs $unit $x
    dict lappend ys $unit $y
    dict lappend boxes $unit [list $x0 $y0 $x1 $y1]
}

# Report each unit
# The box holds the middle 90% of the unit's cells in x and in y, so that a few cells far out do not
# stretch it.
proc quantile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
puts [format "units: %-28s %15s %31s %31s" unit centroid "box of 90% (um)" "full box (um)"]
foreach {key label pattern colour} $units {
    if {[dict get $count_of $key] == 0} continue
    set area [dict get $area_of $key]
    set xlist [dict get $xs $key]
    set ylist [dict get $ys $key]
    puts [format "units: %-28s (%6.1f %5.1f) (%5.1f %5.1f)-(%5.1f %5.1f) (%5.1f %5.1f)-(%5.1f %5.1f)" \
        $label [expr {[dict get $sum_x $key] / $area}] [expr {[dict get $sum_y $key] / $area}] \
        [quantile $xlist 0.05] [quantile $ylist 0.05] [quantile $xlist 0.95] [quantile $ylist 0.95] \
        [quantile $xlist 0.0] [quantile $ylist 0.0] [quantile $xlist 1.0] [quantile $ylist 1.0]]
}

# Count the nets from each unit into the others
set links [dict create]
foreach inst $cells {
    if {![dict exists $unit_of $inst]} continue
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set reached {}
        foreach load [$net getITerms] {
            set sink [$load getInst]
            if {![dict exists $unit_of $sink]} continue
            set other [dict get $unit_of $sink]
            if {$other ne $unit && $other ni $reached} {
                lappend reached $other
                dict incr links "$unit $other"
            }
        }
    }
}
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $links] {
    if {$count >= 20} {
        puts [format "units: nets %-10s to %-10s %5d" {*}$pair $count]
    }
}

# Report the cell density on a grid
# Each bin gives the cell area over the row area in it. Macros and the keep-out hold no rows, so
# they are left out. The grid is printed from the north edge down.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]
set columns 10
set grid_rows 6
set bin_width [expr {$die_width / $columns}]
set bin_height [expr {$die_height / $grid_rows}]
proc add_to_bins {grid_name x0 y0 x1 y1} {
    upvar $grid_name grid
    global bin_width bin_height columns grid_rows
    for {set column [expr {int($x0 / $bin_width)}]} {$column <= min($columns - 1, int($x1 / $bin_width))} {incr column} {
        for {set row [expr {int($y0 / $bin_height)}]} {$row <= min($grid_rows - 1, int($y1 / $bin_height))} {incr row} {
            set width [expr {min($x1, ($column + 1) * $bin_width) - max($x0, $column * $bin_width)}]
            set height [expr {min($y1, ($row + 1) * $bin_height) - max($y0, $row * $bin_height)}]
            if {$width > 0 && $height > 0} {
                set grid($column,$row) [expr {$grid($column,$row) + $width * $height}]
            }
        }
    }
}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $grid_rows} {incr row} {
        set site_area($column,$row) 0.0
        set cell_area($column,$row) 0.0
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    add_to_bins site_area [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
        [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]
}
foreach inst $cells {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    add_to_bins cell_area [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
        [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]
}
set header "units: density, x from"
for {set column 0} {$column < $columns} {incr column} {
    append header [format " %5.0f" [expr {$column * $bin_width}]]
}
puts $header
for {set row [expr {$grid_rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "units: density, y %5.1f " [expr {$row * $bin_height}]]
    for {set column 0} {$column < $columns} {incr column} {
        if {$site_area($column,$row) < 1.0} {
            append line "     -"
        } else {
            append line [format " %5.2f" [expr {$cell_area($column,$row) / $site_area($column,$row)}]]
        }
    }
    puts $line
}

# Report the whole core, the area east of the macro rows and below the keep-out, and the pin channels
# A channel is the gap between two macros of one row that face each other across less than 12 um.
set core [$block getCoreArea]
set east_x0 0.0
foreach box $macro_boxes {
    set east_x0 [expr {max($east_x0, [lindex $box 2])}]
}
set east_y1 [expr {double([$core yMax]) / $micron}]
foreach blockage [$block getBlockages] {
    set east_y1 [expr {min($east_y1, double([[$blockage getBBox] yMin]) / $micron)}]
}
set regions [list core [list [expr {double([$core xMin]) / $micron}] [expr {double([$core yMin]) / $micron}] \
    [expr {double([$core xMax]) / $micron}] [expr {double([$core yMax]) / $micron}]]]
lappend regions east [list $east_x0 [expr {double([$core yMin]) / $micron}] [expr {double([$core xMax]) / $micron}] $east_y1]
foreach left $macro_boxes {
    foreach right $macro_boxes {
        lassign $left x0 y0 x1 y1
        lassign $right u0 v0 u1 v1
        if {$y0 == $v0 && $u0 > $x1 && $u0 - $x1 < 12.0} {
            lappend regions channel [list $x1 $y0 $u0 $y1]
        }
    }
}
proc overlap {box x0 y0 x1 y1} {
    lassign $box u0 v0 u1 v1
    set width [expr {min($x1, $u1) - max($x0, $u0)}]
    set height [expr {min($y1, $v1) - max($y0, $v0)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}
foreach {kind region} $regions {
    dict set region_rows $kind 0.0
    dict set region_cells $kind 0.0
    dict set region_count $kind 0
    dict set region_units $kind {}
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
        [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
    foreach {kind region} $regions {
        dict set region_rows $kind [expr {[dict get $region_rows $kind] + [overlap $row_box {*}$region]}]
    }
}
foreach {key label pattern colour} $units {
    foreach box [dict get $boxes $key] {
        foreach {kind region} $regions {
            set area [overlap $box {*}$region]
            if {$area > 0} {
                dict set region_cells $kind [expr {[dict get $region_cells $kind] + $area}]
                dict incr region_count $kind
                dict update region_units $kind tally {
                    dict incr tally $key
                }
            }
        }
    }
}
foreach kind {core east channel} {
    set tally [lsort -stride 2 -index 1 -integer -decreasing [dict get $region_units $kind]]
    puts [format "units: %s, %.0f um2 of rows, %d cells of %.0f um2, density %.2f, most from %s" \
        [dict get {core "whole core" east "east of the macros below the keep-out" channel "pin channels"} $kind] \
        [dict get $region_rows $kind] [dict get $region_count $kind] [dict get $region_cells $kind] \
        [expr {[dict get $region_cells $kind] / max(1.0, [dict get $region_rows $kind])}] [lrange $tally 0 5]]
}
lassign [lindex $regions 3] x0 y0 x1 y1
puts [format "units: east area from x %.1f to %.1f um and y %.1f to %.1f um" $x0 $x1 $y0 $y1]

# Draw the die, macros, keep-out, cells and legend
# The drawing is ImageMagick MVG with y turned upwards. It is drawn large and shrunk afterwards, so
# that each pixel of the picture blends the colours of the cells under it.
set scale 6.0
set legend_width 560
set width [expr {round($die_width * $scale) + $legend_width}]
set height [expr {round($die_height * $scale)}]
proc pixel_box {x0 y0 x1 y1} {
    global scale die_height
    return [format "%.1f,%.1f %.1f,%.1f" [expr {$x0 * $scale}] [expr {($die_height - $y1) * $scale}] \
        [expr {$x1 * $scale}] [expr {($die_height - $y0) * $scale}]]
}
set drawing $::env(UNITS_MVG)
set file [open $drawing w]
puts $file "viewbox 0 0 $width $height"
puts $file "stroke none"
puts $file "fill white"
puts $file "rectangle 0,0 $width,$height"
puts $file "fill #e4e4e4"
foreach box $macro_boxes {
    puts $file "rectangle [pixel_box {*}$box]"
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set keepout [list [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
        [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
    puts $file "fill #f0f0f0"
    puts $file "stroke #808080"
    puts $file "stroke-width 2"
    puts $file "rectangle [pixel_box {*}$keepout]"
    puts $file "stroke none"
    puts $file "fill #606060"
    puts $file "font DejaVu-Sans"
    puts $file "font-size 30"
    puts $file "text [expr {round([lindex $keepout 0] * $scale) + 20}],[expr {round(($die_height - [lindex $keepout 1]) * $scale) - 20}] 'Keep-out'"
}
foreach {key label pattern colour} $units {
    puts $file "fill $colour"
    foreach box [dict get $boxes $key] {
        puts $file "rectangle [pixel_box {*}$box]"
    }
}
puts $file "fill none"
puts $file "stroke #404040"
puts $file "stroke-width 3"
puts $file "rectangle [pixel_box 0 0 $die_width $die_height]"
foreach box $macro_boxes {
    puts $file "stroke-width 1"
    puts $file "rectangle [pixel_box {*}$box]"
}
puts $file "stroke none"
puts $file "font DejaVu-Sans"
puts $file "font-size 30"
set legend_x [expr {round($die_width * $scale) + 25}]
set legend_y 40
foreach {key label pattern colour} $units {
    if {[dict get $count_of $key] == 0} continue
    puts $file "fill $colour"
    puts $file "rectangle $legend_x,[expr {$legend_y - 24}] [expr {$legend_x + 28}],[expr {$legend_y + 4}]"
    puts $file "fill black"
    puts $file "text [expr {$legend_x + 40}],$legend_y '$label'"
    incr legend_y 52
}
puts $file "fill #e4e4e4"
puts $file "stroke #404040"
puts $file "rectangle $legend_x,[expr {$legend_y - 24}] [expr {$legend_x + 28}],[expr {$legend_y + 4}]"
puts $file "stroke none"
puts $file "fill black"
puts $file "text [expr {$legend_x + 40}],$legend_y 'Register-file macro'"
close $file
puts "units: wrote $drawing"
