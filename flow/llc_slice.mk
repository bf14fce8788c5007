# Slice top llc_slice with the four placed banks as a hardened block

export DESIGN_NAME = llc_slice
export DESIGN_NICKNAME = llc_slice

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# Sources and constraints
# The bank comes in as its abstract, so none of its own modules are read here.
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  llc_slice.v \
  llc_reset_control.v \
  llc_control.v \
  llc_ingress.v \
  llc_tag_pipeline.v \
  llc_replacement.v \
  llc_eviction_sequencer.v \
  llc_note_queue.v \
  llc_column_interface.v \
  llc_landing_buffer.v \
  llc_stream_merge.v \
  llc_return_mux.v \
  llc_memory_side.v \
  llc_miss_queue.v \
  llc_clock_gate.v \
  llc_tag_ram.v \
  llc_state_ram.v)
export SDC_FILE = $(FLOW_DIR)/llc_slice.sdc

# Macros and the bank
ABSTRACT_DIR = $(PROJECT_DIR)/build/llc_bank/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(ABSTRACT_DIR)/llc_bank.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export BLOCK_SLOW_LIBS = $(ABSTRACT_DIR)/llc_bank_slow.lib
export BLOCK_FAST_LIBS = $(ABSTRACT_DIR)/llc_bank_fast.lib
export BLOCK_TYPICAL_LIBS = $(ABSTRACT_DIR)/llc_bank_typical.lib

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/llc_slice_outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/llc_slice_floorplan.tcl
export SPINE_HEIGHT = 71
export BANK_CHANNEL = 12
export PDN_TCL = $(FLOW_DIR)/llc_slice_pdn.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
