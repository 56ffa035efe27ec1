# Hold repair of scan inputs in shift

# Delay one scan input alone
# A scan input often shares its net with functional loads that are setup-critical at SS, so the delay
# cell drives the scan input and nothing else.
set delay_masters [lmap size {1 2 3 4} {[ord::get_db] findMaster HB${size}xp67_ASAP7_75t_L}]

proc delay_scan_input {iterm prefix} {
    global block delay_masters delay_count
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set name "${prefix}_[incr delay_count]"
    while {[$block findInst $name] ne "NULL"} {
        set name "${prefix}_[incr delay_count]"
    }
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

# List the scan inputs and scan delay cells under the margin
proc late_scan_inputs {prefix margin} {
    global block
    set late {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set pin SI
        } elseif {[string match HB*xp67* $master] && [string match ${prefix}_* [$inst getName]]} {
            set pin A
        } else {
            continue
        }
        if {[get_property [get_pins [$inst getName]/$pin] slack_min] < $margin} {
            lappend late [$inst findITerm $pin]
        }
    }
    return $late
}

# Give each late scan input a delay cell, then grow the cell or add another until it holds
proc repair_scan_inputs {prefix margin} {
    global delay_masters delay_count
    set delay_count 0
    set delays [lmap iterm [late_scan_inputs $prefix $margin] {delay_scan_input $iterm $prefix}]
    puts "$prefix: [llength $delays] scan inputs delayed"
    for {set round 1} {$round <= 6} {incr round} {
        set grown 0
        foreach delay $delays {
            set pin [get_pins [$delay getName]/Y]
            set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
            if {[get_property $loads slack_min] >= $margin} continue
            set size [lsearch $delay_masters [$delay getMaster]]
            if {$size < 3} {
                replace_cell [get_cells [$delay getName]] [lindex [get_lib_cells [[lindex $delay_masters [expr {$size + 1}]] getName]] 0]
            } else {
                lappend delays [delay_scan_input [$delay findITerm A] $prefix]
            }
            incr grown
        }
        puts "$prefix: round $round grew $grown delay cells"
        if {$grown == 0} break
    }
    return [llength $delays]
}
