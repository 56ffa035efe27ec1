# Jelep-FPU hand-off constraints of one mode

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(VIEW_MODE)
set views $flow_dir/views
flow_open final
read_spef $views/jelep_fpu.spef

# Read the mode's constraints on the built tree
# write_sdc gives the reference registers' arrivals as numbers, so the copy needs no sign-off helper.
set ::clock_tree_built 1
read_sdc $project_root/constraints/$mode/jelep_fpu.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/jelep_fpu_$mode.sdc
if {![file exists $views/jelep_fpu_$mode.sdc] || [file size $views/jelep_fpu_$mode.sdc] == 0} {
    error "views: no constraints were written for $mode"
}
puts "views: wrote jelep_fpu_$mode.sdc"
