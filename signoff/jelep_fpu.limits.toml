# Jelep-FPU limits

kind = "block"
kit = "asap7"

# ceiling on synthesized cells, twice the planned 50,000
cells = 100000

[limits]
ir_drop_pct = 2.5

# signals and supplies up to M7; M8 and M9 carry the core's power
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# register bus, clk divided by 2
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.030]

# core clock, 900 MHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# register bus, against axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# decoded ops
[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# load return
[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

# store data
[[timing.port]]
name = "store_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# integer divide result and scoreboard release
[[timing.port]]
name = "idiv_*"
modes = ["func"]
output_ns = [0.0, 0.445]

# every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained issue of independent FMAs, eight threads
[[goal]]
figure = "bench_independent_fma_per_1000_cycles"
min = 875

# one thread's dependent FMAs
[[goal]]
figure = "bench_dependent_fma_interval_cycles"
max = 11

# outline fixed at RTL freeze: 198.396 x 132.300 um, 3:2, 46% starting utilization outside the keep-out
[[goal]]
figure = "die_area_um2"
max = 26248
