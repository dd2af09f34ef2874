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
#
# The table macros face in pairs of the same word of both ways of one index
# half (MACRO_FACING = ways), so that both ways' tags come down one channel.
# Facing the two words of one wrapper instead (words) kept the loops higher
# but drew 0.3 mW more standard-cell power on the workload, over the 6.5 mW
# bar, in rebuffers and longer wires between the channels (run 30).
export MACRO_PLACEMENT_TCL       = $(FLOW_DIR)/macro_place_256x32.tcl
export MACRO_TABLE_CHANNEL_WIDTH = 5.0
export MACRO_FACING              = ways

# ============================================================================
# SRAM grid and macro clock branch
# ============================================================================

export PDN_TCL     = $(FLOW_DIR)/pdn_256x32.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre_256x32.tcl

# The macro clock branch stays one buffer, as in the strip. Over 28 macro
# clock pins the tree builder otherwise made five copies of it, each behind
# another leaf of the register tree: the macro clocks then spread 31.8 ps,
# the loops lost their common clock path, and loop A to B ended at +77.3 ps
# (run 30).
export CTS_ARGS    = -sink_clustering_enable -repair_clock_nets -no_gate_clones

# ============================================================================
# Loop budget as a repair target
# ============================================================================

# The repairs behind the clock tree, at global routing and in the ECO read
# the functional constraints with the loop budget (+100 ps) as a maximum
# delay on each loop (constraints/repair_256x32.sdc). A loop cell then reads
# 80 ps less slack there, so the ECO's power recovery keeps it at 30 ps,
# which is the strip's 110 ps on the clock's own check.
export FLOW_SDC_FILE         = $(PROJECT_DIR)/constraints/repair_256x32.sdc
export ECO_SDC_FILE          = $(FLOW_SDC_FILE)
export RECOVERY_LOOP_MARGIN  = 30
