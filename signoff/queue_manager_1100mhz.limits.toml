# queue manager, 1.1 GHz grade: limits from the specification
kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; this bound is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# macro power at full rate, scaled with the clock: 4.89 mW per 2048x39 and 2.44 mW per 128x64
# at 1.1 GHz. Liberty gives each 2048x39 3.09 mW at 1.1 GHz (clock pin and leakage), so 1.80 mW
# is added; each 128x64 gets none, since its two clock pins alone give about 6 mW
[power.macro_mw]
fakeram7_2048x39 = 1.80

[timing]
max_delay_ns = 0.909

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets keep the share of the period that they have at 900 MHz

# west: buffer write side
[[timing.port]]
name = ["enq_*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# east: egress scheduler
[[timing.port]]
name = ["deq_*"]
modes = ["func"]
input_ns = [0.0, 0.454]
output_ns = [0.0, 0.454]

# south: buffer read side
[[timing.port]]
name = ["free_*"]
modes = ["func"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]

# north: register interface on the divided clock
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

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

# sustained throughput, each way, from the bench's throughput runs at 1.1 GHz: 95% of one cell
# per cycle, the share that 855 M cells/s is of 900 MHz
[[goal]]
figure = "bench_min_enqueue_mcells_per_s"
min = 1045.0

[[goal]]
figure = "bench_min_dequeue_mcells_per_s"
min = 1045.0

# the outline of release 1.0, unchanged: the grade drops into the same place at the top
[[goal]]
figure = "die_area_um2"
max = 68673.0
