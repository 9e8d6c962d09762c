# queue manager: limits from the specification
kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; this bound is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# macro power at full rate: Liberty gives each 2048x39 2.55 mW (clock pin and leakage),
# so 1.45 mW is added to reach the specified 4 mW; each 128x64 gets none, since its two
# clock pins alone give about 5 mW, above the specified 2 mW
[power.macro_mw]
fakeram7_2048x39 = 1.45

[timing]
max_delay_ns = 1.111

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west: buffer write side
[[timing.port]]
name = ["enq_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# east: egress scheduler
[[timing.port]]
name = ["deq_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# south: buffer read side
[[timing.port]]
name = ["free_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# north: register interface on the divided clock
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

# north: scan ports, idle in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# sustained throughput, each way, from the bench's throughput runs
[[goal]]
figure = "bench_min_enqueue_mcells_per_s"
min = 855.0

[[goal]]
figure = "bench_min_dequeue_mcells_per_s"
min = 855.0

# outline, fixed at RTL freeze: a 1.4:1 die around the core that the frozen netlist fills to
# 56% (6,996 um2 of cells and 30,186 um2 of macros in 305.856 x 217.080 um, 2.16 um margin)
[[goal]]
figure = "die_area_um2"
max = 68673.0
