# Jelep-FPU power grid and macro freeze check

# Collect the supply shapes, supply pins and macros of a block
# Each group is a sorted list of records, so that the order in which the tool stores them does not matter.
# A via is recorded under its cut layer, with its name and origin.
proc freeze_records {block} {
    set groups {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set name [$net getName]
        set shapes {}
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                set record [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$shape getWireShapeType]]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getBlockVia]
                    }
                    set layer [[[$via getBottomLayer] getUpperLayer] getName]
                    lappend record [$via getName] {*}[$shape getViaXY]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                lappend shapes [linsert $record 0 $layer]
            }
        }
        dict set groups "$name wires" [lsort $shapes]

        set pins {}
        foreach bterm [$net getBTerms] {
            dict incr groups terminals
            foreach bpin [$bterm getBPins] {
                foreach pin_box [$bpin getBoxes] {
                    lappend pins [list [$bterm getName] [[$pin_box getTechLayer] getName] \
                        [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
                }
            }
        }
        dict lappend groups {supply pins} {*}$pins
    }
    if {[dict exists $groups {supply pins}]} {
        dict set groups {supply pins} [lsort [dict get $groups {supply pins}]]
    }

    set macros {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        lappend macros [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    dict set groups macros [lsort $macros]
    return $groups
}

# Count a group's records by layer
proc layer_counts {records} {
    set counts {}
    foreach record $records {
        dict incr counts [lindex $record 0]
    }
    return $counts
}

# Check that both databases exist
foreach variable {GRID_CHECK_BASE GRID_CHECK_DB} {
    if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
        puts "grid_check: FAIL, $variable does not name a database"
        exit 1
    }
}

# Read the base in a database of its own
puts "grid_check: reading the base $::env(GRID_CHECK_BASE)"
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(GRID_CHECK_BASE)
set base [freeze_records [[$base_db getChip] getBlock]]
odb::dbDatabase_destroy $base_db

# Read the revision
puts "grid_check: reading the revision $::env(GRID_CHECK_DB)"
read_db $::env(GRID_CHECK_DB)
set revision [freeze_records [ord::get_db_block]]

# Compare the supply terminals
set differences 0
set base_terminals [expr {[dict exists $base terminals] ? [dict get $base terminals] : 0}]
set terminals [expr {[dict exists $revision terminals] ? [dict get $revision terminals] : 0}]
puts "grid_check: supply terminals: base $base_terminals, revision $terminals"
if {$base_terminals == 0 || $base_terminals != $terminals} {
    puts "grid_check: supply terminals differ"
    incr differences
}
dict unset base terminals
dict unset revision terminals
if {[llength [dict keys $base "* wires"]] == 0} {
    puts "grid_check: the base has no supply net"
    incr differences
}

# Compare every group
foreach group [lsort -unique [concat [dict keys $base] [dict keys $revision]]] {
    set before [expr {[dict exists $base $group] ? [dict get $base $group] : {}}]
    set after [expr {[dict exists $revision $group] ? [dict get $revision $group] : {}}]
    puts "grid_check: $group: base [llength $before], revision [llength $after]"
    if {[string match "* wires" $group]} {
        set before_counts [layer_counts $before]
        set after_counts [layer_counts $after]
        foreach layer [lsort -dictionary -unique [concat [dict keys $before_counts] [dict keys $after_counts]]] {
            puts [format "grid_check:   %-4s base %6d, revision %6d" $layer \
                [expr {[dict exists $before_counts $layer] ? [dict get $before_counts $layer] : 0}] \
                [expr {[dict exists $after_counts $layer] ? [dict get $after_counts $layer] : 0}]]
        }
    }
    if {[llength $before] == 0} {
        puts "grid_check: $group differ, the group is empty in the base"
        incr differences
        continue
    }
    if {$before eq $after} continue

    # Balance the records of both sides and list the first that do not match
    set balance {}
    foreach record $before {
        dict incr balance $record
    }
    foreach record $after {
        dict incr balance $record -1
    }
    set count 0
    dict for {record surplus} $balance {
        if {$surplus == 0} continue
        if {$count < 10} {
            puts "grid_check:   only in the [expr {$surplus > 0 ? "base" : "revision"}]: $record"
        }
        incr count [expr {abs($surplus)}]
    }
    puts "grid_check: $group differ, $count unmatched"
    incr differences $count
}

# Report the result
if {$differences > 0} {
    puts "grid_check: FAIL, $differences differences"
    exit 1
}
puts "grid_check: PASS"
