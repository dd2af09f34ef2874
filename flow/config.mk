# ============================================================================
# config.mk  -  flow settings of fetch_predictor
# ============================================================================

export DESIGN_NAME  = fetch_predictor
export PLATFORM     = asap7

export FLOW_DIR    := $(abspath $(dir $(DESIGN_CONFIG)))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Speed grade (850 or 900), its build folder and its functional constraints,
# as the project's Makefile sets them
export GRADE    ?= 850
export BUILD    ?= build/$(GRADE)
export FUNC_SDC ?= constraints/func.sdc

export MACRO_DIR    = $(PROJECT_DIR)/$(BUILD)/macros

# ============================================================================
# Netlist and constraints
# ============================================================================

export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/$(BUILD)/synth/$(DESIGN_NAME).v
export SDC_FILE            = $(PROJECT_DIR)/$(FUNC_SDC)

# The flow times the scan paths too, so that they get hold repair; sign-off
# holds the enable by case analysis in each mode.
export SCAN_ENABLE_FREE = 1

# Kept under a name of our own, since the flow drops SDC_FILE after synthesis
export FLOW_SDC_FILE    = $(SDC_FILE)

# ============================================================================
# Libraries, macros and corners
# ============================================================================

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast

export ADDITIONAL_LEFS = $(MACRO_DIR)/lef/fakeram_256x64.lef $(MACRO_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_DIR)/lib/fakeram_256x64.lib $(MACRO_DIR)/lib/fakeregfile_64x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The kit ships no layout of either SRAM, so the stream-out leaves both empty
export GDS_ALLOW_EMPTY = fake.*

# The platform sets its own list later; override keeps ours. DFFHQx4 has no
# scan twin, and the scan and clock-gate cells are placed by script only.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# ============================================================================
# Floorplan
# ============================================================================

# Outline: a 4:1 die with the core at 52% of the standard cells and macros,
# the core being the die less the margin. The die fixed at RTL freeze
# (Specification, section 9.2) is given in um ("W H"); left empty, the die
# is computed from the synthesized area.
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT      = 4
export FLOORPLAN_MARGIN      = 2.16
export FLOORPLAN_DIE_SIZE    = 328.320 82.080
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/floorplan.tcl

# Scan flops replace the plain ones before anything is placed. Each
# thread's return stack is then kept to its own end of the strip, in a
# region sized to the stack at STACK_REGION_DENSITY; the checkpoint store
# follows it. Left free, the placer split the threads on seeds 2 and 3, and
# global routing overflowed where the stores' wires crossed the middle of
# the band (run 19). The 850 MHz grade's regions are wider: at 0.6 its
# standard-cell power on the workload was 6.60 mW against its 6.5 mW, at
# 0.45 it is 6.24 mW (run 22).
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/floorplan_post.tcl
export STACK_REGION_DENSITY  = 0.45
ifeq ($(GRADE),900)
export STACK_REGION_DENSITY  = 0.6
endif

# Macro row, pin channels and their keep-outs
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/macro_place.tcl
export MACRO_CHANNEL_WIDTH   = 8.0
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 1.08

# Taps: the kit asks for a tap within 30 um along each well
export TAPCELL_TCL           = $(FLOW_DIR)/tapcell.tcl
export TAP_DISTANCE          = 25

# Power grid, then the checks of macros and supply pins. The via stacks
# from the rails to the M5 straps sit on the M3 and M4 tracks, which gives
# global routing back M4 tracks at the strap columns, where its overflow
# was (run 19).
export PDN_TCL               = $(FLOW_DIR)/pdn.tcl
export PDN_ONGRID            = M3 M4
export POST_PDN_TCL          = $(FLOW_DIR)/layout_checks.tcl

# ============================================================================
# Placement
# ============================================================================

# The middle of the logic band carries the horizontal wires between the
# copies, the selector and both checkpoint stores. At a density of 0.60 the
# placer packed it and global routing overflowed there, so the cells are
# spread evenly (the lowest density that fits, plus 1%), and the placer's
# routing-driven spreading aims at 90% of the routing capacity, which leaves
# room for the buffers of the repair after global routing. PLACE_DENSITY
# still sizes the macro placer's target.
export PLACE_DENSITY                = 0.60
export PLACE_DENSITY_LB_ADDON       = 0
export GLOBAL_PLACEMENT_ARGS        = -routability_target_rc_metric 0.9
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Spare gates in groups on a grid of SPARE_PITCH um over the logic band,
# whose half diagonal (18.4 um) keeps every logic cell within 20 um of a
# group; a cell that global placement leaves more than SPARE_REACH um from
# every group gets a group of its own, which leaves 1.5 um for legalization.
# Extra groups and eight spare scan flops stand beside the thread selector,
# the configuration registers and each copy's address and enable muxes.
export POST_GLOBAL_PLACE_TCL        = $(FLOW_DIR)/spare_cells.tcl
export SPARE_PITCH                  = 26
export SPARE_REACH                  = 18.5

# The layout tool's own settings (LAYOUT_TOOL_TCL, from the Makefile) are
# sourced ahead of global placement and by the hooks of the repairs behind
# the tree. With SPEND_SLACK at 1, placement and setup repair give slack
# beyond their target back for area and power.
export PRE_GLOBAL_PLACE_TCL         = $(LAYOUT_TOOL_TCL)
export SCAN_CHAINS                  = 8

# Pins: north and south edges take vertical layers, the short edges
# horizontal ones. Every pin keeps its place in the release 1.0 abstract.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PIN_REFERENCE_LEF    = $(PROJECT_DIR)/views/release-1.0/fetch_predictor.lef
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5 M7

# Checks of constraints, macros and supplies, then the placement reports
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_reports.tcl

# ============================================================================
# Clock tree
# ============================================================================

# The macro clock pins get a branch of their own
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl

# Port budgets follow the tree, so timing repair waits for the SDC to be read
# again after it. The scan chains are stitched again there in clock leaf
# order, before hold repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl

# Hold repair may spend setup slack down to the setup margin; with none, it
# put 35 ps of buffer on a credit input path that kept 51 ps of hold. The
# repairs behind the tree keep 20 ps of setup in hand, and their hooks set
# SETUP_SLACK_MARGIN from it, which leaves the floorplan repair at zero.
# A metal-only change can add no hold buffer, so the base keeps at least
# 13 ps of hold at FF in both modes for it. The 850 MHz grade kept 16.6 ps
# with a repair margin of 10 ps (release 1.1), and each ps more of margin
# costs hold buffers under its 6.5 mW bar; the 900 MHz grade ended at
# 10.5 ps with that margin and is repaired to 14 ps.
export REPAIR_SETUP_MARGIN    = 20
export HOLD_SLACK_MARGIN      = 10
ifeq ($(GRADE),900)
export HOLD_SLACK_MARGIN      = 14
endif

# The repairs behind the tree and at global routing use no SLVT cell: in
# release 1.0 they had 3,791 SLVT cells after the tree, and the layout meets
# the clock without them (run 13). The ECO's repair may still use them where
# a path needs one.
export REPAIR_DONT_USE        = *_ASAP7_75t_SL

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_pre.tcl

# Power recovery in the ECO, on the routed and extracted layout: cells with
# slack go to a higher threshold, then to a smaller drive. A cell and the
# drivers of its inputs keep the setup margin, and a cell on the loops
# between the table copies the loop margin, which holds the loop budget
# (+100 ps) with 10 ps in hand. A recovery at global routing was tried first:
# its slack read 140 ps too well, since the estimated wires of a changed
# cell are not estimated again until the next full estimate.
export RECOVERY_SETUP_MARGIN = 25
export RECOVERY_LOOP_MARGIN  = 110
export RECOVERY_SIZING       = 1

# The 900 MHz grade holds the loops to the setup margin like every other
# path: what they keep above it is the margin left for the macros'
# slow-corner timing.
ifeq ($(GRADE),900)
export RECOVERY_LOOP_MARGIN  = $(RECOVERY_SETUP_MARGIN)
endif

# The ECO reads ECO_SDC_FILE. In the 850 MHz strip that is the functional
# constraints with the loop budget (+100 ps) as a maximum delay on each loop
# (constraints/repair.sdc), so that the ECO repairs a loop under its budget
# as it repairs any path under its margin. After the selection change the
# routed strip came out with loop B to A at +98.1 ps, its last stage an
# INVx1 driving 10.8 fF at 118 ps of slew, and the ECO, blind to the
# budget, left it at +97.7 ps (run 33). A loop cell reads 80 ps less slack
# under those constraints, so the power recovery keeps it at 30 ps, which
# is the 110 ps above on the clock's own check.
export ECO_SDC_FILE          = $(FLOW_SDC_FILE)
ifeq ($(GRADE),850)
export ECO_SDC_FILE          = $(PROJECT_DIR)/constraints/repair.sdc
export RECOVERY_LOOP_MARGIN  = 30
endif

# In the 900 MHz strip the ECO keeps 40 ps more on the paths from the
# packet's thread-enable bits, which the metal-only change loads
# (constraints/repair_900.sdc).
ifeq ($(GRADE),900)
export ECO_SDC_FILE          = $(PROJECT_DIR)/constraints/repair_900.sdc
endif

# Slack beyond the repairs' target goes back for power. Without it, the
# 900 MHz grade drew 7.03 mW on the workload against its 6.90 mW, most of
# the rise in the buffers of the placement repair (run 18), and the 850 MHz
# base with spare cells and the return stacks at the ends drew 6.62 mW
# against its 6.5 mW before its return-stack regions were widened (run 22).
export SPEND_SLACK           = 1



# ============================================================================
# Final report
# ============================================================================

export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_report.tcl

# ============================================================================
# ECO
# ============================================================================

# Slack in ps that a repair round on the routed layout aims for where slack
# is under the margins, a little more since the new wires are only
# estimated until they are routed. A round that leaves violations or slack
# under the margins is followed by another, up to ECO_ROUNDS. On the routed
# layout hold is held to ECO_HOLD_FLOOR, by the power recovery and the
# repair alike, so that the base keeps its 13 ps for a metal-only change
# whatever margin the earlier repairs used.
export ECO_HOLD_FLOOR   = 14
export ECO_SETUP_MARGIN = 25
export ECO_HOLD_MARGIN  = 16
export ECO_ROUNDS       = 3

# ============================================================================
# Metal-only change
# ============================================================================

# The thread enable's changed nets are routed on M2 to M5 only, so M6 and
# up, and every via above V4, stay as in the base. The read flags' enable
# net (read_enable) must be routed again in full and has wire on M5, so M5
# and V4 change in any case. A signal for the new gates is taken from the
# net of its family with the most setup slack, and where that has less
# than ENABLE_ECO_SLACK_FLOOR ps, through a spare buffer beside its driver.
export ENABLE_ECO_LAYERS      = M2-M5
export ENABLE_ECO_SLACK_FLOOR = 60
