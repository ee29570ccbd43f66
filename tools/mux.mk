# Clock mux switching simulation: make -f tools/mux.mk mux-sim [SEED=N]

MUX_SIMULATOR ?= poppy
MUX_VERILATOR ?= verilator
MUX_BUILD ?= build/mux
SEED ?= 1
SEEDS ?= 1 2 3 4 5
MUX_SWITCHES ?= 200
MUX_OPTIONS ?=
UNIT_DELAY ?= 0.1

CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MUX_RTL = rtl/sync_bit.sv rtl/reset_sync.sv rtl/dsp_clock_mux.sv rtl/bclk_mux.sv
MUX_BENCH = tb/clock_mux_tb.sv

# A netlist that keeps dsp_clock_mux and bclk_mux as modules replaces the RTL.
# MUX_NETLIST_SDF annotates it; without one every mux cell gets the unit delay.
# MUX_PATH is the window of source-to-output delay that tells the clocks apart.
MUX_NETLIST ?=
MUX_NETLIST_SDF ?=
MUX_PATH ?= +path_min=0.25 +path_max=0.35

# The random runs take the clock gates' setup check too, unless MUX_GATE_CHECK=0
MUX_GATE_SETUP ?= 0.3
MUX_GATE_CHECK ?= 1

MUX_SOURCES = $(if $(MUX_NETLIST),$(MUX_NETLIST),$(MUX_RTL))
MUX_UNIT_SDF = $(MUX_BUILD)/unit_delay$(if $(filter 1,$(MUX_GATE_CHECK)),_gate_setup).sdf
MUX_SDF = $(if $(MUX_NETLIST_SDF),$(MUX_NETLIST_SDF),$(MUX_UNIT_SDF))
MUX_PLUSARGS = +switches=$(MUX_SWITCHES) $(MUX_OPTIONS)
MUX_XGEN = $(if $(filter 1,$(MUX_GATE_CHECK)),-tchk_xgen)

# The kit's timing models, whose specify paths take the SDF delays; the RTL flops have none
MUX_SIM_FLAGS = --top clock_mux_tb -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	-sdf $(MUX_SDF) $(MUX_XGEN) --threads 1 --build-threads 1 --error-exit 1

# Directed cases of the reset scheme, one run each. The clock gates get a
# setup check on GATE, and a violation turns the gate's output unknown, which
# the bench reports as an X at the mux output.
MUX_CASES ?= late_source restart_after_takeover reset_phase power_up late_pll scan_after_reset restart_after_cut
MUX_START_SEEDS ?= $(shell seq 1 20)
MUX_CASE_SDF = $(if $(MUX_NETLIST_SDF),$(MUX_NETLIST_SDF),$(MUX_BUILD)/unit_delay_gate_setup.sdf)
MUX_CASE_FLAGS = --top clock_mux_tb -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	-sdf $(MUX_CASE_SDF) -tchk_xgen --threads 1 --build-threads 1 --error-exit 1

# A flop on a PLL that never runs stays unknown in four states, so power-up
# starts from zeros here and from random values in mux-sim-power-up
MUX_CASE_FLAGS_power_up = --x-initial 0

# A run passes only if the simulator exits 0 and the bench printed its pass line
define mux_check
	status=$$?; grep -v "warning" $(1) | sed -n '/^Clock mux switching/,$$p'; \
	test $$status -eq 0 && grep -q "^BENCH PASS" $(1)
endef

define mux_run
	mkdir -p $(MUX_BUILD)
	$(MUX_SIMULATOR) sim $(MUX_SIM_FLAGS) $(2) $(MUX_BENCH) $(MUX_SOURCES) +seed=$(1) $(MUX_PLUSARGS) \
	  $(MUX_PATH) > $(3) 2>&1; $(call mux_check,$(3))
endef

# A case passes only if the simulator exits 0 and the bench printed its pass line
define mux_case
	mkdir -p $(MUX_BUILD)
	$(MUX_SIMULATOR) sim $(MUX_CASE_FLAGS) $(MUX_CASE_FLAGS_$(1)) -tchk_report $(MUX_BUILD)/mux_case_$(1).tchk \
	  $(MUX_BENCH) $(MUX_SOURCES) +case=$(1) +seed=$(SEED) $(MUX_PATH) > $(MUX_BUILD)/mux_case_$(1).log 2>&1; \
	status=$$?; grep -m 20 -E "VIOLATION|NOTE|BENCH ERROR" $(MUX_BUILD)/mux_case_$(1).log; \
	sed -n '/^dsp clock mux: [0-9]/,$$p' $(MUX_BUILD)/mux_case_$(1).log | grep -v "warning"; \
	test $$status -eq 0 && grep -q "^$(2)" $(MUX_BUILD)/mux_case_$(1).log
endef

.PHONY: mux-sim mux-sim-seeds mux-sim-scan-in-reset mux-sim-fault mux-sim-verilator mux-lint mux-sim-review \
	mux-sim-power-up mux-probe-restart

# Content keys of the scripts and settings behind each generated file, written
# again only when they change, so that a checkout's new file dates start nothing
MUX_KEYS = $(MUX_BUILD)/keys

$(MUX_KEYS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(KEY_FILES_$*) && printf 'settings %s\n' '$(strip $(KEY_SETTINGS_$*))'; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

KEY_FILES_unit_delay = scripts/unit_delay_sdf.py
KEY_SETTINGS_unit_delay = $(UNIT_DELAY) $(MUX_GATE_SETUP)

$(MUX_BUILD)/unit_delay.sdf: $(MUX_KEYS)/unit_delay.sha
	mkdir -p $(MUX_BUILD)
	python3 scripts/unit_delay_sdf.py --delay $(UNIT_DELAY) $@

$(MUX_BUILD)/unit_delay_gate_setup.sdf: $(MUX_KEYS)/unit_delay.sha
	mkdir -p $(MUX_BUILD)
	python3 scripts/unit_delay_sdf.py --delay $(UNIT_DELAY) --gate-setup $(MUX_GATE_SETUP) $@

# Every case runs, and the target fails if any of them failed
mux-sim-review:
	$(MAKE) -f tools/mux.mk --no-print-directory -k $(addprefix mux-case-,$(MUX_CASES))

mux-case-%: $(MUX_CASE_SDF)
	$(call mux_case,$*,BENCH PASS)

# Verilator splits the bench's large initial block into functions that lose
# the fork's shared state, so the split is turned off
MUX_VERILATOR_FLAGS = --binary --timing -j 2 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL -DUNIT_DELAY=

# Power-up with pll44 off in Verilator, with every register of the muxes
# starting from random values, one run for each of MUX_START_SEEDS
mux-sim-power-up:
	mkdir -p $(MUX_BUILD)/verilator_random
	$(MUX_VERILATOR) $(MUX_VERILATOR_FLAGS) \
	  --x-initial unique --x-initial-edge --top-module clock_mux_tb -Mdir $(MUX_BUILD)/verilator_random \
	  $(MUX_BENCH) $(MUX_SOURCES) $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	  > $(MUX_BUILD)/verilator_random/build.log 2>&1
	failed=""; for seed in $(MUX_START_SEEDS); do \
	  log=$(MUX_BUILD)/mux_power_up_start$$seed.log; \
	  $(MUX_BUILD)/verilator_random/Vclock_mux_tb +case=power_up +verilator+rand+reset+2 +verilator+seed+$$seed \
	    +seed=$$seed +path_min=0 +path_max=0.05 > $$log 2>&1; status=$$?; \
	  grep -E "^  power-up|VIOLATION|BENCH ERROR" $$log | head -5; \
	  { test $$status -eq 0 && grep -q "^BENCH PASS" $$log; } || failed="$$failed $$seed"; \
	done; test -z "$$failed" || { echo "power-up fails from start values$$failed"; exit 1; }

# A stopped clock restarted close to the end of the 64-cycle window. The
# pulses are reported and not judged, so the run only has to finish.
mux-probe-restart: $(MUX_CASE_SDF)
	$(call mux_case,restart_probe,BENCH PROBE DONE)

mux-sim: $(MUX_SDF)
	$(call mux_run,$(SEED),,$(MUX_BUILD)/mux_seed$(SEED).log)

mux-sim-seeds: $(MUX_SDF)
	for seed in $(SEEDS); do $(MAKE) -f tools/mux.mk --no-print-directory mux-sim SEED=$$seed || exit 1; done

# scan_mode changed only in reset and with scan_clk low
mux-sim-scan-in-reset: $(MUX_SDF)
	$(call mux_run,$(SEED),+scan_in_reset,$(MUX_BUILD)/mux_scan_in_reset_seed$(SEED).log)

# The old branch's AND is forced low at each select change, so the bench must fail
mux-sim-fault: $(MUX_SDF)
	$(call mux_run,$(SEED),-DEARLY_AND_CUT +scan_in_reset,$(MUX_BUILD)/mux_fault_seed$(SEED).log)

# Cross-check in Verilator, which takes no SDF and so runs every cell with zero delay
mux-sim-verilator:
	mkdir -p $(MUX_BUILD)/verilator
	$(MUX_VERILATOR) $(MUX_VERILATOR_FLAGS) \
	  --top-module clock_mux_tb -Mdir $(MUX_BUILD)/verilator $(MUX_BENCH) $(MUX_SOURCES) \
	  $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v > $(MUX_BUILD)/verilator/build.log 2>&1
	$(MUX_BUILD)/verilator/Vclock_mux_tb +seed=$(SEED) $(MUX_PLUSARGS) +path_min=0 +path_max=0.05 \
	  > $(MUX_BUILD)/mux_verilator_seed$(SEED).log 2>&1; $(call mux_check,$(MUX_BUILD)/mux_verilator_seed$(SEED).log)

mux-lint:
	$(MUX_SIMULATOR) sim --lint-only $(MUX_SIM_FLAGS) $(MUX_BENCH) $(MUX_SOURCES) rtl/test_clock_mux.sv

# Routed netlist at one corner (MUX_CORNER=ss or ff). The router writes the
# SDF from the routed database and sign-off's parasitics of that corner, and
# scripts/cut_clock_muxes.py cuts both muxes out of the flat netlist, with the
# cells in front of them, into modules that the bench instantiates.
# MUX_EDGES=equal gives every arc the mean of its rise and fall delays, the
# specification's condition for the 6.028 ns limit. MUX_EDGES=extracted keeps
# them apart, and its pulses are held to the phases that a steady clock of
# each source leaves at the output rather than to the limit.
MUX_CORNER ?= ss
MUX_EDGES ?= equal
MUX_RESULTS ?= build/flow/results/sky130hd/asrc/base
MUX_DATABASE ?= $(MUX_RESULTS)/6_final.odb
MUX_FLAT_NETLIST ?= $(MUX_RESULTS)/6_final.v
MUX_PARASITICS ?= build/signoff/asrc/parasitics
MUX_CORNER_NAME = $(if $(filter ff,$(MUX_CORNER)),ff_n40C_1v95,ss_100C_1v60)
MUX_SPEF ?= $(MUX_PARASITICS)/$(MUX_CORNER_NAME).spef
MUX_ROUTER ?= laypnr
MUX_ROUTER_THREADS ?= 4
MUX_ROUTED = $(MUX_BUILD)/routed_$(MUX_CORNER)
MUX_ROUTED_SEEDS ?= $(shell seq 1 20)

MUX_KIT = $(PDK_ROOT)/sky130A/libs.ref
MUX_LIBERTY = $(MUX_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(MUX_CORNER_NAME).lib
MUX_SRAM_LIBS = $(foreach sram,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,\
	$(MUX_KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)

# The gate enables and the cut bits have no reset and start unknown in four
# states, so each mux's first reset is held 1 us longer. On extracted edges the
# bench's limit is off, and the summary compares the pulses with the steady case.
MUX_ROUTED_SDF = $(MUX_ROUTED)/clock_muxes_$(MUX_EDGES).sdf
MUX_ROUTED_XGEN = -tchk_xgen
MUX_ROUTED_FLAGS = --top clock_mux_tb -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	-sdf max:$(MUX_ROUTED_SDF) $(MUX_ROUTED_XGEN) --threads 1 --build-threads 1 --error-exit 1
MUX_ROUTED_OPTIONS = +switches=$(MUX_SWITCHES) +scan_in_reset +hold_first_reset \
	$(if $(filter extracted,$(MUX_EDGES)),+pulse_limit=0) $(MUX_OPTIONS)

# A run passes only if every cell took its SDF entry and the bench passed
define mux_routed_run
	mkdir -p $(MUX_ROUTED)
	$(MUX_SIMULATOR) sim $(MUX_ROUTED_FLAGS) $(2) -tchk_report $(basename $(3)).tchk $(MUX_BENCH) \
	  $(MUX_ROUTED)/clock_muxes.v +seed=$(1) $(MUX_ROUTED_OPTIONS) $$(cat $(MUX_ROUTED)/window_$(MUX_EDGES)) \
	  > $(3) 2>&1; status=$$?; \
	grep -q "^\[sdf\] .*(0 not found, 0 CELLTYPE mismatch).* 0 unresolved).* parse errors 0;" $(3) || \
	  { echo "$(3): the SDF did not annotate every cell"; exit 1; }; \
	(exit $$status); $(call mux_check,$(3))
endef

.PHONY: mux-sim-routed mux-sim-routed-seeds mux-sim-routed-fault mux-sim-routed-checks mux-routed-files \
	mux-routed-steady FORCE

# The SDF is written again whenever another database, netlist or SPEF is named
MUX_ROUTED_INPUTS = $(MUX_DATABASE) $(MUX_FLAT_NETLIST) $(MUX_SPEF)

$(MUX_ROUTED)/inputs: FORCE
	mkdir -p $(MUX_ROUTED)
	echo "$(MUX_ROUTED_INPUTS)" | cmp -s - $@ || echo "$(MUX_ROUTED_INPUTS)" > $@

KEY_FILES_mux_sdf = scripts/mux_sdf.tcl
KEY_SETTINGS_mux_sdf = $(MUX_KIT)

$(MUX_ROUTED)/asrc.sdf: $(MUX_DATABASE) $(MUX_SPEF) $(MUX_ROUTED)/inputs $(MUX_KEYS)/mux_sdf.sha
	DATABASE=$(MUX_DATABASE) SPEF=$(MUX_SPEF) SDF=$@ LIBERTY_FILES="$(MUX_LIBERTY) $(MUX_SRAM_LIBS)" \
	  $(MUX_ROUTER) -no_init -threads $(MUX_ROUTER_THREADS) -exit scripts/mux_sdf.tcl > $(MUX_ROUTED)/sdf.log 2>&1 || \
	  { tail -20 $(MUX_ROUTED)/sdf.log; rm -f $@; exit 1; }

# The stem is the edges, with _checks where the flops keep their own checks
KEY_FILES_cut = scripts/cut_clock_muxes.py

$(MUX_ROUTED)/clock_muxes_%.sdf: $(MUX_ROUTED)/asrc.sdf $(MUX_FLAT_NETLIST) $(MUX_KEYS)/cut.sha
	python3 scripts/cut_clock_muxes.py --netlist $(MUX_FLAT_NETLIST) --sdf $< --liberty $(MUX_LIBERTY) \
	  --out-netlist $(MUX_ROUTED)/clock_muxes.v --out-sdf $@ --out-window $(MUX_ROUTED)/window_$(subst _checks,,$*) \
	  $(if $(filter equal%,$*),--equal-edges) $(if $(filter %_checks,$*),--keep-flop-checks) \
	  --command "make -f tools/mux.mk MUX_CORNER=$(MUX_CORNER)" > $(MUX_ROUTED)/cut_$*.txt || { rm -f $@; exit 1; }
	cat $(MUX_ROUTED)/cut_$*.txt

mux-routed-files: $(MUX_ROUTED_SDF)

mux-sim-routed: $(MUX_ROUTED_SDF)
	$(call mux_routed_run,$(SEED),,$(MUX_ROUTED)/mux_$(MUX_EDGES)_seed$(SEED).log)

# Every seed runs with the steady case, and the summary fails if any of them
# failed or if a switch left a pulse narrower than a steady phase
mux-sim-routed-seeds: $(MUX_ROUTED_SDF)
	@$(MAKE) -f tools/mux.mk --no-print-directory -k mux-routed-steady \
	  $(addprefix mux-routed-seed-,$(MUX_ROUTED_SEEDS)) > /dev/null; \
	python3 scripts/mux_summary.py --title "Routed netlist, $(MUX_CORNER_NAME), $(MUX_EDGES) edges" \
	  --steady $(MUX_ROUTED)/mux_$(MUX_EDGES)_steady.log \
	  $(foreach seed,$(MUX_ROUTED_SEEDS),$(MUX_ROUTED)/mux_$(MUX_EDGES)_seed$(seed).log) \
	  > $(MUX_ROUTED)/summary_$(MUX_EDGES).txt; status=$$?; cat $(MUX_ROUTED)/summary_$(MUX_EDGES).txt; exit $$status

mux-routed-seed-%: $(MUX_ROUTED_SDF)
	$(call mux_routed_run,$*,,$(MUX_ROUTED)/mux_$(MUX_EDGES)_seed$*.log)

# Each source held steady on its mux for 200 cycles, bit clocks at 12.288 MHz
mux-routed-steady: MUX_OPTIONS += +case=steady
mux-routed-steady: $(MUX_ROUTED_SDF)
	$(call mux_routed_run,1,,$(MUX_ROUTED)/mux_$(MUX_EDGES)_steady.log)

# The old branch's AND is forced low at each select change, so this run must fail
mux-sim-routed-fault: $(MUX_ROUTED_SDF)
	$(call mux_routed_run,$(SEED),-DEARLY_AND_CUT,$(MUX_ROUTED)/mux_fault_seed$(SEED).log)

# The flops keep their own checks, which are reported by instance and not
# enforced, so that a violation can be told apart from the crossings that the
# synchronizers are there for
mux-sim-routed-checks: MUX_ROUTED_SDF = $(MUX_ROUTED)/clock_muxes_$(MUX_EDGES)_checks.sdf
mux-sim-routed-checks: MUX_ROUTED_XGEN =
mux-sim-routed-checks: $(MUX_ROUTED)/clock_muxes_$(MUX_EDGES)_checks.sdf
	$(call mux_routed_run,$(SEED),,$(MUX_ROUTED)/mux_checks_seed$(SEED).log)
	tail -n +2 $(MUX_ROUTED)/mux_checks_seed$(SEED).tchk | awk '{ print $$2, $$4 }' | sort | uniq -c | sort -rn

# SRAM port gates under dsp_rst_n asserted at every phase of one dsp_clk
# period, on the whole routed netlist with the SDF of MUX_CORNER. Only the
# clock gates and the macros keep their timing checks. A gate's failed check
# turns its output unknown, which the bench counts at the macro's clock pin.
#   make -f tools/mux.mk sram-gate-reset                  ss, then ff
#   make -f tools/mux.mk sram-gate-reset-corner MUX_CORNER=ff
GATE_RESET_BENCH = tb/sram_gate_reset_tb.sv
GATE_RESET_DIR = $(MUX_ROUTED)/sram_gate_reset
GATE_RESET_SLOTS ?= $(shell seq -s, 0 53)
GATE_RESET_STEPS ?= 242
GATE_RESET_STEP ?= 0.05
GATE_RESET_SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
GATE_RESET_MODELS = $(GATE_RESET_SRAMS:%=$(MUX_BUILD)/models/%.v)
GATE_RESET_FLAGS = --top sram_gate_reset_tb -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	$(addprefix -v ,$(GATE_RESET_MODELS)) -tchk_xgen --threads 1 --build-threads 1 --error-exit 1

# Minimum pulse width at clk0 of each macro, from its typical Liberty
sram_min_pulse = $(shell awk '/timing_type *: *"min_pulse_width"/ { found = 1 } \
	found && /values/ { gsub(/[^0-9.]/, ""); print; exit }' $(MUX_KIT)/sky130_sram_macros/lib/$(1)_TT_1p8V_25C.lib)
GATE_RESET_LIMIT_512 = $(call sram_min_pulse,sky130_sram_2kbyte_1rw1r_32x512_8)
GATE_RESET_LIMIT_256 = $(call sram_min_pulse,sky130_sram_1kbyte_1rw1r_32x256_8)

# Run-time copies of the kit's SRAM models, silenced
$(MUX_BUILD)/models/%.v: $(MUX_KIT)/sky130_sram_macros/verilog/%.v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

KEY_FILES_gate_checks = scripts/gate_checks_sdf.py

$(GATE_RESET_DIR)/gate_checks.sdf: $(MUX_ROUTED)/asrc.sdf $(MUX_KEYS)/gate_checks.sha
	mkdir -p $(@D)
	python3 scripts/gate_checks_sdf.py $< $@ || { rm -f $@; exit 1; }

# The simulator must finish, and every cell must take its SDF entry. The
# only wires left unresolved are those to the antenna diodes, whose model
# has no input.
define gate_reset_sim
	mkdir -p $(GATE_RESET_DIR)
	test -n "$(GATE_RESET_LIMIT_512)" && test -n "$(GATE_RESET_LIMIT_256)" || \
	  { echo "no minimum pulse width in the macros' Liberty"; exit 1; }
	$(MUX_SIMULATOR) sim $(GATE_RESET_FLAGS) -sdf max:$(1) -tchk_report $(basename $(2)).tchk \
	  $(GATE_RESET_BENCH) $(MUX_FLAT_NETLIST) +corner=$(MUX_CORNER_NAME) +slots=$(3) +steps=$(4) \
	  +step=$(GATE_RESET_STEP) +limit_512=$(GATE_RESET_LIMIT_512) +limit_256=$(GATE_RESET_LIMIT_256) \
	  > $(2) 2>&1; status=$$?; \
	grep "^\[sdf\]" $(2) | cut -c1-220; \
	diodes=$$(grep -c '/DIODE ' $(1)); \
	grep -q "^\[sdf\] .*(0 not found, 0 CELLTYPE mismatch).* $$diodes unresolved).* parse errors 0;" $(2) || \
	  { echo "$(2): the SDF did not annotate every cell"; exit 1; }; \
	test $$status -eq 0 || { tail -5 $(2); echo "$(2): the simulator ended with $$status"; exit 1; }
endef

# Violations of the kept checks by instance, from the simulator's report
define gate_reset_checks
	tail -n +2 $(1) | awk '{ sub(/^[^.]*\.dut\./, "", $$2); print $$2, $$4 }' | sort | uniq -c | sort -k2 > $(2)
endef

.PHONY: sram-gate-reset sram-gate-reset-corner sram-gate-reset-case

# The corners run one after the other, since they share the content keys
sram-gate-reset:
	status=0; for corner in ss ff; do \
	  $(MAKE) -f tools/mux.mk --no-print-directory sram-gate-reset-corner MUX_CORNER=$$corner || status=1; \
	done; exit $$status

sram-gate-reset-corner: $(GATE_RESET_DIR)/gate_checks.sdf $(GATE_RESET_MODELS)
	$(call gate_reset_sim,$<,$(GATE_RESET_DIR)/sweep.log,$(GATE_RESET_SLOTS),$(GATE_RESET_STEPS))
	$(call gate_reset_checks,$(GATE_RESET_DIR)/sweep.tchk,$(GATE_RESET_DIR)/checks.txt)
	python3 scripts/sram_gate_summary.py $(GATE_RESET_DIR)/sweep.log > $(GATE_RESET_DIR)/summary.txt; \
	  status=$$?; cat $(GATE_RESET_DIR)/summary.txt; exit $$status

# Coefficient bank 1's R gate with its rise delay raised and its fall delay
# cut, so that clk1 of its macro gets a high pulse of about 0.6 ns at ss.
# The bench must fail and name that pulse.
GATE_RESET_CASE = tests/cases/sram_gate_short_pulse.txt

$(GATE_RESET_DIR)/short_pulse.sdf: $(MUX_ROUTED)/asrc.sdf $(GATE_RESET_CASE) $(MUX_KEYS)/gate_checks.sha
	mkdir -p $(@D)
	python3 scripts/gate_checks_sdf.py --override $(GATE_RESET_CASE) $< $@ || { rm -f $@; exit 1; }

sram-gate-reset-case: $(GATE_RESET_DIR)/short_pulse.sdf $(GATE_RESET_MODELS)
	$(call gate_reset_sim,$<,$(GATE_RESET_DIR)/short_pulse.log,20,4)
	! python3 scripts/sram_gate_summary.py $(GATE_RESET_DIR)/short_pulse.log > $(GATE_RESET_DIR)/short_pulse.txt
	grep "^FAIL .*BENCH ERROR coef_ram\[1\]\.r: high pulse of 0\.[0-9]* ns" $(GATE_RESET_DIR)/short_pulse.txt
