# Jelep-FPU eco1, writeback priority

set eco_db $::env(ECO_DB)
set eco_spef $::env(ECO_SPEF)

# Name the outputs after the revision
# The change makes eco1 on the base's database and eco12 on eco2's.
set revision [expr {[info exists ::env(ECO_REVISION)] ? $::env(ECO_REVISION) : "eco1"}]
if {![info exists ::env(FLOW_DIR)]} {
    error "eco1: FLOW_DIR must name the folder for the edited database"
}
file mkdir $::env(FLOW_DIR)
source [file join [file dirname [info script]] .. .. flow setup.tcl]

# Open the start database at SS with its routed parasitics
# The loop is timed as the clock report times it, so that its slack compares with the base's.
puts "eco1: making $revision, reading $eco_db at SS"
flow_read_libraries SS
read_db $eco_db
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
read_spef $eco_spef
set ::clock_tree_built 1
read_sdc $project_root/constraints/func/jelep_fpu.sdc
set_propagated_clock [all_clocks]

# Find the loop's registers
set loop_registers {}
foreach cell [all_registers -cells] {
    if {[regexp {^(u_select|u_writeback)\.|(^|\.)u_op_queue\.} [get_full_name $cell]]} {
        lappend loop_registers $cell
    }
}
set base_endpoints [lmap cell $loop_registers {
    if {[string match *u_arbiter.odd_first* [get_full_name $cell]]} continue
    set cell
}]
proc loop_slack {{endpoints ""}} {
    if {$endpoints eq ""} {
        set endpoints $::loop_registers
    }
    set path [lindex [find_timing_paths -from $::loop_registers -to $endpoints -path_delay max] 0]
    if {$path eq ""} {
        error "eco1: no path between the wakeup-select loop's registers"
    }
    return [list [get_property $path slack] \
        "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"]
}
lassign [loop_slack] loop_before loop_path_before
puts [format "eco1: loop slack before the change %.1f ps, %s" $loop_before $loop_path_before]

# Time the op queues' head-gate enables, which the change loads
# They end the loop at the clock gates, which the loop's register list leaves out.
set head_gates [get_pins -hierarchical *u_op_queue.u_head_gate.u_gate/ENA]
if {[llength $head_gates] != 8} {
    error "eco1: found [llength $head_gates] head-gate enables, not 8"
}
proc gate_slack {} {
    return [tcl::mathfunc::min {*}[lmap pin $::head_gates {get_property $pin slack_max}]]
}
set gate_before [gate_slack]
puts [format "eco1: head-gate enable slack before the change %.1f ps" $gate_before]
set wns_before [sta::worst_slack -max]
set tns_before [sta::total_negative_slack -max]

# Record every standard cell's master and place
set before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
}
set base_cells [dict size $before]

# Index the registers and clock gates by name
# Database names escape the brackets and carry Yosys's cell suffix, such as head_mask\[3\]$_SDFF_PP0_.
set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set registers [regsub {\$_.*$} [string map {\\ ""} [$inst getName]] ""] $inst
    }
}
proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco1: no register or clock gate $name"
    }
    return [dict get $::registers $name]
}

# Return the net on a pin, before any buffers that drive it
# Hold and repair buffers only delay a next state, so the new logic taps the net ahead of them. On
# eco2's database the same holds for eco2's cells: its loads on the load_write_thread outputs and its
# taps behind the load port's buffers stay as they are, and the new cells join the register's own
# output net beside them.
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco1: [$inst getName] has no net on $pin"
    }
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# Add a cell and join its pins to nets
# Each output gets a new net of the cell's name with _out, because a Verilog netlist cannot give a cell
# and a net one name. The cells start at the origin and are placed below.
set added_insts {}
set added_nets {}
set is_added {}
set anchors {}
proc add_cell {name master inputs} {
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] eco1_$name]
    if {$cell eq "NULL"} {
        error "eco1: could not add $master as eco1_$name"
    }
    lappend ::added_insts $cell
    dict set ::is_added $cell 1
    foreach {pin net} $inputs {
        [$cell findITerm $pin] connect $net
    }
    set output ""
    foreach iterm [$cell getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [odb::dbNet_create $::block eco1_${name}_out]
            $iterm connect $output
            lappend ::added_nets $output
        }
    }
    return $output
}

# Swap a net's driver for the next larger cell of the same function and threshold voltage
set upsized {}
proc upsize_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set cell [get_cells [$inst getName]]
        set master [get_lib_cells -of_objects $cell]
        set vt [lindex [split [get_name $master] _] end]
        set area [get_property $master area]
        set best ""
        regexp {^(.*?)x[0-9]} [get_name $master] -> family
        foreach candidate [get_lib_cells "${family}x*_ASAP7_75t_$vt"] {
            if {[regexp {xp|x1p} [get_name $candidate]] || ![sta::equiv_cells $master $candidate]} continue
            set candidate_area [get_property $candidate area]
            if {$candidate_area > $area && ($best eq "" || $candidate_area < [get_property $best area])} {
                set best $candidate
            }
        }
        if {$best ne ""} {
            puts "eco1: [$inst getName] from [get_name $master] to [get_name $best]"
            replace_cell $cell $best
            dict set ::upsized $inst 1
        }
    }
}

# Take a register's output
# Every register here is a scan flop with QN alone, so the net carries the inverse of the register.
# An inverter for the true value, or a buffer for a widely used inverse, sits beside the register,
# which keeps wire off the register's net.
proc inverse_output {name} {
    set flop [register $name]
    if {[$flop findITerm QN] eq "NULL"} {
        error "eco1: register $name has no QN pin"
    }
    return [pin_net $flop QN]
}
proc true_output {name} {
    set inverse [inverse_output $name]
    set output [add_cell [string map {. _ [ _ ] ""} $name]_true INVx1_ASAP7_75t_L [list A $inverse]]
    dict set ::anchors [lindex $::added_insts end] $inverse
    return $output
}
proc inverse_copy {name} {
    set inverse [inverse_output $name]
    set output [add_cell [string map {. _ [ _ ] ""} $name]_inverse BUFx2_ASAP7_75t_L [list A $inverse]]
    dict set ::anchors [lindex $::added_insts end] $inverse
    return $output
}

# Take the results that arrive in this cycle
# The writeback queues' write enables and next-state masks settle too late for a compare behind them,
# so the next heads are formed again from registers: the FMA and divider outputs, the registered load
# return, and each queue's selects and stored destinations.
set fma_valid [true_output u_fma.out_valid]
set div_valid [true_output u_div.out_valid]
set div_fp [inverse_copy u_div.out_int]
set load_valid [true_output u_load_list.load_write]

# Log the loads on the returned thread's outputs before the change
# eco2 also reads these registers, so on its database the nets carry eco2's loads as well.
for {set bit 0} {$bit < 3} {incr bit} {
    set net [inverse_output "u_load_list.load_write_thread\[$bit\]"]
    puts "eco1: u_load_list.load_write_thread\[$bit\] drives [expr {[llength [$net getITerms]] - 1}] loads before the change"
}
foreach bit {5 6 7} {
    set thread_bit(fma,$bit,0) [inverse_copy "u_fma.out_tag\[$bit\]"]
    set thread_bit(fma,$bit,1) [true_output "u_fma.out_tag\[$bit\]"]
    set thread_bit(div,$bit,0) [inverse_copy "u_div.out_tag\[$bit\]"]
    set thread_bit(div,$bit,1) [true_output "u_div.out_tag\[$bit\]"]
    set load_bit "u_load_list.load_write_thread\[[expr {$bit - 5}]\]"
    set thread_bit(load,$bit,0) [inverse_copy $load_bit]
    set thread_bit(load,$bit,1) [true_output $load_bit]
}
for {set bit 0} {$bit < 5} {incr bit} {
    lappend fma_destination [true_output "u_fma.out_tag\[$bit\]"]
    lappend div_destination [true_output "u_div.out_tag\[$bit\]"]
    lappend load_destination [true_output "u_load_list.load_dest\[$bit\]"]
}

# Decode the thread of each arriving result
# A divider result for thread t enters unless the FMA writes thread t, so the FMA's write is taken out
# of the divider's where the two meet, and the execution port writes when either one does.
for {set thread 0} {$thread < 8} {incr thread} {
    foreach source {fma div load} valid [list [list A $fma_valid] [list A $div_valid E $div_fp] [list A $load_valid]] {
        set inputs $valid
        foreach bit {5 6 7} pin {B C D} {
            lappend inputs $pin $thread_bit($source,$bit,[expr {($thread >> ($bit - 5)) & 1}])
        }
        set cell [expr {[llength $inputs] == 10 ? "AND5x1_ASAP7_75t_L" : "AND4x1_ASAP7_75t_L"}]
        set write($source,$thread) [add_cell thread${thread}_${source}_write $cell $inputs]
    }
}

# Check the queue depth
# The next head below is formed for two entries a queue, the depth of the base (WB_DEPTH).
if {![dict exists $registers {u_writeback.thread[0].u_queue.write_select[1]}] ||
        [dict exists $registers {u_writeback.thread[0].u_queue.write_select[2]}]} {
    error "eco1: the writeback queues do not have two entries"
}

# Build the needed term of one thread
# The next writeback head's destination is formed in full and compared with each source of the op
# that the head loads and of the head that it holds. The held head's fields come from QN, so its
# compares use XOR in place of XNOR and its decode works on the inverted code.
set op_code 24
set op_sources {rs1 10 rs2 5 rs3 0}
proc add_needed {thread grant polarity} {
    set queue [format {u_writeback.thread[%d].u_queue} $thread]
    set op_queue [format {thread[%d].u_op_queue} $thread]
    set name thread$thread

    # Find which arriving result lands in which slot
    set fma_write $::write(fma,$thread)
    set div_arriving $::write(div,$thread)
    set load_write $::write(load,$thread)
    set exec_write [add_cell ${name}_exec_write OR2x2_ASAP7_75t_L [list A $fma_write B $div_arriving]]
    set exec_idle [add_cell ${name}_exec_idle INVx1_ASAP7_75t_L [list A $exec_write]]
    set fma_idle [add_cell ${name}_fma_idle INVx1_ASAP7_75t_L [list A $fma_write]]
    foreach slot {0 1} {
        set write_select($slot) [true_output "$queue.write_select\[$slot\]"]
        set read_select($slot) [true_output "$queue.read_select\[$slot\]"]
    }
    set no_grant [add_cell ${name}_no_grant INVx1_ASAP7_75t_L [list A $grant]]
    foreach slot {0 1} other {1 0} {
        set head_select($slot) [add_cell ${name}_head_select$slot AO22x1_ASAP7_75t_L \
            [list A1 $grant A2 $read_select($other) B1 $no_grant B2 $read_select($slot)]]
        set load_select($slot) [add_cell ${name}_load_select$slot AO22x1_ASAP7_75t_L \
            [list A1 $exec_write A2 $write_select($other) B1 $exec_idle B2 $write_select($slot)]]
    }

    # Select the next head's source: a result written into the head slot, or a kept entry
    set exec_head [add_cell ${name}_exec_head AO22x1_ASAP7_75t_L \
        [list A1 $head_select(0) A2 $write_select(0) B1 $head_select(1) B2 $write_select(1)]]
    set exec_crossed [add_cell ${name}_exec_crossed AO22x1_ASAP7_75t_L \
        [list A1 $head_select(0) A2 $write_select(1) B1 $head_select(1) B2 $write_select(0)]]
    set fma_head [add_cell ${name}_fma_head AND2x2_ASAP7_75t_L [list A $fma_write B $exec_head]]
    set div_head [add_cell ${name}_div_head AND3x1_ASAP7_75t_L [list A $div_arriving B $fma_idle C $exec_head]]
    set load_head [add_cell ${name}_load_head AND2x2_ASAP7_75t_L [list A $load_write \
        B [add_cell ${name}_load_slot AO22x1_ASAP7_75t_L \
            [list A1 $exec_write A2 $exec_crossed B1 $exec_idle B2 $exec_head]]]]
    foreach slot {0 1} {
        set unwritten [add_cell ${name}_slot${slot}_unwritten AOI22x1_ASAP7_75t_L \
            [list A1 $write_select($slot) A2 $exec_write B1 $load_write B2 $load_select($slot)]]
        set kept_head($slot) [add_cell ${name}_slot${slot}_kept AND2x2_ASAP7_75t_L \
            [list A $head_select($slot) B $unwritten]]
    }

    # Form the next head's destination
    # Each entry register is 74 bits of data, destination and flags, with the destination at bits 9:5.
    set destination {}
    for {set bit 0} {$bit < 5} {incr bit} {
        set arriving [add_cell ${name}_arriving$bit AO222x2_ASAP7_75t_L \
            [list A1 $fma_head A2 [lindex $::fma_destination $bit] B1 $div_head B2 [lindex $::div_destination $bit] \
                C1 $load_head C2 [lindex $::load_destination $bit]]]
        set kept {}
        foreach slot {0 1} {
            lappend kept [true_output "$queue.entry\[[expr {74 * $slot + 5 + $bit}]\]"]
        }
        lappend destination [add_cell ${name}_destination$bit AO221x2_ASAP7_75t_L \
            [list A1 $kept_head(0) A2 [lindex $kept 0] B1 $kept_head(1) B2 [lindex $kept 1] C $arriving]]
    }

    # Take the op-queue head's fields and enable
    set wb_valid [pin_net [register $queue.head_valid] D]
    set op_valid [true_output $op_queue.head_valid]
    set enable [pin_net [register $op_queue.u_head_gate.u_gate] ENA]

    # Copy the enable beside its driver and upsize the driver
    # The enable also ends the loop at the head's clock gate over a long wire, so it gets one small
    # load with no wire, and the copy drives the way to the arbiter.
    set enable_copy [add_cell ${name}_enable_copy BUFx2_ASAP7_75t_SL [list A $enable]]
    dict set ::anchors [lindex $::added_insts end] $enable
    upsize_driver $enable
    set next_field {}
    set held_field {}
    for {set bit 0} {$bit < 28} {incr bit} {
        lappend next_field [pin_net [register "$op_queue.head\[$bit\]"] D]
        lappend held_field [inverse_output "$op_queue.head\[$bit\]"]
    }

    # Decode the sources that each op reads
    lassign [lrange $next_field $::op_code end] c0 c1 c2 c3
    set next_reads(rs1) [add_cell ${name}_next_rs1_read NAND2x1_ASAP7_75t_L \
        [list A $c3 B [add_cell ${name}_next_code_low OR3x1_ASAP7_75t_L [list A $c2 B $c1 C $c0]]]]
    set next_reads(rs2) [add_cell ${name}_next_rs2_read NAND2x1_ASAP7_75t_L \
        [list A $c3 B [add_cell ${name}_next_code_store NAND3x1_ASAP7_75t_L \
            [list A $c2 B $c1 C [add_cell ${name}_next_code0_inverse INVx1_ASAP7_75t_L [list A $c0]]]]]]
    set next_reads(rs3) [add_cell ${name}_next_rs3_read NOR2x1_ASAP7_75t_L [list A $c3 B $c2]]
    lassign [lrange $held_field $::op_code end] c0 c1 c2 c3
    set held_reads(rs1) [add_cell ${name}_held_rs1_read AO31x2_ASAP7_75t_L [list A1 $c2 A2 $c1 A3 $c0 B $c3]]
    set held_reads(rs2) [add_cell ${name}_held_rs2_read AO21x1_ASAP7_75t_L \
        [list A1 [add_cell ${name}_held_code_store NOR2x1_ASAP7_75t_L [list A $c2 B $c1]] A2 $c0 B $c3]]
    set held_reads(rs3) [add_cell ${name}_held_rs3_read AND2x2_ASAP7_75t_L [list A $c3 B $c2]]

    # Compare each source that is read with the destination
    foreach side {next held} compare {XNOR2x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L} {
        set fields [set ${side}_field]
        set terms {}
        foreach {source low} $::op_sources {
            set inputs {}
            foreach bit {0 1 2 3 4} pin {A B C D E} {
                set field [lindex $fields [expr {$low + $bit}]]
                lappend inputs $pin [add_cell ${name}_${side}_${source}_bit$bit $compare \
                    [list A [lindex $destination $bit] B $field]]
            }
            lappend terms [add_cell ${name}_${side}_${source}_equal AND5x1_ASAP7_75t_L $inputs] \
                [set ${side}_reads($source)]
        }
        set hit($side) [add_cell ${name}_${side}_hit AO222x2_ASAP7_75t_L \
            [concat {*}[lmap pin {A1 A2 B1 B2 C1 C2} net $terms {list $pin $net}]]]
    }

    # Gate the loaded op by the head-gate enable and the held head by its valid bit
    # The enable comes from the issue at the end of the wakeup-select loop, so it meets one gate only.
    # An even thread gives its term inverted, as the arbiter's majority gate takes it.
    set next [add_cell ${name}_next_needed AND2x2_ASAP7_75t_L [list A $wb_valid B $hit(next)]]
    set held [add_cell ${name}_held_needed AND3x1_ASAP7_75t_L [list A $op_valid B $wb_valid C $hit(held)]]
    if {$polarity eq "true"} {
        return [add_cell ${name}_needed AO21x1_ASAP7_75t_SL [list A1 $enable_copy A2 $next B $held]]
    }
    return [add_cell ${name}_unneeded AOI21x1_ASAP7_75t_SL [list A1 $enable_copy A2 $next B $held]]
}

# Give each bank's priority register the new next state
# The register takes the odd thread when only it is needed, the even thread when only that one is,
# and its base next state otherwise: the majority of needed[1], the inverse of needed[0] and the
# base next state. Both terms are 0 during reset, because the queues' valid next state is, so the
# base next state also keeps the reset.
for {set bank 0} {$bank < 4} {incr bank} {
    set even [expr {2 * $bank}]
    set odd [expr {2 * $bank + 1}]
    set priority [register [format {u_writeback.bank[%d].u_arbiter.odd_first} $bank]]

    # Grant as the arbiter does, from its registered priority
    set even_empty [inverse_output [format {u_writeback.thread[%d].u_queue.head_valid} $even]]
    set odd_empty [inverse_output [format {u_writeback.thread[%d].u_queue.head_valid} $odd]]
    set even_first [pin_net $priority QN]
    set odd_first [add_cell bank${bank}_odd_first INVx1_ASAP7_75t_L [list A $even_first]]
    set even_grant [add_cell bank${bank}_even_grant NOR2x1_ASAP7_75t_L \
        [list A $even_empty B [add_cell bank${bank}_odd_wins NOR2x1_ASAP7_75t_L [list A $odd_empty B $even_first]]]]
    set odd_grant [add_cell bank${bank}_odd_grant NOR2x1_ASAP7_75t_L \
        [list A $odd_empty B [add_cell bank${bank}_even_wins NOR2x1_ASAP7_75t_L [list A $even_empty B $odd_first]]]]

    # Join both threads' terms with the base next state
    set even_unneeded [add_needed $even $even_grant inverse]
    set odd_needed [add_needed $odd $odd_grant true]
    set next_state [[$priority findITerm D] getNet]
    [$priority findITerm D] disconnect
    set priority_next [add_cell bank${bank}_priority MAJx2_ASAP7_75t_SL \
        [list A $odd_needed B $even_unneeded C $next_state]]
    [$priority findITerm D] connect $priority_next
    puts "eco1: bank $bank priority [$priority getName] now takes [$priority_next getName]"
}
puts "eco1: added [llength $added_insts] cells and [llength $added_nets] nets"

# Place each new cell at the centre of the pins that it connects
# New cells pull on each other, so the centres are taken again until they settle. An anchored cell
# stays at the driver of the net that it loads.
proc pin_location {iterm} {
    set inst [$iterm getInst]
    if {[info exists ::location($inst)]} {
        return $::location($inst)
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach inst $added_insts {
    set location($inst) {0 0}
    if {[dict exists $anchors $inst]} {
        foreach iterm [[dict get $anchors $inst] getITerms] {
            if {[$iterm isOutputSignal]} {
                set location($inst) [pin_location $iterm]
            }
        }
    }
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $added_insts {
        if {[dict exists $anchors $inst]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [pin_location $other] x y
                lappend xs $x
                lappend ys $y
            }
        }
        set location($inst) [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
}
foreach inst $added_insts {
    $inst setLocation {*}$location($inst)
    $inst setPlacementStatus PLACED
}

# Legalize the new cells only
# Fill is taken out first and put back after, as in the base's own post-route fix.
remove_fillers
set status {}
foreach inst [$block getInsts] {
    if {![dict exists $is_added $inst] && ![dict exists $upsized $inst]} {
        dict set status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst placement} $status {
    $inst setPlacementStatus $placement
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Count added, moved and resized cells
set added 0
set moved 0
set resized 0
set distance 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        lassign [$inst getLocation] x y
        lassign $location($inst) x0 y0
        set distance [expr {max($distance, abs($x - $x0) + abs($y - $y0))}]
        continue
    }
    lassign [dict get $before $name] master place
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$place ne [$inst getLocation]} {
        incr moved
    }
}
puts [format "eco1: %d cells added, %d moved, %d resized, %.2f%% of the start database's %d cells; legalization moved a new cell at most %.1f um" \
    $added $moved $resized [expr {100.0 * ($added + $moved) / $base_cells}] $base_cells \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]

# Time the loop and the new paths with routed parasitics on unchanged nets
# Every net is estimated from the placement first, then the routed parasitics are read again for
# each net that the change left alone. Names are compared without escapes, which the SPEF puts on
# dots as well. A net that the parasitics lack keeps its estimate.
set changed {}
foreach inst [concat $added_insts [dict keys $upsized]] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set changed [string map {\\ ""} [$net getName]] [$net getName]
        }
    }
}
estimate_parasitics -placement
set kept_spef $::env(FLOW_DIR)/${revision}_unchanged.spef
set source [open $eco_spef]
set kept [open $kept_spef w]
set names {}
set keep 1
set extracted {}
while {[gets $source line] >= 0} {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
        dict set names $index $name
    } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
        set name [string map {\\ ""} [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]]
        set keep [expr {![dict exists $changed $name]}]
        dict set extracted $name 1
    }
    if {$keep} {
        puts $kept $line
    }
    if {[string match {\*END*} $line]} {
        set keep 1
    }
}
close $source
close $kept
set existing [expr {[dict size $changed] - [llength $added_nets]}]
set dropped [llength [lmap name [dict keys $changed] {
    if {![dict exists $extracted $name]} continue
    set name
}]]
if {$existing > 0 && $dropped == 0} {
    error "eco1: none of the $existing changed nets of the base is in the parasitics, so the names do not match"
}
set estimated [llength [lmap net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $extracted [string map {\\ ""} [$net getName]]]} continue
    set net
}]]
read_spef $kept_spef
file delete $kept_spef
puts "eco1: [dict size $changed] changed nets and [expr {$estimated - [llength $added_nets]}] others that the parasitics lack are timed on placement estimates"

# List the nets that routing must redo
set nets_file [open $::env(FLOW_DIR)/${revision}_nets.txt w]
puts $nets_file [join [lsort [dict values $changed]] \n]
close $nets_file

lassign [loop_slack] loop_after loop_path_after
lassign [loop_slack $base_endpoints] base_loop_after base_loop_path_after
set gate_after [gate_slack]
puts [format "eco1: loop slack after the change %.1f ps, %s" $loop_after $loop_path_after]
puts [format "eco1: loop slack to the base's endpoints %.1f ps, %s" $base_loop_after $base_loop_path_after]
puts [format "eco1: head-gate enable slack after the change %.1f ps" $gate_after]
set priority_pins [lmap bank {0 1 2 3} {
    get_pins [[[register [format {u_writeback.bank[%d].u_arbiter.odd_first} $bank]] findITerm D] getName]
}]
set priority_path [lindex [find_timing_paths -to $priority_pins -path_delay max] 0]
set priority_slack [get_property $priority_path slack]
puts [format "eco1: priority next state slack %.1f ps, from %s" $priority_slack \
    [get_full_name [get_property $priority_path startpoint]]]
report_checks -path_delay max -to $priority_pins -fields {fanout cap slew} -digits 1

# Time the returned thread's registers to the priority registers
# eco2 loads the same register outputs with its flag logic, so this path is reported on its own.
set returned_thread [lmap bit {0 1 2} {get_cells [[register "u_load_list.load_write_thread\[$bit\]"] getName]}]
set returned_path [lindex [find_timing_paths -from $returned_thread -to $priority_pins -path_delay max] 0]
if {$returned_path eq ""} {
    error "eco1: no path from load_write_thread to the priority registers"
}
set returned_slack [get_property $returned_path slack]
puts [format "eco1: load_write_thread to priority slack %.1f ps, to %s" $returned_slack \
    [get_full_name [get_property $returned_path endpoint]]]

# Save the edited database and its netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(FLOW_DIR)/$revision.v
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set micron [$block getDbUnitsPerMicron]
flow_save $revision [list \
    [format "setup_wns_before_ps %.1f" $wns_before] \
    [format "setup_tns_before_ps %.1f" $tns_before] \
    [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]] \
    [format "standard_cell_area_um2 %.0f" [expr {$cell_area / $micron / $micron}]] \
    "cells_added $added" \
    "cells_moved $moved" \
    "cells_resized $resized" \
    [format "base_cells %d" $base_cells] \
    [format "loop_setup_slack_ss_before_ps %.1f" $loop_before] \
    [format "loop_setup_slack_ss_after_ps %.1f" $loop_after] \
    "loop_worst_path_after $loop_path_after" \
    [format "loop_base_endpoints_setup_slack_ss_after_ps %.1f" $base_loop_after] \
    [format "head_gate_enable_setup_slack_ss_before_ps %.1f" $gate_before] \
    [format "head_gate_enable_setup_slack_ss_after_ps %.1f" $gate_after] \
    [format "priority_setup_slack_ss_ps %.1f" $priority_slack] \
    [format "load_write_thread_to_priority_setup_slack_ss_ps %.1f" $returned_slack] \
    "nets_to_route [dict size $changed]"] start_spef_and_placement_estimates
