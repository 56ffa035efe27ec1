# Jelep-FPU revision eco12, back-pressure flag and writeback priority

design = "$eco_build/eco12/design.json"

[files]
synth = "$eco_build/eco12/synth.v"
odb = "$eco_build/eco12/final.odb"
gds = "$eco_build/eco12/final.gds"

# what both changes leave as the base's final database, the netlist freeze, has it
# The change starts from eco2's final database, but the freeze is the base's.
[frozen]
start = "$flow_dir/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "u_load_list.backpressure*", "u_regs.error_backpressure*", "u_regs.write_backpressure_bit*",
    "u_regs.clear_backpressure*", "u_regs.s_axi_rdata[8]*", "u_regs.s_axi_rdata[9]*", "u_regs.s_axi_rdata[10]*",
    "u_regs.s_axi_rdata[11]*", "_99133__2", "_99134__3", "_99135__4", "_99136__5", "_84805_", "_84825_",
    "_52356_", "fanout8367", "fanout9332", "place4128", "place4173", "rebuffer9456",
    "_67497_", "_70238_", "fanout8368", "place4134"
]
reason = "eco2's eleven new registers are sinks added to existing clock leaves, its four tie cells that held ERROR_STATUS bits 11 to 8 low in the base give way to the new read-data registers, _84805_ and _84825_ are head-gate enable drivers that eco1's change upsizes and legalization shifted to fit, the next six are cells that eco2's timing fix resized and legalization shifted, and the last four are cells that eco12's own timing fix resized and legalization shifted; no cell moves without a new size"

# added and moved cells of both steps, at most 3% of the base's standard cells
[[goal]]
figure = "eco_changed_cells_pct"
value = "100.0 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0

# only new and resized cells are legalized
[[goal]]
figure = "eco_moved_not_resized"
value = "cells_moved - cells_resized"
max = 0

# register-bus write data above bit 8
[[allow]]
what = "unread_input"
names = [
    "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]",
    "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]",
    "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
    "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]",
    "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"
]
reason = "every writable register field lies in bits 8 to 0, so only those data bits and the strobes of the first two byte lanes are read"

# register-bus read data bits that no register drives
[[allow]]
what = "constant_output"
names = [
    "s_axi_rdata[13]", "s_axi_rdata[15]", "s_axi_rdata[16]", "s_axi_rdata[19]", "s_axi_rdata[20]",
    "s_axi_rdata[21]", "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[26]", "s_axi_rdata[28]",
    "s_axi_rdata[29]", "s_axi_rdata[31]"
]
reason = "every register field lies in bits 11 to 0 and the ID value 0x4A465055 has 0 in these bits above 11, so they always read 0"

# mutants on the modules that either change touches
# A module inside a kept module (the FMA's stages, the divide and store turns, the macro wrapper) goes
# with its parent and takes no entry of its own.
[[mutants.keep]]
module = "jelep_clock_gate"
reason = "unchanged from the base revision by both changes, and covered by the base revision's own mutant draw"

[[mutants.keep]]
module = "jelep_div"
reason = "unchanged from the base revision by both changes, and covered by the base revision's own mutant draw"

[[mutants.keep]]
module = "jelep_fma"
reason = "unchanged from the base revision by both changes, and covered by the base revision's own mutant draw"

[[mutants.keep]]
module = "jelep_idiv_result"
reason = "unchanged from the base revision by both changes, and covered by the base revision's own mutant draw"

[[mutants.keep]]
module = "jelep_int_slot"
reason = "unchanged from the base revision by both changes, and covered by the base revision's own mutant draw"

[[mutants.keep]]
module = "jelep_operand"
reason = "unchanged from the base revision by both changes, and covered by the base revision's own mutant draw"

[[mutants.keep]]
module = "jelep_regfile"
reason = "unchanged from the base revision by both changes, and covered by the base revision's own mutant draw"

[[mutants.keep]]
module = "jelep_reset_sync"
reason = "unchanged from the base revision by both changes, and covered by the base revision's own mutant draw"

[[mutants.keep]]
module = "jelep_select"
reason = "unchanged from the base revision by both changes, and covered by the base revision's own mutant draw"

[[mutants.keep]]
module = "jelep_store_fifo"
reason = "unchanged from the base revision by both changes, and covered by the base revision's own mutant draw"
