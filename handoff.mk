# Hand-off views of both revisions at both levels, built from the final databases and never committed

FLOW_HOME ?= /opt/orfs/flow
HANDOFF = build/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift

# The Makefile keeps its own default goal, wherever it includes this file
handoff_default_goal := $(.DEFAULT_GOAL)

.PHONY: handoff handoff-870 handoff-905
handoff: handoff-870 handoff-905

# Final databases and constraints of each revision
# The 905 MHz revision comes from the ECO rounds on copies of the 870 MHz databases, with constraints of its
# own. Where no rule builds one of its files, its views stop at once with make's "No rule to make target",
# which names the missing file.
HANDOFF_DATABASE_870_llc_bank = build/llc_bank/results/asap7/llc_bank/repair/6_final
HANDOFF_DATABASE_870_llc_slice = build/llc_slice/results/asap7/llc_slice/repair/6_final
HANDOFF_DATABASE_905_llc_bank = build/eco/llc_bank/6_final
HANDOFF_DATABASE_905_llc_slice = build/eco/llc_slice/6_final
HANDOFF_SDC_870 = constraints/$(1)_$(2).sdc
# Shift runs at its own slower clock, so both revisions share the shift mode's constraints.
HANDOFF_SDC_905 = constraints/$(1)_$(2)$(if $(filter func,$(2)),_905).sdc

# Timing views read in each session
# The kit's cells come in all three threshold voltages, since the ECO rounds may swap Vt. The macros have
# typical views only, which serve every corner, and the slice reads the bank's views of its own revision.
KIT_LIBRARIES = $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_libraries = $(foreach vt,R L SL,$(addprefix $(KIT_LIBRARIES)/asap7sc7p5t_, \
	AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib))
HANDOFF_MACRO_LIBS_llc_bank = $(KIT_LIBRARIES)/fakeram_256x128.lib $(KIT_LIBRARIES)/fakeregfile_64x64.lib
HANDOFF_MACRO_LIBS_llc_slice = $(KIT_LIBRARIES)/fakeram7_256x34.lib $(KIT_LIBRARIES)/fakeregfile_128x64.lib
handoff_bank_view = $(if $(filter llc_slice,$(2)),$(HANDOFF)/$(1)/llc_bank/llc_bank_$(3).lib)
handoff_libraries = $(call kit_libraries,$(3)) $(HANDOFF_MACRO_LIBS_$(2)) $(call handoff_bank_view,$(1),$(2),$(3))

# One thread a session, so that runs repeat; make -j2 runs two sessions at once.
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
# A session's log is kept in the work folder. When the session fails, the end of its log is shown and its
# target is removed, so that the next run repeats it.
handoff_session = $(1) > $(2) 2>&1 || { tail -20 $(2); rm -f $@; exit 1; }

# Content stamps as in the Makefile, for a run of this file alone
ifndef stamp
stamp = mkdir -p $(@D); { md5sum $(1); echo '$(2)'; } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endif

# Views of one level of one revision: $(1) revision, $(2) level
define handoff_level
handoff-$(1): $(addprefix $(HANDOFF)/$(1)/$(2)/$(2),.gds .lef .v $(HANDOFF_CORNERS:%=_%.lib) \
	$(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_MODES:%=_%.sdc))

# Layout
# The slice's GDS holds the bank's layout from the flow's merge, which must be the bank of its own revision.
$(HANDOFF)/work/$(1)/$(2)/merged_bank.md5: FORCE
	$$(call stamp,scripts/check_merged_bank.py)
$(HANDOFF)/$(1)/$(2)/$(2).gds: $(HANDOFF_DATABASE_$(1)_$(2)).gds $(if $(filter llc_slice,$(2)), \
		$(HANDOFF)/$(1)/llc_bank/llc_bank.gds $(HANDOFF)/work/$(1)/$(2)/merged_bank.md5)
	$(if $(filter llc_slice,$(2)),klayout -b -r scripts/check_merged_bank.py -rd slice_gds=$$< \
		-rd bank_gds=$(HANDOFF)/$(1)/llc_bank/llc_bank.gds)
	mkdir -p $$(@D)
	cp $$< $$@

# Abstract, netlist and parasitics
$(HANDOFF)/work/$(1)/$(2)/layout.md5: FORCE
	$$(call stamp,flow/handoff_layout.tcl)
$(addprefix $(HANDOFF)/$(1)/$(2)/$(2),.lef .v $(HANDOFF_CORNERS:%=_%.spef)) &: \
		$(HANDOFF_DATABASE_$(1)_$(2)).odb $(HANDOFF)/work/$(1)/$(2)/layout.md5
	mkdir -p $(HANDOFF)/$(1)/$(2)
	$$(call handoff_session,FLOW_HOME=$(FLOW_HOME) HANDOFF_LEVEL=$(2) HANDOFF_VIEWS=$(HANDOFF)/$(1)/$(2) \
		HANDOFF_DATABASE=$(HANDOFF_DATABASE_$(1)_$(2)).odb \
		HANDOFF_LIBS='$(call kit_libraries,SS) $(HANDOFF_MACRO_LIBS_$(2))' \
		$(HANDOFF_OPENROAD) flow/handoff_layout.tcl,$(HANDOFF)/work/$(1)/$(2)/layout.log)

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(1),$(2),$(mode))))

# Timing views
$(HANDOFF)/work/$(1)/$(2)/timing_view.md5: FORCE
	$$(call stamp,flow/handoff_timing_view.tcl)
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(1),$(2),$(corner))))
endef

# Flat SDC of one mode: $(3) mode
# Its stamp takes the committed SDC and the constraint files that it sources.
define handoff_mode
$(HANDOFF)/work/$(1)/$(2)/constraints_$(3).md5: FORCE
	$$(call stamp,flow/handoff_constraints.tcl $(call HANDOFF_SDC_$(1),$(2),$(3)) \
		$(if $(wildcard $(call HANDOFF_SDC_$(1),$(2),$(3))), \
			$(shell sed -n 's|^source \(constraints/[^ ]*\).*|\1|p' $(call HANDOFF_SDC_$(1),$(2),$(3)))))
$(HANDOFF)/$(1)/$(2)/$(2)_$(3).sdc: $(call HANDOFF_SDC_$(1),$(2),$(3)) $(HANDOFF_DATABASE_$(1)_$(2)).odb \
		$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(2)/$(2)_%.spef) \
		$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_bank_view,$(1),$(2),$(corner))) \
		$(HANDOFF)/work/$(1)/$(2)/constraints_$(3).md5
	$$(call handoff_session,HANDOFF_LEVEL=$(2) HANDOFF_VIEWS=$(HANDOFF)/$(1)/$(2) \
		HANDOFF_DATABASE=$(HANDOFF_DATABASE_$(1)_$(2)).odb HANDOFF_SDC=$$< HANDOFF_MODE=$(3) \
		$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)='$(call handoff_libraries,$(1),$(2),$(corner))') \
		$(HANDOFF_OPENROAD) flow/handoff_constraints.tcl,$(HANDOFF)/work/$(1)/$(2)/constraints_$(3).log)
endef

# Timing view at one corner, in a session of that corner alone: $(3) corner
define handoff_corner
$(HANDOFF)/$(1)/$(2)/$(2)_$(3).lib: $(HANDOFF_DATABASE_$(1)_$(2)).odb $(HANDOFF)/$(1)/$(2)/$(2)_func.sdc \
		$(HANDOFF)/$(1)/$(2)/$(2)_$(3).spef $(call handoff_bank_view,$(1),$(2),$(3)) \
		$(HANDOFF)/work/$(1)/$(2)/timing_view.md5
	$$(call handoff_session,HANDOFF_LEVEL=$(2) HANDOFF_VIEWS=$(HANDOFF)/$(1)/$(2) \
		HANDOFF_WORK=$(HANDOFF)/work/$(1)/$(2) HANDOFF_REVISION=$(1) HANDOFF_CORNER=$(3) \
		HANDOFF_DATABASE=$(HANDOFF_DATABASE_$(1)_$(2)).odb \
		HANDOFF_LIBS='$(call handoff_libraries,$(1),$(2),$(3))' \
		$(HANDOFF_OPENROAD) flow/handoff_timing_view.tcl,$(HANDOFF)/work/$(1)/$(2)/timing_view_$(3).log)
endef

$(foreach revision,870 905,$(foreach level,llc_bank llc_slice,$(eval $(call handoff_level,$(revision),$(level)))))

FORCE:

ifneq ($(firstword $(MAKEFILE_LIST)),handoff.mk)
.DEFAULT_GOAL := $(handoff_default_goal)
endif
