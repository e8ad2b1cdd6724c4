# Ilheus-KMAP top level: the specification's limits
kind = "block"
kit = "asap7"
# Top planned at about 48,000 cells of its own logic: register storage of about
# 11,200 flops, set by the peak rate and the credit loops, at about three cells
# a bit with a clock gate per entry, and the logic around it
cells = 48000

[timing]
max_delay_ns = 1.25

# Core clock: 800 MHz in function, 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ring clock: 50 MHz in function, 100 MHz in scan shift
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Stream interfaces to the sparse-convolution engine
[[timing.port]]
name = ["vox_*", "pair_*", "coord_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.440]

# Register ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Throughput and latency, from the top-level testbench
[[goal]]
figure = "bench_sustained_cycles_per_voxel"
max = 5.0

[[goal]]
figure = "bench_peak_cycles_per_voxel"
max = 4.0

[[goal]]
figure = "bench_max_first_probe_latency_cycles"
max = 16

# Outline at RTL freeze: 2:1, eight partitions at 53% with 12 um channels
[[goal]]
figure = "die_area_um2"
max = 150600
