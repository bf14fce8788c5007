# Protocol models: generate each verifier with rumur, compile it and run it

RUMUR ?= rumur
CC ?= cc
BUILD ?= ../build/model
RUMUR_FLAGS := --quiet --deadlock-detection stuck
CFLAGS := -O2 -mcx16

MODELS := messages pipeline

.PHONY: all variants clean
.SECONDARY:

all: $(MODELS:%=check-%)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error or a deadlock
check-%: $(BUILD)/%
	$< > $(BUILD)/$*.log 2>&1 || { tail -60 $(BUILD)/$*.log; exit 1; }
	grep -A 3 "State Space Explored" $(BUILD)/$*.log

# Each variant sets one constant back to the plan as first written and must
# stop with the named error
define expect
	sed 's/^\(  $(2): \).*;/\1$(3);/' $(1).m > $(BUILD)/$(1)-$(2).m
	grep -q "^  $(2): $(3);" $(BUILD)/$(1)-$(2).m
	$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$(1)-$(2).c $(BUILD)/$(1)-$(2).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1)-$(2) $(BUILD)/$(1)-$(2).c -lpthread
	! $(BUILD)/$(1)-$(2) > $(BUILD)/$(1)-$(2).log 2>&1
	grep "$(4)" $(BUILD)/$(1)-$(2).log
endef

variants: | $(BUILD)
	$(call expect,messages,WAIT_BEHIND_OWNER_OR_LINE,false,response for another line)
	$(call expect,messages,HOLD_BEHIND_DISCARDED_FILL,false,same-line responses out of order)
	$(call expect,pipeline,SPLIT_COMMIT_CONDITIONS,false,sector miss without a free slot)
	$(call expect,pipeline,RESET_STRETCH,0,credit beyond the queue depth)
	$(call expect,pipeline,BACK_POINTER_BYPASS,false,B1 decides on a stale back-pointer word)
	$(call expect,pipeline,FORWARD_RESULTS,1,T2 works on stale set state)

clean:
	rm -rf $(BUILD)
