# Jelep-FPU floorplan

source [file join [file dirname [info script]] setup.tcl]
flow_open synth
flow_read_constraints
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Count cell area after scan replacement
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "fakeregfile_64x64"} {
        lappend macros $inst
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
        continue
    }
    if {[regsub {^DFFHQN(x[0-9]+)_} [$master getName] {SDFH\1_} scan_name]} {
        set master [$db findMaster $scan_name]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set cell_area [expr {$cell_area / $micron / $micron}]
set macro_area [expr {$macro_area / $micron / $micron}]
puts [format "floorplan: %.0f um2 of cells after scan replacement, %.0f um2 in %d macros" $cell_area $macro_area [llength $macros]]
if {[llength $macros] != 16} {
    error "floorplan: found [llength $macros] fakeregfile_64x64 macros, not 16"
}

# Fixed outline
# The outline was sized at RTL freeze so that the synthesized cells after scan replacement plus the
# macros fill 46% of the core outside the keep-out. The die is 3:2, the core is inset by 2.16 um, and
# the keep-out square takes 6% of the die at the northeast corner.
set margin 2.16
set core_width 194.076
set core_height 127.98
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set keepout_side 39.69
set free [expr {$core_width * $core_height - pow($keepout_side - $margin, 2)}]
puts [format "floorplan: die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um, keep-out %.2f um square" \
    $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height $keepout_side]
puts [format "floorplan: cells and macros fill %.1f%% of the core outside the keep-out" \
    [expr {100 * ($cell_area + $macro_area) / $free}]]

# Create the outline and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Reserve the keep-out
# The square is measured from the die corner. Rows are cut back to its west edge, so no tap,
# filler or follow-pin rail can land inside it. The row just below it is cut too, because its top
# rail lies on the keep-out's edge and is trimmed there.
set keepout_x [expr {$die_width - $keepout_side}]
set keepout_y [expr {$die_height - $keepout_side}]
set keepout [list [expr {round($keepout_x * $micron)}] [expr {round($keepout_y * $micron)}] \
    [expr {round($die_width * $micron)}] [expr {round($die_height * $micron)}]]
odb::dbBlockage_create $block {*}$keepout
for {set level 1} {$level <= 7} {incr level} {
    odb::dbObstruction_create $block [[$db getTech] findLayer M$level] {*}$keepout
}
# End the cut rows 1 um short of the keep-out, because the rail pieces at its edge are trimmed
# away and the last tap and end cap of the row would float.
set keepout_gap_dbu [expr {round(1.0 * $micron)}]
set keepout_dbu_x [lindex $keepout 0]
set keepout_dbu_y [lindex $keepout 1]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $keepout_dbu_y || [$box xMax] <= $keepout_dbu_x} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set origin [$row getOrigin]
    set sites [expr {($keepout_dbu_x - $keepout_gap_dbu - [lindex $origin 0]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# Place the register-file macros
# Banks 0 and 1 stand along the north edge and banks 2 and 3 along the south edge. Each bank is two
# facing pairs, copies A and B, then C and S, with an FN macro (pins east, MY in the database) and an
# N macro (pins west, R0) around a shared channel. Banks 0 and 2 start at the west core edge, banks 1 and 3 end a little
# west of the keep-out, and the pins of the north and south edges come in between.
set macro_master [$db findMaster fakeregfile_64x64]
set macro_width [expr {double([$macro_master getWidth]) / $micron}]
set macro_height [expr {double([$macro_master getHeight]) / $micron}]
set channel 10.0
set bank_width [expr {4 * $macro_width + 2 * $channel}]
set keepout_gap 4.0
set core_x0 $margin
set core_y0 $margin
set core_y1 [expr {$margin + $core_height}]
set east_bank_x [expr {$keepout_x - $keepout_gap - $bank_width}]
set copy_names {A B C S}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {bank\\?\[([0-3])\\?\].*copy\\?\[([0-3])\\?\]} $name -> bank copy]} {
        error "floorplan: cannot read bank and copy from $name"
    }
    set x [expr {$bank % 2 == 0 ? $core_x0 : $east_bank_x}]
    set x [expr {$x + ($copy / 2) * (2 * $macro_width + $channel)}]
    if {$copy % 2 == 1} {
        set x [expr {$x + $macro_width + $channel}]
        set orient R0
    } else {
        set orient MY
    }
    # Snap the north row down to the 48 nm grid that puts the macro pins on M4 tracks, because
    # place_macro snaps upwards and would push the macros past the core edge.
    set y [expr {$bank < 2 ? floor(($core_y1 - $macro_height) / 0.048) * 0.048 : $core_y0}]
    puts [format "floorplan: bank %d copy %s at %.3f %.3f %s" $bank [lindex $copy_names $copy] $x $y $orient]
    place_macro -macro_name $name -location [list $x [format %.3f $y]] -orientation $orient
    set box [$inst getBBox]
    if {[$box yMax] > [[$block getCoreArea] yMax] || [$box yMin] < [[$block getCoreArea] yMin]} {
        error "floorplan: $name was moved outside the core"
    }
}

# Cut rows at the macros and insert taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# Edge spans for pins
set bank_end [expr {$core_x0 + $bank_width}]
set between_rows [list [expr {$core_y0 + $macro_height + 2}] [expr {$core_y1 - $macro_height - 2}]]
set between_banks [list [expr {$bank_end + 2}] [expr {$east_bank_x - 2}]]
set east_of_banks [list [expr {$east_bank_x + $bank_width + 2}] [expr {$die_width - $margin}]]

# Place pins evenly over a span of one edge, in the order given
proc place_edge {side span names} {
    global die_width die_height
    set count [llength $names]
    lassign $span from to
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $side {
            west { place_pin -pin_name $name -layer M4 -location [list 0 $along] -pin_size {0.24 0.024} -force_to_die_boundary }
            north { place_pin -pin_name $name -layer M5 -location [list $along $die_height] -pin_size {0.024 0.24} -force_to_die_boundary }
            south { place_pin -pin_name $name -layer M5 -location [list $along 0] -pin_size {0.024 0.24} -force_to_die_boundary }
        }
        incr index
    }
    puts [format "floorplan: %d pins on the %s edge from %.1f to %.1f um" $count $side $from $to]
}

# List bus bits from the top
proc bits {name width} {
    set list {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend list "$name\[$bit\]"
    }
    return $list
}

# West edge, ops from the north and the integer result below them
set west [concat op_valid [bits op_thread 3] [bits op_code 4] op_fmt [bits op_rm 3] \
    [bits op_rd 5] [bits op_rs1 5] [bits op_rs2 5] [bits op_rs3 5] \
    [bits op_int_a 64] [bits op_int_b 64] [bits op_ready 8] \
    idiv_valid [bits idiv_thread 3] [bits idiv_rd 5] [bits idiv_data 64]]
place_edge west [list [lindex $between_rows 1] [lindex $between_rows 0]] $west

# North edge, load return then store data, between banks 0 and 1
set north [concat load_valid [bits load_thread 3] [bits load_data 64] [bits load_ready 8] \
    store_ready store_valid [bits store_thread 3] [bits store_data 64]]
place_edge north $between_banks $north

# South edge, register bus, clock and resets between banks 2 and 3
set south [concat s_axi_awvalid s_axi_awready [bits s_axi_awaddr 12] \
    s_axi_wvalid s_axi_wready [bits s_axi_wdata 32] [bits s_axi_wstrb 4] \
    s_axi_bvalid s_axi_bready [bits s_axi_bresp 2] \
    clk rst_n axi_rst_n axi_clk_en \
    s_axi_arvalid s_axi_arready [bits s_axi_araddr 12] \
    s_axi_rvalid s_axi_rready [bits s_axi_rdata 32] [bits s_axi_rresp 2]]
place_edge south $between_banks $south

# South edge, scan east of bank 3
set scan [concat scan_en [bits scan_in 16] [bits scan_out 16]]
place_edge south $east_of_banks $scan

# Check that every pin was placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: pin [$bterm getName] has no place on the edge lists"
    }
}

# Spread tie cells
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# Report
lassign [flow_utilization] used free
flow_save floorplan [list \
    [format "die_um %.3f %.3f" $die_width $die_height] \
    [format "core_um %.3f %.3f" $core_width $core_height] \
    [format "keepout_um %.2f" $keepout_side] \
    [format "cell_area_after_scan_um2 %.1f" $cell_area] \
    [format "macro_area_um2 %.1f" $macro_area] \
    [format "utilization_after_scan_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $free}]]]
