# Tool commands behind the Makefile's stages. tools/README.rst says which tool runs each step.

FLOW_HOME ?= /opt/orfs/flow
SYNTHESIS_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
VIEWER_EXE ?= openroad

# Synthesis: the script reads its settings from the environment
define synthesize
	mkdir -p $(dir $(2))
	SYNTH_THREADS=$(THREADS) SYNTH_TOP=asrc SYNTH_LANES=$(1) SYNTH_MODE=$(MODE) \
	SLOW_LIB="$(SLOW_LIB)" SRAM_LIBS="$(SRAM_LIBS)" TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" \
	DONT_USE_CELLS="$(PLATFORM_DONT_USE)" SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC) \
	SYNTH_STAGES=$(dir $(2))stages SYNTH_REPORTS=$(dir $(2))reports SYNTH_NETLIST=$(2) \
	$(SYNTHESIS_EXE) --run-record $(dir $(2))run.json tools/synth.tcl 2>&1 | tee $(dir $(2))synth.log
endef

# Cell count of a synthesis log
define cell_count
	grep -h "FLOW-040" $(1)
endef

# Synthesis logs (1) held to the list of expected warnings
SYNTH_WARNINGS = tools/synthesis_warnings.txt
SYNTH_LOG_CASE = tools/cases/synthesis_unlisted_warning.log

define check_synthesis_log
	python3 tools/check_synthesis_log.py --expected $(SYNTH_WARNINGS) $(1)
endef

# Layout: the stock flow with the router as its OpenROAD, from the netlist of synthesis.
# ORFS decides by file dates, so the synthesis results and the stage scripts are given
# as old files (-o) and the Makefile's content keys start the stages instead. Its GDS
# merge depends on the phony check-klayout and would run on every call, so that is
# given as old too.
ORFS_RESULTS = $(abspath $(BUILD))/results/sky130hd/asrc/base
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(BUILD)) \
	PROJECT_DIR=$(CURDIR) MACRO_VIEWS=$(abspath $(MACROS)) \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) SIGNOFF_MODE=$(LAYOUT_MODE) \
	SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(SDC)) \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc \
	$(addprefix -o ,$(abspath $(LAYOUT_INPUTS) $(SDC))) -o check-klayout

# ECO on a routed database, in every sign-off mode at once
define eco
	ECO_INPUT=$(1) ECO_OUTPUT=$(2) RESULTS_DIR=$(ORFS_RESULTS) REPORTS_DIR=$(abspath $(REPORTS)) \
	FLOW_SDC=$(abspath $(SDC)) PLATFORM_DIR=$(PLATFORM_DIR) FILL_CELLS="$(FILL_CELLS)" \
	SLOW_LIB_FILES="$(SLOW_LIB) $(SRAM_RUNTIME_LIBS)" FAST_LIB_FILES="$(FAST_LIB) $(SRAM_RUNTIME_LIBS)" \
	RCX_MAX_RULES=$(RCX_MAX_RULES) RCX_MIN_RULES=$(RCX_MIN_RULES) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CLOCK_TARGET=$(ECO_CLOCK_TARGET) \
	$(LAYOUT_EXE) -no_init -threads $(THREADS) -exit flow/eco.tcl > $(2).log 2>&1
endef

# Parasitics by corner and the abstract (no mode given), or the constraints of one
# mode, for the hand-off views
define view
	VIEWS_DB=$(1) VIEWS_DIR=$(abspath $(VIEWS)) VIEW_MODE=$(2) FLOW_SDC=$(abspath $(SDC)) \
	PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB_FILES="$(SLOW_LIB) $(SRAM_RUNTIME_LIBS)" \
	EXTRACTION_RULES="$(foreach corner,$(VIEW_CORNERS),$(corner) $(CORNER_RULES_$(corner)))" \
	SLOW_CORNER=$(firstword $(VIEW_CORNERS)) \
	$(LAYOUT_EXE) -no_init -threads $(THREADS) -exit flow/views.tcl > $(VIEWS_WORK)/view_$(or $(2),spef).log 2>&1

endef

# Liberty model of one family (2) at one corner (3), in a session of its own
define timing_model
	VIEWS_DB=$(1) VIEWS_DIR=$(abspath $(VIEWS)) MODEL_WORK=$(abspath $(VIEWS_WORK)) MODEL_NAME=asrc_$(2)_$(3) \
	MODEL_SDC=$(abspath $(VIEWS))/asrc_$(2).sdc MODEL_SPEF=$(abspath $(VIEWS))/asrc_$(3).spef \
	MODEL_LIB_FILES="$(CORNER_LIB_$(3)) $(SRAM_RUNTIME_LIBS)" \
	$(LAYOUT_EXE) -no_init -threads $(THREADS) -exit flow/timing_model.tcl > $(VIEWS_WORK)/model_$(2)_$(3).log 2>&1

endef

# Models of the views folder (2), or those named by the options (3), against the
# database (1), with reports in (4)
define compare_models
	python3 scripts/compare_models.py --timer "$(LAYOUT_EXE) -no_init -threads 1 -exit" \
	  --database $(1) --views $(2) $(3) --macro-liberty $(SRAM_RUNTIME_LIBS) --jobs $(MODEL_JOBS) \
	  --cell-liberty $(foreach corner,$(VIEW_CORNERS),$(corner)=$(CORNER_LIB_$(corner))) --work $(4)
endef

# Each mode's written constraints (2) read with the netlist (1) in a fresh session,
# with reports in (3). Only these warnings may appear: no LEF read, and a bound on
# a pin that is no endpoint (the clock mux ANDs, explained in the constraints).
define check_view_sdc
	python3 scripts/check_view_sdc.py --timer "$(LAYOUT_EXE) -no_init -threads 1 -exit" \
	  --netlist $(1) --liberty $(SLOW_LIB) $(SRAM_LIBS) --allowed-warnings LPN-0068 STA-3441 \
	  --forbidden $(CURDIR) $(realpath $(BUILD)) /opt/signoff --work $(3) $(2)
endef

# GDS with the top cell's pin shapes copied to drawn metal
define gds_pins
	klayout -zz -rd input_gds=$(1) -rd output_gds=$(2) -r flow/gds_pins.py
endef

# A stage's database as DEF, since the viewer cannot read the router's own
define write_def
	echo 'read_db $(1); write_def $(2)' > $(2).tcl
	$(LAYOUT_EXE) -no_init -exit $(2).tcl > $(2).log 2>&1
endef

# Timing of a placed or later database in one mode
define report_timing
	mkdir -p $(dir $(3))
	SIGNOFF_MODE=$(2) STAGE_DB=$(1) REPORT=$(3) FLOW_SDC=$(abspath $(SDC)) \
	SLOW_LIB_FILES="$(SLOW_LIB) $(SRAM_RUNTIME_LIBS)" \
	$(LAYOUT_EXE) -no_init -threads $(THREADS) -exit flow/report_timing.tcl > $(3).log 2>&1
endef

# Picture of a DEF
define picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE=$(2) PICTURE_LEFS="$(TECH_LEF) $(CELL_LEFS)" \
	$(VIEWER_EXE) -no_init -exit flow/picture.tcl > $(1).picture.log 2>&1
	convert $(2) -colors 32 PNG8:$(2)
endef
