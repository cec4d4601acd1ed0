# Tabor-BFU: the specification's limits for the block, one flat level
kind = "block"
kit = "asap7"

# planned size is about 50,000 placed instances; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# assumed SRAM power for the IR estimate
[power]
macro_mw.fakeram7_64x256 = 3.0

# every crossing and asynchronous input is bounded by one clk_core period
[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_pcie"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# ingress from the packet pipeline; ing_tready's output budget is the plan's
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# DMA write streams into the dual-clock write queues across the channel
[[timing.port]]
name = "dma*"
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# credit return streams; crdH_tready's output budget is the plan's
[[timing.port]]
name = "crd*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port from the management complex
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# every port against the test controller during shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# throughput and latency from the testbench's FIGURE lines
[[goal]]
figure = "bench_ingress_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_host_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_header_latency_cycles"
max = 10

# the outline fixed at RTL freeze: die 227.880 x 272.700 um, core 47% at the floorplan
[[goal]]
figure = "die_area_um2"
min = 62142
max = 62144
