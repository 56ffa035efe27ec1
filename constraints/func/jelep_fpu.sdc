# Jelep-FPU functional mode

# Core clock
create_clock -name clk -period 1111 [get_ports clk]

# The register-bus clock is clk gated every other cycle by axi_clk_en. Edges 1, 2 and 5 of clk make it a
# divide-by-two branch of the same tree, so every path between the two domains is timed as synchronous.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_axi_clock_gate.u_gate/GCLK]

# Set uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode
# The flow reads this file with flow_scan_free set, which leaves scan_en free. Every clock gate then passes
# its clock in the timer, and the shift paths through SI are timed and get hold repair at the core period.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    # Hold scan_en low, because functional operation never shifts.
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the register file by 10%, because its Liberty has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Find the reference registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set bus_reference [at_mean_arrival axi_clk]

# Register bus
set bus_inputs [get_ports -filter "direction == input" s_axi_*]
set bus_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$bus_reference -max 890 $bus_inputs
set_input_delay {*}$bus_reference -min 0 $bus_inputs
set_output_delay {*}$bus_reference -max 890 $bus_outputs
set_output_delay {*}$bus_reference -min 0 $bus_outputs

# Op port
set op_inputs [get_ports -filter "direction == input" op_*]
set_input_delay {*}$core_reference -max 500 $op_inputs
set_input_delay {*}$core_reference -min 0 $op_inputs
set_output_delay {*}$core_reference -max 500 [get_ports op_ready*]
set_output_delay {*}$core_reference -min 0 [get_ports op_ready*]

# Load return
set load_inputs [get_ports -filter "direction == input" load_*]
set_input_delay {*}$core_reference -max 610 $load_inputs
set_input_delay {*}$core_reference -min 0 $load_inputs
set_output_delay {*}$core_reference -max 610 [get_ports load_ready*]
set_output_delay {*}$core_reference -min 0 [get_ports load_ready*]

# Store data
set store_outputs [get_ports -filter "direction == output" store_*]
set_input_delay {*}$core_reference -max 555 [get_ports store_ready]
set_input_delay {*}$core_reference -min 0 [get_ports store_ready]
set_output_delay {*}$core_reference -max 555 $store_outputs
set_output_delay {*}$core_reference -min 0 $store_outputs

# Integer divide result
set_output_delay {*}$core_reference -max 445 [get_ports idiv_*]
set_output_delay {*}$core_reference -min 0 [get_ports idiv_*]

# Register-bus clock enable
set_input_delay {*}$core_reference -max 300 [get_ports axi_clk_en]
set_input_delay {*}$core_reference -min 0 [get_ports axi_clk_en]

# Scan ports
# The scan ports carry nothing in functional operation. They take the op port's budget, so that the
# chain ends stay timed here and the flow repairs their hold.
set_input_delay {*}$core_reference -max 500 [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max 500 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]
if {[info exists ::flow_scan_free] && $::flow_scan_free} {
    set_input_delay {*}$core_reference -max 500 [get_ports scan_en]
    set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
}

# Resets
# Give the resets a zero input delay, so that every input has one. The bound below replaces the
# clock relation on all their paths.
set_input_delay {*}$core_reference 0 [get_ports rst_n]
set_input_delay {*}$bus_reference 0 [get_ports axi_rst_n]
# Bound both asynchronous resets to one core cycle from the pin to the first synchronizer stage, the
# only flop that each pin reaches. Every other reset path starts at a synchronizer and is timed.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# Drop hold from the asynchronous resets, whose edges have no timing relation to clk.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
