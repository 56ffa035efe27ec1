# Jelep-FPU timing ECO, hold in scan shift at FF

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] signoff_view.tcl]
flow_open_signoff eco_setup FF
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Read the routed parasitics
# In shift every input counts from the core clock's mean arrival, so inputs that functional mode
# times against axi_clk can miss hold here alone.
read_spef $flow_dir/route.spef
flow_read_signoff_constraints shift
set hold_before [sta::worst_slack -min]
puts [format "eco_shift: routed hold %.1f ps at FF in shift" $hold_before]

# Delay one scan input alone
# A scan input often shares its net with functional loads that are setup-critical at SS, which this
# corner and mode cannot see. The delay cell therefore drives the scan input and nothing else.
set hold_margin 5.0
set delay_masters [lmap size {1 2 3 4} {[ord::get_db] findMaster HB${size}xp67_ASAP7_75t_L}]
set delay_count 0

proc delay_scan_input {iterm} {
    global block delay_masters delay_count
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set name "shift_hold_[incr delay_count]"
    set delay [odb::dbInst_create $block [lindex $delay_masters 0] $name]
    set delay_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $delay_net
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delay_net
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    return $delay
}

# List the scan inputs under the margin
proc late_scan_inputs {} {
    global block hold_margin
    set late {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set pin SI
        } elseif {[string match HB*xp67* $master] && [string match shift_hold_* [$inst getName]]} {
            set pin A
        } else {
            continue
        }
        set iterm [$inst findITerm $pin]
        set slack [get_property [get_pins [$inst getName]/$pin] slack_min]
        if {$slack < $hold_margin} {
            lappend late $iterm
        }
    }
    return $late
}

# Give each late scan input a delay cell, then grow the cell or add another until it holds
set delays [lmap iterm [late_scan_inputs] {delay_scan_input $iterm}]
puts "eco_shift: [llength $delays] scan inputs delayed"
for {set round 1} {$round <= 6} {incr round} {
    set grown 0
    foreach delay $delays {
        set pin [get_pins [$delay getName]/Y]
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        if {[get_property $loads slack_min] >= $hold_margin} continue
        set size [lsearch $delay_masters [$delay getMaster]]
        if {$size < 3} {
            replace_cell [get_cells [$delay getName]] [get_lib_cells [[lindex $delay_masters [expr {$size + 1}]] getName]]
        } else {
            lappend delays [delay_scan_input [$delay findITerm A]]
        }
        incr grown
    }
    puts "eco_shift: round $round grew $grown delay cells"
    if {$grown == 0} break
}
global_connect

# Repair the remaining hold misses with the delay cells allowed
global_route -start_incremental
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -skip_buffer_removal -hold_margin 5
set_dont_use [get_lib_cells HB*]
set hold_after [sta::worst_slack -min]

set report [open $flow_dir/eco_shift.rpt w]
puts $report [format "routed_hold_slack_ff_shift_ps %.1f\nscan_input_delay_cells %d\nrepaired_hold_slack_ff_shift_ps %.1f" \
    $hold_before $delay_count $hold_after]
close $report
puts [format "eco_shift: hold %.1f ps at FF in shift" $hold_after]
write_db $flow_dir/eco_shift.odb
