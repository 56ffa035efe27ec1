# Jelep-FPU writeback-priority report at SS on a final database
#
# Times the bank arbiters' priority registers (u_writeback.bank[*].u_arbiter.odd_first) at SS in func
# on the database's own extracted parasitics, as the clock report reads the loop: the worst setup
# path into them, and the worst from the returned thread's registers (u_load_list.load_write_thread)
# into them. eco1 makes the second path; on a database without it the report stops with an error.
#
#   PRIORITY_REPORT_DB=build/eco12/final.odb openroad -no_init -no_splash -exit -threads 4 \
#       scripts/priority_report.tcl

set project_root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(PRIORITY_REPORT_DB)]} {
    error "priority_report: PRIORITY_REPORT_DB names no database"
}
set database $::env(PRIORITY_REPORT_DB)
if {![file exists $database]} {
    error "priority_report: database $database is missing"
}
if {![info exists ::env(FLOW_DIR)]} {
    set ::env(FLOW_DIR) [file dirname $database]
}
if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 4
}
source $project_root/flow/setup.tcl

puts "priority_report: reading $database at SS"
flow_read_libraries SS
read_db $database
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# Extract the routed wires; an unrouted database has no figure here
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    error "priority_report: $database has no routed signal wire"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file join [file dirname $database] priority_report_SS.spef]
write_spef $spef
read_spef $spef
file delete $spef

# Read the functional constraints as sign-off does, on the built tree
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $project_root/constraints/func/jelep_fpu.sdc
set text [utl::teeStringEnd]
if {[regexp {not found|STA-0(3|4)[0-9][0-9]} $text]} {
    error "priority_report: the functional constraints name objects that do not exist"
}
set_propagated_clock [all_clocks]

# Find registers by their RTL names
# Database names escape the brackets and carry Yosys's cell suffix, such as odd_first$_SDFF_PN0_.
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set registers [regsub {\$_.*$} [string map {\\ ""} [$inst getName]] ""] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "priority_report: no register $name"
    }
    return [dict get $::registers $name]
}
set priority_pins [lmap bank {0 1 2 3} {
    get_pins [[[register [format {u_writeback.bank[%d].u_arbiter.odd_first} $bank]] findITerm D] getName]
}]
set returned_thread [lmap bit {0 1 2} {
    get_cells [[register "u_load_list.load_write_thread\[$bit\]"] getName]
}]

# A search frees the paths of the one before it, so each path is read before the next search.
set priority_path [lindex [find_timing_paths -to $priority_pins -path_delay max] 0]
if {$priority_path eq ""} {
    error "priority_report: no timed path into the priority registers"
}
puts "priority_report: parasitics extracted"
puts [format "priority_report: priority_setup_slack_ss_ps %.1f from %s to %s" \
    [get_property $priority_path slack] \
    [get_full_name [get_property $priority_path startpoint]] \
    [get_full_name [get_property $priority_path endpoint]]]
set returned_path [lindex [find_timing_paths -from $returned_thread -to $priority_pins -path_delay max] 0]
if {$returned_path eq ""} {
    error "priority_report: no path from load_write_thread to the priority registers"
}
puts [format "priority_report: load_write_thread_to_priority_setup_slack_ss_ps %.1f from %s to %s" \
    [get_property $returned_path slack] \
    [get_full_name [get_property $returned_path startpoint]] \
    [get_full_name [get_property $returned_path endpoint]]]
report_checks -path_delay max -from $returned_thread -to $priority_pins -fields {fanout cap slew} -digits 1
