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

MUX_SOURCES = $(if $(MUX_NETLIST),$(MUX_NETLIST),$(MUX_RTL))
MUX_SDF = $(if $(MUX_NETLIST_SDF),$(MUX_NETLIST_SDF),$(MUX_BUILD)/unit_delay.sdf)
MUX_PLUSARGS = +switches=$(MUX_SWITCHES) $(MUX_OPTIONS)

# The kit's timing models, whose specify paths take the SDF delays; the RTL flops have none
MUX_SIM_FLAGS = --top clock_mux_tb -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	-sdf $(MUX_SDF) --threads 1 --build-threads 1 --error-exit 1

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

.PHONY: mux-sim mux-sim-seeds mux-sim-scan-in-reset mux-sim-fault mux-sim-verilator mux-lint

$(MUX_BUILD)/unit_delay.sdf: scripts/unit_delay_sdf.py
	mkdir -p $(MUX_BUILD)
	python3 scripts/unit_delay_sdf.py --delay $(UNIT_DELAY) $@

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
	$(MUX_VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
	  --top-module clock_mux_tb -Mdir $(MUX_BUILD)/verilator $(MUX_BENCH) $(MUX_SOURCES) \
	  $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v > $(MUX_BUILD)/verilator/build.log 2>&1
	$(MUX_BUILD)/verilator/Vclock_mux_tb +seed=$(SEED) $(MUX_PLUSARGS) +path_min=0 +path_max=0.05 \
	  > $(MUX_BUILD)/mux_verilator_seed$(SEED).log 2>&1; $(call mux_check,$(MUX_BUILD)/mux_verilator_seed$(SEED).log)

mux-lint:
	$(MUX_SIMULATOR) sim --lint-only $(MUX_SIM_FLAGS) $(MUX_BENCH) $(MUX_SOURCES) rtl/test_clock_mux.sv
