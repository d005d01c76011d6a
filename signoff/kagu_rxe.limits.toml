# Kagu-RXE top level: targets of the specification

kind = "block"
kit = "asap7"

# Twice the top's own 41,000 cells at first synthesis, which corrected the planned 14,000
cells = 82000

# 3% per rail shared between the levels: 1.5% top, 1.5% bank
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power assumed for the drop analysis; each bank counts at its own run's power
[power]
macro_mw.fakeram_256x64 = 2.5

# Core clock 1.0625 GHz, ring clock 250 MHz, every clock at 100 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets: the first entry that names a port binds, so the catch-all comes last
# Receive interface, parser adjacent
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AXI write, fabric across the die
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.518]
output_ns = [0.0, 0.518]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Ack channel to the transmit engine
[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.423]
output_ns = [0.0, 0.423]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Payload throughput of the sustained workload, for a 400G port
[[goal]]
figure = "bench_payload_gbps"
min = 400
