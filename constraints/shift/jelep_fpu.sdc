# Jelep-FPU scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]

# Set uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# Find the reference register
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$reference -max 3000 [get_ports scan_in*]
set_input_delay {*}$reference -min 0 [get_ports scan_in*]
set_output_delay {*}$reference -max 3000 [get_ports scan_out*]
set_output_delay {*}$reference -min 0 [get_ports scan_out*]

# Scan enable
# scan_en is left free and takes the scan budget, so that its tree to every SE pin and clock-gate test
# enable is timed for setup and hold against the shift clock.
set_input_delay {*}$reference -max 3000 [get_ports scan_en]
set_input_delay {*}$reference -min 0 [get_ports scan_en]

# Functional ports
# The tester holds the functional ports while it shifts. They take the scan budget, so that no
# register or output is left unconstrained in this mode.
set functional_inputs [get_ports -filter "direction == input" {s_axi_* op_* load_* store_* axi_clk_en}]
set functional_outputs [get_ports -filter "direction == output" {s_axi_* op_* load_* store_* idiv_*}]
set_input_delay {*}$reference -max 3000 $functional_inputs
set_input_delay {*}$reference -min 0 $functional_inputs
set_output_delay {*}$reference -max 3000 $functional_outputs
set_output_delay {*}$reference -min 0 $functional_outputs

# Resets
# Give the resets a zero input delay, so that every input has one. The bound below replaces the
# clock relation on all their paths.
set_input_delay {*}$reference 0 [get_ports rst_n]
set_input_delay {*}$reference 0 [get_ports axi_rst_n]
# Bound both asynchronous resets to one core cycle from the pin to the first synchronizer stage, as
# in functional operation.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# Drop hold from the asynchronous resets, whose edges have no timing relation to clk.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
