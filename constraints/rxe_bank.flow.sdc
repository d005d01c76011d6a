# Flow bank, constraints for placement and repair

# Read the functional constraints with scan_en and test_mode left free, so
# that hold repair also covers the shift paths.
set ::flow_scan_free 1
source [file join [file dirname [info script]] rxe_bank.func.sdc]

# Limit fanout for repair
# One select term of the write-back queue drove 74 gates from a single
# BUFx24 after repair and broke the FF slew limit (run bank-11). The limit
# makes the placement repair split such nets into a buffer tree.
set_max_fanout 24 [current_design]
