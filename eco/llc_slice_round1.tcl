# Slice top llc_slice, first timing round of the 905 MHz revision, on the revised bank's views

# The round is the flow's repair of a routed database, timed at 1.105 ns, with SLVT offered after LVT
# within the specification's cap of 35% of the level's cells.
set ::env(REPAIR_VT) {LVT SLVT}
# Sign-off read the slice's setup 16.5 ps worse than the repair's own figure on run 47, so the round
# repairs to 25 ps as the bank's does.
set ::env(REPAIR_SETUP_MARGIN) 25
set ::env(REPAIR_HOLD_MARGIN) 15
source $::env(FLOW_DIR)/route_repair.tcl
