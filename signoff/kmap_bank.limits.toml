# Ilheus-KMAP hash bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000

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

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Each SRAM draws 3 mW for the IR-drop analysis
[power]
macro_mw.fakeram_256x64 = 3.0

# Four 256x64 SRAMs of 702.24 um2 each
[[goal]]
figure = "macro_area_um2"
min = 2808

# Outline at RTL freeze: 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 11900
