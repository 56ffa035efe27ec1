# Jelep-FPU parasitic extraction

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(EXTRACT_STAGE)

# Extract in a session of its own
# Extraction drops the detailed router's patches from the database in memory, so no stage that saves
# its database may run it.
puts "extract: reading $stage.odb"
read_db $flow_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/$stage.spef
puts "extract: wrote $stage.spef in [expr {[clock seconds] - $flow_start}] s"
