# Settings from the clock tree to the GDS, read after the level's own configuration

include $(dir $(lastword $(MAKEFILE_LIST)))$(LEVEL).mk

# Clock tree and repair
# Port budgets count from the built tree, so the SDC is read again after it and repair runs in our hook.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
# BUFx12f alone, and leaf clusters of up to 40 sinks within 120 um. In trials on the placed bank the
# stock clusters gave 366 to 485 ps at SS (mean 423), these 344 to 480 (mean 399).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_R \
  -sink_clustering_size 40 -sink_clustering_max_diameter 120
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# The slice's first repair after the tree spent 1,900 rounds on paths from scan_in to the banks, which it
# could not mend, so it stops at the worst tenth of the endpoints.
ifeq ($(LEVEL),llc_slice)
export TNS_END_PERCENT = 10
endif

# Routing
export SKIP_REPORT_METRICS = 1
ifeq ($(LEVEL),llc_slice)
export SKIP_INCREMENTAL_REPAIR = 1
endif
ifeq ($(LEVEL),llc_bank)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/llc_bank_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -verbose -allow_congestion
# Each incremental reroute after a repair went through the congested rounds again, over ten minutes each,
# so the bank is repaired after the tree only.
export SKIP_INCREMENTAL_REPAIR = 1
# The platform has no antenna rules, and a repair round on the congested route left the router without a
# route for the parasitics that follow (EST-0005). The detailed router's own antenna check still runs.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
# Rounds of the detailed router are capped so that a route that does not converge still ends with its
# database. With the back-pointer macro lying in the band, the bank stalled near 1,200 markers after eight.
export DETAILED_ROUTE_END_ITERATION = 20
endif

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl

# Layout
# The fakeregfiles have no layout of their own, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fake.*
