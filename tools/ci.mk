# Checks of every landing, from an empty build folder: make ci

EQUIVALENCE_EXE ?= eqcheck

CI_OUT ?= build/ci
CI_THREADS ?= 3
CI_STEPS = function tests flow synth-log reset-domains flow-logs equivalence early floorplan
PLACED = $(RESULTS)/3_place

.PHONY: ci ci-all $(addprefix ci-,$(CI_STEPS))

# Every step runs even after one fails, so that one landing shows all faults. Steps after
# the flow find no placed design if it failed, and fail too.
ci-all:
	@mkdir -p $(CI_OUT); rm -f $(CI_OUT)/steps.txt; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step THREADS=$(CI_THREADS); then result=pass; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-12s %-5s %5d s\n' $$step $$result $$(($$(date +%s) - start)) >> $(CI_OUT)/steps.txt; \
	done; \
	echo "== summary"; cat $(CI_OUT)/steps.txt; \
	echo "steps: $$passed passed, $$failed failed"; test $$failed -eq 0

# Sign-off of the sources: lock, design, testbench and mutants
ci-function:
	mkdir -p $(CI_OUT)
	signoff run signoff/asrc.toml -j $(CI_THREADS) --only lock,design,bench,mutants --out $(CI_OUT)/signoff > $(CI_OUT)/function.log 2>&1; \
	  status=$$?; cat $(CI_OUT)/function.log; \
	  test $$status -eq 0 && tail -1 $(CI_OUT)/function.log | grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)'

# Reference model tests
ci-tests:
	python3 -m pytest tests/ -q -p no:cacheprovider

# Synthesis, floorplan, scan swap, global placement, scan stitch and detailed placement
ci-flow:
	$(MAKE) --no-print-directory place

# Synthesis warnings against their list, and the check seen to fail on its bad inputs
ci-synth-log:
	$(MAKE) --no-print-directory check-synth-log check-synth-log-case

# Registers that take a value another domain's reset clears at any time
ci-reset-domains:
	$(MAKE) --no-print-directory reset-domains reset-domains-case

# Constraints in every mode, legal placement and connected supplies on the placed design
CHECK_MODES = f48 f44 shift

ci-flow-logs: $(PLACED).odb
	mkdir -p $(CI_OUT)/checks
	for mode in $(CHECK_MODES); do \
	  CHECK_MODE=$$mode CHECK_LAYOUT=$$(test $$mode = f48 && echo 1 || echo 0) CHECK_REPORTS=$(abspath $(CI_OUT)/checks) \
	  STAGE_DB=$(PLACED).odb FLOW_SDC=$(abspath $(SDC)) SLOW_LIB_FILES="$(SLOW_LIB) $(SRAM_RUNTIME_LIBS)" \
	  $(LAYOUT_EXE) -no_init -threads $(THREADS) -exit scripts/flow_checks.tcl > $(CI_OUT)/checks/$$mode.log 2>&1 || exit 1; \
	done
	python3 scripts/check_flow_logs.py --stage-logs $(BUILD)/logs/sky130hd/asrc/base --checks $(CI_OUT)/checks

# The placed and stitched netlist against the RTL, with scan_en held at 0 and the scan
# outputs taken off both. The checker refuses paths through a link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
EQUIVALENCE = $(CI_OUT)/equivalence
EQUIVALENCE_LIBS = $(SLOW_LIB) $(SRAM_LIBS)
EQUIVALENCE_CLOCKS = pll48_clk, pll44_clk, i2s_bclk, aes_bclk, hclk, scan_clk
comma = ,
EQUIVALENCE_LIB_LIST = $(subst $() ,$(comma) ,$(strip $(EQUIVALENCE_LIBS)))

ci-equivalence: $(PLACED).odb
	rm -rf $(EQUIVALENCE)
	mkdir -p $(EQUIVALENCE)/in
	printf '%s\n' 'read_db $$::env(STAGE_DB)' \
	  'foreach bterm [[ord::get_db_block] getBTerms] {' \
	  '  if { [string match scan_out* [$$bterm getName]] } { odb::dbBTerm_destroy $$bterm }' \
	  '}' \
	  'write_verilog $$::env(PLACED_NETLIST)' > $(EQUIVALENCE)/netlist.tcl
	STAGE_DB=$(PLACED).odb PLACED_NETLIST=$(abspath $(EQUIVALENCE))/in/asrc_placed.v \
	  $(LAYOUT_EXE) -no_init -exit $(EQUIVALENCE)/netlist.tcl > $(EQUIVALENCE)/netlist.log 2>&1
	$(SYNTHESIS_EXE) ref --top asrc $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
	  --findings $(EQUIVALENCE)/in/findings.txt -o $(EQUIVALENCE)/in/asrc_ref.v $(RTL_FILES) > $(EQUIVALENCE)/ref.log 2>&1
	cp -r $(dir $(NETLIST))stages $(EQUIVALENCE)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/asrc_ref.v', 'in/asrc_ref.v.boxes']" \
	  "  - ['in/asrc_placed.v', 'in/asrc_ref.v.boxes']" \
	  "verilog_design1_top: 'asrc'" \
	  "verilog_design2_top: 'asrc'" \
	  "liberty_files: [$(EQUIVALENCE_LIB_LIST)]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [$(EQUIVALENCE_CLOCKS)]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 900" \
	  "report_json: report.json" \
	  "log_file: equivalence.log" > $(EQUIVALENCE)/job.yaml
	cd "$$(realpath $(EQUIVALENCE))" || exit 1; \
	  $(EQUIVALENCE_EXE) --config job.yaml > run.log 2>&1; status=$$?; tail -2 run.log; exit $$status

# Early sign-off of the constraints and taps on the placed DEF
ci-early: $(PLACED).def
	mkdir -p $(CI_OUT)
	signoff run signoff/asrc.toml -j $(CI_THREADS) --early $(PLACED).def --out $(CI_OUT)/early > $(CI_OUT)/early.log 2>&1; \
	  status=$$?; cat $(CI_OUT)/early.log; \
	  test $$status -eq 0 && tail -1 $(CI_OUT)/early.log | grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)'

# Floorplan and scan targets on the placed design, and the check seen to fail on a bad floorplan
ci-floorplan: $(PLACED).odb
	$(MAKE) --no-print-directory check-floorplan check-floorplan-case
