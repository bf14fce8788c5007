# Bank partition llc_bank, hardened once and placed four times in the slice

export DESIGN_NAME = llc_bank
export DESIGN_NICKNAME = llc_bank

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

# Sources and constraints
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  llc_bank.v \
  llc_bank_command_queue.v \
  llc_bank_control.v \
  llc_bank_data_array.v \
  llc_bank_fill_buffers.v \
  llc_bank_lookup.v \
  llc_bank_note_buffer.v \
  llc_bank_read_port.v \
  llc_bank_retry_queue.v \
  llc_bank_victim.v \
  llc_bank_write_queue.v \
  llc_bank_writeback_buffers.v \
  llc_reset_control.v \
  llc_clock_gate.v \
  llc_data_ram.v \
  llc_pointer_ram.v)
export SDC_FILE = $(FLOW_DIR)/llc_bank.sdc

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/llc_bank_outline.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/llc_bank_floorplan.tcl
export BANK_UTILIZATION = 54
# The spine carries about 1,860 signals across its middle, which at 60% of the M4 and M6 tracks would need
# 102 um. The bank's band above its data macros must still hold the lying back-pointer macro, which stops
# the bank core at 96.4 um and the spine near 101 um, so 95 um keeps a few rows of the band in hand.
export SPINE_HEIGHT = 95
export BANK_CHANNEL = 12
# Between the two macros of a pair: their pin columns and the pair's data registers
export DATA_CHANNEL = 18
export PDN_TCL = $(FLOW_DIR)/llc_bank_pdn.tcl

# Scan
export SCAN_CHAINS = 5

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
