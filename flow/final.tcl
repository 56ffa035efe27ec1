# Jelep-FPU final database and hand-off views

source [file join [file dirname [info script]] setup.tcl]
flow_open fix
set block [ord::get_db_block]
set views $flow_dir/views
file mkdir $views

# Read the functional constraints as sign-off does, on the built tree
set ::clock_tree_built 1
read_sdc $project_root/constraints/func/jelep_fpu.sdc
set_propagated_clock [all_clocks]

# Write the database, netlist and abstract
global_connect
write_db $flow_dir/final.odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $flow_dir/final.v
write_abstract_lef -bloat_occupied_layers $views/jelep_fpu.lef

# Open the keep-out in the abstract
# The bloated obstructions cover the whole outline, which would bar the core's monitor from the
# northeast square. Each layer's outline rectangle becomes the two rectangles around the keep-out.
set micron [$block getDbUnitsPerMicron]
set keepout [lindex [$block getBlockages] 0]
if {[llength [$block getBlockages]] != 1} {
    error "final: expected one placement blockage, the keep-out"
}
set box [$keepout getBBox]
set die [$block getDieArea]
foreach name {die_x die_y keep_x keep_y} value [list [$die xMax] [$die yMax] [$box xMin] [$box yMin]] {
    set $name [format %g [expr {double($value) / $micron}]]
}
set source [open $views/jelep_fpu.lef]
set text [read $source]
close $source
set outline "RECT  0 0 $die_x $die_y ;"
set cut "RECT  0 0 $die_x $keep_y ;\n     RECT  0 $keep_y $keep_x $die_y ;"
set count [regsub -all -- [string map {. \\.} $outline] $text $cut text]
if {$count < 7} {
    error "final: found $count outline obstructions in the abstract, expected one a layer from M1 to M7"
}
set target [open $views/jelep_fpu.lef w]
puts -nonewline $target $text
close $target
puts "final: opened the keep-out in $count obstruction layers of the abstract"

# Write the DEF for the stream-out without the keep-out obstructions
# KLayout would stream the obstructions as metal on M1 to M7.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $flow_dir/final.def

# Extract and write the parasitics and constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/jelep_fpu.spef
if {![file exists $views/jelep_fpu.spef] || [file size $views/jelep_fpu.spef] == 0} {
    error "final: extraction gave no parasitics, so jelep_fpu.spef was not written"
}
write_sdc -no_timestamp $views/jelep_fpu.sdc
puts "final: wrote final.odb, final.v, final.def and the views from fix.odb in [expr {[clock seconds] - $flow_start}] s"
