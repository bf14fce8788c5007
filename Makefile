# Builds of the slice: flow stages per level, the bank's abstract, models, bench and CI

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8

# The platform's list is replaced here because the platform sets it after the design's config.
# DFFHQx4 is the only flop with Q and has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
ORFS_SYNTH = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE) *_ASAP7_75t_L'

BANK = $(ORFS) DESIGN_CONFIG=flow/llc_bank.mk WORK_HOME=build/llc_bank
BANK_SYNTH = $(ORFS_SYNTH) DESIGN_CONFIG=flow/llc_bank.mk WORK_HOME=build/llc_bank
BANK_RESULTS = build/llc_bank/results/asap7/llc_bank/base
BANK_BACKEND = $(ORFS) DESIGN_CONFIG=flow/backend.mk LEVEL=llc_bank WORK_HOME=build/llc_bank
BANK_RTL = $(shell sed -n 's|^ *\(llc_[a-z_]*\.v\).*|rtl/\1|p' flow/llc_bank.mk)
BANK_SDC = flow/llc_bank.sdc constraints/llc_bank_func.sdc constraints/llc_bank_ports.sdc

SLICE = $(ORFS) DESIGN_CONFIG=flow/llc_slice.mk WORK_HOME=build/llc_slice
SLICE_SYNTH = $(ORFS_SYNTH) DESIGN_CONFIG=flow/llc_slice.mk WORK_HOME=build/llc_slice
SLICE_RESULTS = build/llc_slice/results/asap7/llc_slice/base
SLICE_BACKEND = $(ORFS) DESIGN_CONFIG=flow/backend.mk LEVEL=llc_slice WORK_HOME=build/llc_slice
SLICE_RTL = $(shell sed -n 's|^ *\(llc_[a-z_]*\.v\).*|rtl/\1|p' flow/llc_slice.mk)
SLICE_SDC = flow/llc_slice.sdc constraints/llc_slice_func.sdc constraints/llc_slice_ports.sdc

ABSTRACT = build/llc_bank/abstract

# Content stamps
# build/ outlives checkouts and their file dates, so each stage keeps the md5 sums of its inputs beside its
# result. A stamp is rewritten only when a sum changes, and the stage is rebuilt only then or when the stage
# before it was.
stamp = mkdir -p $(@D); { md5sum $(1); echo '$(2)'; } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: llc_bank-synth llc_bank-floorplan llc_bank-global-place llc_bank-place llc_bank-timing llc_bank-repair-estimate llc_bank-abstract
.PHONY: llc_bank-cts llc_bank-global-route llc_bank-route llc_bank-final llc_bank-repair
.PHONY: llc_slice-netlist llc_slice-synth llc_slice-floorplan llc_slice-place llc_slice-timing llc_slice-repair-estimate llc_slice-congestion
.PHONY: llc_slice-cts llc_slice-global-route llc_slice-route llc_slice-final llc_slice-repair
.PHONY: bumps model bench ci check-floorplan check-floorplan-slice pictures clean FORCE

# Bank
llc_bank-synth: $(BANK_RESULTS)/1_synth.odb
llc_bank-floorplan: $(BANK_RESULTS)/2_floorplan.odb
llc_bank-global-place: $(BANK_RESULTS)/3_3_place_gp.odb
llc_bank-place: $(BANK_RESULTS)/3_place.odb
llc_bank-timing: $(BANK_RESULTS)/3_place.odb
	$(BANK) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=placed_timing TIMING_SDC=constraints/llc_bank_func.sdc
llc_bank-repair-estimate: $(BANK_RESULTS)/3_place.odb
	$(BANK) run RUN_SCRIPT=flow/repair_estimate.tcl RUN_LOG_NAME_STEM=repair_estimate TIMING_SDC=constraints/llc_bank_func.sdc

llc_bank-abstract: $(ABSTRACT)/llc_bank.lef $(ABSTRACT)/llc_bank_slow.lib $(ABSTRACT)/llc_bank_typical.lib \
	$(ABSTRACT)/llc_bank_fast.lib

$(BANK_RESULTS)/1_synth.md5: FORCE
	$(call stamp,$(BANK_RTL) $(BANK_SDC) flow/llc_bank.mk flow/common.mk,DONT_USE $(DONT_USE))
$(BANK_RESULTS)/1_synth.odb: $(BANK_RESULTS)/1_synth.md5
	$(BANK_SYNTH) do-yosys-canonicalize do-yosys do-1_synth

$(BANK_RESULTS)/2_floorplan.md5: FORCE
	$(call stamp,flow/llc_bank_outline.tcl flow/llc_bank_floorplan.tcl flow/scan_swap.tcl \
		flow/llc_bank_pdn.tcl)
$(BANK_RESULTS)/2_floorplan.odb: $(BANK_RESULTS)/1_synth.odb $(BANK_RESULTS)/2_floorplan.md5
	$(BANK) do-floorplan

$(BANK_RESULTS)/3_3_place_gp.md5: FORCE
	$(call stamp,flow/global_place_hook.tcl flow/scan_stitch.tcl flow/check_constraints.tcl)
$(BANK_RESULTS)/3_3_place_gp.odb: $(BANK_RESULTS)/2_floorplan.odb $(BANK_RESULTS)/3_3_place_gp.md5
	$(BANK) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(BANK_RESULTS)/3_place.odb: $(BANK_RESULTS)/3_3_place_gp.odb
	$(BANK) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

llc_bank-cts: $(BANK_RESULTS)/4_cts.odb
llc_bank-global-route: $(BANK_RESULTS)/5_1_grt.odb
llc_bank-route: $(BANK_RESULTS)/5_route.odb
llc_bank-final: $(BANK_RESULTS)/6_final.gds

$(BANK_RESULTS)/4_cts.md5: FORCE
	$(call stamp,flow/backend.mk flow/llc_bank_backend.mk flow/pre_cts.tcl flow/clock_gate_split.tcl \
		flow/clock_balance.tcl flow/clock_far_sinks.tcl flow/post_cts.tcl flow/pre_final_report.tcl)
$(BANK_RESULTS)/4_cts.odb: $(BANK_RESULTS)/3_place.odb $(BANK_RESULTS)/4_cts.md5
	$(BANK_BACKEND) do-4_1_cts do-4_cts

$(BANK_RESULTS)/5_1_grt.md5: FORCE
	$(call stamp,flow/llc_bank_global_route.tcl)
$(BANK_RESULTS)/5_1_grt.odb: $(BANK_RESULTS)/4_cts.odb $(BANK_RESULTS)/5_1_grt.md5
	$(BANK_BACKEND) do-5_1_grt

$(BANK_RESULTS)/5_route.odb: $(BANK_RESULTS)/5_1_grt.odb
	$(BANK_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(BANK_RESULTS)/6_final.odb: $(BANK_RESULTS)/5_route.odb
	$(BANK_BACKEND) do-finish do-gds
$(BANK_RESULTS)/6_final.gds: $(BANK_RESULTS)/6_final.odb

# Repair of the routed bank as a stage of its own, in the flow variant repair, whose database is the one
# that is signed off and that the views and the slice are built from
BANK_REPAIRED = build/llc_bank/results/asap7/llc_bank/repair
REPAIR = RUN_SCRIPT=flow/route_repair.tcl RUN_LOG_NAME_STEM=6_0_repair CORNERS='slow typical fast' REPAIR_VT=LVT \
	REPAIR_SETUP_MARGIN=10
# Its full route takes 40 rounds. On run 80 the bank's 20 rounds ended at 16 markers in one spot of 84% cell
# density above the data macros, where the routes of earlier runs had ended clean. Run 82 with the router's
# default of 64 reached one marker after 36 rounds and kept it, and its rounds after the 41st took ten minutes
# each. The last markers are routed again by net (flow/route_markers.tcl).
BANK_REPAIR_ROUTE = DETAILED_ROUTE_END_ITERATION=40
llc_bank-repair: $(BANK_REPAIRED)/6_final.gds
$(BANK_REPAIRED)/repair.md5: FORCE
	$(call stamp,flow/route_repair.tcl flow/route_markers.tcl constraints/llc_bank_func.sdc constraints/llc_bank_ports.sdc,$(BANK_REPAIR_ROUTE))
$(BANK_REPAIRED)/route/6_final.odb: $(BANK_RESULTS)/6_final.odb $(BANK_REPAIRED)/repair.md5
	$(BANK_BACKEND) FLOW_VARIANT=repair run $(REPAIR) $(BANK_REPAIR_ROUTE) REPAIR_HOLD_MARGIN=20 REPAIR_DATABASE=$(BANK_RESULTS)/6_final.odb \
		REPAIR_SPEF=$(BANK_RESULTS)/6_final.spef REPAIR_SDC=constraints/llc_bank_func.sdc REPAIR_OUTPUT=$(BANK_REPAIRED)/route

# Setup round on the repair's extraction
# On run 85 the repair's own timing after its last Vt swaps read -5.9 ps at SS, and a fresh session on its
# extraction, like sign-off, read -35.0 ps on the same path (cmd_set[4] to the back-pointer macro's read
# address), with 16 endpoints under zero. The round tries faster Vt twins and then other drives of the
# cells on each late path, timed on the extraction, and routes the nets of the cells that it resized.
BANK_SETUP = SETUP_VT=LVT SETUP_MARGIN=10 SETUP_HOLD_FLOOR=8
$(BANK_REPAIRED)/setup.md5: FORCE
	$(call stamp,flow/route_setup.tcl flow/route_markers.tcl constraints/llc_bank_func.sdc constraints/llc_bank_ports.sdc,$(BANK_SETUP) $(BANK_REPAIR_ROUTE))
$(BANK_REPAIRED)/setup/routed.odb: $(BANK_REPAIRED)/route/6_final.odb $(BANK_REPAIRED)/setup.md5
	$(BANK_BACKEND) FLOW_VARIANT=repair run RUN_SCRIPT=flow/route_setup.tcl RUN_LOG_NAME_STEM=6_0_setup \
		CORNERS='slow typical fast' $(BANK_SETUP) $(BANK_REPAIR_ROUTE) SETUP_DATABASE=$(BANK_REPAIRED)/route/6_final.odb \
		SETUP_SPEF=$(BANK_REPAIRED)/route/6_final.spef SETUP_SDC=constraints/llc_bank_func.sdc SETUP_OUTPUT=$(BANK_REPAIRED)/setup

# Markers of the setup round's route, routed again in a session of their own
$(BANK_REPAIRED)/setup_final.md5: FORCE
	$(call stamp,flow/route_setup_final.tcl flow/route_markers.tcl constraints/llc_bank_func.sdc,$(BANK_REPAIR_ROUTE))
$(BANK_REPAIRED)/setup/6_final.odb: $(BANK_REPAIRED)/setup/routed.odb $(BANK_REPAIRED)/setup_final.md5
	$(BANK_BACKEND) FLOW_VARIANT=repair run RUN_SCRIPT=flow/route_setup_final.tcl RUN_LOG_NAME_STEM=6_0_setup_final \
		CORNERS='slow typical fast' $(BANK_REPAIR_ROUTE) SETUP_SDC=constraints/llc_bank_func.sdc \
		SETUP_OUTPUT=$(BANK_REPAIRED)/setup

# Slew round by Vt swap on the setup round's extraction, as for the slice
BANK_SLEW = SLEW_LIMIT=320 SLEW_VT=LVT SLEW_SETUP_MARGIN=3 SLEW_HOLD_FLOOR=8
$(BANK_REPAIRED)/slew.md5: FORCE
	$(call stamp,flow/route_slew.tcl constraints/llc_bank_func.sdc constraints/llc_bank_ports.sdc,$(BANK_SLEW))
$(BANK_REPAIRED)/6_final.odb: $(BANK_REPAIRED)/setup/6_final.odb $(BANK_REPAIRED)/slew.md5
	$(BANK_BACKEND) FLOW_VARIANT=repair run RUN_SCRIPT=flow/route_slew.tcl RUN_LOG_NAME_STEM=6_0_slew \
		CORNERS='slow typical fast' $(BANK_SLEW) SLEW_DATABASE=$(BANK_REPAIRED)/setup/6_final.odb \
		SLEW_SPEF=$(BANK_REPAIRED)/setup/6_final.spef SLEW_SDC=constraints/llc_bank_func.sdc SLEW_OUTPUT=$(BANK_REPAIRED)
$(BANK_REPAIRED)/6_final.gds: $(BANK_REPAIRED)/6_final.odb
	$(BANK_BACKEND) FLOW_VARIANT=repair do-gds

# Timing views are written one corner a session, since a session with both gives the fast view the slow arcs.
# The slice is built on the routed bank. ABSTRACT_STAGE=4_cts lets it start from the bank after its tree, and
# 3_place (ideal clock) places it.
ABSTRACT_STAGE ?= 6_final
$(ABSTRACT)/abstract.md5: FORCE
	$(call stamp,flow/llc_bank_abstract.tcl,ABSTRACT_STAGE $(ABSTRACT_STAGE))
# The routed bank's views come from the repaired database, which is the one that is signed off.
ABSTRACT_VARIANT = $(if $(filter 6_final,$(ABSTRACT_STAGE)),repair,base)
$(ABSTRACT)/llc_bank_%.lib: build/llc_bank/results/asap7/llc_bank/$(ABSTRACT_VARIANT)/$(ABSTRACT_STAGE).odb \
		$(ABSTRACT)/abstract.md5
	$(BANK) FLOW_VARIANT=$(ABSTRACT_VARIANT) run RUN_SCRIPT=flow/llc_bank_abstract.tcl RUN_LOG_NAME_STEM=abstract_$* \
		CORNERS=$* ABSTRACT_DIR=$(ABSTRACT) ABSTRACT_STAGE=$(ABSTRACT_STAGE)

# The slice's first stage reads all three views, so the LEF stands for all of them.
$(ABSTRACT)/llc_bank.lef: $(ABSTRACT)/llc_bank_slow.lib $(ABSTRACT)/llc_bank_typical.lib $(ABSTRACT)/llc_bank_fast.lib

# The slice's floorplan and placement read the bank's LEF, and its clock tree and later stages read the timing
# views too. Each side is redone only when the content of what it reads changes. Note that the placed and
# the repaired bank give LEFs of different content, so a slice placed on the placed bank's views is placed
# again once the repaired bank's views arrive.
$(ABSTRACT)/lef.md5: $(ABSTRACT)/llc_bank.lef
	$(call stamp,$<)
$(ABSTRACT)/views.md5: $(ABSTRACT)/llc_bank_slow.lib $(ABSTRACT)/llc_bank_typical.lib $(ABSTRACT)/llc_bank_fast.lib
	$(call stamp,$^)

# Slice
# Its synthesis reads the bank as a black box with the ports of its RTL, so the netlist needs no bank views.
llc_slice-netlist: $(SLICE_RESULTS)/1_2_yosys.v
llc_slice-synth: $(SLICE_RESULTS)/1_synth.odb
llc_slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
llc_slice-place: $(SLICE_RESULTS)/3_place.odb
llc_slice-timing: $(SLICE_RESULTS)/3_place.odb
	$(SLICE) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=placed_timing TIMING_SDC=constraints/llc_slice_func.sdc
llc_slice-repair-estimate: $(SLICE_RESULTS)/3_place.odb
	$(SLICE) run RUN_SCRIPT=flow/repair_estimate.tcl RUN_LOG_NAME_STEM=repair_estimate TIMING_SDC=constraints/llc_slice_func.sdc

llc_slice-congestion: $(SLICE_RESULTS)/3_place.odb
	$(SLICE) run RUN_SCRIPT=flow/global_route_estimate.tcl RUN_LOG_NAME_STEM=global_route_estimate \
		ESTIMATE_ADJUSTMENTS=$(CURDIR)/flow/llc_slice_global_route.tcl

$(SLICE_RESULTS)/1_2_yosys.md5: FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_SDC) flow/llc_slice.mk flow/common.mk,DONT_USE $(DONT_USE))
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_RESULTS)/1_2_yosys.md5
	$(SLICE_SYNTH) do-yosys-canonicalize do-yosys

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_RESULTS)/1_2_yosys.v $(ABSTRACT)/lef.md5
	$(SLICE) do-1_synth

$(SLICE_RESULTS)/2_floorplan.md5: FORCE
	$(call stamp,flow/llc_slice_outline.tcl flow/llc_slice_floorplan.tcl flow/scan_swap.tcl \
		flow/llc_slice_pdn.tcl)
$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_RESULTS)/2_floorplan.md5
	$(SLICE) do-floorplan

$(SLICE_RESULTS)/3_3_place_gp.md5: FORCE
	$(call stamp,flow/global_place_hook.tcl flow/scan_stitch.tcl flow/check_constraints.tcl)
$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_RESULTS)/3_3_place_gp.md5
	$(SLICE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(SLICE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

llc_slice-cts: $(SLICE_RESULTS)/4_cts.odb
llc_slice-global-route: $(SLICE_RESULTS)/5_1_grt.odb
llc_slice-route: $(SLICE_RESULTS)/5_route.odb
llc_slice-final: $(SLICE_RESULTS)/6_final.gds

$(SLICE_RESULTS)/4_cts.md5: FORCE
	$(call stamp,flow/backend.mk flow/llc_slice_backend.mk flow/pre_cts.tcl flow/clock_gate_split.tcl \
		flow/llc_slice_clock_tree.tcl flow/clock_balance.tcl flow/llc_slice_clock_target.tcl \
		flow/clock_far_sinks.tcl flow/post_cts.tcl flow/pre_final_report.tcl flow/scan_order_by_tap.tcl)
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/4_cts.md5 $(ABSTRACT)/views.md5
	$(SLICE_BACKEND) do-4_1_cts do-4_cts

$(SLICE_RESULTS)/5_1_grt.md5: FORCE
	$(call stamp,flow/llc_slice_global_route.tcl)
$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_RESULTS)/5_1_grt.md5
	$(SLICE_BACKEND) do-5_1_grt

$(SLICE_RESULTS)/5_route.md5: FORCE
	$(call stamp,flow/llc_slice_detail_route.tcl)
$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_RESULTS)/5_route.md5
	$(SLICE_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb
	$(SLICE_BACKEND) do-finish do-gds
$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb

# Repair of the routed slice, as for the bank, then a hold round on its extraction
# On run 47, the slice's repair read hold 29 to 32 ps better on its global routes than on the extraction
# after its route (+10.0 against -22.0 ps at FF), on scan paths between registers of two clock taps, and
# sign-off's setup 16.5 ps worse than its own (-10.4 against +6.1 ps). A hold margin of 35 ps made 17,602
# endpoints to repair on run 51, so the repair keeps 10 ps, and the hold round mends the misses that the
# extraction shows. Setup is repaired to 25 ps.
SLICE_REPAIRED = build/llc_slice/results/asap7/llc_slice/repair
SLICE_REPAIR_MARGINS = REPAIR_SETUP_MARGIN=25 REPAIR_HOLD_MARGIN=10
# The hold round's target leaves the 4 to 6 ps by which flat timing reads hold worse than a block alone.
# On run 65 a target of 5 ps ended at +2.6 ps on the round's own extraction and at -0.5 ps in sign-off on
# the same input path, so the target carries that 3 ps more. The round first gives a balanced tree to each
# clock gate enable net with a pin under 10 ps of setup, with twelve pins or buffers at most on a buffer.
SLICE_HOLD_ROUND = HOLD_TARGET=8 ENABLE_TREE_MARGIN=10 ENABLE_TREE_FANOUT=12
llc_slice-repair: $(SLICE_REPAIRED)/6_final.gds
$(SLICE_REPAIRED)/repair.md5: FORCE
	$(call stamp,flow/route_repair.tcl flow/route_markers.tcl constraints/llc_slice_func.sdc constraints/llc_slice_ports.sdc,$(SLICE_REPAIR_MARGINS))
$(SLICE_REPAIRED)/route/6_final.odb: $(SLICE_RESULTS)/6_final.odb $(SLICE_REPAIRED)/repair.md5
	$(SLICE_BACKEND) FLOW_VARIANT=repair run $(REPAIR) $(SLICE_REPAIR_MARGINS) REPAIR_DATABASE=$(SLICE_RESULTS)/6_final.odb \
		REPAIR_SPEF=$(SLICE_RESULTS)/6_final.spef REPAIR_SDC=constraints/llc_slice_func.sdc REPAIR_OUTPUT=$(SLICE_REPAIRED)/route

# Clock trunk and west column on SLVT twins, ahead of the hold round
# Flat timing of run 91 read 632.7 ps of insertion at SS against 590 ps. The three trunk buffers from the
# clk pin to the centre of the H clock every register of both levels, and the routed west arm of the H
# reaches the west banks about 14 ps after the east arm reaches the east ones, which the tree's estimates
# had level. Those four LVT buffers become SLVT, and the rounds after them time and repair the new clock.
# This stage and every later one of the chain take the SLVT cells' views and layouts.
SLICE_TRUNK_VT = ASAP7_USE_VT='RVT LVT SLVT'
$(SLICE_REPAIRED)/trunk.md5: FORCE
	$(call stamp,flow/llc_slice_trunk_vt.tcl constraints/llc_slice_func.sdc)
$(SLICE_REPAIRED)/trunk/6_final.odb: $(SLICE_REPAIRED)/route/6_final.odb $(SLICE_REPAIRED)/trunk.md5
	$(SLICE_BACKEND) FLOW_VARIANT=repair $(SLICE_TRUNK_VT) run RUN_SCRIPT=flow/llc_slice_trunk_vt.tcl \
		RUN_LOG_NAME_STEM=6_0_trunk CORNERS='slow typical fast' TRUNK_DATABASE=$(SLICE_REPAIRED)/route/6_final.odb \
		TRUNK_SPEF=$(SLICE_REPAIRED)/route/6_final.spef TRUNK_SDC=constraints/llc_slice_func.sdc \
		TRUNK_OUTPUT=$(SLICE_REPAIRED)/trunk

$(SLICE_REPAIRED)/hold.md5: FORCE
	$(call stamp,flow/route_hold.tcl flow/enable_tree.tcl flow/route_markers.tcl constraints/llc_slice_func.sdc \
		constraints/llc_slice_ports.sdc,$(SLICE_HOLD_ROUND))
$(SLICE_REPAIRED)/hold/routed.odb: $(SLICE_REPAIRED)/trunk/6_final.odb $(SLICE_REPAIRED)/hold.md5
	$(SLICE_BACKEND) FLOW_VARIANT=repair $(SLICE_TRUNK_VT) run RUN_SCRIPT=flow/route_hold.tcl RUN_LOG_NAME_STEM=6_0_hold \
		CORNERS='slow typical fast' $(SLICE_HOLD_ROUND) HOLD_DATABASE=$(SLICE_REPAIRED)/trunk/6_final.odb \
		HOLD_SPEF=$(SLICE_REPAIRED)/trunk/6_final.spef HOLD_SDC=constraints/llc_slice_func.sdc \
		HOLD_OUTPUT=$(SLICE_REPAIRED)/hold

# Markers of the hold round's route, routed again in a session of their own
$(SLICE_REPAIRED)/hold_final.md5: FORCE
	$(call stamp,flow/route_hold_final.tcl flow/route_markers.tcl constraints/llc_slice_func.sdc)
$(SLICE_REPAIRED)/hold/6_final.odb: $(SLICE_REPAIRED)/hold/routed.odb $(SLICE_REPAIRED)/hold_final.md5
	$(SLICE_BACKEND) FLOW_VARIANT=repair $(SLICE_TRUNK_VT) run RUN_SCRIPT=flow/route_hold_final.tcl RUN_LOG_NAME_STEM=6_0_hold_final \
		CORNERS='slow typical fast' HOLD_SDC=constraints/llc_slice_func.sdc HOLD_OUTPUT=$(SLICE_REPAIRED)/hold

# Setup round on the hold round's extraction, as for the bank
# On run 87 a fresh session on the repair's extraction read setup -47.5 ps at SS. Past the gate enables, the
# late paths are long register paths across the top, repeated by RVT BUFx2 and BUFx3 cells. The round's
# cell choices, tried on the extraction of the route before the repair, left none of those under 10 ps.
SLICE_SETUP = SETUP_VT=LVT SETUP_MARGIN=10 SETUP_HOLD_FLOOR=8
$(SLICE_REPAIRED)/setup.md5: FORCE
	$(call stamp,flow/route_setup.tcl flow/route_markers.tcl constraints/llc_slice_func.sdc constraints/llc_slice_ports.sdc,$(SLICE_SETUP))
$(SLICE_REPAIRED)/setup/routed.odb: $(SLICE_REPAIRED)/hold/6_final.odb $(SLICE_REPAIRED)/setup.md5
	$(SLICE_BACKEND) FLOW_VARIANT=repair $(SLICE_TRUNK_VT) run RUN_SCRIPT=flow/route_setup.tcl RUN_LOG_NAME_STEM=6_0_setup \
		CORNERS='slow typical fast' $(SLICE_SETUP) SETUP_DATABASE=$(SLICE_REPAIRED)/hold/6_final.odb \
		SETUP_SPEF=$(SLICE_REPAIRED)/hold/6_final.spef SETUP_SDC=constraints/llc_slice_func.sdc \
		SETUP_OUTPUT=$(SLICE_REPAIRED)/setup

# Markers of the setup round's route, routed again in a session of their own
$(SLICE_REPAIRED)/setup_final.md5: FORCE
	$(call stamp,flow/route_setup_final.tcl flow/route_markers.tcl constraints/llc_slice_func.sdc)
$(SLICE_REPAIRED)/setup/6_final.odb: $(SLICE_REPAIRED)/setup/routed.odb $(SLICE_REPAIRED)/setup_final.md5
	$(SLICE_BACKEND) FLOW_VARIANT=repair $(SLICE_TRUNK_VT) run RUN_SCRIPT=flow/route_setup_final.tcl RUN_LOG_NAME_STEM=6_0_setup_final \
		CORNERS='slow typical fast' SETUP_SDC=constraints/llc_slice_func.sdc SETUP_OUTPUT=$(SLICE_REPAIRED)/setup

# Slew round by Vt swap on the setup round's extraction
# On run 62, two BUFx3 that drive a bank port pair over 59 fF of wire read 331.8 ps at SS on the
# extraction after the repair, which the repair's global routes had put under the limit with its margin.
# An LVT twin reads 267 ps on the same wire, and no wire changes. The same round swaps the cells of paths
# that the hold round's route left under 3 ps of setup, keeping every path through a swapped cell at the
# hold round's target of 8 ps. Sign-off read run 69's one setup miss within 0.1 ps of this extraction.
SLICE_SLEW = SLEW_LIMIT=320 SLEW_VT=LVT SLEW_SETUP_MARGIN=3 SLEW_HOLD_FLOOR=8
$(SLICE_REPAIRED)/slew.md5: FORCE
	$(call stamp,flow/route_slew.tcl constraints/llc_slice_func.sdc constraints/llc_slice_ports.sdc,$(SLICE_SLEW))
$(SLICE_REPAIRED)/slew/6_final.odb: $(SLICE_REPAIRED)/setup/6_final.odb $(SLICE_REPAIRED)/slew.md5
	$(SLICE_BACKEND) FLOW_VARIANT=repair $(SLICE_TRUNK_VT) run RUN_SCRIPT=flow/route_slew.tcl RUN_LOG_NAME_STEM=6_0_slew \
		CORNERS='slow typical fast' $(SLICE_SLEW) SLEW_DATABASE=$(SLICE_REPAIRED)/setup/6_final.odb \
		SLEW_SPEF=$(SLICE_REPAIRED)/setup/6_final.spef SLEW_SDC=constraints/llc_slice_func.sdc \
		SLEW_OUTPUT=$(SLICE_REPAIRED)/slew

# Clock pins over the slew limit and the last hold misses, on the slew round's extraction
# Sign-off of run 95 read 94.1 ps of clock slew at TT at two registers 34 um from their leaf across the
# macro row, and hold -1.1 ps at FF from req_data[126], where the hold round's route had moved the wires.
# A far clock pin moves to a nearby leaf whose pins arrive as it does, and the hold round's delay buffers
# are offered once more. The markers are routed again and the result extracted as in the hold round.
SLICE_PINS = HOLD_TARGET=8 CLOCK_PIN_SLEW=55
$(SLICE_REPAIRED)/pins.md5: FORCE
	$(call stamp,flow/llc_slice_clock_pins.tcl flow/route_markers.tcl constraints/llc_slice_func.sdc \
		constraints/llc_slice_ports.sdc,$(SLICE_PINS))
$(SLICE_REPAIRED)/pins/routed.odb: $(SLICE_REPAIRED)/slew/6_final.odb $(SLICE_REPAIRED)/pins.md5
	$(SLICE_BACKEND) FLOW_VARIANT=repair $(SLICE_TRUNK_VT) run RUN_SCRIPT=flow/llc_slice_clock_pins.tcl \
		RUN_LOG_NAME_STEM=6_0_pins CORNERS='slow typical fast' $(SLICE_PINS) PINS_DATABASE=$(SLICE_REPAIRED)/slew/6_final.odb \
		PINS_SPEF=$(SLICE_REPAIRED)/slew/6_final.spef HOLD_SDC=constraints/llc_slice_func.sdc HOLD_OUTPUT=$(SLICE_REPAIRED)/pins
$(SLICE_REPAIRED)/pins_final.md5: FORCE
	$(call stamp,flow/route_hold_final.tcl flow/route_markers.tcl constraints/llc_slice_func.sdc)
$(SLICE_REPAIRED)/pins/6_final.odb: $(SLICE_REPAIRED)/pins/routed.odb $(SLICE_REPAIRED)/pins_final.md5
	$(SLICE_BACKEND) FLOW_VARIANT=repair $(SLICE_TRUNK_VT) run RUN_SCRIPT=flow/route_hold_final.tcl \
		RUN_LOG_NAME_STEM=6_0_pins_final CORNERS='slow typical fast' HOLD_SDC=constraints/llc_slice_func.sdc \
		HOLD_OUTPUT=$(SLICE_REPAIRED)/pins

# Slew at input pins, which the slew round does not judge, by Vt swap of their drivers
# On run 90 sign-off read 325.8 ps at SS at the input of place19752, 0 output pins being over the limit.
$(SLICE_REPAIRED)/sink.md5: FORCE
	$(call stamp,flow/llc_slice_sink_slew.tcl constraints/llc_slice_func.sdc constraints/llc_slice_ports.sdc,$(SLICE_SLEW))
$(SLICE_REPAIRED)/sink/6_final.odb: $(SLICE_REPAIRED)/pins/6_final.odb $(SLICE_REPAIRED)/sink.md5
	$(SLICE_BACKEND) FLOW_VARIANT=repair $(SLICE_TRUNK_VT) run RUN_SCRIPT=flow/llc_slice_sink_slew.tcl RUN_LOG_NAME_STEM=6_0_sink \
		CORNERS='slow typical fast' $(SLICE_SLEW) SINK_DATABASE=$(SLICE_REPAIRED)/pins/6_final.odb \
		SINK_SPEF=$(SLICE_REPAIRED)/pins/6_final.spef SINK_SDC=constraints/llc_slice_func.sdc SINK_OUTPUT=$(SLICE_REPAIRED)/sink

# Final database read back against the bank's current LEF
# Sign-off compares the bank in the slice's database with the bank's LEF. Run 90's slice was placed on
# run 80's LEF, whose blockage starts 0.031 um above the bank's outline where run 86's starts at 0.037 um.
$(SLICE_REPAIRED)/readback.md5: FORCE
	$(call stamp,flow/llc_slice_bank_lef.tcl)
$(SLICE_REPAIRED)/6_final.odb: $(SLICE_REPAIRED)/sink/6_final.odb $(SLICE_REPAIRED)/readback.md5 $(ABSTRACT)/lef.md5
	$(SLICE_BACKEND) FLOW_VARIANT=repair $(SLICE_TRUNK_VT) run RUN_SCRIPT=flow/llc_slice_bank_lef.tcl \
		RUN_LOG_NAME_STEM=6_0_readback READBACK_DATABASE=$(SLICE_REPAIRED)/sink/6_final.odb \
		READBACK_DEF=$(SLICE_REPAIRED)/sink/readback.def READBACK_OUTPUT=$(SLICE_REPAIRED)
	cp $(SLICE_REPAIRED)/sink/6_final.def $(SLICE_REPAIRED)/sink/6_final.v $(SLICE_REPAIRED)/sink/6_final.sdc \
		$(SLICE_REPAIRED)/sink/6_final.spef $(SLICE_REPAIRED)/
$(SLICE_REPAIRED)/6_final.gds: $(SLICE_REPAIRED)/6_final.odb $(BANK_REPAIRED)/6_final.gds
	$(SLICE_BACKEND) FLOW_VARIANT=repair $(SLICE_TRUNK_VT) do-gds

# Bump sites for the slice's drop analysis, generated from its floorplan and committed. Run it after
# llc_slice-floorplan whenever the grid changes.
bumps:
	FLOORPLAN_DATABASE=$(SLICE_RESULTS)/2_floorplan.odb BUMP_FILE=signoff/llc_slice_bumps.toml \
		openroad -no_init -exit flow/bump_sites.tcl

FORCE:

# Netlist simulations of scan shift and four-state reset
include checks.mk

# Hand-off views of both revisions
include handoff.mk

# Timing ECO rounds of the 905 MHz revision
include eco.mk

# Flat timing of the routed slice with its banks, one corner a session. SLICE_VARIANT=base times the slice
# as routed, before its repair.
SLICE_VARIANT ?= repair
.PHONY: flat-timing signoff
flat-timing:
	mkdir -p build/flat_timing
	status=0; \
	for corner in slow fast; do \
		FLAT_CORNER=$$corner FLAT_SLICE_VARIANT=$(SLICE_VARIANT) sta -no_init -no_splash -exit scripts/flat_timing.tcl \
			> build/flat_timing/$$corner.log 2>&1 || status=1; \
		grep -E '^Flat|^FLAT' build/flat_timing/$$corner.log; \
	done; \
	exit $$status

# Flat timing of the 905 MHz revision, from the databases of the ECO rounds
.PHONY: flat-timing-905
flat-timing-905:
	mkdir -p build/flat_timing_905
	status=0; \
	for corner in slow fast; do \
		FLAT_CORNER=$$corner FLAT_SLICE_VARIANT=repair FLAT_REVISION=905 sta -no_init -no_splash -exit scripts/flat_timing.tcl \
			> build/flat_timing_905/$$corner.log 2>&1 || status=1; \
		grep -E '^Flat|^FLAT' build/flat_timing_905/$$corner.log; \
	done; \
	exit $$status

# Sign-off of both revisions at both levels from a clean checkout: layouts, the signoff command, the 905 MHz
# rounds with their own sign-off, then our own checks
# Each step keeps its log and exit status in build/release/, and runs again only when a file of the project
# or a database that it reads has changed. A make signoff that was stopped therefore goes on with the steps
# not yet done, and make -j2 signoff runs two steps side by side. Every step runs even after one has failed.
RELEASE = build/release
RELEASE_FILES = Makefile $(wildcard *.mk) $(sort $(shell find rtl tb tests constraints signoff flow eco scripts -type f))
RELEASE_STEPS = $(addprefix $(RELEASE)/,$(addsuffix .status,llc_bank llc_slice eco-bank eco-slice flat-timing \
	flat-timing-905 scan-shift reset-x bank-pin-slew bank-pin-slew-905 check-floorplan check-floorplan-slice))
release_step = mkdir -p $(@D); { $(1); } > $(@:.status=.log) 2>&1; echo $$? > $@; \
	echo "$(notdir $(@:.status=)): exit $$(cat $@)"

$(RELEASE)/files.md5: FORCE
	$(call stamp,$(RELEASE_FILES))

# The signoff command at 870 MHz, on four cores each, so that a layout step can run beside it
$(RELEASE)/llc_bank.status: $(RELEASE)/files.md5 $(BANK_REPAIRED)/6_final.gds
	$(call release_step,signoff run signoff/llc_bank.toml -j 4)
$(RELEASE)/llc_slice.status: $(RELEASE)/files.md5 $(SLICE_REPAIRED)/6_final.gds
	$(call release_step,signoff run signoff/llc_slice.toml -j 4)

# Rounds of the 905 MHz revision with their sign-off and round check
# The slice's round waits for the bank's, whose views it reads.
$(RELEASE)/eco-bank.status: $(RELEASE)/files.md5 $(BANK_REPAIRED)/6_final.gds
	$(call release_step,$(MAKE) eco-bank)
$(RELEASE)/eco-slice.status: $(RELEASE)/files.md5 $(RELEASE)/eco-bank.status $(SLICE_REPAIRED)/6_final.gds
	$(call release_step,$(MAKE) eco-slice)

# Own checks
$(RELEASE)/flat-timing.status: $(RELEASE)/files.md5 $(SLICE_REPAIRED)/6_final.gds
	$(call release_step,$(MAKE) flat-timing)
$(RELEASE)/flat-timing-905.status: $(RELEASE)/files.md5 $(RELEASE)/eco-slice.status
	$(call release_step,$(MAKE) flat-timing-905)
$(RELEASE)/scan-shift.status: $(RELEASE)/files.md5 $(SLICE_REPAIRED)/6_final.gds
	$(call release_step,$(MAKE) scan-shift)
$(RELEASE)/reset-x.status: $(RELEASE)/files.md5 $(SLICE_REPAIRED)/6_final.gds
	$(call release_step,$(MAKE) reset-x)
$(RELEASE)/bank-pin-slew.status: $(RELEASE)/files.md5 $(SLICE_REPAIRED)/6_final.gds
	$(call release_step,$(MAKE) bank-pin-slew)
$(RELEASE)/bank-pin-slew-905.status: $(RELEASE)/files.md5 $(RELEASE)/eco-slice.status
	$(call release_step,$(MAKE) bank-pin-slew-905)
$(RELEASE)/check-floorplan.status: $(RELEASE)/files.md5 $(BANK_RESULTS)/3_3_place_gp.odb
	$(call release_step,$(MAKE) check-floorplan)
$(RELEASE)/check-floorplan-slice.status: $(RELEASE)/files.md5 $(SLICE_RESULTS)/3_3_place_gp.odb
	$(call release_step,$(MAKE) check-floorplan-slice)

# Verdicts
signoff: $(RELEASE_STEPS)
	@for step in $(RELEASE_STEPS); do \
		printf '%-24s exit %s  %s\n' $$(basename $$step .status) "$$(cat $$step)" \
			"$$(grep -hiE 'pass|fail' $${step%.status}.log | tail -1)"; \
	done
	@! grep -qvx 0 $(RELEASE_STEPS)

# Protocol models
model:
	$(MAKE) -C model

# Bench of the slice
bench:
	signoff run signoff/llc_slice.toml --only design,bench --out build/bench

# Layout pictures for runs/
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
BANK_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef
SLICE_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_LEF)/fakeram7_256x34.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef $(CURDIR)/$(ABSTRACT)/llc_bank.lef

pictures: runs/llc_bank_placed.png runs/llc_slice_placed.png runs/llc_bank_routed.png runs/llc_slice_routed.png

runs/llc_bank_routed.png: $(BANK_REPAIRED)/6_final.odb flow/layout_picture.py
	klayout -zz -r flow/layout_picture.py -rd def=$(BANK_REPAIRED)/6_final.def -rd lefs="$(BANK_LEFS)" \
		-rd png=$@ -rd width=800 -rd height=320

runs/llc_slice_routed.png: build/llc_slice/results/asap7/llc_slice/$(SLICE_VARIANT)/6_final.odb flow/layout_picture.py
	klayout -zz -r flow/layout_picture.py -rd def=build/llc_slice/results/asap7/llc_slice/$(SLICE_VARIANT)/6_final.def -rd lefs="$(SLICE_LEFS)" \
		-rd png=$@ -rd width=800 -rd height=420

runs/llc_bank_placed.png: $(BANK_RESULTS)/3_place.odb flow/layout_picture.py
	echo "read_db $<; write_def build/llc_bank/3_place.def" | openroad -no_init -exit
	klayout -zz -r flow/layout_picture.py -rd def=build/llc_bank/3_place.def -rd lefs="$(BANK_LEFS)" \
		-rd png=$@ -rd width=800 -rd height=320

runs/llc_slice_placed.png: $(SLICE_RESULTS)/3_place.odb flow/layout_picture.py
	echo "read_db $<; write_def build/llc_slice/3_place.def" | openroad -no_init -exit
	klayout -zz -r flow/layout_picture.py -rd def=build/llc_slice/3_place.def -rd lefs="$(SLICE_LEFS)" \
		-rd png=$@ -rd width=800 -rd height=420

# Checks of every landing
check-floorplan: $(BANK_RESULTS)/3_3_place_gp.odb
	CHECK_LEVEL=llc_bank CHECK_DATABASE=$< openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-slice: $(SLICE_RESULTS)/3_3_place_gp.odb
	CHECK_LEVEL=llc_slice CHECK_DATABASE=$< openroad -no_init -exit scripts/check_floorplan.tcl

# The README's test command
# Every step runs even after one has failed, so that a landing shows all of its faults at once. The slice's
# early run reads the black-box netlist with no bank views, since those in build/ may be from another checkout.
ci:
	status=0; \
	signoff run signoff/llc_bank.toml --only lock,design,bench,coverage,mutants --out build/ci/llc_bank || status=1; \
	signoff run signoff/llc_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/llc_slice || status=1; \
	$(MAKE) llc_bank-global-place || status=1; \
	signoff run signoff/llc_bank.toml --early $(BANK_RESULTS)/3_3_place_gp.odb || status=1; \
	$(MAKE) llc_slice-netlist || status=1; \
	signoff run signoff/llc_slice.toml --early $(SLICE_RESULTS)/1_2_yosys.v -D bank_views=none || status=1; \
	$(MAKE) check-floorplan || status=1; \
	exit $$status

clean:
	rm -rf build/llc_bank build/llc_slice build/bench
