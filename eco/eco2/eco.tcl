# Jelep-FPU eco2, back-pressure flag

source [file join [file dirname [info script]] .. helpers.tcl]
eco_open eco2

# Every scan flop has QN only, so each register below is read through its inverted output (a name
# ending in _n). A new register stores its RTL value, as the base's registers do.
set rst [eco_flop_output core_run]
set bus_running [[[$block findInst u_bus_reset.u_stage2] findITerm Q] getNet]
set first_core_cycle_n [eco_flop_output u_regs.first_core_cycle]
set address_held_n [eco_flop_output u_regs.write_address_held]
set data_held_n [eco_flop_output u_regs.write_data_held]
set new_cells {}

# Load port
set load_valid [eco_input load_valid]
foreach bit {0 1 2} {
    set load_thread($bit) [eco_input load_thread\[$bit\]]
    lappend new_cells [eco_gate INVx1 eco2_load_thread_n$bit [list A $load_thread($bit)]]
    set load_thread_n($bit) [eco_net [lindex $new_cells end] Y]
}

# Flag each thread with a pending load and a full writeback queue
# A pending load has a count above zero, and ready_q is then low only because the queue had no room.
for {set thread 0} {$thread < 8} {incr thread} {
    set count0_n [eco_flop_output u_load_list.count\[[expr {2 * $thread}]\]]
    set count1_n [eco_flop_output u_load_list.count\[[expr {2 * $thread + 1}]\]]
    set ready_n [eco_flop_output u_load_list.ready_q\[$thread\]]
    lappend new_cells [eco_gate NAND2x1 eco2_pending$thread [list A $count0_n B $count1_n]]
    lappend new_cells [eco_gate AND2x2 eco2_stall$thread [list A eco2_pending$thread B $ready_n]]
}

# Select the returning thread's flag
for {set pair 0} {$pair < 4} {incr pair} {
    lappend new_cells [eco_gate AO22x1 eco2_stall_select1_$pair [list \
        A1 $load_thread_n(0) A2 eco2_stall[expr {2 * $pair}] \
        B1 $load_thread(0) B2 eco2_stall[expr {2 * $pair + 1}]]]
}
for {set pair 0} {$pair < 2} {incr pair} {
    lappend new_cells [eco_gate AO22x1 eco2_stall_select2_$pair [list \
        A1 $load_thread_n(1) A2 eco2_stall_select1_[expr {2 * $pair}] \
        B1 $load_thread(1) B2 eco2_stall_select1_[expr {2 * $pair + 1}]]]
}
lappend new_cells [eco_gate AO22x1 eco2_stall_select3 [list \
    A1 $load_thread_n(2) A2 eco2_stall_select2_0 B1 $load_thread(2) B2 eco2_stall_select2_1]]

# Register the back-pressure event
lappend new_cells [eco_gate NAND2x1 eco2_stall_hit_n [list A eco2_stall_select3 B $load_valid]]
lappend new_cells [eco_gate NOR2x1 eco2_backpressure_next [list A eco2_stall_hit_n B $rst]]
set event_flop [eco_flop_add {u_load_list.backpressure$_SDFF_PN0_} eco2_backpressure_next eco2_backpressure_n]
lappend new_cells $event_flop
set backpressure_n [eco_net $event_flop QN]

# Hold write data bit 8 and its strobe with the rest of the held write data
set write_valid [eco_input s_axi_wvalid]
set write_ready [eco_output_source s_axi_wready]
set data_bit [eco_buffer_input {s_axi_wdata[8]} eco2_input_wdata8]
set strobe [eco_buffer_input {s_axi_wstrb[1]} eco2_input_wstrb1]
lappend new_cells [eco_gate AND2x2 eco2_write_clear_bit [list A $data_bit B $strobe]]
lappend new_cells [eco_gate NAND2x1 eco2_data_fire_n [list A $write_valid B $write_ready]]
lappend new_cells [eco_gate INVx1 eco2_data_fire [list A eco2_data_fire_n]]
set held_flop [eco_flop_add {u_regs.write_backpressure_bit$_DFFE_PP_} eco2_write_backpressure_next eco2_write_backpressure_bit_n]
lappend new_cells $held_flop
lappend new_cells [eco_gate INVx1 eco2_write_backpressure_bit [list A eco2_write_backpressure_bit_n]]
lappend new_cells [eco_gate AO22x1 eco2_write_backpressure_next [list \
    A1 eco2_data_fire A2 eco2_write_clear_bit B1 eco2_data_fire_n B2 eco2_write_backpressure_bit]]

# Select the held or the incoming bit
lappend new_cells [eco_gate INVx1 eco2_data_held [list A $data_held_n]]
lappend new_cells [eco_gate AO22x1 eco2_write_clears [list \
    A1 eco2_data_held A2 eco2_write_backpressure_bit B1 $data_held_n B2 eco2_write_clear_bit]]

# Decode a write to ERROR_STATUS from the held or the incoming address
# The word address is 2, so bit 3 is the only one set among address bits 11 to 2.
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    set held_address_n($bit) [eco_flop_output u_regs.write_address\[$bit\]]
    set address($bit) [eco_input s_axi_awaddr\[$bit\]]
}
lappend new_cells [eco_gate AND5x1 eco2_held_low1 [list A $held_address_n(2) B $held_address_n(4) \
    C $held_address_n(5) D $held_address_n(6) E $held_address_n(7)]]
lappend new_cells [eco_gate AND4x1 eco2_held_low2 [list A $held_address_n(8) B $held_address_n(9) \
    C $held_address_n(10) D $held_address_n(11)]]
lappend new_cells [eco_gate NAND2x1 eco2_held_low_n [list A eco2_held_low1 B eco2_held_low2]]
lappend new_cells [eco_gate NOR2x1 eco2_held_error_status [list A eco2_held_low_n B $held_address_n(3)]]
lappend new_cells [eco_gate NOR3x1 eco2_address_low1 [list A $address(2) B $address(4) C $address(5)]]
lappend new_cells [eco_gate NOR3x1 eco2_address_low2 [list A $address(6) B $address(7) C $address(8)]]
lappend new_cells [eco_gate NOR3x1 eco2_address_low3 [list A $address(9) B $address(10) C $address(11)]]
lappend new_cells [eco_gate AND4x1 eco2_address_error_status [list A eco2_address_low1 B eco2_address_low2 \
    C eco2_address_low3 D $address(3)]]
lappend new_cells [eco_gate INVx1 eco2_address_held [list A $address_held_n]]
lappend new_cells [eco_gate AO22x1 eco2_write_error_status [list A1 eco2_address_held A2 eco2_held_error_status \
    B1 $address_held_n B2 eco2_address_error_status]]

# Register the clear when the write completes
set address_valid [eco_input s_axi_awvalid]
set address_ready [eco_output_source s_axi_awready]
lappend new_cells [eco_gate NAND2x1 eco2_address_fire_n [list A $address_valid B $address_ready]]
lappend new_cells [eco_gate NAND2x1 eco2_address_taken [list A $address_held_n B eco2_address_fire_n]]
lappend new_cells [eco_gate NAND2x1 eco2_data_taken [list A $data_held_n B eco2_data_fire_n]]
lappend new_cells [eco_gate AND5x1 eco2_clear_next [list A $bus_running B eco2_address_taken C eco2_data_taken \
    D eco2_write_error_status E eco2_write_clears]]
set clear_flop [eco_flop_add {u_regs.clear_backpressure$_SDFF_PN0_} eco2_clear_next eco2_clear_backpressure_n]
lappend new_cells $clear_flop

# Act on the clear in the first core cycle of the bus cycle
lappend new_cells [eco_gate NOR2x1 eco2_clear_now [list A eco2_clear_backpressure_n B $first_core_cycle_n]]

# Set the sticky bit, which a new event wins over a clear
set status_flop [eco_flop_add {u_regs.error_backpressure$_SDFF_PN0_} eco2_status_next eco2_status_n]
lappend new_cells $status_flop
lappend new_cells [eco_gate OA21x2 eco2_status_keep_n [list A1 eco2_status_n A2 eco2_clear_now B $backpressure_n]]
lappend new_cells [eco_gate NOR2x1 eco2_status_next [list A eco2_status_keep_n B $rst]]

# Capture the thread of the first event since the bit was clear
lappend new_cells [eco_gate INVx1 eco2_backpressure [list A $backpressure_n]]
lappend new_cells [eco_gate OA21x2 eco2_capture [list A1 eco2_status_n A2 eco2_clear_now B eco2_backpressure]]
lappend new_cells [eco_gate OAI21x1 eco2_capture_n [list A1 eco2_status_n A2 eco2_clear_now B eco2_backpressure]]
lappend new_cells [eco_gate OR2x2 eco2_thread_hold_n [list A eco2_capture B eco2_clear_now]]
foreach bit {0 1 2} {
    set returned_n [eco_flop_output u_load_list.load_write_thread\[$bit\]]
    set thread_flop($bit) [eco_flop_add "u_regs.error_backpressure_thread\\\[$bit\\\]\$_SDFFE_PN0P_" eco2_thread_next$bit eco2_thread_n$bit]
    lappend new_cells $thread_flop($bit)
    lappend new_cells [eco_gate OA22x2 eco2_thread_value_n$bit [list A1 eco2_capture_n A2 $returned_n \
        B1 eco2_thread_hold_n B2 eco2_thread_n$bit]]
    lappend new_cells [eco_gate NOR2x1 eco2_thread_next$bit [list A eco2_thread_value_n$bit B $rst]]
}

# Read ERROR_STATUS bits 11 to 8
# The base ties these read-data bits low, so their tie cells give way to new read-data registers.
set read_valid [eco_input s_axi_arvalid]
set read_ready [eco_output_source s_axi_arready]
lappend new_cells [eco_gate NAND2x1 eco2_read_fire_n [list A $read_valid B $read_ready]]
lappend new_cells [eco_gate INVx1 eco2_read_fire [list A eco2_read_fire_n]]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    set read_address($bit) [eco_input s_axi_araddr\[$bit\]]
}
lappend new_cells [eco_gate NOR3x1 eco2_read_low1 [list A $read_address(2) B $read_address(4) C $read_address(5)]]
lappend new_cells [eco_gate NOR3x1 eco2_read_low2 [list A $read_address(6) B $read_address(7) C $read_address(8)]]
lappend new_cells [eco_gate NOR3x1 eco2_read_low3 [list A $read_address(9) B $read_address(10) C $read_address(11)]]
lappend new_cells [eco_gate AND4x1 eco2_read_error_status [list A eco2_read_low1 B eco2_read_low2 \
    C eco2_read_low3 D $read_address(3)]]
set status_fields [list 8 eco2_status_n 9 eco2_thread_n0 10 eco2_thread_n1 11 eco2_thread_n2]
foreach {bit field_n} $status_fields {
    set port_buffer [[lindex [[[$block findBTerm s_axi_rdata\[$bit\]] getNet] getITerms] 0] getInst]
    set tie_net [[$port_buffer findITerm A] getNet]
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                error "eco2: s_axi_rdata\[$bit\] is driven by [[$iterm getInst] getName], not by a tie cell"
            }
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    odb::dbNet_destroy $tie_net
    lappend new_cells [eco_gate INVx1 eco2_field$bit [list A $field_n]]
    set data_flop($bit) [eco_flop_add "u_regs.s_axi_rdata\\\[$bit\\\]\$_SDFFCE_PP0P_" eco2_read_next$bit eco2_read_data_n$bit]
    lappend new_cells $data_flop($bit)
    lappend new_cells [eco_gate INVx1 eco2_read_data$bit [list A eco2_read_data_n$bit]]
    [$port_buffer findITerm A] connect [$block findNet eco2_read_data$bit]
    lappend new_cells [eco_gate AO32x1 eco2_read_next$bit [list A1 eco2_read_fire A2 eco2_read_error_status \
        A3 eco2_field$bit B1 eco2_read_fire_n B2 eco2_read_data$bit]]
}

# Delay the D inputs that bus and load-port inputs reach through few gates
# In shift every input counts from the core clock's mean arrival, so the bus inputs' paths to the
# bus registers miss hold by about 20 ps at FF. The load port's path to the event register misses by
# 2 ps in func, and its delay cell is smaller, because that path has about 220 ps of setup slack at SS.
lappend new_cells [eco_delay $event_flop D HB2xp67]
foreach flop [list $held_flop $clear_flop $data_flop(8) $data_flop(9) $data_flop(10) $data_flop(11)] {
    lappend new_cells [eco_delay $flop D HB4xp67]
}

# Place the registers beside their base neighbours, and the gates near their loads
eco_place_beside $event_flop [eco_flop u_load_list.load_write]
eco_place_beside $status_flop [eco_flop u_regs.error_illegal]
foreach bit {0 1 2} {
    eco_place_beside $thread_flop($bit) [eco_flop u_regs.error_thread\[$bit\]]
}
eco_place_beside $held_flop [eco_flop u_regs.write_strobe]
eco_place_beside $clear_flop [eco_flop u_regs.clear_error]
foreach bit {8 9 10 11} {
    eco_place_beside $data_flop($bit) [eco_flop u_regs.s_axi_rdata\[[expr {$bit - 8}]\]]
}
set gates {}
foreach inst $new_cells {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
eco_place_near $gates

# Join the flops to clock leaves and scan chains
# The event and status registers sit on an ungated core-clock leaf, the write and read registers on
# the register-bus clock behind its gate.
set bus_clock_gate u_axi_clock_gate.u_gate
if {![string match ICG* [[[$block findInst $bus_clock_gate] getMaster] getName]]} {
    error "eco2: $bus_clock_gate is not the register-bus clock gate"
}
foreach inst [list $event_flop $status_flop] {
    eco_join $inst clk
}
foreach bit {0 1 2} {
    eco_join $thread_flop($bit) clk
}
foreach inst [list $held_flop $clear_flop] {
    eco_join $inst $bus_clock_gate
}
foreach bit {8 9 10 11} {
    eco_join $data_flop($bit) $bus_clock_gate
}
puts "eco2: [llength $new_cells] cells made"

# Legalize the new cells and save
eco_legalize
eco_save
