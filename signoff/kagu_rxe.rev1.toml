# Kagu-RXE top level sign-off, NACK distance revision

include = "signoff/kagu_rxe.limits.toml"
design = "build/rev1/src/kagu_rxe.rev.json"
patience = 4

[files]
synth = "build/rev1/kagu_rxe/1_synth.v"
odb = "build/rev1/kagu_rxe/6_final.odb"
gds = "build/rev1/kagu_rxe/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["build/rev1/src/constraints/kagu_rxe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/rev1/src/constraints/kagu_rxe.shift.sdc"]

# Macros of the top and of the banks
[[macro]]
name = "fakeram_256x64"
model = ["build/rev1/src/rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/rev1/src/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/rev1/src/rtl/macros/fakeram7_64x256.sv"]

# Hardened flow bank of the same revision
[[macro]]
name = "rxe_bank"
lef = "build/rev1/rxe_bank/views/rxe_bank.lef"
gds = "build/rev1/rxe_bank/6_final.gds"
lib = { slow = "build/rev1/rxe_bank/views/rxe_bank_ss.lib", typical = "build/rev1/rxe_bank/views/rxe_bank_tt.lib", fast = "build/rev1/rxe_bank/views/rxe_bank_ff.lib" }
report = "build/signoff/rxe_bank.rev1/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched into chains after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset enters its own domain's reset synchronizer"

# Configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request", "u_config_cdc.acknowledge", "u_status_cdc.request", "u_status_cdc.acknowledge"]
reason = "request and acknowledge levels of the four-phase handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.holding", "u_config_cdc.word_*", "u_status_cdc.holding"]
reason = "the held copy stays stable from its request until the acknowledge returns, and the far side takes it only on the synchronized request"

# Scan data in functional mode
# The functional constraints cut the core scan inputs, which makes them
# asynchronous there. Nothing captures them while scan_en is low, which
# make check-scan-false shows on the final netlists of both levels. make
# signoff runs it on this revision's, where it has not been run yet.
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan data, which no register or output reads while scan_en and test_mode are low (make check-scan-false)"

# Each domain's reset seen by the other
[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage3_q", "u_ring_reset_sync.stage3_q"]
modes = ["func"]
reason = "each synchronized reset enters a two-stage synchronizer of the other domain, which then refuses or restarts its handshakes"

# Unused receive input
[[allow]]
what = "unread_input"
names = ["rx_tkeep"]
reason = "the header's length gives the valid bytes of every beat, so the interface specification leaves rx_tkeep unused"

# Aligned addresses
[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]"]
reason = "every burst starts on a 64-byte boundary, so the low six address bits are always zero"

# Routed base, kept but for the patch
# The patch copies the changed registers' cones into the base's routed
# database, so the logic and netlist change by design and are not kept. The
# gates that the patch sweeps count as removed from the placement, and the
# ECO report lists them for this table.
[frozen]
start = "build/kagu_rxe/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Patch size
[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 200
