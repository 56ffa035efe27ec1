# Jelep-FPU sign-off configuration

# Revisions base, eco1, eco2 and eco12 differ only in signoff/VARIANT.toml
include = ["signoff/jelep_fpu.limits.toml", "signoff/power_sources.toml", "signoff/$variant.toml"]
name = "jelep_fpu-$variant"
patience = 4

[vars]
variant = "base"
flow_dir = "build/flow"
eco_build = "build"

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
reason = "asynchronous reset pins, each sampled by a two-stage synchronizer that asserts and releases its domain's reset at a clock edge"

# reset pins in scan shift
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "the same two-stage synchronizers; their flops stay out of the scan chains, so the shift clock samples the pins there as in functional operation"
