# asrc: synthesis, layout and hand-off views

include tools/flow.mk

BUILD ?= build/flow
THREADS ?= 6
LANES ?= 4
MODE ?= f48
LAYOUT_MODE ?= flow

PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
KIT = $(PDK_ROOT)/sky130A/libs.ref
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SLOW_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_LIBS = $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lef/$(sram).lef)
PLATFORM_DONT_USE = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

RTL_FILES = $(shell test -f design.json && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC = constraints/asrc.sdc

NETLIST = $(BUILD)/synth/asrc.v
RESULTS = $(ORFS_RESULTS)
REPORTS = $(BUILD)/reports/sky130hd/asrc/base
MACROS = $(BUILD)/macros
SRAM_RUNTIME_LIBS = $(foreach sram,$(SRAMS),$(MACROS)/$(sram)_TT_1p8V_25C.lib)

.PHONY: all synth lanes floorplan place cts grt route eco final views outline def picture timing triage check-floorplan \
	check-floorplan-case check-synth-log check-synth-log-case mux-summary-case cell-kinds congestion-map \
	channel-nets channel-nets-case floorplan-picture clean signoff

all: views

# Content keys. A key lists the hashes of a step's input files and the settings
# that the step reads, and is written again only when they change. Steps depend on
# keys rather than on the committed files, since a checkout dates every file anew.
KEYS = $(BUILD)/keys

$(KEYS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(KEY_FILES_$*) && printf 'settings %s\n' '$(strip $(KEY_SETTINGS_$*))'; } > $@.new
	@if ! cmp -s $@.new $@; then \
	  echo "key $*: $$(test -f $@ && diff $@ $@.new | sed -n 's/^> [0-9a-f]*  //p; s/^> settings.*/settings/p' | tr '\n' ' ' || echo new)"; \
	  mv $@.new $@; \
	fi
	@rm -f $@.new

.PHONY: FORCE
FORCE:

# Synthesis
synth: $(NETLIST)

KEY_FILES_synth = $(RTL_FILES) $(SDC) design.json tools/synth.tcl
SYNTH_SETTINGS = $(MODE) $(SLOW_LIB) $(SRAM_LIBS) $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DONT_USE)
KEY_SETTINGS_synth = $(LANES) $(SYNTH_SETTINGS)

$(NETLIST): $(KEYS)/synth.sha
	$(call synthesize,$(LANES),$@)

# Cell counts at both lane counts
lanes: $(BUILD)/synth_lanes2/asrc.v $(NETLIST)
	$(call cell_count,$(BUILD)/synth/synth.log $(BUILD)/synth_lanes2/synth.log)

KEY_FILES_synth_lanes2 = $(KEY_FILES_synth)
KEY_SETTINGS_synth_lanes2 = $(SYNTH_SETTINGS)

$(BUILD)/synth_lanes2/asrc.v: $(KEYS)/synth_lanes2.sha
	$(call synthesize,2,$@)

# Outline and macro placement, regenerated from the netlist on request only
outline: $(NETLIST)
	python3 flow/floorplan.py --netlist $(NETLIST) --liberty $(SLOW_LIB) \
	  --coefficient-lef $(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	  --history-lef $(KIT)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
	  --outline flow/outline.mk --macros flow/macro_placement.tcl --limits signoff/asrc.limits.toml signoff/asrc.toml

# Run-time copies of the SRAM views. The Liberty loses the 0.04 ns slew limit on
# address and mask pins, which no cell meets (the constraints set one instead), and
# every input pin of the LEF gets a gate area, so that antenna repair sees it.
# The flow compares their dates with its results, so a copy is replaced only when
# its content changes.
MACRO_VIEWS = $(foreach sram,$(SRAMS),$(MACROS)/$(sram).lef $(MACROS)/$(sram)_TT_1p8V_25C.lib)
MACRO_LEF_EDIT = /DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;
MACRO_LIB_EDIT = /max_transition *: *0.04 *;/d
KEY_FILES_macros = $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lef/$(sram).lef \
	$(KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
KEY_SETTINGS_macros = $(MACRO_LEF_EDIT) $(MACRO_LIB_EDIT)

$(MACRO_VIEWS): $(KEYS)/macros.sha

$(MACROS)/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef
	mkdir -p $(MACROS)
	sed '$(MACRO_LEF_EDIT)' $< > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(MACROS)/%.lib: $(KIT)/sky130_sram_macros/lib/%.lib
	mkdir -p $(MACROS)
	sed '$(MACRO_LIB_EDIT)' $< > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The netlist and constraints go in where the flow's own synthesis would leave them.
# A copy that differs starts the layout again from its first stage.
KEY_FILES_constraints = $(SDC)

$(RESULTS)/1_2_yosys.v: $(NETLIST) $(KEYS)/constraints.sha
	mkdir -p $(RESULTS)
	cmp -s $(NETLIST) $@ && cmp -s $(SDC) $(RESULTS)/1_2_yosys.sdc || \
	  { cp $(NETLIST) $@ && cp $(SDC) $(RESULTS)/1_2_yosys.sdc && rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc; }

# Each stage starts again when the content of its own scripts or settings changes.
# The flow itself is told to take these files as old (tools/flow.mk), so that their
# dates start nothing.
FLOORPLAN_INPUTS = flow/config.mk flow/outline.mk flow/macro_placement.tcl flow/pins.tcl flow/pdn.tcl \
	flow/regions.tcl flow/scan_swap.tcl flow/scan_clocks.tcl
PLACE_INPUTS = flow/scan_stitch.tcl flow/post_global_place.tcl flow/port_buffers.tcl flow/spare_cells.tcl \
	flow/tie_padding.tcl
CTS_INPUTS = flow/clock_tree.tcl flow/post_cts.tcl flow/clock_trim.tcl
ROUTE_INPUTS = flow/global_route.tcl flow/antennas.tcl
LAYOUT_INPUTS = $(FLOORPLAN_INPUTS) $(PLACE_INPUTS) $(CTS_INPUTS) $(ROUTE_INPUTS)

KEY_FILES_floorplan = $(FLOORPLAN_INPUTS)
KEY_SETTINGS_floorplan = $(LAYOUT_MODE)
KEY_FILES_place = $(PLACE_INPUTS)
KEY_FILES_cts = $(CTS_INPUTS)
KEY_FILES_route = $(ROUTE_INPUTS)

$(BUILD)/stamps/floorplan: $(KEYS)/floorplan.sha
	rm -f $(RESULTS)/2_1_floorplan.odb
	mkdir -p $(dir $@) && touch $@

$(BUILD)/stamps/place: $(KEYS)/place.sha $(BUILD)/stamps/floorplan
	rm -f $(RESULTS)/3_1_place_gp_skip_io.odb
	touch $@

$(BUILD)/stamps/cts: $(KEYS)/cts.sha $(BUILD)/stamps/place
	rm -f $(RESULTS)/4_1_cts.odb
	touch $@

$(BUILD)/stamps/route: $(KEYS)/route.sha $(BUILD)/stamps/cts
	rm -f $(RESULTS)/5_1_grt.odb
	touch $@

# Layout stages
floorplan: $(MACRO_VIEWS) $(RESULTS)/1_2_yosys.v $(BUILD)/stamps/floorplan
	$(FLOW_MAKE) floorplan

place: floorplan $(BUILD)/stamps/place
	$(FLOW_MAKE) place

cts: place $(BUILD)/stamps/cts
	$(FLOW_MAKE) cts

route: cts $(BUILD)/stamps/route
	$(FLOW_MAKE) route

# ECO on the routed database, ahead of fill and the final reports. It times every
# sign-off mode at once on parasitics extracted with sign-off's rules, pads the dsp
# tree's early groups up to ECO_CLOCK_TARGET (sign-off's clock table has read
# them about 0.1 ns lower), repairs design rules and hold with a margin, and
# routes the changed nets again.
RCX_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_MAX_RULES = $(RCX_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RCX_MIN_RULES = $(RCX_RULES_DIR)/rules.openrcx.sky130A.min.calibre
FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
# Hold keeps 0.15 ns on the ECO's own timing: in shift at ff it read a path from the
# bit-clock tree into the dsp tree at +0.08 ns where sign-off read -0.02 ns (run r2
# of the run record "Global routing overflow").
ECO_HOLD_MARGIN ?= 0.15
# Setup keeps 0.45 ns on the ECO's own timing, since release 2.0 must keep 0.40 ns
# at sign-off in f48 and f44, and the ECO's slack reads within 50 ps of sign-off's
ECO_SETUP_MARGIN ?= 0.45
ECO_SLEW_MARGIN ?= 10
# At 3.25 ns the input side's reset synchronizer landed at 3.052 ns on sign-off's
# extraction, 2 ps inside the window's 50 ps margin (run gates_4 of the run record
# "Power recovery of release 2.0"), so the early groups go 30 ps higher
ECO_CLOCK_TARGET ?= 3.28

eco: route
	$(MAKE) --no-print-directory $(RESULTS)/5_4_eco.odb

KEY_FILES_eco = flow/eco.tcl flow/clock_trim.tcl $(SDC)
KEY_SETTINGS_eco = $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_CLOCK_TARGET) $(FILL_CELLS) $(RCX_MAX_RULES) \
	$(RCX_MIN_RULES) $(SLOW_LIB) $(FAST_LIB)

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(SRAM_RUNTIME_LIBS) $(KEYS)/eco.sha
	$(call eco,$<,$@)
	cp $@ $(RESULTS)/5_route.odb

final: eco
	$(FLOW_MAKE) finish

# Global routing alone, to judge congestion before detailed routing
grt: cts $(BUILD)/stamps/route
	$(FLOW_MAKE) $(RESULTS)/5_1_grt.odb

# Hand-off views: GDS, LEF, netlist, SPEF and Liberty by corner, SDC by mode
VIEWS = $(BUILD)/views
VIEWS_WORK = $(BUILD)/views_work
VIEW_DATABASE = $(RESULTS)/6_final.odb
VIEW_MODES = f48 f44 shift

# Corners of the views, each with its cell library and extraction rules, the slow
# one first. The SRAMs have a typical view only, which serves every corner.
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CORNER_LIB_ss_100C_1v60 = $(SLOW_LIB)
CORNER_LIB_tt_025C_1v80 = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CORNER_LIB_ff_n40C_1v95 = $(FAST_LIB)
CORNER_RULES_ss_100C_1v60 = $(RCX_MAX_RULES)
CORNER_RULES_tt_025C_1v80 = $(RCX_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
CORNER_RULES_ff_n40C_1v95 = $(RCX_MIN_RULES)

# One timing model for each family at each corner, written in the family's mode so
# that the modulator port is timed against that family's PLL clock
MODEL_FAMILIES = f48 f44
MODEL_JOBS ?= 3
VIEW_CHECKS = $(BUILD)/view_checks

.PHONY: view-files check-views check-views-cases compare-models compare-models-case check-view-sdc \
	check-view-sdc-case

views: final
	$(MAKE) --no-print-directory $(BUILD)/stamps/views

KEY_FILES_views = flow/views.tcl flow/timing_model.tcl flow/gds_pins.py $(SDC)
KEY_SETTINGS_views = $(VIEW_MODES) $(MODEL_FAMILIES) \
	$(foreach corner,$(VIEW_CORNERS),$(corner) $(CORNER_LIB_$(corner)) $(CORNER_RULES_$(corner)))

$(BUILD)/stamps/views: $(VIEW_DATABASE) $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(SRAM_RUNTIME_LIBS) \
	$(KEYS)/views.sha
	$(MAKE) --no-print-directory view-files
	mkdir -p $(dir $@) && touch $@

# The views of the final database as it stands. Each model is written in a session
# of its own, since with several corners loaded the fast model would take the slow
# clock-to-output.
view-files:
	rm -rf $(VIEWS) $(VIEWS_WORK) $(BUILD)/stamps/views
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	$(call view,$(VIEW_DATABASE),)
	$(foreach mode,$(VIEW_MODES),$(call view,$(VIEW_DATABASE),$(mode)))
	$(foreach family,$(MODEL_FAMILIES),$(foreach corner,$(VIEW_CORNERS),$(call timing_model,$(VIEW_DATABASE),$(family),$(corner))))
	$(call gds_pins,$(RESULTS)/6_final.gds,$(VIEWS)/asrc.gds)
	cp $(RESULTS)/6_final.v $(VIEWS)/asrc.v

# Checks of the views, and each on its bad input
check-views: compare-models check-view-sdc

check-views-cases: compare-models-case check-view-sdc-case

# Every modulator and serial input arc of each model against a full timing run of
# the final database on the same parasitics. MODEL_COMPARE_OPTIONS can name other
# parasitics (--spef CORNER=FILE) or fewer families and corners.
MODEL_COMPARE_OPTIONS ?=

compare-models:
	mkdir -p $(VIEW_CHECKS)
	$(call compare_models,$(VIEW_DATABASE),$(VIEWS),$(MODEL_COMPARE_OPTIONS),$(VIEW_CHECKS)/models) \
	  > $(VIEW_CHECKS)/models.txt \
	  || (cat $(VIEW_CHECKS)/models.txt; false)
	cat $(VIEW_CHECKS)/models.txt

# The slow f48 model with the setup of mod_ready moved by 50 ps must fail on that arc
DOCTORED_MODELS = $(VIEW_CHECKS)/doctored_models
DOCTORED_OPTIONS = --models $(DOCTORED_MODELS) --families f48 --corners ss_100C_1v60

compare-models-case:
	mkdir -p $(DOCTORED_MODELS)
	python3 scripts/shift_model_arc.py $(VIEWS)/asrc_f48_ss_100C_1v60.lib $(DOCTORED_MODELS)/asrc_f48_ss_100C_1v60.lib \
	  --pin mod_ready --related-pin pll48_clk --timing-type setup_rising --shift 0.050
	! $(call compare_models,$(VIEW_DATABASE),$(VIEWS),$(DOCTORED_OPTIONS),$(DOCTORED_MODELS)/work) \
	  > $(DOCTORED_MODELS)/compare.txt
	grep "mod_ready rise setup to pll48_clk rise is" $(DOCTORED_MODELS)/compare.txt

# Each mode's written constraints must read on their own with the netlist
VIEW_SDC = $(foreach mode,$(VIEW_MODES),$(VIEWS)/asrc_$(mode).sdc)

check-view-sdc:
	mkdir -p $(VIEW_CHECKS)
	$(call check_view_sdc,$(VIEWS)/asrc.v,$(VIEW_SDC),$(VIEW_CHECKS)/sdc) > $(VIEW_CHECKS)/sdc.txt \
	  || (cat $(VIEW_CHECKS)/sdc.txt; false)
	cat $(VIEW_CHECKS)/sdc.txt

# Bad inputs: f48 constraints that source the sign-off helper, and f44 constraints
# whose port delays refer to a register that the netlist lacks
DOCTORED_SDC = $(VIEW_CHECKS)/doctored_sdc

check-view-sdc-case:
	mkdir -p $(DOCTORED_SDC)
	(cat $(VIEWS)/asrc_f48.sdc; echo "source /opt/signoff/sdc.tcl") > $(DOCTORED_SDC)/asrc_f48.sdc
	sed 's/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {u_missing.stage1\/CLK}]/' \
	  $(VIEWS)/asrc_f44.sdc > $(DOCTORED_SDC)/asrc_f44.sdc
	! $(call check_view_sdc,$(VIEWS)/asrc.v,$(DOCTORED_SDC)/asrc_f48.sdc $(DOCTORED_SDC)/asrc_f44.sdc,$(DOCTORED_SDC)/work) \
	  > $(DOCTORED_SDC)/check.txt
	grep "asrc_f48.sdc: line .* sources" $(DOCTORED_SDC)/check.txt
	grep "asrc_f44.sdc: .*warning" $(DOCTORED_SDC)/check.txt

# DEF of a stage (STAGE=3_place by default), for pictures and checks
STAGE ?= 3_place
def: $(RESULTS)/$(STAGE).def

$(RESULTS)/%.def: $(RESULTS)/%.odb
	$(call write_def,$<,$(abspath $@))

picture: runs/layout.png

KEY_FILES_picture = flow/picture.tcl
KEY_SETTINGS_picture = $(STAGE) $(TECH_LEF) $(CELL_LEFS)

runs/layout.png: $(RESULTS)/$(STAGE).def $(KEYS)/picture.sha
	$(call picture,$<,$@)

# The placed floorplan, for the specification's Floorplan section
floorplan-picture: doc/floorplan.png

doc/floorplan.png: $(RESULTS)/3_place.def $(KEYS)/picture.sha
	$(call picture,$<,$@)

# Overflowed gcell edges of the global route over the macros, as a picture
# (CONGESTION_MAP names the picture, runs/congestion.png by default)
CONGESTION_MAP ?= runs/congestion.png
SRAM_LEFS = $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lef/$(sram).lef)

congestion-map: $(RESULTS)/6_final.def
	python3 scripts/congestion_map.py --report $(REPORTS)/congestion.rpt --def $< \
	  --lef $(SRAM_LEFS) --title "$(CONGESTION_MAP)" --output $(CONGESTION_MAP)

# Cells of the final database by kind: logic, spares, taps, fill, antenna diodes
cell-kinds: $(RESULTS)/6_final.def
	python3 scripts/cell_kinds.py --def $<

# Nets across each channel between the macros and to the die edge, per routing
# layer against the tracks, with the placement-only estimate beside the routed count.
# CHANNEL_DEF names the layout (placed or routed), CHANNEL_REPORT the table.
CHANNEL_DEF ?= $(RESULTS)/6_final.def
CHANNEL_REPORT ?= $(BUILD)/channel_nets.rst
CHANNEL_WIDTH ?= 150
CHANNEL_LEFS = --macro-lef $(SRAM_LEFS) --cell-lef $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
  --tech-lef $(TECH_LEF)

channel-nets: $(CHANNEL_DEF)
	mkdir -p $(dir $(CHANNEL_REPORT))
	python3 scripts/channel_nets.py --def $< $(CHANNEL_LEFS) --max-width $(CHANNEL_WIDTH) \
	  --report $(CHANNEL_REPORT)

# A routed wire with a VIRTUAL point, which the count must refuse by line
channel-nets-case:
	mkdir -p $(BUILD)
	! python3 scripts/channel_nets.py --def tests/cases/virtual_route.def $(CHANNEL_LEFS) \
	  --report $(BUILD)/virtual_route.rst 2> $(BUILD)/virtual_route.txt
	grep "virtual_route.def:16: unparsed routing statement: met1 .* VIRTUAL" $(BUILD)/virtual_route.txt

# Pin positions of the hand-off abstract, beside an earlier release's where
# PIN_TABLE_BEFORE names its LEF; the table is committed as doc/pin_positions.rst
.PHONY: pin-table pin-table-case model-arcs model-arcs-case
PIN_TABLE_BEFORE ?=
PIN_TABLE_BEFORE_NAME ?= before

pin-table: $(BUILD)/stamps/views
	python3 scripts/pin_table.py $(VIEWS)/asrc.lef \
	  $(if $(PIN_TABLE_BEFORE),--before $(PIN_TABLE_BEFORE) --before-name "$(PIN_TABLE_BEFORE_NAME)") \
	  --output doc/pin_positions.rst

# A pin that stops short of the die edge
pin-table-case:
	mkdir -p $(BUILD)
	! python3 scripts/pin_table.py tests/cases/pin_inside_edge.lef --output $(BUILD)/pin_inside_edge.rst \
	  2> $(BUILD)/pin_inside_edge.txt
	grep "pin mod_ready lies 23.40 um inside the east edge" $(BUILD)/pin_inside_edge.txt

# Pins and arcs of every timing model against those of an earlier release's views,
# which MODEL_REFERENCE names (a views folder built from that release's commit)
MODEL_REFERENCE ?=

model-arcs: $(BUILD)/stamps/views
	test -n "$(MODEL_REFERENCE)"
	status=0; for model in $(notdir $(wildcard $(VIEWS)/asrc_*.lib)); do \
	  test -f $(MODEL_REFERENCE)/$$model || { echo "FAIL no $$model in $(MODEL_REFERENCE)"; status=1; continue; }; \
	  echo "$$model:"; python3 scripts/model_arcs.py $(MODEL_REFERENCE)/$$model $(VIEWS)/$$model || status=1; \
	done; test $$(ls $(VIEWS)/asrc_*.lib | wc -l) -eq 6 && exit $$status

# A model that lacks one hold arc of the reference
model-arcs-case:
	mkdir -p $(BUILD)
	! python3 scripts/model_arcs.py tests/cases/model_arcs_reference.lib tests/cases/model_arcs_hold_missing.lib \
	  > $(BUILD)/model_arcs_case.txt
	grep "FAIL arc pll48_clk -> mod_ready (hold_rising, no sense) is only in" $(BUILD)/model_arcs_case.txt

# Power of a sign-off run by unit and kind, with the SRAM ports' accesses and the
# largest consumers. POWER_SIGNOFF_OUT and POWER_NETLIST name the run and its netlist.
.PHONY: power-breakdown power-breakdown-case

POWER_SIGNOFF_OUT ?= build/signoff/asrc
POWER_NETLIST ?= $(RESULTS)/6_final.v
POWER_REPORT ?= build/power_breakdown.rst
POWER_INPUTS = --netlist $(POWER_NETLIST) --activity $(POWER_SIGNOFF_OUT)/activity/activity.tcl \
  --limits signoff/asrc.limits.toml --report $(POWER_SIGNOFF_OUT)/report.json --sram-lib $(SRAM_LIBS)

power-breakdown:
	mkdir -p $(dir $(POWER_REPORT))
	python3 scripts/power_breakdown.py --instances $(POWER_SIGNOFF_OUT)/power/instances.tsv $(POWER_INPUTS) \
	  > $(POWER_REPORT)

# The total check must fail on the power file without the clock tree root's row
POWER_CASE = build/power_case

power-breakdown-case:
	mkdir -p $(POWER_CASE)
	awk -F'\t' '$$1 != "dsp_tree_root"' $(POWER_SIGNOFF_OUT)/power/instances.tsv > $(POWER_CASE)/instances.tsv
	! python3 scripts/power_breakdown.py --instances $(POWER_CASE)/instances.tsv $(POWER_INPUTS) \
	  > $(POWER_CASE)/report.rst
	grep "^Total check: FAIL" $(POWER_CASE)/report.rst

# Timing in each functional mode, and the worst paths grouped by unit
timing: $(REPORTS)/timing_f48.txt $(REPORTS)/timing_f44.txt

KEY_FILES_timing = flow/report_timing.tcl $(SDC)
KEY_SETTINGS_timing = $(STAGE) $(SLOW_LIB)

$(REPORTS)/timing_%.txt: $(RESULTS)/$(STAGE).odb $(SRAM_RUNTIME_LIBS) $(KEYS)/timing.sha
	$(call report_timing,$<,$*,$@)

triage: timing
	python3 scripts/triage_paths.py $(REPORTS)/timing_f48.txt $(REPORTS)/timing_f44.txt

# Floorplan and scan targets held against the placed design, and seen to fail on
# a floorplan with a quarter-turned macro and on the placed design without the
# middle channel's blockages or without hb_ram's south-east corner blockage
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --floorplan $(RESULTS)/2_floorplan.def

check-floorplan: $(RESULTS)/3_place.def $(RESULTS)/2_floorplan.def
	$(CHECK_FLOORPLAN) --def $(RESULTS)/3_place.def

# Points inside the blockages to drop, on release 3.0's floorplan
MIDDLE_CHANNEL_POINTS = --at 1089.28 300 --at 1089.28 1450
HALFBAND_CORNER_POINT = --at 702.88 733.46
FLOORPLAN_CASES = $(BUILD)/floorplan_cases

check-floorplan-case: $(RESULTS)/3_place.def $(RESULTS)/2_floorplan.def
	mkdir -p $(FLOORPLAN_CASES)
	! python3 scripts/check_floorplan.py --def tests/cases/quarter_turned_macro.def > $(FLOORPLAN_CASES)/quarter_turned_macro.txt
	grep "FAIL macro .* quarter turn" $(FLOORPLAN_CASES)/quarter_turned_macro.txt
	python3 tests/cases/drop_blockages.py --def $(RESULTS)/3_place.def $(MIDDLE_CHANNEL_POINTS) \
	  --out $(FLOORPLAN_CASES)/no_middle_blockage.def
	! $(CHECK_FLOORPLAN) --def $(FLOORPLAN_CASES)/no_middle_blockage.def > $(FLOORPLAN_CASES)/no_middle_blockage.txt
	test $$(grep -c "FAIL no soft blockage over the .* channel between .*hist_ram.* and .*coef_ram" \
	  $(FLOORPLAN_CASES)/no_middle_blockage.txt) -eq 2
	python3 tests/cases/drop_blockages.py --def $(RESULTS)/3_place.def $(HALFBAND_CORNER_POINT) \
	  --out $(FLOORPLAN_CASES)/no_corner_blockage.def
	! $(CHECK_FLOORPLAN) --def $(FLOORPLAN_CASES)/no_corner_blockage.def > $(FLOORPLAN_CASES)/no_corner_blockage.txt
	grep "FAIL no soft blockage over the south-east corner of .*hb_ram" $(FLOORPLAN_CASES)/no_corner_blockage.txt

# Registers that take a value that another domain's reset clears at any time. The
# allowed ones settle for a cycle before the next register reads them: the dsp-side
# answer and event toggles, which take INPUT_CTRL's ready flag and the loop's status
# and events that in_rst_n clears, and the INPUT_CTRL write strobe, which dsp_rst_n
# can cut.
RESET_DOMAIN_OPTIONS = --liberty $(SLOW_LIB) --constant scan_mode=0 --constant scan_en=0 \
  --synchronous hresetn \
  --allow 'u_reset_dsp_input.stage2=^u_dsp_core\.u_regs\.resp_(rdata|error)' \
  --allow 'u_reset_dsp_input.stage2=^u_pulse_(lock_gained|lock_lost|slip)\.toggle$$' \
  --allow 'u_reset_dsp.stage2=^u_dsp_core\.u_regs\.input_write$$'

.PHONY: reset-domains reset-domains-case

reset-domains: $(NETLIST)
	python3 scripts/reset_domains.py --netlist $(NETLIST) $(RESET_DOMAIN_OPTIONS) --report $(BUILD)/reset_domains.tsv

reset-domains-case:
	mkdir -p $(BUILD)
	! python3 scripts/reset_domains.py --netlist tests/cases/reset_domain_case.v --liberty $(SLOW_LIB) \
	  --report $(BUILD)/reset_domain_case.tsv > $(BUILD)/reset_domain_case.txt 2>&1
	grep "FAIL q takes middle, which first_rst_n clears at any time" $(BUILD)/reset_domain_case.txt

# Synthesis log held to the list of expected warnings, and seen to fail on a log with a
# warning class that the list lacks, on the same log one message short, and on no log
check-synth-log:
	$(call check_synthesis_log,$(BUILD)/synth/synth.log)

SYNTH_LOG_CASES = $(BUILD)/synth_log_cases

check-synth-log-case:
	mkdir -p $(SYNTH_LOG_CASES)
	! $(call check_synthesis_log,$(SYNTH_LOG_CASE)) > $(SYNTH_LOG_CASES)/unlisted.txt
	grep "FAIL .* is a warning class not on the list" $(SYNTH_LOG_CASES)/unlisted.txt
	sed 2d $(SYNTH_LOG_CASE) > $(SYNTH_LOG_CASES)/short.log
	! $(call check_synthesis_log,$(SYNTH_LOG_CASES)/short.log) > $(SYNTH_LOG_CASES)/short.txt
	grep "FAIL .* messages where the list has" $(SYNTH_LOG_CASES)/short.txt
	rm -f $(SYNTH_LOG_CASES)/missing.log
	! $(call check_synthesis_log,$(SYNTH_LOG_CASES)/missing.log) > $(SYNTH_LOG_CASES)/missing.txt
	grep "FAIL .* is missing" $(SYNTH_LOG_CASES)/missing.txt

# A switching low pulse 0.242 ns under the steady low phase, which the mux
# summary must name
mux-summary-case:
	mkdir -p $(BUILD)
	! python3 scripts/mux_summary.py --steady tests/cases/mux_steady_case.txt \
	  tests/cases/mux_short_pulse_seed.txt > $(BUILD)/mux_summary_case.txt
	grep "FAIL dsp clock mux, reversals: low pulse of 5.318 ns (seed 1) is narrower than the steady low phase" \
	  $(BUILD)/mux_summary_case.txt

clean:
	rm -rf $(BUILD)

# Whole sign-off of the layout, followed by the project's own checks: the
# synthesis log, the requirement 7 table and the modulator port on sign-off's own
# parasitics, the scan shift through every chain, the requirement 6 mux simulation
# on equal and on extracted edges, the SRAM gates under dsp_rst_n at ss and ff
# (design review P-2) and the four-state reset check.
SIGNOFF_OUT = build/signoff/asrc
SIGNOFF_OPTIONS ?=

.PHONY: signoff-base

signoff: views
	$(MAKE) --no-print-directory signoff-base

signoff-base:
	status=0; \
	signoff run signoff/asrc.toml --out $(SIGNOFF_OUT) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory check-synth-log || status=1; \
	$(MAKE) --no-print-directory reset-domains || status=1; \
	$(MAKE) --no-print-directory -k -f tools/checks.mk checks timing-table \
	  CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	  CHECK_SPEF_SS=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	  CHECK_SPEF_FF=$(SIGNOFF_OUT)/parasitics/ff_n40C_1v95.spef || status=1; \
	for corner in ss ff; do for edges in equal extracted; do \
	  $(MAKE) --no-print-directory -f tools/mux.mk mux-sim-routed-seeds MUX_CORNER=$$corner MUX_EDGES=$$edges \
	    MUX_PARASITICS=$(SIGNOFF_OUT)/parasitics || status=1; \
	done; done; \
	$(MAKE) --no-print-directory -f tools/mux.mk mux-sim-scan-in-reset mux-sim-review || status=1; \
	$(MAKE) --no-print-directory -f tools/mux.mk sram-gate-reset MUX_PARASITICS=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) --no-print-directory -f tools/sim.mk xcheck || status=1; \
	exit $$status

# Checks of every landing
include tools/ci.mk

ci: ci-all
