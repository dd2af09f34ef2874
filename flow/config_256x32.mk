# ============================================================================
# config_256x32.mk  -  flow settings of the 256x32 derivative (850 MHz)
# ============================================================================

# The derivative takes every setting of the 850 MHz strip (flow/config.mk,
# which stays as it is, since its content is part of the strip's frozen
# build) and changes only its macros, their row, the SRAM grid and the macro
# clock branch, in files of its own (Specification, section 16). Outline,
# pins, regions, densities and repairs are the strip's.
include $(dir $(DESIGN_CONFIG))config.mk

# ============================================================================
# Macros
# ============================================================================

# 16 table macros of 256x32, two for each table wrapper, and the six 64x64
# counter banks
export ADDITIONAL_LEFS = $(MACRO_DIR)/lef/fakeram7_256x32.lef $(MACRO_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_DIR)/lib/fakeram7_256x32.lib $(MACRO_DIR)/lib/fakeregfile_64x64.lib

# ============================================================================
# Macro row
# ============================================================================

# 22 macros in one row along the north core edge, facing in pairs across 11
# pin channels. A 256x32 macro has 75 signal pins on its edge against the
# 256x64's 139, so the eight table channels are narrower; the counter-bank
# channels and the centre channel keep the strip's MACRO_CHANNEL_WIDTH, as
# they face 2 x 210 pins.
export MACRO_PLACEMENT_TCL       = $(FLOW_DIR)/macro_place_256x32.tcl
export MACRO_TABLE_CHANNEL_WIDTH = 5.0
export MACRO_FACING              = words

# ============================================================================
# SRAM grid and macro clock branch
# ============================================================================

export PDN_TCL     = $(FLOW_DIR)/pdn_256x32.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre_256x32.tcl
