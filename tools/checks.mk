# The project's own checks on the routed database, beside sign-off.
#   make -f tools/checks.mk checks             clock table, modulator port and scan shift
#   make -f tools/checks.mk checks-cases       each check on its bad input, where it must fail
#   make -f tools/checks.mk timing-table       the requirement 7 table, committed in runs/timing_table.rst
#   make -f tools/checks.mk exception-counts   endpoints under each exception group, committed in
#                                              runs/exception_counts.rst
# CHECKS_DIR takes the reports; RESULTS, CHECK_DATABASE and CHECK_NETLIST pick other inputs.

CHECKS_DIR ?= build/checks
RESULTS ?= build/flow/results/sky130hd/asrc/base
KIT = $(PDK_ROOT)/sky130A/libs.ref
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SLOW_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_LIBS = $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
SDC = constraints/asrc.sdc
LIMITS = signoff/asrc.limits.toml
DESIGN_JSON ?= design.json

# Timing runs in the router, one thread a run, on its own database. With
# CHECK_TIMER="openroad -no_init -threads 1 -exit" give the DEF and CHECK_LEFS.
CHECK_TIMER ?= laypnr -no_init -threads 1 -exit
CHECK_JOBS ?= 2
CHECK_DATABASE ?= $(RESULTS)/6_final.odb
CHECK_SPEF ?= $(RESULTS)/6_final.spef
CHECK_LEFS ?=
TIMING_INPUTS = --timer "$(CHECK_TIMER)" --sdc $(SDC) --macro-liberty $(SRAM_LIBS) \
	$(if $(CHECK_LEFS),--lef $(CHECK_LEFS))

# The bad input of both timing checks: the placed database, which has no clock tree yet
UNTREED_DATABASE ?= $(RESULTS)/3_place.odb

.PHONY: checks checks-cases clock-table clock-table-case modulator-port modulator-port-case \
	scan-shift scan-shift-case

checks: clock-table modulator-port scan-shift

checks-cases: clock-table-case modulator-port-case scan-shift-case

# Slack, insertion delay and skew of every clock in every mode
clock-table:
	python3 scripts/clock_table.py $(TIMING_INPUTS) --database $(CHECK_DATABASE) --spef $(CHECK_SPEF) \
	  --slow-liberty $(SLOW_LIB) --fast-liberty $(FAST_LIB) --jobs $(CHECK_JOBS) \
	  --work $(CHECKS_DIR)/clock_table $(CHECKS_DIR)/clock_table.rst

clock-table-case:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/clock_table.py $(TIMING_INPUTS) --database $(UNTREED_DATABASE) \
	  --slow-liberty $(SLOW_LIB) --fast-liberty $(FAST_LIB) --jobs $(CHECK_JOBS) --modes f48 shift \
	  --work $(CHECKS_DIR)/clock_table_case $(CHECKS_DIR)/clock_table_case.rst > $(CHECKS_DIR)/clock_table_case.txt
	grep "f48: dsp_clk at the dsp clock mux sinks spans" $(CHECKS_DIR)/clock_table_case.txt
	grep "shift: scan_clk at the dsp clock mux sinks spans .* 3.0 to 3.5 ns window" $(CHECKS_DIR)/clock_table_case.txt

# Requirement 7 table of the final layout, committed. It is timed on sign-off's
# own extraction (CHECK_SPEF_SS for setup and insertion delay, CHECK_SPEF_FF for
# hold) and is written even when a tree misses its limits, in which case the
# target fails. TABLE_COMMIT names the commit that built the layout, and must be
# given when the checkout has moved on since. The constraints are the checkout's.
TABLE_COMMIT ?= $(shell git rev-parse --short HEAD)
SDC_COMMIT = $(shell git log -1 --format=%h -- $(SDC))$(shell git diff --quiet HEAD -- $(SDC) || echo " with local changes")
TIMING_TABLE ?= runs/timing_table.rst

.PHONY: timing-table timing-table-case
checks-cases: timing-table-case

define timing_table
python3 scripts/clock_table.py $(TIMING_INPUTS) --database $(CHECK_DATABASE) \
	  --spef $(1) --fast-spef $(2) --slow-liberty $(SLOW_LIB) --fast-liberty $(FAST_LIB) --jobs $(CHECK_JOBS) \
	  --generated-by "make -f tools/checks.mk timing-table" --commit $(TABLE_COMMIT) --sdc-commit "$(SDC_COMMIT)"
endef

timing-table:
	$(call timing_table,$(CHECK_SPEF_SS),$(CHECK_SPEF_FF)) --work $(CHECKS_DIR)/timing_table $(TIMING_TABLE)

# Without the ff parasitics the table must stop, not fall back on estimates
timing-table-case:
	mkdir -p $(CHECKS_DIR)
	! $(call timing_table,$(CHECK_SPEF),$(CHECKS_DIR)/no_such.spef) --work $(CHECKS_DIR)/timing_table_case \
	  $(CHECKS_DIR)/timing_table_case.rst > $(CHECKS_DIR)/timing_table_case.txt 2>&1
	grep "no parasitics $(CHECKS_DIR)/no_such.spef" $(CHECKS_DIR)/timing_table_case.txt

# Modulator port against the modulator's own clock, setup at ss and hold at ff,
# on sign-off's extraction of the same layout
CHECK_SPEF_SS ?= build/signoff/asrc/parasitics/ss_100C_1v60.spef
CHECK_SPEF_FF ?= build/signoff/asrc/parasitics/ff_n40C_1v95.spef
PORT_LIBERTY = --slow-liberty $(SLOW_LIB) --fast-liberty $(FAST_LIB)

modulator-port:
	python3 scripts/modulator_port.py $(TIMING_INPUTS) $(PORT_LIBERTY) --database $(CHECK_DATABASE) \
	  --spef $(CHECK_SPEF_SS) --fast-spef $(CHECK_SPEF_FF) --limits $(LIMITS) --jobs $(CHECK_JOBS) \
	  --work $(CHECKS_DIR)/modulator_port

modulator-port-case:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/modulator_port.py $(TIMING_INPUTS) $(PORT_LIBERTY) --database $(UNTREED_DATABASE) \
	  --limits $(LIMITS) --jobs $(CHECK_JOBS) --work $(CHECKS_DIR)/modulator_port_case \
	  > $(CHECKS_DIR)/modulator_port_case.txt
	grep "ports with negative slack" $(CHECKS_DIR)/modulator_port_case.txt

# Scan shift through every chain of the final netlist, in the simulator with the
# kit's cell and SRAM models. Each flop's output moves one time unit after its
# clock edge (UNIT_DELAY), so that the zero-delay clock tree cannot race the chain.
SCAN_SIMULATOR ?= poppy
CHECK_NETLIST ?= $(RESULTS)/6_final.v
CELL_VERILOG = $(KIT)/sky130_fd_sc_hd/verilog
SCAN_MODELS = -v $(CELL_VERILOG)/primitives.v -v $(CELL_VERILOG)/sky130_fd_sc_hd.v \
	$(foreach sram,$(SRAMS),-v $(KIT)/sky130_sram_macros/verilog/$(sram).v)
SCAN_FLAGS = --timescale 1ns/1ps --threads 1 --build-threads $(CHECK_JOBS) -DFUNCTIONAL -nospecify

# Chains traced from the netlist into a testbench, then the run of the netlist
define scan_bench
python3 scripts/scan_shift.py $(1) --liberty $(SLOW_LIB) --design $(DESIGN_JSON) \
	  --bench $(2)/scan_shift_tb.sv --report $(2)/chains.txt
endef

define scan_run
$(SCAN_SIMULATOR) sim --top scan_shift_tb $(SCAN_FLAGS) '-DUNIT_DELAY=#1' $(SCAN_MODELS) \
	  $(1) $(2)/scan_shift_tb.sv > $(2)/scan_shift.log 2>&1
endef

# A run passes only if the simulator exits 0 and the bench printed its pass line
scan-shift:
	mkdir -p $(CHECKS_DIR)/scan_shift
	$(call scan_bench,$(CHECK_NETLIST),$(CHECKS_DIR)/scan_shift)
	$(call scan_run,$(CHECK_NETLIST),$(CHECKS_DIR)/scan_shift); status=$$?; \
	  grep "^chain\|SCAN SHIFT" $(CHECKS_DIR)/scan_shift/scan_shift.log; \
	  test $$status -eq 0 && grep -q "^SCAN SHIFT PASS" $(CHECKS_DIR)/scan_shift/scan_shift.log

# The middle flop of chain 3 has its scan enable tied low, so the shift must fail there
scan-shift-case:
	mkdir -p $(CHECKS_DIR)/scan_shift_case
	python3 scripts/break_scan_chain.py $(CHECK_NETLIST) $(CHECKS_DIR)/scan_shift_case/broken_chain.v \
	  --liberty $(SLOW_LIB) --chain 3 --fault enable
	$(call scan_bench,$(CHECKS_DIR)/scan_shift_case/broken_chain.v,$(CHECKS_DIR)/scan_shift_case)
	! $(call scan_run,$(CHECKS_DIR)/scan_shift_case/broken_chain.v,$(CHECKS_DIR)/scan_shift_case)
	grep "^chain\|SCAN SHIFT" $(CHECKS_DIR)/scan_shift_case/scan_shift.log
	grep -q "^chain 3: .*, [1-9][0-9]* wrong$$" $(CHECKS_DIR)/scan_shift_case/scan_shift.log

# Endpoints that each exception group of the constraints covers in each mode, on
# sign-off's ss extraction, committed in runs/exception_counts.rst. Each group
# is timed alone against the mode without exceptions, one router session of one
# thread a run. The target fails when a group covers nothing or more than its
# bound in scripts/exception_counts.py. TABLE_RELEASE names the release of a
# layout that another commit built, together with TABLE_COMMIT.
EXCEPTION_COUNTS ?= runs/exception_counts.rst
EXCEPTION_JOBS ?= 4
TABLE_RELEASE ?=

.PHONY: exception-counts exception-counts-case
checks-cases: exception-counts-case

define exception_counts
python3 scripts/exception_counts.py --timer "$(CHECK_TIMER)" --macro-liberty $(SRAM_LIBS) \
	  $(if $(CHECK_LEFS),--lef $(CHECK_LEFS)) --database $(CHECK_DATABASE) --spef $(CHECK_SPEF_SS) \
	  --liberty $(SLOW_LIB) --jobs $(EXCEPTION_JOBS)
endef

exception-counts:
	$(exception_counts) --sdc $(SDC) --generated-by "make -f tools/checks.mk exception-counts" \
	  --commit $(TABLE_COMMIT) --sdc-commit "$(SDC_COMMIT)" $(if $(TABLE_RELEASE),--release $(TABLE_RELEASE)) \
	  --work $(CHECKS_DIR)/exception_counts $(EXCEPTION_COUNTS)

# The scan_out bounds widened to every output, which would also drop the hold
# checks of the modulator and AHB outputs, so scan_out must go over its bound
exception-counts-case:
	mkdir -p $(CHECKS_DIR)/exception_counts_case
	patch -s -o - $(SDC) tests/cases/wide_scan_out.patch > $(CHECKS_DIR)/exception_counts_case/wide_scan_out.sdc
	! $(exception_counts) --sdc $(CHECKS_DIR)/exception_counts_case/wide_scan_out.sdc --modes f48 \
	  --work $(CHECKS_DIR)/exception_counts_case $(CHECKS_DIR)/exception_counts_case.rst \
	  > $(CHECKS_DIR)/exception_counts_case.txt
	grep "^- f48: scan_out covers [0-9]* endpoints with a check, over its bound of 8$$" \
	  $(CHECKS_DIR)/exception_counts_case.txt
