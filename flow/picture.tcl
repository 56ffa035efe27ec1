# Layout picture

set database $::env(PICTURE_DB)
set image $::env(PICTURE_PNG)
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
read_db $database

# Draw cells, macros, blockages and pins, and the wires of a routed database
set script [open $image.tcl w]
puts $script [join [list \
    "gui::fit" \
    "gui::set_display_controls \"*\" visible false" \
    "gui::set_display_controls \"Layers/*\" visible true" \
    "gui::set_display_controls \"Instances/*\" visible true" \
    "gui::set_display_controls \"Instances/Physical/*\" visible false" \
    "gui::set_display_controls \"Shape Types/*\" visible true" \
    "gui::set_display_controls \"Shape Types/Routing/*\" visible [expr {$wires ? "true" : "false"}]" \
    "gui::set_display_controls \"Nets/*\" visible [expr {$wires ? "true" : "false"}]" \
    "gui::set_display_controls \"Misc/Instances/Blockages\" visible true" \
    "gui::set_display_controls \"Misc/Instances/Pins\" visible true" \
    "gui::set_display_controls \"Misc/Scale bar\" visible true" \
    "save_image -resolution 0.25 $image"] \n]
close $script
gui::show "source $image.tcl" false
file delete $image.tcl
if {![file exists $image]} {
    error "picture: $image was not written"
}
puts "picture: wrote $image"
