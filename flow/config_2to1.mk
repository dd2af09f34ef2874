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

# Integrators have placed the derivative's abstract of release 1.4, so
# every signal pin keeps the layer and shape that it has there
# (views/release-1.4/), as the strip's pins keep release 1.0's. Release 1.4
# placed them with flow/pins_2to1.tcl, which gives each pin its edge and
# layers and lets the pin placer put it next to its logic; on the netlist
# of the selection change that script moved 424 of the 433 pins (run 33),
# so the build no longer runs it.
export PRE_IO_PLACEMENT_TCL  = $(FLOW_DIR)/pins.tcl
export PIN_REFERENCE_LEF     = $(PROJECT_DIR)/views/release-1.4/fetch_predictor_900_2to1.lef

# The derivative carries the thread enables in its base layers, so its ECO
# reads the functional constraints alone
export ECO_SDC_FILE          = $(FLOW_SDC_FILE)

# ============================================================================
# Routing
# ============================================================================

# M6, the only horizontal layer over the counter-bank row, keeps fewer of
# its tracks for vias (flow/grt_pre_2to1.tcl).
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_pre_2to1.tcl
