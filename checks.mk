# Netlist simulations of both levels, outside sign-off's own checks
# Point them at another stage with BANK_DATABASE=... SLICE_DATABASE=... (a placed 3_place.odb, for example).

BANK_DATABASE ?= build/llc_bank/results/asap7/llc_bank/repair/6_final.odb
SLICE_DATABASE ?= build/llc_slice/results/asap7/llc_slice/$(SLICE_VARIANT)/6_final.odb

.PHONY: scan-shift reset-x bank-pin-slew bank-pin-slew-905

scan-shift:
	FLOW_HOME=$(FLOW_HOME) tb/scan_shift/run_scan_shift.sh $(BANK_DATABASE) $(SLICE_DATABASE) build/netlist_sims/scan_shift

reset-x:
	FLOW_HOME=$(FLOW_HOME) tb/reset_x/run_reset_x.sh $(BANK_DATABASE) $(SLICE_DATABASE) build/netlist_sims/reset_x

# Slew at the banks' input pins, at SS on the slice's own extraction, with the trunk's SLVT views
bank-pin-slew:
	$(SLICE_BACKEND) FLOW_VARIANT=$(SLICE_VARIANT) $(SLICE_TRUNK_VT) run RUN_SCRIPT=scripts/bank_pin_slew.tcl \
		RUN_LOG_NAME_STEM=bank_pin_slew \
		CORNERS=slow PIN_SLEW_DATABASE=$(SLICE_DATABASE) PIN_SLEW_SPEF=$(basename $(SLICE_DATABASE)).spef \
		PIN_SLEW_SDC=constraints/llc_slice_func.sdc

# The same at 905 MHz, on the last round's database with the revision's flavours
bank-pin-slew-905:
	$(SLICE_ECO) run RUN_SCRIPT=scripts/bank_pin_slew.tcl RUN_LOG_NAME_STEM=bank_pin_slew CORNERS=slow \
		PIN_SLEW_DATABASE=$(ECO_SLICE)/6_final.odb PIN_SLEW_SPEF=$(ECO_SLICE)/6_final.spef \
		PIN_SLEW_SDC=constraints/llc_slice_func_905.sdc
