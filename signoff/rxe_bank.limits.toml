# Kagu-RXE flow bank partition: targets of the specification

kind = "block"
kit = "asap7"

# Twice the bank's planned 23,000 cells
cells = 46000

# 3% per rail shared between the levels: 1.5% bank, 1.5% top
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Macro power assumed for the drop analysis
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_64x256 = 4.0

# Core clock 1.0625 GHz, 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at the specified 46% utilization: about 14,520 um2 of cells, taps and macros in the routed bank at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 32000
