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
# Sources
# ============================================================================

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FUNC_SDC  := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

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

MACRO_DIR  := build/macros
MACRO_SET  := $(MACRO_DIR)/manifest.txt
MACRO_LEFS := $(MACRO_DIR)/lef/fakeram_256x64.lef $(MACRO_DIR)/lef/fakeregfile_64x64.lef
MACRO_LIBS := $(MACRO_DIR)/lib/fakeram_256x64.lib $(MACRO_DIR)/lib/fakeregfile_64x64.lib

export TOP RTL_FILES SLOW_LIBS MACRO_LIBS THREADS

# ============================================================================
# Content stamps
# ============================================================================

# A stamp changes only when the content of its files does, so a stage is
# redone only when one of its own inputs changed.
STAMPS := build/stamps

define stamp
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $(STAMPS)
	@test -n "$(strip $(2))" || { echo "stamp $(1): no input files"; exit 1; }
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,rtl,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl))
$(eval $(call stamp,config,flow/config.mk))
$(eval $(call stamp,floorplan,flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl \
    flow/tapcell.tcl flow/pdn.tcl flow/layout_checks.tcl))
$(eval $(call stamp,place,flow/pins.tcl flow/scan_stitch.tcl flow/place_checks.tcl \
    flow/place_reports.tcl))
$(eval $(call stamp,cts,flow/cts_pre.tcl flow/cts_post.tcl))
$(eval $(call stamp,final,flow/final_report.tcl))

# ============================================================================
# Macro set
# ============================================================================

.PHONY: macros
macros: $(MACRO_SET)

$(MACRO_SET): scripts/macro_set.tcl
	tclsh scripts/macro_set.tcl $(MACRO_DIR)
	tclsh scripts/check_withdrawn.tcl $(MACRO_DIR)

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_DIR     := build/synth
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

FLOW_WORK := $(CURDIR)/build/flow
RESULTS   := $(FLOW_WORK)/results/asap7/$(TOP)/base
REPORTS   := $(FLOW_WORK)/reports/asap7/$(TOP)/base
LOGS      := $(FLOW_WORK)/logs/asap7/$(TOP)/base

FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) $(LAYOUT_FLOW_SETTINGS)

# $(call save_layout,STAGE): DEF and netlist beside the stage's database
save_layout = LAYOUT_DB=$(RESULTS)/$(1).odb LAYOUT_DEF=$(RESULTS)/$(1).def \
    LAYOUT_NETLIST=$(RESULTS)/$(1).v $(layout_script) flow/save_layout.tcl > $(LOGS)/$(1)_save.log

.PHONY: floorplan place cts route final
floorplan: $(RESULTS)/2_floorplan.odb
place:     $(RESULTS)/3_place.odb
cts:       $(RESULTS)/4_cts.odb
route:     $(RESULTS)/5_route.odb
final:     $(RESULTS)/6_final.gds

$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(STAMPS)/config.sum
	mkdir -p $(RESULTS) $(LOGS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sum
	$(FLOW) do-floorplan
	$(call save_layout,2_floorplan)
	cp $(REPORTS)/outline.txt $(FLOW_WORK)/outline.txt
	cat $(FLOW_WORK)/outline.txt

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sum
	$(FLOW) do-place
	$(call save_layout,3_place)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(RESULTS)/3_place.def PICTURE=$(FLOW_WORK)/place.png \
	    LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" $(VIEWER) flow/picture.tcl > $(LOGS)/3_picture.log
	cat $(FLOW_WORK)/place_timing.txt

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sum
	$(FLOW) do-cts
	$(call save_layout,4_cts)

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb
	$(FLOW) do-route
	$(call save_layout,5_route)

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.sum
	$(FLOW) do-finish do-gds
	tclsh scripts/check_withdrawn.tcl $(RESULTS)/6_final.def $(RESULTS)/6_final.v

# ============================================================================
# Hand-off views
# ============================================================================

VIEWS := build/views

.PHONY: views
views: $(VIEWS)/$(TOP).lef

$(VIEWS)/$(TOP).lef: $(RESULTS)/6_final.gds flow/views.tcl $(FUNC_SDC)
	mkdir -p $(VIEWS)
	sed '/^set_driving_cell/d' $(FUNC_SDC) > $(VIEWS)/views.sdc
	for corner in SS FF; do \
	    VIEW_CORNER=$$corner VIEW_LIBS="$$( [ $$corner = SS ] && echo $(SLOW_LIBS) || echo $(FAST_LIBS) ) $(MACRO_LIBS)" \
	    VIEW_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" VIEW_DB=$(RESULTS)/6_final.odb \
	    VIEW_SDC=$(VIEWS)/views.sdc VIEW_OUT=$(VIEWS) VIEW_TOP=$(TOP) \
	    $(layout_script) flow/views.tcl > $(VIEWS)/views_$$corner.log; \
	done
	cp $(RESULTS)/6_final.v $(VIEWS)/$(TOP).v
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(TOP).gds
	cp $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS)/

# ============================================================================
# Checks
# ============================================================================

EQ_STAGE ?= 3_place

.PHONY: equivalence early check-floorplan check-selftest
equivalence: $(RESULTS)/$(EQ_STAGE).odb $(SYNTH_NETLIST)
	$(call prove,build/eqcheck,$(RESULTS)/$(EQ_STAGE).v,$(SYNTH_DIR)/stages)

early: $(RESULTS)/3_place.odb
	signoff run signoff/$(TOP).toml --early $(RESULTS)/3_place.def --out build/signoff-early

FLOORPLAN_CHECK = LAYOUT_DEF=$(1) LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
    OUTLINE=$(2) CONFIG=flow/config.mk $(VIEWER) scripts/check_floorplan.tcl

check-floorplan: $(RESULTS)/3_place.odb
	$(call FLOORPLAN_CHECK,$(RESULTS)/3_place.def,$(FLOW_WORK)/outline.txt) | tee build/check_floorplan.txt

# Each check of our own must fail on its bad input, by its verdict and not
# by a crash.
CHECK_SESSION = CHECK_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
    CHECK_LAYOUT=$(1) CHECK_SCRIPT=$(2) FLOW_DIR=flow REPORTS_DIR=build/selftest \
    $(layout_script) flow/check_session.tcl

check-selftest: $(MACRO_SET) $(RESULTS)/3_place.odb
	mkdir -p build/selftest
	tclsh scripts/check_withdrawn.tcl tests/cases/withdrawn_shape.v > build/selftest/withdrawn.txt || true
	grep -q "^withdrawn shape: FAIL" build/selftest/withdrawn.txt
	$(call FLOORPLAN_CHECK,tests/cases/floorplan_bad.def,tests/cases/floorplan_bad_outline.txt) \
	    > build/selftest/floorplan.txt 2>&1 || true
	grep -q "^FAIL macro order and orientation" build/selftest/floorplan.txt
	grep -q "^floorplan check: FAIL" build/selftest/floorplan.txt
	$(call CHECK_SESSION,tests/cases/floorplan_bad.def,flow/layout_checks.tcl) > build/selftest/layout.txt 2>&1 || true
	grep -q "macros .* overlap" build/selftest/layout.txt
	FLOW_SDC_FILE=tests/cases/unmatched_port.sdc $(call CHECK_SESSION,$(RESULTS)/3_place.odb,flow/place_checks.tcl) \
	    > build/selftest/constraints.txt 2>&1 || true
	grep -q "get_ports redirect_target matches nothing" build/selftest/constraints.txt
	@echo "check-selftest: every check of our own fails on its bad input"

# ============================================================================
# CI and sign-off
# ============================================================================

.PHONY: ci ci-flow signoff signoff-scripts clean

ci:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants --out build/signoff-ci
	$(MAKE) ci-flow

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
SIGNOFF_SCRIPTS := scan-shift four-state slvt-share withdrawn-final

CHECKS      := build/checks
CELL_MODELS := $(CHECKS)/cells.v
FINAL_V     := $(RESULTS)/6_final.v
FINAL_DEF   := $(RESULTS)/6_final.def

$(CELL_MODELS): checks/cell_models.py
	mkdir -p $(CHECKS)
	python3 checks/cell_models.py $(KIT)/verilog/stdcell $@

# Layout picture of the README, drawn from the final DEF
.PHONY: picture
picture: doc/layout.png

doc/layout.png: $(RESULTS)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(RESULTS)/6_final.def PICTURE=$@ PICTURE_WIDTH=1200 \
	    LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" $(VIEWER) flow/picture.tcl > $(LOGS)/6_picture.log

.PHONY: scan-shift four-state slvt-share withdrawn-final checks-selftest
scan-shift: $(CELL_MODELS) $(FINAL_V)
	SIMULATE="$(simulator)" bash checks/scan_shift/run.sh $(FINAL_V) $(CHECKS)/scan_shift $(CELL_MODELS)

# Control outputs known in every cycle after reset, from an unknown start
four-state: $(CELL_MODELS)
	mkdir -p $(CHECKS)/four_state
	printf '%s\n' $(CELL_MODELS) models/fakeram_256x64.v models/fakeregfile_64x64.v \
	    $(RTL_FILES) checks/four_state/control_known_tb.sv > $(CHECKS)/four_state/files.f
	$(call simulate,$(CHECKS)/four_state/files.f,control_known_tb,) > $(CHECKS)/four_state/sim.log 2>&1 || true
	grep -E '^(control outputs|BENCH)' $(CHECKS)/four_state/sim.log
	grep -qx 'BENCH PASS' $(CHECKS)/four_state/sim.log
	! grep -qx 'BENCH FAIL' $(CHECKS)/four_state/sim.log

slvt-share: $(FINAL_DEF)
	python3 checks/slvt_share.py $(FINAL_DEF)

withdrawn-final: $(FINAL_V)
	tclsh scripts/check_withdrawn.tcl $(FINAL_V)
	tclsh scripts/check_withdrawn.tcl $(FINAL_DEF)

# Each own sign-off script must fail on a bad input
checks-selftest: $(CELL_MODELS) $(FINAL_V)
	mkdir -p $(CHECKS)/selftest
	python3 checks/slvt_share.py tests/cases/slvt_over_limit.def > $(CHECKS)/selftest/slvt.txt || true
	grep -q '^FAIL: SLVT share' $(CHECKS)/selftest/slvt.txt
	sed -f tests/cases/scan_chain_cut.sed $(FINAL_V) > $(CHECKS)/selftest/cut.v
	SIMULATE="$(simulator)" bash checks/scan_shift/run.sh $(CHECKS)/selftest/cut.v $(CHECKS)/selftest/scan \
	    $(CELL_MODELS) > $(CHECKS)/selftest/scan.txt 2>&1 || true
	grep -q '^FAIL: ' $(CHECKS)/selftest/scan.txt
	sed -f tests/cases/output_gate_without_reset.sed rtl/predict_output.sv > $(CHECKS)/selftest/predict_output.sv
	! cmp -s rtl/predict_output.sv $(CHECKS)/selftest/predict_output.sv
	printf '%s\n' $(CELL_MODELS) models/fakeram_256x64.v models/fakeregfile_64x64.v \
	    $(subst rtl/predict_output.sv,$(CHECKS)/selftest/predict_output.sv,$(RTL_FILES)) \
	    checks/four_state/control_known_tb.sv > $(CHECKS)/selftest/four_state.f
	$(call simulate,$(CHECKS)/selftest/four_state.f,control_known_tb,) > $(CHECKS)/selftest/four_state.log 2>&1 || true
	grep -qx 'BENCH FAIL' $(CHECKS)/selftest/four_state.log
	@echo "checks-selftest: every own sign-off script failed on its bad input" 

signoff:
	rm -rf build/*
	$(MAKE) final
	signoff run signoff/$(TOP).toml
	$(MAKE) signoff-scripts

signoff-scripts:
	@for script in $(SIGNOFF_SCRIPTS); do echo "== $$script"; $(MAKE) $$script || exit 1; done

clean:
	rm -rf build/*
