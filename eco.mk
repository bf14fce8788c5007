# Timing ECO of the 905 MHz revision, by rounds on copies of the routed databases of both levels

ECO ?= build/eco
ECO_BANK = $(ECO)/llc_bank
ECO_SLICE = $(ECO)/llc_slice

# Rounds time every corner, and Vt swaps take LVT and SLVT cells besides the RVT ones of the frozen design.
# The GDS then merges the layouts of all three flavours.
ECO_VT = RVT LVT SLVT
ECO_CORNERS = slow typical fast

BANK_ECO = $(ORFS) DESIGN_CONFIG=flow/backend.mk LEVEL=llc_bank WORK_HOME=$(ECO_BANK) RESULTS_DIR=$(ECO_BANK) \
	FLOW_VARIANT=eco ASAP7_USE_VT='$(ECO_VT)'
SLICE_ECO = $(ORFS) DESIGN_CONFIG=flow/backend.mk LEVEL=llc_slice WORK_HOME=$(ECO_SLICE) RESULTS_DIR=$(ECO_SLICE) \
	FLOW_VARIANT=eco ASAP7_USE_VT='$(ECO_VT)' ABSTRACT_DIR=$(CURDIR)/$(ECO_BANK)/abstract \
	ADDITIONAL_GDS=$(CURDIR)/$(ECO_BANK)/6_final.gds

.PHONY: eco-bank eco-bank-layout eco-slice eco-slice-layout

# Frozen databases
# A level's first round starts from a copy of its routed 870 MHz database, with the flow's netlist and
# extraction of it. The revision's [frozen] table, its equivalence and our own check compare against it.
freeze = mkdir -p $(@D); cp $< $@; cp $(<D)/6_final.v $(@D)/frozen.v; cp $(<D)/6_final.spef $(@D)/start.spef

$(ECO_BANK)/start.odb: $(BANK_REPAIRED)/6_final.odb
	$(freeze)
$(ECO_SLICE)/start.odb: $(SLICE_REPAIRED)/6_final.odb
	$(freeze)

# Own check of a round, against the database that it started from
check_eco = ECO_START=$(1)/start.odb ECO_FINAL=$(1)/6_final.odb openroad -no_init -exit scripts/check_eco.tcl

# Bank
eco-bank-layout: $(ECO_BANK)/6_final.gds $(ECO_BANK)/abstract/llc_bank.lef

$(ECO_BANK)/round1.md5: FORCE
	$(call stamp,eco/llc_bank_round1.tcl flow/route_repair.tcl flow/route_markers.tcl constraints/llc_bank_func_905.sdc constraints/llc_bank_ports.sdc, \
		ECO_VT $(ECO_VT) ECO_CORNERS $(ECO_CORNERS) DONT_USE $(DONT_USE))
$(ECO_BANK)/round1/6_final.odb: $(ECO_BANK)/start.odb $(ECO_BANK)/round1.md5
	$(BANK_ECO) run RUN_SCRIPT=eco/llc_bank_round1.tcl RUN_LOG_NAME_STEM=round1 CORNERS='$(ECO_CORNERS)' \
		REPAIR_DATABASE=$(ECO_BANK)/start.odb REPAIR_SPEF=$(ECO_BANK)/start.spef \
		REPAIR_SDC=constraints/llc_bank_func_905.sdc REPAIR_OUTPUT=$(ECO_BANK)/round1

# Setup and slew rounds on the first round's extraction, as in the 870 MHz build, with SLVT offered after LVT
# On run 88 the first round's own timing ended at +5.6 ps at SS, and sign-off read -21.8 ps on 8 endpoints
# of its database (u_control.b2_from_fill to u_read_port.rd_data[172] the worst).
ECO_BANK_SETUP = SETUP_VT='LVT SLVT' SETUP_MARGIN=10 SETUP_HOLD_FLOOR=8 DETAILED_ROUTE_END_ITERATION=40
ECO_SLEW = SLEW_LIMIT=320 SLEW_VT='LVT SLVT' SLEW_SETUP_MARGIN=3 SLEW_HOLD_FLOOR=8
$(ECO_BANK)/setup.md5: FORCE
	$(call stamp,flow/route_setup.tcl flow/route_markers.tcl constraints/llc_bank_func_905.sdc constraints/llc_bank_ports.sdc,$(ECO_BANK_SETUP))
$(ECO_BANK)/setup/routed.odb: $(ECO_BANK)/round1/6_final.odb $(ECO_BANK)/setup.md5
	$(BANK_ECO) run RUN_SCRIPT=flow/route_setup.tcl RUN_LOG_NAME_STEM=setup CORNERS='$(ECO_CORNERS)' $(ECO_BANK_SETUP) \
		SETUP_DATABASE=$(ECO_BANK)/round1/6_final.odb SETUP_SPEF=$(ECO_BANK)/round1/6_final.spef \
		SETUP_SDC=constraints/llc_bank_func_905.sdc SETUP_OUTPUT=$(ECO_BANK)/setup
$(ECO_BANK)/setup_final.md5: FORCE
	$(call stamp,flow/route_setup_final.tcl flow/route_markers.tcl constraints/llc_bank_func_905.sdc,$(ECO_BANK_SETUP))
$(ECO_BANK)/setup/6_final.odb: $(ECO_BANK)/setup/routed.odb $(ECO_BANK)/setup_final.md5
	$(BANK_ECO) run RUN_SCRIPT=flow/route_setup_final.tcl RUN_LOG_NAME_STEM=setup_final CORNERS='$(ECO_CORNERS)' \
		$(ECO_BANK_SETUP) SETUP_SDC=constraints/llc_bank_func_905.sdc SETUP_OUTPUT=$(ECO_BANK)/setup
$(ECO_BANK)/slew.md5: FORCE
	$(call stamp,flow/route_slew.tcl constraints/llc_bank_func_905.sdc constraints/llc_bank_ports.sdc,$(ECO_SLEW))
$(ECO_BANK)/6_final.odb: $(ECO_BANK)/setup/6_final.odb $(ECO_BANK)/slew.md5
	$(BANK_ECO) run RUN_SCRIPT=flow/route_slew.tcl RUN_LOG_NAME_STEM=slew CORNERS='$(ECO_CORNERS)' $(ECO_SLEW) \
		SLEW_DATABASE=$(ECO_BANK)/setup/6_final.odb SLEW_SPEF=$(ECO_BANK)/setup/6_final.spef \
		SLEW_SDC=constraints/llc_bank_func_905.sdc SLEW_OUTPUT=$(ECO_BANK)

$(ECO_BANK)/6_final.gds: $(ECO_BANK)/6_final.odb
	$(BANK_ECO) do-gds

# Views of the revised bank, one corner a session, from the round's own extraction
$(ECO_BANK)/abstract/abstract.md5: FORCE
	$(call stamp,flow/llc_bank_abstract.tcl)
$(ECO_BANK)/abstract/llc_bank_%.lib: $(ECO_BANK)/6_final.odb $(ECO_BANK)/abstract/abstract.md5
	$(BANK_ECO) run RUN_SCRIPT=flow/llc_bank_abstract.tcl RUN_LOG_NAME_STEM=abstract_$* CORNERS=$* \
		ABSTRACT_DIR=$(ECO_BANK)/abstract ABSTRACT_STAGE=6_final
$(ECO_BANK)/abstract/llc_bank.lef: $(ECO_BANK)/abstract/llc_bank_slow.lib $(ECO_BANK)/abstract/llc_bank_typical.lib \
	$(ECO_BANK)/abstract/llc_bank_fast.lib

eco-bank: eco-bank-layout
	status=0; \
	signoff run signoff/llc_bank_905.toml -j $(NUM_CORES) -D eco=$(ECO) || status=1; \
	$(call check_eco,$(ECO_BANK)) || status=1; \
	exit $$status

# Slice
# Its round times the four banks by the revised bank's views, and its GDS takes their cells from the
# revised bank's GDS.
eco-slice-layout: $(ECO_SLICE)/6_final.gds

$(ECO_SLICE)/round1.md5: FORCE
	$(call stamp,eco/llc_slice_round1.tcl flow/route_repair.tcl flow/route_markers.tcl constraints/llc_slice_func_905.sdc constraints/llc_slice_ports.sdc, \
		ECO_VT $(ECO_VT) ECO_CORNERS $(ECO_CORNERS) DONT_USE $(DONT_USE))
$(ECO_SLICE)/round1/6_final.odb: $(ECO_SLICE)/start.odb $(ECO_SLICE)/round1.md5 $(ECO_BANK)/abstract/llc_bank.lef
	$(SLICE_ECO) run RUN_SCRIPT=eco/llc_slice_round1.tcl RUN_LOG_NAME_STEM=round1 CORNERS='$(ECO_CORNERS)' \
		REPAIR_DATABASE=$(ECO_SLICE)/start.odb REPAIR_SPEF=$(ECO_SLICE)/start.spef \
		REPAIR_SDC=constraints/llc_slice_func_905.sdc REPAIR_OUTPUT=$(ECO_SLICE)/round1

# Hold round on the first round's extraction, as in the 870 MHz build
# The first round routes every net again and judges hold on global routes, which read the slice's hold
# up to 32 ps better than its extraction.
$(ECO_SLICE)/hold.md5: FORCE
	$(call stamp,flow/route_hold.tcl flow/enable_tree.tcl flow/route_markers.tcl constraints/llc_slice_func_905.sdc \
		constraints/llc_slice_ports.sdc,$(SLICE_HOLD_ROUND))
$(ECO_SLICE)/hold/routed.odb: $(ECO_SLICE)/round1/6_final.odb $(ECO_SLICE)/hold.md5
	$(SLICE_ECO) run RUN_SCRIPT=flow/route_hold.tcl RUN_LOG_NAME_STEM=hold CORNERS='$(ECO_CORNERS)' \
		$(SLICE_HOLD_ROUND) HOLD_DATABASE=$(ECO_SLICE)/round1/6_final.odb HOLD_SPEF=$(ECO_SLICE)/round1/6_final.spef \
		HOLD_SDC=constraints/llc_slice_func_905.sdc HOLD_OUTPUT=$(ECO_SLICE)/hold
$(ECO_SLICE)/hold_final.md5: FORCE
	$(call stamp,flow/route_hold_final.tcl flow/route_markers.tcl constraints/llc_slice_func_905.sdc)
$(ECO_SLICE)/hold/6_final.odb: $(ECO_SLICE)/hold/routed.odb $(ECO_SLICE)/hold_final.md5
	$(SLICE_ECO) run RUN_SCRIPT=flow/route_hold_final.tcl RUN_LOG_NAME_STEM=hold_final CORNERS='$(ECO_CORNERS)' \
		HOLD_SDC=constraints/llc_slice_func_905.sdc HOLD_OUTPUT=$(ECO_SLICE)/hold

# Setup round on the hold round's extraction, as in the 870 MHz build, with SLVT offered after LVT
ECO_SLICE_SETUP = SETUP_VT='LVT SLVT' SETUP_MARGIN=10 SETUP_HOLD_FLOOR=8
$(ECO_SLICE)/setup.md5: FORCE
	$(call stamp,flow/route_setup.tcl flow/route_markers.tcl constraints/llc_slice_func_905.sdc constraints/llc_slice_ports.sdc,$(ECO_SLICE_SETUP))
$(ECO_SLICE)/setup/routed.odb: $(ECO_SLICE)/hold/6_final.odb $(ECO_SLICE)/setup.md5
	$(SLICE_ECO) run RUN_SCRIPT=flow/route_setup.tcl RUN_LOG_NAME_STEM=setup CORNERS='$(ECO_CORNERS)' $(ECO_SLICE_SETUP) \
		SETUP_DATABASE=$(ECO_SLICE)/hold/6_final.odb SETUP_SPEF=$(ECO_SLICE)/hold/6_final.spef \
		SETUP_SDC=constraints/llc_slice_func_905.sdc SETUP_OUTPUT=$(ECO_SLICE)/setup
$(ECO_SLICE)/setup_final.md5: FORCE
	$(call stamp,flow/route_setup_final.tcl flow/route_markers.tcl constraints/llc_slice_func_905.sdc)
$(ECO_SLICE)/setup/6_final.odb: $(ECO_SLICE)/setup/routed.odb $(ECO_SLICE)/setup_final.md5
	$(SLICE_ECO) run RUN_SCRIPT=flow/route_setup_final.tcl RUN_LOG_NAME_STEM=setup_final CORNERS='$(ECO_CORNERS)' \
		SETUP_SDC=constraints/llc_slice_func_905.sdc SETUP_OUTPUT=$(ECO_SLICE)/setup

# Slew round on the setup round's extraction, as in the 870 MHz build, with SLVT offered after LVT
$(ECO_SLICE)/slew.md5: FORCE
	$(call stamp,flow/route_slew.tcl constraints/llc_slice_func_905.sdc constraints/llc_slice_ports.sdc,$(ECO_SLEW))
$(ECO_SLICE)/slew/6_final.odb: $(ECO_SLICE)/setup/6_final.odb $(ECO_SLICE)/slew.md5
	$(SLICE_ECO) run RUN_SCRIPT=flow/route_slew.tcl RUN_LOG_NAME_STEM=slew CORNERS='$(ECO_CORNERS)' $(ECO_SLEW) \
		SLEW_DATABASE=$(ECO_SLICE)/setup/6_final.odb SLEW_SPEF=$(ECO_SLICE)/setup/6_final.spef \
		SLEW_SDC=constraints/llc_slice_func_905.sdc SLEW_OUTPUT=$(ECO_SLICE)/slew

# Second round, Vt swaps on the slew round's extraction with SLVT offered to LVT cells too
$(ECO_SLICE)/round2.md5: FORCE
	$(call stamp,eco/llc_slice_round2.tcl constraints/llc_slice_func_905.sdc constraints/llc_slice_ports.sdc, \
		ECO_VT $(ECO_VT) ECO_CORNERS $(ECO_CORNERS))
$(ECO_SLICE)/round2/6_final.odb: $(ECO_SLICE)/slew/6_final.odb $(ECO_SLICE)/round2.md5
	$(SLICE_ECO) run RUN_SCRIPT=eco/llc_slice_round2.tcl RUN_LOG_NAME_STEM=round2 CORNERS='$(ECO_CORNERS)' \
		ROUND_DATABASE=$(ECO_SLICE)/slew/6_final.odb ROUND_SPEF=$(ECO_SLICE)/slew/6_final.spef \
		ROUND_SDC=constraints/llc_slice_func_905.sdc ROUND_OUTPUT=$(ECO_SLICE)/round2

# Slew at standard cell inputs, as in the 870 MHz build
$(ECO_SLICE)/sink.md5: FORCE
	$(call stamp,flow/llc_slice_sink_slew.tcl constraints/llc_slice_func_905.sdc constraints/llc_slice_ports.sdc,$(ECO_SLEW))
$(ECO_SLICE)/sink/6_final.odb: $(ECO_SLICE)/round2/6_final.odb $(ECO_SLICE)/sink.md5
	$(SLICE_ECO) run RUN_SCRIPT=flow/llc_slice_sink_slew.tcl RUN_LOG_NAME_STEM=sink CORNERS='$(ECO_CORNERS)' $(ECO_SLEW) \
		SINK_DATABASE=$(ECO_SLICE)/round2/6_final.odb SINK_SPEF=$(ECO_SLICE)/round2/6_final.spef \
		SINK_SDC=constraints/llc_slice_func_905.sdc SINK_OUTPUT=$(ECO_SLICE)/sink

# Final database read back against the revised bank's LEF, whose blockage follows the revised bank's shapes
$(ECO_SLICE)/readback.md5: FORCE
	$(call stamp,flow/llc_slice_bank_lef.tcl)
$(ECO_SLICE)/6_final.odb: $(ECO_SLICE)/sink/6_final.odb $(ECO_SLICE)/readback.md5 $(ECO_BANK)/abstract/llc_bank.lef
	$(SLICE_ECO) run RUN_SCRIPT=flow/llc_slice_bank_lef.tcl RUN_LOG_NAME_STEM=readback \
		READBACK_DATABASE=$(ECO_SLICE)/sink/6_final.odb READBACK_DEF=$(ECO_SLICE)/sink/readback.def \
		READBACK_OUTPUT=$(ECO_SLICE)
	cp $(ECO_SLICE)/sink/6_final.def $(ECO_SLICE)/sink/6_final.v $(ECO_SLICE)/sink/6_final.sdc \
		$(ECO_SLICE)/sink/6_final.spef $(ECO_SLICE)/

$(ECO_SLICE)/6_final.gds: $(ECO_SLICE)/6_final.odb $(ECO_BANK)/6_final.gds
	$(SLICE_ECO) do-gds

eco-slice: eco-slice-layout
	status=0; \
	signoff run signoff/llc_slice_905.toml -j $(NUM_CORES) -D eco=$(ECO) || status=1; \
	$(call check_eco,$(ECO_SLICE)) || status=1; \
	exit $$status
