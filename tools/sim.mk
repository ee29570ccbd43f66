# Testbench runs in Verilator and the four-state reset check in the simulator.
#   make -f tools/sim.mk bench               every run of design.json, timed
#   make -f tools/sim.mk run TEST=workload   one run (SEED=N, PLUSARGS=...)
#   make -f tools/sim.mk xcheck              no control output unknown after reset
#   make -f tools/sim.mk xcheck-fault        the same with the resets held off, which must fail

SIM_DIR ?= build/sim
DESIGN_JSON ?= design.json
SIM_JOBS ?= 2
VERILATOR ?= verilator
SIMULATOR ?= poppy
SRAM_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
CELL_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# The RTL instantiates a few kit cells (clock gates, muxes); their functional models
CELL_MODELS = -DFUNCTIONAL -DUNIT_DELAY= -v $(CELL_VERILOG)/primitives.v -v $(CELL_VERILOG)/sky130_fd_sc_hd.v

design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join($(1)))')
RTL_FILES := $(call design,d["files"])
RTL_INC := $(call design,["-I" + p for p in d.get("inc") or []])
SRAMS := $(call design,d.get("macros") or [])
BENCH_TOP := $(call design,[d["bench"]["top"]])
BENCH_FILES := $(call design,d["bench"]["files"])
BENCH_INC := $(call design,["-I" + p for p in d["bench"].get("inc") or []])

# Run-time copies of the kit's SRAM models, silenced: VERBOSE = 1 prints every access
SRAM_MODELS = $(SRAMS:%=$(SIM_DIR)/models/%.v)

$(SIM_DIR)/models/%.v: $(SRAM_VERILOG)/%.v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

BENCH_BIN = $(SIM_DIR)/obj/V$(BENCH_TOP)

# The bench is built again when the content of its sources changes, not their dates
BENCH_HEADERS = $(wildcard $(patsubst -I%,%/*.svh,$(RTL_INC) $(BENCH_INC)))
BENCH_KEY = $(SIM_DIR)/keys/bench.sha

$(BENCH_KEY): FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(RTL_FILES) $(BENCH_FILES) $(BENCH_HEADERS) $(DESIGN_JSON) && \
	  printf 'settings %s\n' '$(BENCH_TOP) $(RTL_INC) $(BENCH_INC)'; } > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BENCH_BIN): $(SRAM_MODELS) $(BENCH_KEY)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(SIM_JOBS) \
	  --top-module $(BENCH_TOP) $(RTL_INC) $(BENCH_INC) -Mdir $(SIM_DIR)/obj \
	  $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(SIM_DIR)/build.log 2>&1 || (tail -30 $(SIM_DIR)/build.log; exit 1)

.PHONY: bench-build run bench xcheck xcheck-fault FORCE

bench-build: $(BENCH_BIN)

TEST ?= workload
SEED ?= 1
PLUSARGS ?=

run: $(BENCH_BIN)
	mkdir -p $(SIM_DIR)/logs
	$(BENCH_BIN) +test=$(TEST) +seed=$(SEED) $(PLUSARGS) > $(SIM_DIR)/logs/$(TEST).log 2>&1; \
	  tail -3 $(SIM_DIR)/logs/$(TEST).log; grep -v '^- ' $(SIM_DIR)/logs/$(TEST).log | tail -1 | grep -q '^BENCH PASS$$'

# Every run of design.json with its time; fails unless each ends in BENCH PASS
bench: $(BENCH_BIN)
	mkdir -p $(SIM_DIR)/logs
	python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' | \
	  { status=0; total=0; \
	    while read -r args; do \
	      name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	      start=$$(date +%s.%N); \
	      $(BENCH_BIN) $$args +period_ns=12.056 > $(SIM_DIR)/logs/$$name.log 2>&1; \
	      seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	      result=$$(grep -v '^- ' $(SIM_DIR)/logs/$$name.log | tail -1); \
	      printf '%-28s %6.2f s  %s\n' "$$name" "$$seconds" "$$result"; \
	      test "$$result" = "BENCH PASS" || status=1; \
	    done; \
	    printf '%-28s %6.2f s\n' total "$$total"; exit $$status; }

# Four-state check of the control outputs after reset
XCHECK_TOP = asrc_xcheck_tb
XCHECK_BENCH = tb/asrc_xcheck_tb.sv

xcheck: $(SRAM_MODELS)
	mkdir -p $(SIM_DIR)/xcheck
	$(SIMULATOR) sim --top $(XCHECK_TOP) --timescale 1ns/1ps --threads 1 --build-threads $(SIM_JOBS) \
	  $(RTL_INC) $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) $(XCHECK_BENCH) > $(SIM_DIR)/xcheck/xcheck.log 2>&1; \
	  status=$$?; tail -4 $(SIM_DIR)/xcheck/xcheck.log; test $$status -eq 0 && grep -q '^XCHECK PASS' $(SIM_DIR)/xcheck/xcheck.log

xcheck-fault: $(SRAM_MODELS)
	mkdir -p $(SIM_DIR)/xcheck
	! $(SIMULATOR) sim --top $(XCHECK_TOP) --timescale 1ns/1ps --threads 1 --build-threads $(SIM_JOBS) \
	  $(RTL_INC) $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) $(XCHECK_BENCH) +skip_reset > $(SIM_DIR)/xcheck/xcheck_fault.log 2>&1
	grep -q 'unknown control output' $(SIM_DIR)/xcheck/xcheck_fault.log
