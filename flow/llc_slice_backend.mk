# Slice settings from the clock tree to the GDS

# Clock tree
# The tree is built below the slice's own trunk and H, with LVT BUFx12f and leaves of 12 registers within
# 30 um as in the bank. The clock gates' copies and the tag and state macros are its sinks.
export PRE_CTS_TCL = $(FLOW_DIR)/llc_slice_clock_tree.tcl
# Without -repair_clock_nets, which put an RVT BUFx16f into the trunk's 150 um stages.
export CTS_ARGS = -sink_clustering_enable -buf_list BUFx12f_ASAP7_75t_L -balance_levels \
  -sink_clustering_size 12 -sink_clustering_max_diameter 30 -macro_clustering_size 4 \
  -macro_clustering_max_diameter 30
# The top's clock gates drive at most 12 registers each from an ICGx5, whose drive is 15% stronger than
# the ICGx4's for the same clock pin load. Copies of ICGx4 with 16 registers spread over 30 um gave 69.9 ps
# of clock slew at TT in run 47, against 60 ps.
export CLOCK_GATE_GROUP_SIZE = 12
export CLOCK_GATE_CELL = ICGx5_ASAP7_75t_R
# The top's leaves are padded to the latency of the banks' registers, which the slice's own script reads
# from the bank clock pins and the bank's timing view.
export CLOCK_TARGET_TCL = $(FLOW_DIR)/llc_slice_clock_target.tcl
export BANK_SLOW_VIEW = $(BLOCK_SLOW_LIBS)
export CLOCK_BALANCE_ROOTS = clock_west_tap clock_middle_tap clock_east_tap
# A BUFx4f stage ahead of a tap measured 22 ps in trials on run 34's placement, and the roots are padded
# with that step before the groups are.
export CLOCK_PAD_STEP = 22
# The first repair after the stock tree spent 1,900 rounds on paths from scan_in to the banks, which it
# could not mend, so repair stops at the worst tenth of the endpoints.
export TNS_END_PERCENT = 10
export SETUP_SLACK_MARGIN = 20

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/llc_slice_global_route.tcl
# Repair after the tree ended at -15.7 ps on placement estimates in run 37, and its global routes read
# -162.2 ps, so the slice is repaired on its global routes too, at the cost of two incremental reroutes.
export SKIP_INCREMENTAL_REPAIR = 0
# The first detailed route of run 34 went from 31,917 markers to 262 in four rounds, then stalled near
# 95 at about 3 minutes a round, all of them where the top's M5 straps end at the north banks' pin edge.
# The straps are cut back there first, and the rounds are capped so that the stage ends with its database.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/llc_slice_detail_route.tcl
export DETAILED_ROUTE_END_ITERATION = 12

# Layout
# The merged GDS takes the banks' cells from the signed-off bank.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/llc_bank/results/asap7/llc_bank/repair/6_final.gds
