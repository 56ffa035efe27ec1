# Jelep-FPU cells changed by one ECO step

foreach name {STEP_REPORT_DB STEP_REPORT_START STEP_REPORT_OUT} {
    if {![info exists ::env($name)]} {
        error "step_report: $name is not set"
    }
}
foreach path [list $::env(STEP_REPORT_DB) $::env(STEP_REPORT_START)] {
    if {![file exists $path]} {
        error "step_report: $path is missing"
    }
}

# Record every standard cell of a database
proc standard_cells {block} {
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        dict set cells [$inst getName] [list [$master getName] [$inst getLocation]]
    }
    return $cells
}

# Read the step's start in a database of its own
puts "step_report: reading the start $::env(STEP_REPORT_START)"
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(STEP_REPORT_START)
set before [standard_cells [[$start_db getChip] getBlock]]
odb::dbDatabase_destroy $start_db

# Compare the revision with it
puts "step_report: reading $::env(STEP_REPORT_DB)"
read_db $::env(STEP_REPORT_DB)
set after [standard_cells [ord::get_db_block]]
foreach kind {added removed resized moved} {
    set count($kind) 0
}
set moved_names {}
dict for {name record} $after {
    if {![dict exists $before $name]} {
        incr count(added)
        continue
    }
    lassign [dict get $before $name] master location
    set resized [expr {$master ne [lindex $record 0]}]
    if {$resized} {
        incr count(resized)
    }
    if {$location ne [lindex $record 1]} {
        incr count(moved)
        lappend moved_names "$name [expr {$resized ? "resized" : "not_resized"}]"
    }
}
dict for {name record} $before {
    if {![dict exists $after $name]} {
        incr count(removed)
    }
}

# Report
set lines [list "start [file normalize $::env(STEP_REPORT_START)]" "start_standard_cells [dict size $before]"]
foreach kind {added removed resized moved} {
    lappend lines "cells_$kind $count($kind)"
}
lappend lines [format "changed_cells_pct %.2f" [expr {100.0 * ($count(added) + $count(moved)) / [dict size $before]}]]
set report [open $::env(STEP_REPORT_OUT) w]
foreach line $lines {
    puts "step_report: $line"
    puts $report $line
}
close $report

# List the moved cells, which the placement freeze names as exceptions
set listing [open [file rootname $::env(STEP_REPORT_OUT)]_moved.txt w]
puts $listing [join [lsort $moved_names] \n]
close $listing
