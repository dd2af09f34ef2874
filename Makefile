# ============================================================================
# Makefile  -  build and sign-off of fetch_predictor
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.PHONY: FORCE

TOP  := fetch_predictor

export FLOW_HOME ?= /opt/orfs/flow
KIT  := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

# ============================================================================
# Speed grades
# ============================================================================

# One RTL, flow and checkout closes each grade: GRADE=850 (the default) or
# GRADE=900. A grade has its own period, constraints, sign-off configuration,
# committed views (views/NAME.lef, views/NAME_CORNER.lib) and build folder,
# so the two build side by side and a clean empties only its own folder. The
# 900 MHz constraints and design description are made from the 850 MHz ones
# (make grade-files).
GRADE ?= 850
ifeq ($(GRADE),850)
GRADE_NAME := $(TOP)
PERIOD_NS  := 1.176
FUNC_SDC   := constraints/func.sdc
else ifeq ($(GRADE),900)
GRADE_NAME := $(TOP)_900
PERIOD_NS  := 1.111
FUNC_SDC   := constraints/func_900.sdc
else
$(error GRADE is 850 or 900, not $(GRADE))
endif
BUILD          := build/$(GRADE)

# Outline: OUTLINE=strip (the default) builds the 4:1 strip of either grade,
# exactly as before; OUTLINE=2to1 builds the 2:1 derivative of the 900 MHz
# grade (Specification, section 15), with the patched RTL of release 1.3,
# its own flow settings (flow/config_2to1.mk over flow/config.mk) and a
# build folder, sign-off configuration and file names of its own. It has no
# metal-only change step, since its RTL has the change.
OUTLINE     ?= strip
FLOW_CONFIG := flow/config.mk
ifeq ($(OUTLINE),strip)
LAYOUT_NAME := $(GRADE)
else ifeq ($(OUTLINE),2to1)
ifneq ($(GRADE),900)
$(error OUTLINE=2to1 is a derivative of the 900 MHz grade: give GRADE=900)
endif
ifneq ($(CHANGE),)
$(error OUTLINE=2to1 has no change step: its RTL carries the thread enable)
endif
GRADE_NAME  := $(TOP)_900_2to1
LAYOUT_NAME := 900_2to1
BUILD       := build/900_2to1
FLOW_CONFIG := flow/config_2to1.mk
else
$(error OUTLINE is strip or 2to1, not $(OUTLINE))
endif

# Memories: MEMORY=256x64 (the default) builds exactly what it builds
# without it; MEMORY=256x32 builds the 850 MHz strip's derivative on 256x32
# table macros (Specification, section 16), with the patched RTL of release
# 1.3 and the derivative's own table wrapper (memories/256x32), its own
# flow settings (flow/config_256x32.mk over flow/config.mk), constraints,
# build folder, sign-off configuration and file names. It has no metal-only
# change step, since its RTL has the change.
MEMORY ?= 256x64
ifeq ($(MEMORY),256x64)
MACRO_SHAPES := fakeram_256x64 fakeregfile_64x64
else ifeq ($(MEMORY),256x32)
ifneq ($(GRADE),850)
$(error MEMORY=256x32 is a derivative of the 850 MHz grade: give GRADE=850, not $(GRADE))
endif
ifneq ($(OUTLINE),strip)
$(error MEMORY=256x32 keeps the strip's outline: OUTLINE=$(OUTLINE) is not built with it)
endif
ifneq ($(CHANGE),)
$(error MEMORY=256x32 has no change step: its RTL carries the thread enable)
endif
MACRO_SHAPES := fakeram7_256x32 fakeregfile_64x64
GRADE_NAME   := $(TOP)_256x32
LAYOUT_NAME  := 850_256x32
BUILD        := build/850_256x32
FLOW_CONFIG  := flow/config_256x32.mk
FUNC_SDC     := constraints/func_256x32.sdc
else
$(error MEMORY is 256x64 or 256x32, not $(MEMORY))
endif

# A derivative (OUTLINE=2to1 or MEMORY=256x32) is built from the patched RTL
# and has no change step
DERIVATIVE := $(if $(filter 2to1,$(OUTLINE))$(filter 256x32,$(MEMORY)),1)

# Margins in ps that make path-report judges: setup at SS on every path, the
# loops between the table copies at SS, and hold at FF. The 850 MHz grade
# keeps the loop budget of +100 ps (Specification, section 11); the 900 MHz
# grade holds the loops to the setup margin, and what they keep above it is
# the margin left for the macros' slow-corner timing.
SETUP_MARGIN_PS := 20
HOLD_MARGIN_PS  := 10
LOOP_MARGIN_PS  := $(if $(filter 900,$(GRADE)),20,100)
# CHANGE=thread_enable has the views, checks, reports and sign-off judge the
# metal-only change of release 1.3 in place of the base it is made on
CHANGE ?=
ifeq ($(CHANGE),)
CHANGE_TAG :=
else ifeq ($(CHANGE),thread_enable)
CHANGE_TAG := _eco
else
$(error CHANGE is empty or thread_enable, not $(CHANGE))
endif
SIGNOFF_CONFIG := signoff/$(GRADE_NAME)$(CHANGE_TAG).toml
GRADE_FILES    := constraints/func_900.sdc design_900.json

export GRADE BUILD FUNC_SDC

# ============================================================================
# Sources
# ============================================================================

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SHIFT_SDC := $(if $(filter 256x32,$(MEMORY)),constraints/shift_256x32.sdc,constraints/shift.sdc)

# ============================================================================
# Kit views
# ============================================================================

TECH_LEF  := $(KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# $(call corner_libs,SS|FF): the three flavours, LVT first
corner_libs = $(foreach vt,LVT RVT SLVT,\
    $(KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)

MACRO_DIR  := $(BUILD)/macros
MACRO_SET  := $(MACRO_DIR)/manifest.txt
MACRO_LEFS := $(foreach shape,$(MACRO_SHAPES),$(MACRO_DIR)/lef/$(shape).lef)
MACRO_LIBS := $(foreach shape,$(MACRO_SHAPES),$(MACRO_DIR)/lib/$(shape).lib)

# The project's simulation models of the macros, and the figures of the
# macro set that the own checks and reports judge: macros, macro clock pins
# and the loops' address and enable pins
ifeq ($(MEMORY),256x32)
MACRO_MODELS      := memories/256x32/fakeram7_256x32.v models/fakeregfile_64x64.v
MACRO_EXPECTED    := fakeram7_256x32=16 fakeregfile_64x64=6
MACRO_COUNT       := 22
MACRO_CLOCK_PINS  := 28
MACRO_LOOP_PINS   := 244
else
MACRO_MODELS      := models/fakeram_256x64.v models/fakeregfile_64x64.v
MACRO_EXPECTED    := fakeram_256x64=8 fakeregfile_64x64=6
MACRO_COUNT       := 14
MACRO_CLOCK_PINS  := 20
MACRO_LOOP_PINS   := 164
endif

export MACRO_SHAPES MACRO_MODELS MACRO_COUNT MACRO_CLOCK_PINS MACRO_LOOP_PINS

export TOP RTL_FILES SLOW_LIBS MACRO_LIBS THREADS

# ============================================================================
# Layout work folder
# ============================================================================

# Trials run in a folder of their own (make place FLOW_WORK=...), and every
# layout product, report and check below follows it.
FLOW_WORK := $(CURDIR)/$(BUILD)/flow
RESULTS   := $(FLOW_WORK)/results/asap7/$(TOP)/base
REPORTS   := $(FLOW_WORK)/reports/asap7/$(TOP)/base
LOGS      := $(FLOW_WORK)/logs/asap7/$(TOP)/base

# ============================================================================
# Content stamps
# ============================================================================

# A stamp changes only when the content of its files does, so a stage is
# redone only when one of its own inputs changed. Synthesis keeps its stamp
# in the grade's build folder, and each layout work folder keeps its own.
STAMPS        := $(BUILD)/stamps
# The copy of the RTL, model and bench with the change's patches (eco/)
PATCHED       := $(BUILD)/patched
LAYOUT_STAMPS := $(FLOW_WORK)/stamps

# The 2:1 derivative's own macro rows and pins, and the 256x32
# derivative's own macro row, SRAM grid and macro clock branch
OUTLINE_FLOORPLAN_FILES := $(if $(filter 2to1,$(OUTLINE)),flow/macro_place_2to1.tcl) \
    $(if $(filter 256x32,$(MEMORY)),flow/macro_place_256x32.tcl flow/pdn_256x32.tcl)
OUTLINE_PLACE_FILES     := $(if $(filter 2to1,$(OUTLINE)),views/release-1.4/fetch_predictor_900_2to1.lef)
OUTLINE_CTS_FILES       := $(if $(filter 256x32,$(MEMORY)),flow/cts_pre_256x32.tcl constraints/repair_256x32.sdc)
OUTLINE_ECO_FILES       := $(if $(filter 256x32,$(MEMORY)),constraints/repair_256x32.sdc)
OUTLINE_ROUTE_FILES     := $(if $(filter 2to1,$(OUTLINE)),flow/grt_pre_2to1.tcl)

# $(call stamp,STAMP,FILES)
define stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@test -n "$(strip $(2))" || { echo "stamp $$(@F): no input files"; exit 1; }
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# A derivative's RTL is the patched copy (make patched) throughout:
# synthesis, equivalence and the four-state checks
ifeq ($(DERIVATIVE),1)
RTL_FILES := $(addprefix $(PATCHED)/,$(RTL_FILES))
$(STAMPS)/rtl.sum: $(PATCHED)/applied
endif

$(eval $(call stamp,$(STAMPS)/rtl.sum,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl))
$(eval $(call stamp,$(LAYOUT_STAMPS)/config.sum,$(sort flow/config.mk $(FLOW_CONFIG))))
$(eval $(call stamp,$(LAYOUT_STAMPS)/floorplan.sum,flow/floorplan.tcl flow/floorplan_post.tcl flow/scan_swap.tcl flow/stack_regions.tcl \
    flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/layout_checks.tcl $(OUTLINE_FLOORPLAN_FILES)))
$(eval $(call stamp,$(LAYOUT_STAMPS)/place.sum,flow/pins.tcl flow/scan_stitch.tcl flow/spare_cells.tcl tools/layout_settings.tcl \
    flow/place_checks.tcl flow/place_reports.tcl $(OUTLINE_PLACE_FILES)))
$(eval $(call stamp,$(LAYOUT_STAMPS)/cts.sum,flow/cts_pre.tcl flow/cts_post.tcl flow/scan_order.tcl \
    flow/loop_nets.tcl $(OUTLINE_CTS_FILES)))
$(eval $(call stamp,$(LAYOUT_STAMPS)/route.sum,flow/grt_pre.tcl $(OUTLINE_ROUTE_FILES)))
$(eval $(call stamp,$(LAYOUT_STAMPS)/final.sum,flow/final_report.tcl))
$(eval $(call stamp,$(LAYOUT_STAMPS)/eco.sum,flow/eco.tcl flow/power_recovery.tcl constraints/repair.sdc constraints/repair_900.sdc $(OUTLINE_ECO_FILES)))

# ============================================================================
# Macro set
# ============================================================================

.PHONY: macros
macros: $(MACRO_SET)

$(MACRO_SET): scripts/macro_set.tcl
	tclsh scripts/macro_set.tcl $(MACRO_DIR) $(MACRO_SHAPES)
	tclsh scripts/check_withdrawn.tcl $(MACRO_DIR)

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

.PHONY: synth synth-depths
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/rtl.sum $(MACRO_SET)
	@echo "synthesis: $(SYNTH_DIR)"
	@$(call synthesize,$(SYNTH_DIR),)
	tclsh scripts/check_withdrawn.tcl $@
	cat $(SYNTH_DIR)/cells_by_unit.txt

# Cell counts at the two ends of the depth range, for the sizing rule
synth-depths: $(SYNTH_DIR)/cells_by_unit_16.txt $(SYNTH_DIR)/cells_by_unit_32.txt

# The split by unit comes from a build that keeps the unit borders; the
# total is that of the flat build, as the flow takes it.
$(SYNTH_DIR)/cells_by_unit_%.txt: $(STAMPS)/rtl.sum $(MACRO_SET)
	@echo "synthesis at depth $*: $(SYNTH_DIR)/depth$*"
	@$(call synthesize,$(SYNTH_DIR)/depth$*,$*)
	@$(call synthesize,$(SYNTH_DIR)/depth$*/units,$*,1)
	{ echo "RETURN_STACK_DEPTH $*: cells by unit with unit borders kept, totals of the flat build"; \
	  grep -E '^(unit|u_|\(top\))' $(SYNTH_DIR)/depth$*/units/cells_by_unit.txt; \
	  grep -E '^synth_cells' $(SYNTH_DIR)/depth$*/units/cells_by_unit.txt | sed 's/^synth_cells /units_total/'; \
	  grep -E '^(synth_cells|cell_area|vt_)' $(SYNTH_DIR)/depth$*/cells_by_unit.txt; } > $@
	cat $@

# ============================================================================
# Layout
# ============================================================================

FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) $(LAYOUT_FLOW_SETTINGS)

# $(call save_layout,STAGE): DEF and netlist beside the stage's database
save_layout = LAYOUT_DB=$(RESULTS)/$(1).odb LAYOUT_DEF=$(RESULTS)/$(1).def \
    LAYOUT_NETLIST=$(RESULTS)/$(1).v $(layout_script) flow/save_layout.tcl > $(LOGS)/$(1)_save.log

.PHONY: floorplan place cts global-route route final
floorplan: $(RESULTS)/2_floorplan.odb
place:     $(RESULTS)/3_place.odb
cts:       $(RESULTS)/4_cts.odb
route:     $(RESULTS)/5_route.odb
final:     $(RESULTS)/6_final.gds

$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(LAYOUT_STAMPS)/config.sum
	mkdir -p $(RESULTS) $(LOGS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(LAYOUT_STAMPS)/floorplan.sum
	$(FLOW) do-floorplan
	$(call save_layout,2_floorplan)
	cp $(REPORTS)/outline.txt $(FLOW_WORK)/outline.txt
	cat $(FLOW_WORK)/outline.txt

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(LAYOUT_STAMPS)/place.sum
	$(FLOW) do-place
	$(call save_layout,3_place)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(RESULTS)/3_place.def PICTURE=$(FLOW_WORK)/place.png \
	    LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" $(VIEWER) flow/picture.tcl > $(LOGS)/3_picture.log
	cat $(FLOW_WORK)/place_timing.txt

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(LAYOUT_STAMPS)/cts.sum
	$(FLOW) do-cts
	$(call save_layout,4_cts)

# Global routing alone, where trials of placement seeds and routing margin
# are judged (the overflow is in the log's GRT-9010 lines)
global-route: $(RESULTS)/4_cts.odb $(LAYOUT_STAMPS)/route.sum
	$(FLOW) do-5_1_grt
	grep -hE 'GRT-9010|GRT-9038\] Overflow of the first' $(LOGS)/5_1_grt.log || echo "global route: no overflow"

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(LAYOUT_STAMPS)/route.sum
	$(FLOW) do-route
	$(call save_layout,5_route)

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(LAYOUT_STAMPS)/final.sum
	$(FLOW) do-finish do-gds
	tclsh scripts/check_withdrawn.tcl $(RESULTS)/6_final.def $(RESULTS)/6_final.v

# ============================================================================
# ECO
# ============================================================================

# Power recovery and repair rounds on the routed layout. They are the last
# stage of a flow variant of its own, whose final report and stream-out then
# run as for the base variant, so the final layout is eco/6_final.*.
ECO_VARIANT ?= eco
ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/$(ECO_VARIANT)
ECO_LOGS    := $(FLOW_WORK)/logs/asap7/$(TOP)/$(ECO_VARIANT)
ECO_FLOW    := $(FLOW) FLOW_VARIANT=$(ECO_VARIANT)
ECO_ROUNDS  := $(shell sed -n 's/^export ECO_ROUNDS *= *//p' flow/config.mk)

FINAL_ODB := $(ECO_RESULTS)/6_final.odb
FINAL_DEF := $(ECO_RESULTS)/6_final.def
FINAL_V   := $(ECO_RESULTS)/6_final.v
FINAL_GDS := $(ECO_RESULTS)/6_final.gds

.PHONY: eco
eco: $(FINAL_GDS)

$(FINAL_GDS): $(RESULTS)/6_final.gds $(LAYOUT_STAMPS)/eco.sum
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_FLOW) ECO_ROUND=1 ECO_SOURCE_DB=$(RESULTS)/6_final.odb ECO_SOURCE_SPEF=$(RESULTS)/6_final.spef \
	    RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run > /dev/null \
	    || { tail -20 $(ECO_LOGS)/6_0_eco.log; exit 1; }
	grep -E '^(eco:|  [a-z]+ +-?[0-9]|  [a-z]+ +under)' $(ECO_LOGS)/6_0_eco.log
	grep -q '^eco: done' $(ECO_LOGS)/6_0_eco.log
	round=1; log=6_0_eco; \
	while grep -q '^eco: violations remain' $(ECO_LOGS)/$$log.log && [ $$round -lt $(ECO_ROUNDS) ]; do \
	    mv $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/$$log.odb; \
	    mv $(ECO_RESULTS)/eco.spef $(ECO_RESULTS)/$$log.spef; \
	    round=$$((round + 1)); \
	    $(ECO_FLOW) ECO_ROUND=$$round ECO_SOURCE_DB=$(ECO_RESULTS)/$$log.odb ECO_SOURCE_SPEF=$(ECO_RESULTS)/$$log.spef \
	        RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_$$round run > /dev/null \
	        || { tail -20 $(ECO_LOGS)/6_0_eco_$$round.log; exit 1; }; \
	    log=6_0_eco_$$round; \
	    grep -E '^(eco:|  [a-z]+ +-?[0-9]|  [a-z]+ +under)' $(ECO_LOGS)/$$log.log; \
	    grep -q '^eco: done' $(ECO_LOGS)/$$log.log; \
	done
	$(ECO_FLOW) do-6_final.sdc do-6_report do-gds
	tclsh scripts/check_withdrawn.tcl $(FINAL_DEF) $(FINAL_V)
	if grep -q '^eco: done, 0 cells added, 0 resized, 0 nets rerouted, 0 threshold changes' $(ECO_LOGS)/6_0_eco.log; then \
	    cmp $(RESULTS)/6_final.v $(FINAL_V); \
	    cmp <(sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $(RESULTS)/6_final.def) \
	        <(sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $(FINAL_DEF)); \
	    echo "eco: netlist and placement equal those of the routed layout"; \
	fi

# The ECO must find and repair violations on a bad input: the routed layout
# under 85 ps more setup and 16 ps more hold uncertainty, in a variant of its
# own.
ECO_TEST := $(FLOW_WORK)/eco_selftest

.PHONY: eco-selftest
eco-selftest: $(RESULTS)/6_final.gds
	rm -rf $(ECO_TEST) $(FLOW_WORK)/results/asap7/$(TOP)/eco_selftest
	mkdir -p $(ECO_TEST)
	{ echo "source $(CURDIR)/$(FUNC_SDC)"; \
	  echo "set_clock_uncertainty -setup 120 [get_clocks clk]"; \
	  echo "set_clock_uncertainty -hold 24 [get_clocks clk]"; } > $(ECO_TEST)/tight.sdc
	$(MAKE) --no-print-directory eco ECO_VARIANT=eco_selftest FLOW_SDC_FILE=$(ECO_TEST)/tight.sdc ECO_SDC_FILE=$(ECO_TEST)/tight.sdc \
	    > $(ECO_TEST)/eco.log 2>&1 || { tail -20 $(ECO_TEST)/eco.log; exit 1; }
	grep -E '^(eco:|  [a-z]+ +-?[0-9])' $(ECO_TEST)/eco.log
	grep -qE '^eco: done, [1-9][0-9]* cells added' $(ECO_TEST)/eco.log
	@echo "eco-selftest: the ECO found violations on its bad input and changed the layout"

# ============================================================================
# Frozen base
# ============================================================================

# Once a grade's base is frozen, make base-digest records its placement and
# wiring in signoff/base_GRADE.digest. The sorted component lines stay in the
# build folder, from which the check names the cells that differ while they
# are there; after a clean build it names the parts that differ. The check
# fails until the grade's digest exists.
BASE_DIGEST := signoff/base_$(LAYOUT_NAME).digest
BASE_CELLS  := $(FLOW_WORK)/checks/base_cells.gz
BASE_TEST   := $(FLOW_WORK)/checks/base_digest

.PHONY: base-digest base-digest-check base-digest-selftest
base-digest: $(FINAL_DEF) scripts/base_digest.py
	python3 scripts/base_digest.py write $(FINAL_DEF) --grade $(GRADE) --outline $(OUTLINE) --memory $(MEMORY) \
	    --out $(BASE_DIGEST) --cells $(BASE_CELLS)

base-digest-check: $(FINAL_DEF) scripts/base_digest.py
	python3 scripts/base_digest.py check $(FINAL_DEF) --digest $(BASE_DIGEST) --cells $(BASE_CELLS)

# The check must pass the layout that it was written from and fail on a copy
# with one cell moved by one site (54 nm), on one with one wire segment moved
# by 36 nm, and without a digest.
base_digest_check = python3 scripts/base_digest.py check $(1) --digest $(BASE_TEST)/base.digest \
    --cells $(BASE_TEST)/base.cells.gz > $(2) 2>&1

base-digest-selftest: $(FINAL_DEF) scripts/base_digest.py
	rm -rf $(BASE_TEST)
	mkdir -p $(BASE_TEST)
	python3 scripts/base_digest.py write $(FINAL_DEF) --grade $(GRADE) --out $(BASE_TEST)/base.digest \
	    --cells $(BASE_TEST)/base.cells.gz
	$(call base_digest_check,$(FINAL_DEF),$(BASE_TEST)/equal.txt) || { cat $(BASE_TEST)/equal.txt; exit 1; }
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	     inside && moved == "" && / \+ PLACED \( / && $$2 !~ /^spare_/ && $$3 !~ /^(FILLER|TAPCELL|DECAP)/ { \
	         for (i = 1; i < NF; i++) if ($$i == "PLACED") { $$(i + 2) += 54; break }; moved = $$2 } \
	     { print } END { print moved > "$(BASE_TEST)/moved_cell.txt" }' $(FINAL_DEF) > $(BASE_TEST)/moved_cell.def
	! cmp -s $(FINAL_DEF) $(BASE_TEST)/moved_cell.def
	if $(call base_digest_check,$(BASE_TEST)/moved_cell.def,$(BASE_TEST)/moved_cell.log); then \
	    echo "base-digest-selftest: the check passed a cell moved by one site"; exit 1; fi
	cat $(BASE_TEST)/moved_cell.log
	grep -q '^  components   DIFFERS' $(BASE_TEST)/moved_cell.log
	grep -qF "now    $$(cat $(BASE_TEST)/moved_cell.txt) " $(BASE_TEST)/moved_cell.log
	grep -q '^FAIL: base digest: components differ' $(BASE_TEST)/moved_cell.log
	awk '/^NETS/ { inside = 1 } /^END NETS/ { inside = 0 } \
	     inside && !moved && $$1 == "NEW" && $$3 == "(" && $$4 ~ /^[0-9]+$$/ { $$4 += 36; moved = 1 } \
	     { print }' $(FINAL_DEF) > $(BASE_TEST)/moved_wire.def
	! cmp -s $(FINAL_DEF) $(BASE_TEST)/moved_wire.def
	if $(call base_digest_check,$(BASE_TEST)/moved_wire.def,$(BASE_TEST)/moved_wire.log); then \
	    echo "base-digest-selftest: the check passed a moved wire segment"; exit 1; fi
	cat $(BASE_TEST)/moved_wire.log
	grep -q '^  nets         DIFFERS' $(BASE_TEST)/moved_wire.log
	grep -q '^FAIL: base digest: nets differ' $(BASE_TEST)/moved_wire.log
	if python3 scripts/base_digest.py check $(FINAL_DEF) --digest $(BASE_TEST)/absent.digest \
	    > $(BASE_TEST)/absent.log 2>&1; then \
	    echo "base-digest-selftest: the check passed without a digest"; exit 1; fi
	grep -q '^FAIL: base digest: no digest .* not frozen' $(BASE_TEST)/absent.log
	@echo "base-digest-selftest: the check failed on a moved cell, a moved wire and a missing digest"

# ============================================================================
# Metal-only change: the per-thread prediction enable
# ============================================================================

# Release 1.3 adds the thread enable as a metal-only change on the frozen
# base, the ECO layout above, in a flow variant of its own. The change is
# made of spare cells (flow/enable_eco.tcl), the changed nets are routed
# with every other wire held (flow/enable_eco_route.tcl, within
# ENABLE_ECO_LAYERS of flow/config.mk), and the result is spliced into the base's DEF
# (scripts/def_nets.py, flow/enable_eco_merge.tcl). The final report and
# stream-out run as for the other variants. Its equivalence is judged
# against the synthesis of the patched RTL.
ENABLE_VARIANT := thread_enable
ENABLE_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)/$(ENABLE_VARIANT)
ENABLE_REPORTS := $(FLOW_WORK)/reports/asap7/$(TOP)/$(ENABLE_VARIANT)
ENABLE_LOGS    := $(FLOW_WORK)/logs/asap7/$(TOP)/$(ENABLE_VARIANT)
ENABLE_FLOW    := $(FLOW) FLOW_VARIANT=$(ENABLE_VARIANT)

# The read flags' enable net is routed again in full, and in the 850 MHz
# base it has wire up to M7, so M6 and M7 change there in any case; the
# 850 MHz change may then route on M6 and M7 too, where the record strobe,
# which had its wire there, keeps its delay. The 900 MHz change keeps to
# ENABLE_ECO_LAYERS of flow/config.mk (M2 to M5).
ENABLE_LAYERS := $(if $(filter 850,$(GRADE)),ENABLE_ECO_LAYERS=M2-M7)

ENABLE_ODB := $(ENABLE_RESULTS)/6_final.odb
ENABLE_DEF := $(ENABLE_RESULTS)/6_final.def
ENABLE_V   := $(ENABLE_RESULTS)/6_final.v
ENABLE_GDS := $(ENABLE_RESULTS)/6_final.gds

$(eval $(call stamp,$(LAYOUT_STAMPS)/enable.sum,flow/enable_eco.tcl flow/enable_eco_route.tcl \
    flow/enable_eco_merge.tcl scripts/def_nets.py flow/config.mk))

.PHONY: enable-eco changed-layers
enable-eco: $(ENABLE_GDS)

# The layers, and so the masks, whose signal wiring the change alters
changed-layers: $(ENABLE_GDS) scripts/changed_layers.py
	python3 scripts/changed_layers.py $(FINAL_DEF) $(ENABLE_DEF) --lef $(TECH_LEF)

$(ENABLE_ODB) $(ENABLE_DEF) $(ENABLE_V): $(ENABLE_GDS)

$(ENABLE_GDS): $(FINAL_GDS) $(LAYOUT_STAMPS)/enable.sum
	rm -rf $(ENABLE_RESULTS) $(ENABLE_REPORTS) $(ENABLE_LOGS)
	mkdir -p $(ENABLE_RESULTS) $(ENABLE_REPORTS) $(ENABLE_LOGS)
	cp $(ECO_RESULTS)/6_final.sdc $(ENABLE_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(ENABLE_RESULTS)/6_1_fill.sdc
	$(ENABLE_FLOW) $(ENABLE_LAYERS) ENABLE_ECO_BASE_DB=$(FINAL_ODB) ENABLE_ECO_BASE_SPEF=$(ECO_RESULTS)/6_final.spef \
	    RUN_SCRIPT=$(CURDIR)/flow/enable_eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_edit run > /dev/null || { tail -20 $(ENABLE_LOGS)/6_0_edit.log; exit 1; }
	grep -h '^enable eco:' $(ENABLE_LOGS)/6_0_edit.log
	$(ENABLE_FLOW) $(ENABLE_LAYERS) RUN_SCRIPT=$(CURDIR)/flow/enable_eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_route run > /dev/null || { tail -20 $(ENABLE_LOGS)/6_0_route.log; exit 1; }
	grep -h '^enable eco route:' $(ENABLE_LOGS)/6_0_route.log
	python3 scripts/def_nets.py $(ENABLE_RESULTS)/enable_eco_edit.def $(ENABLE_RESULTS)/enable_eco_routed.def \
	    $(ENABLE_RESULTS)/eco_nets.txt $(ENABLE_RESULTS)/enable_eco.def
	$(ENABLE_FLOW) RUN_SCRIPT=$(CURDIR)/flow/enable_eco_merge.tcl \
	    RUN_LOG_NAME_STEM=6_0_merge run > /dev/null || { tail -20 $(ENABLE_LOGS)/6_0_merge.log; exit 1; }
	$(ENABLE_FLOW) do-6_final.sdc do-6_report do-gds
	tclsh scripts/check_withdrawn.tcl $(ENABLE_DEF) $(ENABLE_V)
	cat $(ENABLE_RESULTS)/eco_cells.txt

# The layout that the views, checks and reports below judge: the base, or
# the metal-only change with CHANGE=thread_enable, each with folders of its
# own
SIGNED_RESULTS := $(if $(CHANGE),$(ENABLE_RESULTS),$(ECO_RESULTS))
SIGNED_LOGS    := $(if $(CHANGE),$(ENABLE_LOGS),$(ECO_LOGS))
SIGNED_ODB     := $(SIGNED_RESULTS)/6_final.odb
SIGNED_DEF     := $(SIGNED_RESULTS)/6_final.def
SIGNED_V       := $(SIGNED_RESULTS)/6_final.v
SIGNED_GDS     := $(SIGNED_RESULTS)/6_final.gds

# ============================================================================
# Hand-off views
# ============================================================================

VIEWS        := $(FLOW_WORK)/views$(CHANGE_TAG)
VIEW_CORNERS := SS TT FF
VIEW_FILES   := $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib)

.PHONY: views views-selftest pins-check
views: $(VIEWS)/read_views.pass

$(FINAL_ODB) $(FINAL_DEF) $(FINAL_V): $(FINAL_GDS)

# Two sessions for each corner, the corners side by side, from constraints
# without the driving cells. The layout tool extracts the parasitics and, at
# SS, writes the abstract.
# OpenROAD writes the timing view from the final DEF and that SPEF, because
# the layout tool's own writer gave up to 12.5 ps less setup than the flat
# block at the credit inputs. The scan enable is left free, as in the layout
# flow, so that the scan ports get arcs too. The parent holds it in each of
# its modes.
view_settings = SCAN_ENABLE_FREE=1 VIEW_CORNER=$(1) VIEW_LIBS="$(call corner_libs,$(1)) $(MACRO_LIBS)" \
    VIEW_SDC=$(VIEWS)/views.sdc VIEW_OUT=$(VIEWS) VIEW_TOP=$(TOP)

$(VIEWS)/$(TOP).lef: $(SIGNED_GDS) flow/views.tcl flow/views_timing.tcl $(FUNC_SDC) $(SHIFT_SDC)
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	sed '/^set_driving_cell/d' $(FUNC_SDC) > $(VIEWS)/views.sdc
	pids=; \
	$(foreach corner,$(VIEW_CORNERS),\
	    ( $(call view_settings,$(corner)) VIEW_DB=$(SIGNED_ODB) \
	      $(layout_script) flow/views.tcl > $(VIEWS)/views_$(corner).log 2>&1 \
	      || { tail -20 $(VIEWS)/views_$(corner).log; exit 1; }; \
	      $(call view_settings,$(corner)) VIEW_DEF=$(SIGNED_DEF) VIEW_SPEF=$(VIEWS)/$(TOP)_$(corner).spef \
	      VIEW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	      $(VIEWER) flow/views_timing.tcl > $(VIEWS)/views_timing_$(corner).log 2>&1 \
	      || { tail -20 $(VIEWS)/views_timing_$(corner).log; exit 1; } ) & pids="$$pids $$!"; ) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	grep -h '^views:' $(VIEWS)/views_SS.log $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/views_timing_$(corner).log)
	cp $(SIGNED_V) $(VIEWS)/$(TOP).v
	cp $(SIGNED_GDS) $(VIEWS)/$(TOP).gds
	cp $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS)/

# The committed copies in views/ are renewed only by hand, after a layout
# change; the sign-off command compares them with the views just built. Each
# grade writes only its own: views/$(GRADE_NAME).lef and views/$(GRADE_NAME)_CORNER.lib.
# The metal-only change writes its Liberty as views/$(GRADE_NAME)_eco_CORNER.lib;
# its abstract must equal the base's.
.PHONY: views-update
views-update: $(VIEWS)/read_views.pass
	mkdir -p views
	$(if $(CHANGE),cmp $(VIEWS)/$(TOP).lef views/$(GRADE_NAME).lef,cp $(VIEWS)/$(TOP).lef views/$(GRADE_NAME).lef)
	$(foreach corner,$(VIEW_CORNERS),cp $(VIEWS)/$(TOP)_$(corner).lib views/$(GRADE_NAME)$(CHANGE_TAG)_$(corner).lib;)

# Read-back in fresh sessions with no block internals: the abstract in
# OpenROAD, each corner's Liberty in a parent of its own in OpenSTA, against
# the flat block at that corner.
TIMER := sta -no_init -no_splash -exit -threads $(THREADS)

# $(call read_views,CORNERS): the command, to which a call adds its files
read_views = VIEWER="$(VIEWER)" TIMER="$(TIMER)" SCAN_ENABLE_FREE=1 python3 scripts/read_views.py \
    --top $(TOP) --views $(VIEWS) --layout-def $(SIGNED_DEF) --tech-lef $(TECH_LEF) \
    $(foreach corner,$(1),--corner $(corner)="$(call corner_libs,$(corner)) $(MACRO_LIBS)")

$(VIEWS)/read_views.pass: $(VIEWS)/$(TOP).lef scripts/read_views.py scripts/read_views.tcl
	rm -rf $@ $(VIEWS)/flat $(VIEWS)/read
	$(call read_views,$(VIEW_CORNERS)) --flat $(VIEWS)/flat --work $(VIEWS)/read \
	    --figures $(VIEWS)/figures.txt | tee $(VIEWS)/read_views.txt
	touch $@

# Integrators have placed the abstract of release 1.0, so the die and every
# pin must stay where it put them. The derivative's pins are compared with
# its own abstract, frozen when it was first released (release 1.4).
PINS_REFERENCE := $(if $(filter 2to1,$(OUTLINE)),views/release-1.4/$(GRADE_NAME).lef,views/release-1.0/$(TOP).lef)

pins-check: $(VIEWS)/$(TOP).lef scripts/compare_pins.py
	python3 scripts/compare_pins.py --reference $(PINS_REFERENCE) $(VIEWS)/$(TOP).lef

# The derivative's pin tables in the integration notes, written from its
# committed abstract after each views update
PIN_TABLE_LEF := views/$(TOP)_900_2to1.lef
PIN_TABLE     := doc/pins_900_2to1.rst

.PHONY: pin-table
pin-table:
	python3 scripts/pin_table.py $(PIN_TABLE_LEF) --out $(PIN_TABLE)

# The read-back must fail on a pin moved to the wrong edge, on a view with
# the arcs of one output taken out and on a view without its limits and
# leakage. These reuse the flat block at SS where the read-back of make
# views left it. The pin comparison must fail on the moved pin and on a
# pin taken out, each against the built abstract.
VIEW_TEST := $(VIEWS)/selftest

views-selftest: $(VIEWS)/$(TOP).lef scripts/read_views.py scripts/read_views.tcl scripts/compare_pins.py
	rm -rf $(VIEW_TEST)
	mkdir -p $(VIEW_TEST)
	sed '/^  PIN redirect_valid$$/,/^  END redirect_valid$$/ s/RECT .*/RECT  100 0 100.024 0.084 ;/' \
	    $(VIEWS)/$(TOP).lef > $(VIEW_TEST)/moved_pin.lef
	! cmp -s $(VIEWS)/$(TOP).lef $(VIEW_TEST)/moved_pin.lef
	if $(call read_views,SS) --lef $(VIEW_TEST)/moved_pin.lef --flat $(VIEWS)/flat --reuse-flat \
	    --work $(VIEW_TEST)/moved_pin > $(VIEW_TEST)/moved_pin.txt 2>&1; then \
	    echo "views-selftest: the read-back passed a moved pin"; exit 1; fi
	grep '^FAIL' $(VIEW_TEST)/moved_pin.txt
	grep -q '^FAIL signal pins on their edges .*redirect_valid on south' $(VIEW_TEST)/moved_pin.txt
	grep -q '^view read-back: FAIL' $(VIEW_TEST)/moved_pin.txt
	awk 'index($$0, "pin(\"resolve_ready\")") { inside = 1 } \
	     inside && /^ *timing\(\) *\{/ { skip = 1; depth = 0 } \
	     skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } \
	     inside && /^    \}/ { inside = 0 } { print }' \
	    $(VIEWS)/$(TOP)_SS.lib > $(VIEW_TEST)/$(TOP)_SS.lib
	! cmp -s $(VIEWS)/$(TOP)_SS.lib $(VIEW_TEST)/$(TOP)_SS.lib
	if $(call read_views,SS) --liberty SS=$(VIEW_TEST)/$(TOP)_SS.lib --flat $(VIEWS)/flat --reuse-flat \
	    --work $(VIEW_TEST)/removed_arc > $(VIEW_TEST)/removed_arc.txt 2>&1; then \
	    echo "views-selftest: the read-back passed a view without the arcs of resolve_ready"; exit 1; fi
	grep '^FAIL' $(VIEW_TEST)/removed_arc.txt
	grep -q '^FAIL Liberty SS has an arc for every port .*resolve_ready' $(VIEW_TEST)/removed_arc.txt
	grep -q '^view read-back: FAIL' $(VIEW_TEST)/removed_arc.txt
	sed -E '/^ *(cell_leakage_power|min_period|min_pulse_width_(high|low)|max_transition|max_capacitance) *:/d' \
	    $(VIEWS)/$(TOP)_SS.lib > $(VIEW_TEST)/no_limits_SS.lib
	! cmp -s $(VIEWS)/$(TOP)_SS.lib $(VIEW_TEST)/no_limits_SS.lib
	if $(call read_views,SS) --liberty SS=$(VIEW_TEST)/no_limits_SS.lib --flat $(VIEWS)/flat --reuse-flat \
	    --work $(VIEW_TEST)/no_limits > $(VIEW_TEST)/no_limits.txt 2>&1; then \
	    echo "views-selftest: the read-back passed a view without limits and leakage"; exit 1; fi
	grep '^FAIL' $(VIEW_TEST)/no_limits.txt
	grep -q '^FAIL Liberty SS leakage against the flat block .*no leakage in the view' $(VIEW_TEST)/no_limits.txt
	grep -q '^FAIL Liberty SS min_period against the flat block .*no minimum period in the view' $(VIEW_TEST)/no_limits.txt
	grep -q '^FAIL Liberty SS min_pulse_width on the clock pin .*no high pulse width' $(VIEW_TEST)/no_limits.txt
	grep -q '^FAIL Liberty SS max_transition on every input .*clk has none' $(VIEW_TEST)/no_limits.txt
	grep -q '^FAIL Liberty SS max_capacitance on every output .*has none' $(VIEW_TEST)/no_limits.txt
	grep -q '^view read-back: FAIL' $(VIEW_TEST)/no_limits.txt
	if python3 scripts/compare_pins.py --reference $(VIEWS)/$(TOP).lef $(VIEW_TEST)/moved_pin.lef \
	    > $(VIEW_TEST)/pins_moved.txt 2>&1; then \
	    echo "views-selftest: the pin comparison passed a moved pin"; exit 1; fi
	cat $(VIEW_TEST)/pins_moved.txt
	grep -q '^FAIL: pin redirect_valid: shapes M5 100.000 0.000 100.024 0.084' $(VIEW_TEST)/pins_moved.txt
	grep -qx 'FIGURE pins_differing 1' $(VIEW_TEST)/pins_moved.txt
	sed '/^  PIN resolve_ready$$/,/^  END resolve_ready$$/d' $(VIEWS)/$(TOP).lef > $(VIEW_TEST)/missing_pin.lef
	! cmp -s $(VIEWS)/$(TOP).lef $(VIEW_TEST)/missing_pin.lef
	if python3 scripts/compare_pins.py --reference $(VIEWS)/$(TOP).lef $(VIEW_TEST)/missing_pin.lef \
	    > $(VIEW_TEST)/pins_missing.txt 2>&1; then \
	    echo "views-selftest: the pin comparison passed a missing pin"; exit 1; fi
	cat $(VIEW_TEST)/pins_missing.txt
	grep -q '^FAIL: pin resolve_ready is missing' $(VIEW_TEST)/pins_missing.txt
	@echo "views-selftest: the read-back and the pin comparison failed on each bad input"

# ============================================================================
# Checks
# ============================================================================

EQ_STAGE ?= 3_place

.PHONY: equivalence early check-floorplan check-selftest
equivalence: $(RESULTS)/$(EQ_STAGE).odb $(SYNTH_NETLIST)
	$(call prove,$(FLOW_WORK)/equivalence,$(RESULTS)/$(EQ_STAGE).v,$(SYNTH_DIR)/stages)

early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(FLOW_WORK)/signoff-early

FLOORPLAN_CHECK = LAYOUT_DEF=$(1) LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
    OUTLINE=$(2) CONFIG="$(sort flow/config.mk $(FLOW_CONFIG))" FLOORPLAN_SHAPE=$(if $(filter 256x32,$(MEMORY)),256x32,$(OUTLINE)) \
    $(VIEWER) scripts/check_floorplan.tcl

check-floorplan: $(RESULTS)/3_place.odb
	$(call FLOORPLAN_CHECK,$(RESULTS)/3_place.def,$(FLOW_WORK)/outline.txt) | tee $(FLOW_WORK)/check_floorplan.txt

# Each check of our own must fail on its bad input, by its verdict and not
# by a crash.
SELFTEST := $(FLOW_WORK)/selftest

CHECK_SESSION = CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
    CHECK_LAYOUT=$(1) CHECK_SCRIPT=$(2) FLOW_DIR=flow REPORTS_DIR=$(SELFTEST) \
    $(layout_script) flow/check_session.tcl

check-selftest: $(MACRO_SET) $(RESULTS)/3_place.odb
	mkdir -p $(SELFTEST)
	tclsh scripts/check_withdrawn.tcl tests/cases/withdrawn_shape.v > $(SELFTEST)/withdrawn.txt || true
	grep -q "^withdrawn shape: FAIL" $(SELFTEST)/withdrawn.txt
ifeq ($(MEMORY),256x32)
	LAYOUT_DEF=$(RESULTS)/3_place.def BAD_DEF=$(SELFTEST)/floorplan_bad_256x32.def LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	    $(VIEWER) tests/cases/floorplan_bad_256x32.tcl > $(SELFTEST)/floorplan_bad_256x32_def.txt 2>&1
	grep '^floorplan_bad_256x32:' $(SELFTEST)/floorplan_bad_256x32_def.txt
	$(call FLOORPLAN_CHECK,$(SELFTEST)/floorplan_bad_256x32.def,$(FLOW_WORK)/outline.txt) > $(SELFTEST)/floorplan.txt 2>&1 || true
	grep '^FAIL' $(SELFTEST)/floorplan.txt
	grep -qE '^FAIL eleven pin channels +widths ([0-9.]+ ){4}5\.00 ' $(SELFTEST)/floorplan.txt
	grep -q '^floorplan check: FAIL' $(SELFTEST)/floorplan.txt
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 321408 84240 ) ;/' $(RESULTS)/3_place.def > $(SELFTEST)/die_382.def
	$(call FLOORPLAN_CHECK,$(SELFTEST)/die_382.def,$(FLOW_WORK)/outline.txt) > $(SELFTEST)/die_382.txt 2>&1 || true
	grep -q "^FAIL die aspect .* 3.815:1" $(SELFTEST)/die_382.txt
else ifeq ($(OUTLINE),strip)
	$(call FLOORPLAN_CHECK,tests/cases/floorplan_bad.def,tests/cases/floorplan_bad_outline.txt) \
	    > $(SELFTEST)/floorplan.txt 2>&1 || true
	grep -q "^FAIL macro order and orientation" $(SELFTEST)/floorplan.txt
	grep -q "^floorplan check: FAIL" $(SELFTEST)/floorplan.txt
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 321408 84240 ) ;/' $(RESULTS)/3_place.def > $(SELFTEST)/die_382.def
	$(call FLOORPLAN_CHECK,$(SELFTEST)/die_382.def,$(FLOW_WORK)/outline.txt) > $(SELFTEST)/die_382.txt 2>&1 || true
	grep -q "^FAIL die aspect .* 3.815:1" $(SELFTEST)/die_382.txt
else
	LAYOUT_DEF=$(RESULTS)/3_place.def BAD_DEF=$(SELFTEST)/floorplan_bad_2to1.def LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	    $(VIEWER) tests/cases/floorplan_bad_2to1.tcl > $(SELFTEST)/floorplan_bad_2to1_def.txt 2>&1
	$(call FLOORPLAN_CHECK,$(SELFTEST)/floorplan_bad_2to1.def,$(FLOW_WORK)/outline.txt) > $(SELFTEST)/floorplan.txt 2>&1 || true
	for check in "tables on the north core edge" "table order and orientation" "bank order and orientation" \
	    "banks under their tables" "banks facing the channels" "copies mirrored about the centre" \
	    "four pin channels" "channel keep-outs" "channels free of cells" "corridor between the copies" "corridor open"; do \
	    grep -q "^FAIL $$check " $(SELFTEST)/floorplan.txt || { echo "check-selftest: no FAIL $$check on bad macro rows"; exit 1; }; \
	done
	grep -q "^floorplan check: FAIL" $(SELFTEST)/floorplan.txt
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 248400 108000 ) ;/' $(RESULTS)/3_place.def > $(SELFTEST)/die_230.def
	$(call FLOORPLAN_CHECK,$(SELFTEST)/die_230.def,$(FLOW_WORK)/outline.txt) > $(SELFTEST)/die_230.txt 2>&1 || true
	grep -q "^FAIL die aspect .* 2.300:1" $(SELFTEST)/die_230.txt
	grep -q "^floorplan check: FAIL" $(SELFTEST)/die_230.txt
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 233280 116640 ) ;/' $(RESULTS)/3_place.def > $(SELFTEST)/die_27210.def
	$(call FLOORPLAN_CHECK,$(SELFTEST)/die_27210.def,$(FLOW_WORK)/outline.txt) > $(SELFTEST)/die_27210.txt 2>&1 || true
	grep -q "^FAIL die area .* 27209.8 um2" $(SELFTEST)/die_27210.txt
	grep -q "^floorplan check: FAIL" $(SELFTEST)/die_27210.txt
	sed -E '/^ *- redirect_valid \+ NET/,/(PLACED|FIXED)/s/(PLACED|FIXED) \( ([0-9]*) [0-9]* \)/\1 ( \2 42 )/' \
	    $(RESULTS)/3_place.def > $(SELFTEST)/redirect_south.def
	! cmp -s $(RESULTS)/3_place.def $(SELFTEST)/redirect_south.def
	$(call FLOORPLAN_CHECK,$(SELFTEST)/redirect_south.def,$(FLOW_WORK)/outline.txt) > $(SELFTEST)/redirect_south.txt 2>&1 || true
	grep -q "^FAIL pin sides .*redirect_valid on bottom" $(SELFTEST)/redirect_south.txt
	grep -q "^floorplan check: FAIL" $(SELFTEST)/redirect_south.txt
endif
	LAYOUT_DEF=$(RESULTS)/3_place.def BAD_DEF=$(SELFTEST)/chain_unbalanced.def LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	    $(VIEWER) tests/cases/chain_unbalanced.tcl > $(SELFTEST)/chain_unbalanced_def.txt 2>&1
	$(call FLOORPLAN_CHECK,$(SELFTEST)/chain_unbalanced.def,$(FLOW_WORK)/outline.txt) > $(SELFTEST)/chain_unbalanced.txt 2>&1 || true
	grep -q "^FAIL chains balanced .* differ by [2-9]" $(SELFTEST)/chain_unbalanced.txt
	grep -q "^ok   every flop on a chain" $(SELFTEST)/chain_unbalanced.txt
ifeq ($(MEMORY),256x32)
	awk 'FNR == NR { if ($$1 == "-" && $$2 == "u_copy_a.u_table.way0_half0.word0.u_macro") for (i = 1; i <= NF; i++) if ($$i == "(") { x = $$(i + 1); y = $$(i + 2) }; next } \
	     $$1 == "-" && $$2 == "u_copy_a.u_table.way1_half0.word0.u_macro" { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) = x; $$(i + 2) = y } } { print }' \
	    $(RESULTS)/3_place.def $(RESULTS)/3_place.def > $(SELFTEST)/macros_overlap.def
	! cmp -s $(RESULTS)/3_place.def $(SELFTEST)/macros_overlap.def
	$(call CHECK_SESSION,$(SELFTEST)/macros_overlap.def,flow/layout_checks.tcl) > $(SELFTEST)/layout.txt 2>&1 || true
else
	$(call CHECK_SESSION,tests/cases/floorplan_bad.def,flow/layout_checks.tcl) > $(SELFTEST)/layout.txt 2>&1 || true
endif
	grep -q "macros .* overlap" $(SELFTEST)/layout.txt
	FLOW_SDC_FILE=tests/cases/unmatched_port.sdc $(call CHECK_SESSION,$(RESULTS)/3_place.odb,flow/place_checks.tcl) \
	    > $(SELFTEST)/constraints.txt 2>&1 || true
	grep -q "get_ports redirect_target matches nothing" $(SELFTEST)/constraints.txt
	@echo "check-selftest: every check of our own fails on its bad input"

# ============================================================================
# Power report
# ============================================================================

# Standard-cell power of the final layout on the bench's workload at SS, by
# group, kind and threshold flavour, leakage at each corner, clock gating and
# the stage at which each SLVT cell came in, against the release 1.1 targets.
# The sessions run side by side on one thread each, at most THREADS at once.
# The change's report has a folder of its own beside the base's.
POWER      := $(FLOW_WORK)/checks$(CHANGE_TAG)/power
POWER_TEST := $(POWER)/selftest

POWER_STAGES := synthesis=$(RESULTS)/1_2_yosys.v; floorplan repair=$(RESULTS)/2_floorplan.v; \
    placement=$(RESULTS)/3_place.v; clock tree=$(RESULTS)/4_cts.v; \
    repair at global routing=$(RESULTS)/5_route.v; finish=$(RESULTS)/6_final.v; ECO=$(FINAL_V)$(if $(CHANGE),; \
    metal change=$(ENABLE_V))

POWER_VCD  := $(POWER)/activity.vcd
POWER_RUN  := +test=workload +period_ns=$(PERIOD_NS) +activity_dump=$(POWER_VCD)

power_summary = python3 scripts/power_report.py --grade $(GRADE) --work $(1) --report $(1)/power_report.txt --stages "$(POWER_STAGES)"

.PHONY: power-report power-report-selftest
power-report: $(FLOW_WORK)/checks/cells.v $(SIGNED_DEF) $(SIGNED_V) scripts/power_report.sh \
        scripts/power_report.tcl scripts/power_report.py checks/power/activity_dump.sv
	SIMULATE="$(call simulate,$(POWER)/files.f,fetch_predictor_tb,$(POWER_RUN))" \
	    SESSION="openroad -exit -no_init -no_splash -threads 1" JOBS=$(THREADS) \
	    CELL_MODELS=$(FLOW_WORK)/checks/cells.v NETLIST=$(SIGNED_V) VCD=$(POWER_VCD) DEF=$(SIGNED_DEF) \
	    SPEF=$(SIGNED_RESULTS)/6_final.spef SDC=$(FUNC_SDC) LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	    LIBS_SS="$(call corner_libs,SS) $(MACRO_LIBS)" LIBS_TT="$(call corner_libs,TT) $(MACRO_LIBS)" \
	    LIBS_FF="$(call corner_libs,FF) $(MACRO_LIBS)" STAGES="$(POWER_STAGES)" POWER_GRADE=$(GRADE) \
	    bash scripts/power_report.sh $(POWER)

# The report must fail by its verdict on a copy of the session outputs that
# lacks the clock-gating data, which only the summary is run on again, and on
# a copy in which 0.1 mW of other logic's internal power is moved onto the
# first spare cell, which leaves every total as it was.
power-report-selftest:
	@test -s $(POWER)/instances.tsv || { echo "power-report-selftest: FAIL, no session outputs in $(POWER) (make power-report)"; exit 1; }
	rm -rf $(POWER_TEST)
	mkdir -p $(POWER_TEST)
	cp $(POWER)/*.tsv $(POWER)/*.txt $(POWER)/sim.log $(POWER)/sim.status $(POWER_TEST)/
	rm $(POWER_TEST)/registers.tsv $(POWER_TEST)/power_report.txt
	if $(call power_summary,$(POWER_TEST)) > $(POWER_TEST)/summary.txt 2>&1; then \
	    echo "power-report-selftest: the report passed without its clock-gating data"; exit 1; fi
	grep -E '^(MISSING|FAIL section)|^power report:' $(POWER_TEST)/summary.txt
	grep -q '^FAIL section 4. Clock gating: missing file .*registers.tsv' $(POWER_TEST)/summary.txt
	grep -q '^FIGURE gated_register_share_pct missing' $(POWER_TEST)/summary.txt
	grep -q '^power report: FAIL, .*, 1 sections missing' $(POWER_TEST)/summary.txt
	@echo "power-report-selftest: the report failed on a copy without its clock-gating data"
	rm -rf $(POWER_TEST)/spares
	mkdir -p $(POWER_TEST)/spares
	cp $(POWER)/*.tsv $(POWER)/*.txt $(POWER)/sim.log $(POWER)/sim.status $(POWER_TEST)/spares/
	rm $(POWER_TEST)/spares/power_report.txt
	awk -F'\t' -v OFS='\t' 'FNR == 1 { pass++; if (pass == 2) print; next } \
	    pass == 1 { if ($$3 == "other" && taken < 1e-4) { taken += $$4; zero[FNR] = 1 }; next } \
	    zero[FNR] { $$4 = 0 } $$3 == "spare" && !given { $$4 = sprintf("%.9e", $$4 + taken); given = 1 } \
	    { print } END { if (!given) exit 1 }' $(POWER)/instances.tsv $(POWER)/instances.tsv \
	    > $(POWER_TEST)/spares/instances.tsv
	if $(call power_summary,$(POWER_TEST)/spares) > $(POWER_TEST)/spares/summary.txt 2>&1; then \
	    echo "power-report-selftest: the report passed spare cells over their bar"; exit 1; fi
	grep -E '^(FAIL|FIGURE spare)|^power report:' $(POWER_TEST)/spares/summary.txt
	grep -q '^FAIL spare-cell power on the workload at SS .* mW is above 0.05 mW' $(POWER_TEST)/spares/summary.txt
	grep -q '^power report: FAIL, [1-4] of 4 targets missed, 0 sections missing' $(POWER_TEST)/spares/summary.txt
	@echo "power-report-selftest: the report failed on spare cells over their bar"

# ============================================================================
# CI and sign-off
# ============================================================================

.PHONY: ci ci-flow signoff signoff-scripts clean

ci:
	$(MAKE) grade-files-check
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci
	$(MAKE) bench-four-state
	$(MAKE) patched
	signoff run signoff/$(GRADE_NAME)_eco.toml --only design,bench,coverage,mutants --out $(BUILD)/signoff-ci-eco
	$(MAKE) bench-four-state-patched
	$(MAKE) bench-selftest
	$(MAKE) ci-flow
	$(MAKE) ci-flow GRADE=900 OUTLINE=2to1
	$(MAKE) patched MEMORY=256x32
	signoff run signoff/$(TOP)_256x32.toml --only design,bench,coverage,mutants --out build/850_256x32/signoff-ci
	$(MAKE) bench-four-state-patched MEMORY=256x32
	$(MAKE) ci-flow MEMORY=256x32

# The bench's own checks of the hazard and reset cases, each seen to catch
# its fault (tests/cases and bench knobs) with the comparison against the
# model turned off, in the simulator.
.PHONY: bench-selftest bench-four-state
bench-selftest:
	SIMULATE="$(simulator)" bash tb/selftest.sh

# Every listed run of the bench (design.json) in the simulator, four-state;
# the sign-off command runs them two-state.
BENCH_RUNS = $(shell python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | tr ' ' ',')

bench-four-state:
	mkdir -p $(BUILD)/tb-four-state
	@failed=0; for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); log=$(BUILD)/tb-four-state/$$(echo $$run | tr -d '+' | tr '=,' '_.').log; \
	    $(call simulate,tb/four_state.f,fetch_predictor_tb,$$args +period_ns=$(PERIOD_NS)) > $$log 2>&1 || true; \
	    last=$$(grep -v '^$$' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then echo "pass  $$args"; \
	    else echo "FAIL  $$args: $$last"; failed=$$((failed + 1)); fi; \
	done; \
	if [ -z "$(BENCH_RUNS)" ]; then echo "bench-four-state: FAIL, no runs listed"; exit 1; fi; \
	echo "bench-four-state: $$failed failed"; [ $$failed -eq 0 ]

# Flow through placement, which stops on unconstrained endpoints, unmatched
# constraints, illegal macros and open supply pins; then equivalence of the
# placed netlist, the early sign-off and the floorplan targets.
ci-flow: place
	$(MAKE) check-selftest
	$(MAKE) equivalence EQ_STAGE=3_place
	$(MAKE) early
	$(MAKE) check-floorplan

# ============================================================================
# Project sign-off scripts
# ============================================================================

# Targets that the sign-off command does not measure, each judged by its own
# verdict line. Every script also runs once on a bad input (checks-selftest).
SIGNOFF_SCRIPTS := scan-shift four-state slvt-share withdrawn-final macro-set-final macro-skew macro-pin-hold pins-check \
    power-report spare-report base-digest-check

CHECKS      := $(FLOW_WORK)/checks$(CHANGE_TAG)
CELL_MODELS := $(CHECKS)/cells.v

$(CELL_MODELS): checks/cell_models.py
	mkdir -p $(CHECKS)
	python3 checks/cell_models.py $(KIT)/verilog/stdcell $@

# Layout picture of the README, drawn from the final DEF, one for each grade
# and one of the change, with the spare cells and those it uses marked; the
# latter is drawn by KLayout's Python module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_FILE := doc/layout$(if $(filter 900,$(GRADE))$(filter 256x32,$(MEMORY)),_$(LAYOUT_NAME))$(CHANGE_TAG).png

.PHONY: picture
picture: $(PICTURE_FILE)

ifeq ($(CHANGE),)
$(PICTURE_FILE): $(SIGNED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(SIGNED_DEF) PICTURE=$@ PICTURE_WIDTH=1200 \
	    LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" $(VIEWER) flow/picture.tcl > $(SIGNED_LOGS)/6_picture.log
else
$(PICTURE_FILE): $(SIGNED_DEF) scripts/picture_spares.py
	$(KLAYOUT_PYTHON) scripts/picture_spares.py $(SIGNED_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --used $(ENABLE_RESULTS)/eco_cells.txt --out $@ --width 1200
endif

# $(call macro_skew,EXTRA): clock spread at the 20 macro clock pins at SS
macro_skew = EXTRA="$(1)" LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
    DEF=$(SIGNED_DEF) SPEF=$(SIGNED_RESULTS)/6_final.spef SDCS=$(SIGNED_RESULTS)/6_final.sdc \
    $(VIEWER) checks/macro_clock_skew.tcl

.PHONY: scan-shift four-state slvt-share withdrawn-final macro-skew macro-pin-hold checks-selftest

# $(call macro_pin_hold,EXTRA[,DEF]): hold buffers between the address mux and
# the macros of the final layout or DEF, against the mux of the synthesized
# netlist and the placed layout. The self-test plants its cells in the placed
# layout itself, so that they are the only cells it adds.
macro_pin_hold = EXTRA="$(1)" LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DEF=$(or $(2),$(SIGNED_DEF)) \
    PLACED_DEF=$(RESULTS)/3_place.def SYNTH=$(SYNTH_NETLIST) TOP=$(TOP) $(VIEWER) checks/macro_pin_hold.tcl

macro-pin-hold: $(SIGNED_DEF) $(RESULTS)/3_place.odb $(SYNTH_NETLIST)
	mkdir -p $(CHECKS)
	$(call macro_pin_hold,) > $(CHECKS)/macro_pin_hold.log 2>&1 || { grep -E '^(hold|no mux|FAIL)|rror' $(CHECKS)/macro_pin_hold.log; exit 1; }
	grep -E '^(FIGURE|PASS)' $(CHECKS)/macro_pin_hold.log
macro-skew: $(SIGNED_DEF)
	$(call macro_skew,) > $(CHECKS)/macro_skew.log 2>&1 || { grep -E 'FAIL|rror' $(CHECKS)/macro_skew.log; exit 1; }
	grep -E '^(earliest|latest|FIGURE|PASS)' $(CHECKS)/macro_skew.log

# Key path lines of the run record, from the final layout, with one session
# for each corner and mode. The flow extracts once, with the kit's one set of
# RC rules, so both corners read the same parasitics.
.PHONY: path-report

# $(call path_report,CORNER,MODE,SDC)
path_report = SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) LOOP_MARGIN_PS=$(LOOP_MARGIN_PS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) \
    CORNER=$(1) MODE=$(2) SDC=$(3) LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
    LIBS="$(call corner_libs,$(1)) $(MACRO_LIBS)" DEF=$(SIGNED_DEF) SPEF=$(SIGNED_RESULTS)/6_final.spef \
    REPORT=$(CHECKS)/path_report_$(1)_$(2).txt $(VIEWER) scripts/path_report.tcl > $(CHECKS)/path_report_$(1)_$(2).log 2>&1

# Mode shift is left to the sign-off command's own path reports: with
# scan_enable held at 1, OpenSTA passes no rising edge through the kit's
# clock gate, and the registers behind one go unclocked in this session.
path-report: $(SIGNED_DEF) $(FUNC_SDC) scripts/path_report.tcl
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/path_report*.txt
	status=0; \
	$(call path_report,SS,func,$(FUNC_SDC)) || status=1; \
	$(call path_report,FF,func,$(FUNC_SDC)) || status=1; \
	cat $(foreach run,SS_func FF_func,$(CHECKS)/path_report_$(run).txt) > $(CHECKS)/path_report.txt; \
	cat $(CHECKS)/path_report.txt; \
	grep -hE '^FAIL|rror' $(CHECKS)/path_report_*.log || true; \
	exit $$status

# Setup at SS by path group after placement, after the clock tree and after
# routing (the base layout before the ECO), and the 20 worst endpoints by
# unit, for the run records; the three sessions run side by side.
stage_timing = STAGE=$(1) DB=$(2) SPEF=$(3) SDC=$(FUNC_SDC) LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" \
    REPORT=$(CHECKS)/stage_timing_$(1).txt $(layout_script) scripts/stage_timing.tcl \
    > $(CHECKS)/stage_timing_$(1).log 2>&1

.PHONY: stage-timing
stage-timing: $(RESULTS)/6_final.gds scripts/stage_timing.tcl
	mkdir -p $(CHECKS)
	status=0; \
	( $(call stage_timing,place,$(RESULTS)/3_place.odb,) ) & p1=$$!; \
	( $(call stage_timing,cts,$(RESULTS)/4_cts.odb,) ) & p2=$$!; \
	( $(call stage_timing,route,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.spef) ) & p3=$$!; \
	for pid in $$p1 $$p2 $$p3; do wait $$pid || status=1; done; \
	cat $(foreach stage,place cts route,$(CHECKS)/stage_timing_$(stage).txt) | grep -v '^FIGURE' \
	    > $(CHECKS)/stage_timing.txt; \
	cat $(CHECKS)/stage_timing.txt; \
	grep -h '^FAIL' $(CHECKS)/stage_timing_*.log || true; \
	exit $$status

# The margins must fail where a slack is under them: the SS session again,
# with margins above any slack the layout can have.
.PHONY: path-report-selftest
path-report-selftest: $(SIGNED_DEF) $(FUNC_SDC) scripts/path_report.tcl
	mkdir -p $(CHECKS)/selftest
	if SETUP_MARGIN_PS=2000 LOOP_MARGIN_PS=2000 HOLD_MARGIN_PS=2000 CORNER=SS MODE=func SDC=$(FUNC_SDC) \
	    LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" LIBS="$(call corner_libs,SS) $(MACRO_LIBS)" \
	    DEF=$(SIGNED_DEF) SPEF=$(SIGNED_RESULTS)/6_final.spef REPORT=$(CHECKS)/selftest/path_report.txt \
	    $(VIEWER) scripts/path_report.tcl > $(CHECKS)/selftest/path_report.log 2>&1; then \
	    echo "path-report-selftest: the report passed slacks under a margin of 2000 ps"; exit 1; fi
	grep -E '^FAIL' $(CHECKS)/selftest/path_report.log
	grep -q '^FAIL worst setup at SS in func: slack .* under the margin of 2000.0 ps' $(CHECKS)/selftest/path_report.log
	grep -q '^FAIL loop a_to_b at SS: slack .* under the margin of 2000.0 ps' $(CHECKS)/selftest/path_report.log
	grep -q '^FAIL: ss_func: 0 sections missing, 3 slacks under their margins' $(CHECKS)/selftest/path_report.log
	@echo "path-report-selftest: the report failed on slacks under its margins"

scan-shift: $(CELL_MODELS) $(SIGNED_V)
	SIMULATE="$(simulator)" bash checks/scan_shift/run.sh $(SIGNED_V) $(CHECKS)/scan_shift $(CELL_MODELS)

# Control outputs known in every cycle after reset, from an unknown start
# With CHANGE set, the patched copy of the RTL is the one simulated.
PATCHED_RTL    := $(if $(CHANGE)$(DERIVATIVE),1)
FOUR_STATE_RTL := $(if $(CHANGE),$(addprefix $(PATCHED)/,$(RTL_FILES)),$(RTL_FILES))

four-state: $(CELL_MODELS) $(if $(PATCHED_RTL),$(PATCHED)/applied)
	mkdir -p $(CHECKS)/four_state
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) \
	    $(FOUR_STATE_RTL) checks/four_state/control_known_tb.sv > $(CHECKS)/four_state/files.f
	$(call simulate,$(CHECKS)/four_state/files.f,control_known_tb,) > $(CHECKS)/four_state/sim.log 2>&1 || true
	grep -E '^(control outputs|BENCH)' $(CHECKS)/four_state/sim.log
	grep -qx 'BENCH PASS' $(CHECKS)/four_state/sim.log
	! grep -qx 'BENCH FAIL' $(CHECKS)/four_state/sim.log

slvt-share: $(SIGNED_DEF)
	python3 checks/slvt_share.py $(SIGNED_DEF)

withdrawn-final: $(SIGNED_V)
	tclsh scripts/check_withdrawn.tcl $(SIGNED_V)
	tclsh scripts/check_withdrawn.tcl $(SIGNED_DEF)

# The final layout and netlist hold the build's macro set and no other
# macro: 8 x 256x64 and 6 x 64x64, or 16 x 256x32 and 6 x 64x64
.PHONY: macro-set-final
macro_count = python3 scripts/macro_count.py $(1) $(2) $(foreach shape,$(MACRO_EXPECTED),--expect $(shape))

macro-set-final: $(SIGNED_DEF) $(SIGNED_V) scripts/macro_count.py
	$(call macro_count,$(SIGNED_DEF),$(SIGNED_V))

# Spare cells by type and group with their places, and the farthest logic
# cell from a spare gate group, for the run record
.PHONY: spare-report spare-report-selftest
spare-report: $(SIGNED_DEF) scripts/spare_report.py
	mkdir -p $(CHECKS)
	python3 scripts/spare_report.py $(SIGNED_DEF) --lef $(CELL_LEFS) --report $(CHECKS)/spare_report.txt

# The report must fail on the final layout without spare group g05, a grid
# group in the bottom row whose logic cells have no other group within 20 um
spare-report-selftest: $(SIGNED_DEF) scripts/spare_report.py
	mkdir -p $(CHECKS)/selftest
	sed '/^COMPONENTS/,/^END COMPONENTS/{/^ *- spare_g05_/d}' $(SIGNED_DEF) > $(CHECKS)/selftest/spare_group_removed.def
	! cmp -s $(SIGNED_DEF) $(CHECKS)/selftest/spare_group_removed.def
	if python3 scripts/spare_report.py $(CHECKS)/selftest/spare_group_removed.def --lef $(CELL_LEFS) \
	    --report $(CHECKS)/selftest/spare_report.txt > $(CHECKS)/selftest/spare_report.log 2>&1; then \
	    echo "spare-report-selftest: the report passed a layout without group g05"; exit 1; fi
	grep -E '^(FAIL|FIGURE spare_reach)' $(CHECKS)/selftest/spare_report.log
	grep -q '^FAIL [0-9]* logic cells farther than 20.0 um from every spare group' $(CHECKS)/selftest/spare_report.log
	rm $(CHECKS)/selftest/spare_group_removed.def
	@echo "spare-report-selftest: the report failed on a layout without group g05"

# Each own sign-off script must fail on a bad input. The faults of the macro
# checks stand at these table macros (word 0 of each in the 256x32
# derivative).
FAULT_MACRO_A := u_copy_a.u_table.way0_half0$(if $(filter 256x32,$(MEMORY)),.word0).u_macro
FAULT_MACRO_B := u_copy_b.u_table.way1_half0$(if $(filter 256x32,$(MEMORY)),.word0).u_macro
# The delay cell stands behind a repeater that drives the enable of both
# words of the 256x32 derivative's wrapper, so it reaches two pins there
FAULT_DELAY_PINS := $(if $(filter 256x32,$(MEMORY)),2,1)
# The macro set's fault: that table macro of the other table shape
FAULT_SHAPE_FROM := $(if $(filter 256x32,$(MEMORY)),fakeram7_256x32,fakeram_256x64)
FAULT_SHAPE_TO   := $(if $(filter 256x32,$(MEMORY)),fakeram_256x64,fakeram7_256x32)

checks-selftest: $(CELL_MODELS) $(SIGNED_V) $(if $(DERIVATIVE),$(PATCHED)/applied)
	mkdir -p $(CHECKS)/selftest
	python3 checks/slvt_share.py tests/cases/slvt_over_limit.def > $(CHECKS)/selftest/slvt.txt || true
	grep -q '^FAIL: SLVT share' $(CHECKS)/selftest/slvt.txt
	sed -E 's/^( *- $(subst .,\.,$(FAULT_MACRO_A))) $(FAULT_SHAPE_FROM) /\1 $(FAULT_SHAPE_TO) /' $(SIGNED_DEF) \
	    > $(CHECKS)/selftest/macro_shape.def
	! cmp -s $(SIGNED_DEF) $(CHECKS)/selftest/macro_shape.def
	$(call macro_count,$(CHECKS)/selftest/macro_shape.def,$(SIGNED_V)) > $(CHECKS)/selftest/macro_set.txt 2>&1 || true
	grep -q '^FAIL final layout .*1 x $(FAULT_SHAPE_TO), a shape outside the set' $(CHECKS)/selftest/macro_set.txt
	grep -q '^macro set: FAIL' $(CHECKS)/selftest/macro_set.txt
	sed -f tests/cases/scan_chain_cut.sed $(SIGNED_V) > $(CHECKS)/selftest/cut.v
	SIMULATE="$(simulator)" bash checks/scan_shift/run.sh $(CHECKS)/selftest/cut.v $(CHECKS)/selftest/scan \
	    $(CELL_MODELS) > $(CHECKS)/selftest/scan.txt 2>&1 || true
	grep -q '^FAIL: ' $(CHECKS)/selftest/scan.txt
ifeq ($(DERIVATIVE),)
	sed -f tests/cases/output_gate_without_reset.sed rtl/predict_output.sv > $(CHECKS)/selftest/predict_output.sv
	! cmp -s rtl/predict_output.sv $(CHECKS)/selftest/predict_output.sv
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) \
	    $(subst rtl/predict_output.sv,$(CHECKS)/selftest/predict_output.sv,$(RTL_FILES)) \
	    checks/four_state/control_known_tb.sv > $(CHECKS)/selftest/four_state.f
else
	sed -f tests/cases/output_gate_without_reset.sed $(PATCHED)/rtl/predict_output.sv > $(CHECKS)/selftest/predict_output.sv
	! cmp -s $(PATCHED)/rtl/predict_output.sv $(CHECKS)/selftest/predict_output.sv
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) \
	    $(subst $(PATCHED)/rtl/predict_output.sv,$(CHECKS)/selftest/predict_output.sv,$(FOUR_STATE_RTL)) \
	    checks/four_state/control_known_tb.sv > $(CHECKS)/selftest/four_state.f
endif
	$(call simulate,$(CHECKS)/selftest/four_state.f,control_known_tb,) > $(CHECKS)/selftest/four_state.log 2>&1 || true
	grep -qx 'BENCH FAIL' $(CHECKS)/selftest/four_state.log
	FAULT_MACRO=$(FAULT_MACRO_B) $(call macro_skew,tests/cases/macro_clock_late.tcl) > $(CHECKS)/selftest/macro_skew.log 2>&1 || true
	grep -q '^FAIL: ' $(CHECKS)/selftest/macro_skew.log
	FAULT_MACRO=$(FAULT_MACRO_A) $(call macro_pin_hold,tests/cases/hold_buffer_on_macro_pin.tcl,$(RESULTS)/3_place.def) \
	    > $(CHECKS)/selftest/macro_pin_hold.log 2>&1 || true
	grep -qF 'hold buffer at $(FAULT_MACRO_A)/addr_in[3]: u_copy_a.u_table._9813_ BUF' $(CHECKS)/selftest/macro_pin_hold.log
	grep -q '^FAIL: 1 macro address or enable pins have a hold buffer' $(CHECKS)/selftest/macro_pin_hold.log
	FAULT_MACRO=$(FAULT_MACRO_B) $(call macro_pin_hold,tests/cases/delay_cell_on_macro_pin.tcl,$(RESULTS)/3_place.def) \
	    > $(CHECKS)/selftest/macro_pin_delay.log 2>&1 || true
	grep -qE '^hold buffer at $(subst .,\.,$(FAULT_MACRO_B))/ce_in: .* u_copy_b\._9686_ HB1 ' $(CHECKS)/selftest/macro_pin_delay.log
	grep -q '^FAIL: $(FAULT_DELAY_PINS) macro address or enable pins have a hold buffer' $(CHECKS)/selftest/macro_pin_delay.log
	$(call macro_pin_hold,tests/cases/mux_inverter_into_buffer.tcl) > $(CHECKS)/selftest/macro_pin_mux_cell.log 2>&1 || true
	grep -E '^fault: ' $(CHECKS)/selftest/macro_pin_mux_cell.log
	grep -qE '^hold buffer at .* BUF <- ' $(CHECKS)/selftest/macro_pin_mux_cell.log
	grep -qE '^FAIL: [0-9]+ macro address or enable pins have a hold buffer' $(CHECKS)/selftest/macro_pin_mux_cell.log
	@echo "checks-selftest: every own sign-off script failed on its bad input" 

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_FLAGS ?=

# The base of the grade first, then its metal-only change on that base
signoff:
	rm -rf $(BUILD)
	$(MAKE) eco
	status=0; $(MAKE) views || status=1; \
	    signoff run signoff/$(GRADE_NAME).toml $(SIGNOFF_FLAGS) || status=1; \
	    $(MAKE) signoff-scripts || status=1; \
	    $(MAKE) path-report || status=1; \
	    $(if $(DERIVATIVE),,$(MAKE) change-signoff || status=1;) exit $$status

# The metal-only change alone, on the base in the build folder
.PHONY: change-signoff
change-signoff:
	$(MAKE) enable-eco patched synth-patched
	status=0; $(MAKE) views CHANGE=thread_enable || status=1; \
	    signoff run signoff/$(GRADE_NAME)_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	    $(MAKE) signoff-scripts CHANGE=thread_enable || status=1; \
	    $(MAKE) path-report CHANGE=thread_enable || status=1; exit $$status

# Every script runs; one that fails counts as open only while signoff/pending
# lists it under its own name.
signoff-scripts:
	@failed=0; for script in $(SIGNOFF_SCRIPTS); do \
	    echo "== $$script"; \
	    if $(MAKE) --no-print-directory $$script; then echo "PASS  $$script"; \
	    elif grep -qs "^$$script[[:space:]]" signoff/pending; then echo "OPEN  $$script (listed in signoff/pending)"; \
	    else echo "FAIL  $$script"; failed=1; fi; \
	done; exit $$failed

clean:
	rm -rf $(BUILD)

# ============================================================================
# Release 1.3 change: thread enables
# ============================================================================

# Configuration operation 3 (the thread enables) is a change on spare
# gates, so the released RTL, model and bench stay as they are and the
# change stands as patches in eco/. The copy in $(BUILD)/patched/ carries
# them, and design_eco.json names it. The copy is made again only when a
# source or a patch changes.
PATCHES        := eco/rtl.patch eco/model.patch eco/bench.patch
PATCHED_INPUTS := $(sort $(wildcard rtl/*.sv rtl/*.f model/*.sv models/*.v tb/*.sv tb/*.f tb/*.sh tb/*.rst \
    tb/cells/*.v)) $(PATCHES)

# The 256x32 derivative's copy takes its own table wrapper in place of the
# released one, and its four-state file list its own table macro model
MEMORY_RTL := $(if $(filter 256x32,$(MEMORY)),memories/256x32/table_ram.sv)
PATCHED_INPUTS += $(MEMORY_RTL) $(if $(MEMORY_RTL),memories/256x32/fakeram7_256x32.v)

$(eval $(call stamp,$(STAMPS)/patched.sum,$(PATCHED_INPUTS)))

.PHONY: patched bench-four-state-patched
patched: $(PATCHED)/applied

# The file list spells out the copy's paths, so that runs start from the
# project's root.
$(PATCHED)/applied: $(STAMPS)/patched.sum
	rm -rf $(PATCHED)
	mkdir -p $(PATCHED)
	cp -r rtl model models tb $(PATCHED)/
	$(foreach patch,$(PATCHES),patch -d $(PATCHED) -p1 --batch --forward --no-backup-if-mismatch < $(patch);)
	$(if $(MEMORY_RTL),cp $(MEMORY_RTL) $(PATCHED)/rtl/table_ram.sv)
	awk -v dir=$(PATCHED)/ '$$0 == "-f rtl/files.f" { while ((getline line < (dir "rtl/files.f")) > 0) print dir line; next } \
	    /^(\/\/|--)/ { print; next } { print dir $$0 }' $(PATCHED)/tb/four_state.f \
	    $(if $(MEMORY_RTL),| sed 's|^$(PATCHED)/models/fakeram_256x64.v$$|memories/256x32/fakeram7_256x32.v|') \
	    > $(PATCHED)/four_state.f
	$(if $(MEMORY_RTL),grep -qx memories/256x32/fakeram7_256x32.v $(PATCHED)/four_state.f)
	cp $< $@

# The bench's self-test also runs the thread-enable faults on the copy
bench-selftest: patched

# Synthesis of the patched RTL, which the change's equivalence check takes
# as its reference netlist
PATCHED_SYNTH_DIR     := $(BUILD)/synth_patched
PATCHED_SYNTH_NETLIST := $(PATCHED_SYNTH_DIR)/$(TOP).v

.PHONY: synth-patched
synth-patched: $(PATCHED_SYNTH_NETLIST)

$(PATCHED_SYNTH_NETLIST): RTL_FILES := $(addprefix $(PATCHED)/,$(RTL_FILES))
$(PATCHED_SYNTH_NETLIST): $(PATCHED)/applied $(MACRO_SET) $(FUNC_SDC) tools/synth.tcl
	@echo "synthesis of the patched RTL: $(PATCHED_SYNTH_DIR)"
	@$(call synthesize,$(PATCHED_SYNTH_DIR),)
	tclsh scripts/check_withdrawn.tcl $@

# Every listed run of design_eco.json on the copy in the simulator,
# four-state, as bench-four-state runs those of design.json
ECO_BENCH_RUNS = $(shell python3 -c 'import json; print("\n".join(json.load(open("design_eco.json"))["bench"]["plusargs"]))' | tr ' ' ',')

bench-four-state-patched: patched
	mkdir -p $(BUILD)/tb-four-state-patched
	@failed=0; for run in $(ECO_BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); log=$(BUILD)/tb-four-state-patched/$$(echo $$run | tr -d '+' | tr '=,' '_.').log; \
	    $(call simulate,$(PATCHED)/four_state.f,fetch_predictor_tb,$$args +period_ns=$(PERIOD_NS)) > $$log 2>&1 || true; \
	    last=$$(grep -v '^$$' $$log | tail -n 1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then echo "pass  $$args"; \
	    else echo "FAIL  $$args: $$last"; failed=$$((failed + 1)); fi; \
	done; \
	if [ -z "$(ECO_BENCH_RUNS)" ]; then echo "bench-four-state-patched: FAIL, no runs listed"; exit 1; fi; \
	echo "bench-four-state-patched: $$failed failed"; [ $$failed -eq 0 ]

# ============================================================================
# Grade files
# ============================================================================

# The 900 MHz grade's constraints and design description, and those of the
# 256x32 derivative, made from the 850 MHz ones; grade-files-check fails
# where a committed copy differs.
.PHONY: grade-files grade-files-check
grade-files:
	python3 scripts/grade_files.py --grade 900 --out .
	python3 scripts/grade_files.py --memory 256x32 --out .

grade-files-check:
	rm -rf $(BUILD)/grade-files
	python3 scripts/grade_files.py --grade 900 --out $(BUILD)/grade-files --check
	python3 scripts/grade_files.py --memory 256x32 --out $(BUILD)/grade-files --check
