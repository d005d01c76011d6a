# Flow bank sign-off, NACK distance revision

include = "signoff/rxe_bank.limits.toml"
design = "build/rev1/src/rxe_bank.rev.json"
patience = 2

[files]
synth = "build/rev1/rxe_bank/1_synth.v"
odb = "build/rev1/rxe_bank/6_final.odb"
gds = "build/rev1/rxe_bank/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["build/rev1/src/constraints/rxe_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/rev1/src/constraints/rxe_bank.shift.sdc"]

# Boundary budgets, derived in the functional constraints
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["build/rev1/src/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/rev1/src/rtl/macros/fakeram7_64x256.sv"]

# Completion queue RAM of the top, which the bench simulates around the bank
[[macro]]
name = "fakeram_256x64"
model = ["build/rev1/src/rtl/macros/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched into chains after global placement"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["cfg_reserved[4]", "cfg_reserved[5]", "cfg_reserved[6]", "cfg_reserved[7]"]
reason = "the NACK distance takes the low four bits of the configuration byte, and the upper four stay reserved"

[[allow]]
what = "unread_input"
names = ["in_header[0]", "in_header[123]", "in_header[124]", "in_header[125]", "in_header[126]", "in_header[127]"]
reason = "the bank reads only the opcode bit that marks a message's last packet, and header bits 127 to 123 are reserved"

[[allow]]
what = "unread_input"
names = ["in_last"]
reason = "the bank counts each packet's beats from the length in its header"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank's reset arrives already synchronized from the top, so the bank has no reset synchronizer for test_mode to bypass"

# Read pointers copied into memory read ports
[[retimed]]
registers = ["u_writeback.read_pointer_q", "u_writeback.u_segments.read_pointer"]
reason = "Yosys memory_dff folds each read pointer into the read port of its memory, and memory_map builds that port's address register again as an unnamed copy of the pointer"

# Routed base, kept but for the patch
# The patch copies the changed registers' cones into the base's routed
# database, so the logic and netlist change by design and are not kept. The
# gates that the patch sweeps count as removed from the placement, and the
# ECO report lists them for this table.
[frozen]
start = "build/rxe_bank/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["cfg_q*", "_37477_", "_37478_", "_37480_", "_37481_", "_37482_", "_37483_", "_37484_", "_37486_"]
reason = "cfg_q* are the configuration register's flip-flops that the NACK distance brings back, which join existing clock leaves, and the eight gates drove only logic that the patch replaced, so the ECO swept them (names of run bank-15, from the ECO report)"

# Patch size
[[goal]]
figure = "eco_cells_added_moved"
value = "cells_added + cells_moved"
max = 200
