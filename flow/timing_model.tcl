# Jelep-FPU Liberty view at one corner

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(VIEW_CORNER)
set views $flow_dir/views
flow_open final $corner
read_spef $views/jelep_fpu.spef

# Drop the driving cell from the constraints
# write_timing_model would count the input driver into every arc, the clock's too, and the top level
# adds its own driver.
set source [open $project_root/constraints/func/jelep_fpu.sdc]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $lines] - [llength $kept] != 1} {
    error "timing_model: expected one set_driving_cell line in the functional constraints"
}
set copy [open $views/timing_model_$corner.sdc w]
puts $copy [join $kept \n]
close $copy

# Read the copy on the built tree and write the view
set ::clock_tree_built 1
read_sdc $views/timing_model_$corner.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name jelep_fpu_$corner -cell_name jelep_fpu $views/jelep_fpu_$corner.lib
file delete $views/timing_model_$corner.sdc
puts "timing_model: wrote jelep_fpu_$corner.lib"
