include = ["signoff/jelep_fpu.limits.toml", "signoff/power_sources.toml"]
name = "jelep_fpu-$variant"
design = "design.json"
patience = 4

[vars]
variant = "base"
flow_dir = "build/flow"

[files]
synth = "$flow_dir/synth.v"
odb = "$flow_dir/final.odb"
gds = "$flow_dir/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func/jelep_fpu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/jelep_fpu.sdc"]

# register-bus clock enable, from the core's clock controller
[[timing.port]]
name = "axi_clk_en"
modes = ["func"]
input_ns = [0.0, 0.300]

# scan ports, idle in functional mode, on the op port's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# scan enters after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after global placement; scan_en holds them in capture in functional mode"

# register-bus address bits below the word
[[allow]]
what = "unread_input"
names = [
    "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"
]
reason = "every register is a 32-bit word on a 4-byte boundary, so the byte offset in the address is not decoded"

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

# register-bus response bit 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0"

# reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted asynchronously and released through two-stage synchronizers"
