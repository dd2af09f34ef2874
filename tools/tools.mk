# ============================================================================
# tools.mk  -  tool of each flow step, with its options
# ============================================================================

THREADS ?= 8

# ============================================================================
# Synthesis
# ============================================================================

# $(call synthesize,OUT,DEPTH[,1]): the netlist and its reports into OUT; an
# empty DEPTH keeps the RTL's own RETURN_STACK_DEPTH, and a third word of 1
# keeps the unit borders for a count by unit.
synthesize = mkdir -p $(1) && \
    SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_KEEP_UNITS=$(or $(3),0) \
    SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
    SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
    SYNTH_OUT=$(1) SYNTH_DEPTH=$(2) SYNTH_THREADS=$(THREADS) SCAN_ENABLE_FREE=1 \
    gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
    || { tail -20 $(1)/synth.log; exit 1; }

# ============================================================================
# Place and route
# ============================================================================

LAYOUT_EXE := /usr/local/bin/laypnr

# Settings that the flow hands to the layout tool, and the script of the
# tool's own settings that the flow's hooks source
LAYOUT_FLOW_SETTINGS := OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) \
    LAYOUT_TOOL_TCL=$(CURDIR)/tools/layout_settings.tcl

# One script in a session of its own, as the flow's steps run
layout_script = $(LAYOUT_EXE) -exit -no_init -no_splash -threads $(THREADS)

# ============================================================================
# Equivalence
# ============================================================================

# $(call prove,WORK,NETLIST,STAGES): the netlist against the RTL, scan off
prove = bash tools/eqcheck.sh $(1) $(2) $(3)

# ============================================================================
# Pictures and sign-off reads
# ============================================================================

# The picture is drawn by OpenROAD, which reads the layout tool's DEF
VIEWER := openroad -exit -no_init -no_splash -threads $(THREADS)

# ============================================================================
# Four-state simulation
# ============================================================================

# The command alone, for scripts that add files, top and plusargs
simulator := poppy sim --seed 1 --threads 4

# $(call simulate,FILELIST,TOP,PLUSARGS): one run, its log on stdout
simulate = $(simulator) -f $(1) --top $(2) $(3)
