# Jelep-FPU revision eco1, writeback priority

design = "$eco_build/eco1/design.json"

[files]
synth = "$eco_build/eco1/synth.v"
odb = "$eco_build/eco1/final.odb"
gds = "$eco_build/eco1/final.gds"

# what the change leaves as the base's final database has it
[frozen]
start = "$flow_dir/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_84805_", "_84825_"]
reason = "each is a head-gate enable driver that the change upsizes and legalization shifted to fit; no cell moves without a new size"

# added and moved cells, at most 3% of the base's standard cells
[[goal]]
figure = "eco_changed_cells_pct"
value = "100.0 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0

# only new and upsized cells are legalized
[[goal]]
figure = "eco_moved_not_resized"
value = "cells_moved - cells_resized"
max = 0

# register-bus write data above the first byte
[[allow]]
what = "unread_input"
names = [
    "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]",
    "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]",
    "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]",
    "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
    "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[1]",
    "s_axi_wstrb[2]", "s_axi_wstrb[3]"
]
reason = "every writable register field lies in bits 7 to 0, so only the first byte lane and its strobe are written"

# register-bus read data bits that no register drives
[[allow]]
what = "constant_output"
names = [
    "s_axi_rdata[8]", "s_axi_rdata[9]", "s_axi_rdata[10]", "s_axi_rdata[11]", "s_axi_rdata[13]",
    "s_axi_rdata[15]", "s_axi_rdata[16]", "s_axi_rdata[19]", "s_axi_rdata[20]", "s_axi_rdata[21]",
    "s_axi_rdata[23]", "s_axi_rdata[24]", "s_axi_rdata[26]", "s_axi_rdata[28]", "s_axi_rdata[29]",
    "s_axi_rdata[31]"
]
reason = "every register field lies in bits 11 to 0 and the ID value 0x4A465055 has 0 in these bits above 7, so they always read 0"

# mutants on the modules that the revision changes
# A module inside a kept module (the FMA's stages, the divide and store turns, the macro wrapper) goes
# with its parent and takes no entry of its own.
[[mutants.keep]]
module = "jelep_clock_gate"
reason = "unchanged from the base revision, whose own mutant draw covers it"

[[mutants.keep]]
module = "jelep_div"
reason = "unchanged from the base revision, whose own mutant draw covers it"

[[mutants.keep]]
module = "jelep_fma"
reason = "unchanged from the base revision, whose own mutant draw covers it"

[[mutants.keep]]
module = "jelep_idiv_result"
reason = "unchanged from the base revision, whose own mutant draw covers it"

[[mutants.keep]]
module = "jelep_int_slot"
reason = "unchanged from the base revision, whose own mutant draw covers it"

[[mutants.keep]]
module = "jelep_load_list"
reason = "unchanged from the base revision, whose own mutant draw covers it"

[[mutants.keep]]
module = "jelep_operand"
reason = "unchanged from the base revision, whose own mutant draw covers it"

[[mutants.keep]]
module = "jelep_regfile"
reason = "unchanged from the base revision, whose own mutant draw covers it"

[[mutants.keep]]
module = "jelep_regs"
reason = "unchanged from the base revision, whose own mutant draw covers it"

[[mutants.keep]]
module = "jelep_reset_sync"
reason = "unchanged from the base revision, whose own mutant draw covers it"

[[mutants.keep]]
module = "jelep_select"
reason = "unchanged from the base revision, whose own mutant draw covers it"

[[mutants.keep]]
module = "jelep_store_fifo"
reason = "unchanged from the base revision, whose own mutant draw covers it"
