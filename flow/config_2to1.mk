# ============================================================================
# config_2to1.mk  -  flow settings of the 2:1 derivative (900 MHz grade)
# ============================================================================

# The derivative takes every setting of the strip (flow/config.mk, which
# stays as it is, since its content is part of the strip's frozen build) and
# changes only its outline, macro placement and pins, in files of its own
# (Specification, section 15).
include $(dir $(DESIGN_CONFIG))config.mk

# ============================================================================
# Outline
# ============================================================================

# 231.984 x 116.640 um, 1.989:1: the core (the die less 2.16 um on each
# side) is 527 width steps of 0.432 um and 52 height steps of 2.16 um, and
# the next width step would pass the die-area cap of 27,100 um2.
export FLOORPLAN_ASPECT      = 2
export FLOORPLAN_DIE_SIZE    = 231.984 116.640

# ============================================================================
# Macros in two rows
# ============================================================================

# The eight table macros along the north core edge, copy A to the west and
# copy B to the east as mirror images; the six counter banks in a second row
# under their own copy's tables, facing the same pin channels. Between the
# copies a corridor, open to cells from the north edge down to the band,
# takes the repeaters of the inputs that cross the macro rows. At 10 um its
# top, where the north inputs meet copy A's address logic, ended one track
# over after the repairs on placer seed 3; at 12 um no seed overflows. The
# 2.16 um between the rows is a routing channel: over the bank row the
# macros leave M6 as the only horizontal layer (run 27).
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/macro_place_2to1.tcl
export MACRO_CORRIDOR_WIDTH  = 12.0
export MACRO_ROW_GAP         = 2.16

# ============================================================================
# Pins
# ============================================================================

# Each signal pin keeps its edge and layers of the strip, and is placed
# next to the logic that drives or first registers it, after the first
# global placement. The clock stands at the middle of the west edge.
export PRE_IO_PLACEMENT_TCL  = $(FLOW_DIR)/pins_2to1.tcl
export PIN_REFERENCE_LEF     =

# ============================================================================
# Routing
# ============================================================================

# M6, the only horizontal layer over the counter-bank row, keeps fewer of
# its tracks for vias (flow/grt_pre_2to1.tcl).
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_pre_2to1.tcl
