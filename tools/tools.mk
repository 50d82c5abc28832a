# COMMAND LINES
# Synthesis, layout, simulation and equivalence. Every other file names the step, not the tool.
SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck

# Synthesis of $(BLOCK) into $(SYNTH_DIR)/synth.v
run_synthesis = $(SYNTHESIS_TOOL) tools/synth.tcl > $(1) 2>&1

# One layout stage: $(1) is the stage script, $(2) the log. The flow's hold repairs add LAYOUT_HOLD_OPTIONS.
# laypnr's repair_timing -hold keeps slack in hand by default: in later passes it pads again the ends that
# already meet the margin, which left the top's inputs 20 to 60 ps over it. -hold_missed_only pads only
# the ends under the margin.
LAYOUT_HOLD_OPTIONS := -hold_missed_only
run_layout = LAYOUT_HOLD_OPTIONS="$(LAYOUT_HOLD_OPTIONS)" $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Flat timing of both levels: $(1) is the script, $(2) the log. The layout tool links and times the two
# levels' netlists and extractions in seconds, where OpenSTA takes two minutes a corner.
run_flat_timing = $(call run_layout,$(1),$(2))

# Slack each side of the partition pins in flat timing: $(1) is the script, $(2) the log
run_budget_timing = $(call run_layout,$(1),$(2))

# Extraction of a level's routed DEF for the ECO and the hand-off: $(1) is the script, $(2) the log. The
# sign-off extracts with OpenROAD's extractor, and laypnr's own reads about 15% more capacitance (on it the
# partition's setup read back at +87.3 ps against +98.2 at sign-off, run H1) and the top's clock trunk
# 10 to 15 ps faster at FF (run N1), so both are extracted by OpenROAD as well.
run_extraction = openroad -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Hand-off constraints of one mode and corner: $(1) is the script, $(2) the log. They take the clock arrival
# of the port budgets' reference pin, which laypnr read 3.6 ps later than the sign-off's OpenSTA on the top
# (run H2), so they are written by OpenROAD, whose timer is OpenSTA.
run_handoff_constraints = openroad -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Read-back of the hand-off views in a fresh timing session: $(1) is the script, $(2) the log. laypnr read
# the partition's worst setup path 5 ps off the sign-off's OpenSTA (run H2), so OpenROAD reads them back.
run_handoff_check = openroad -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Picture of a layout from its DEF: $(1) is the script, $(2) the log. The router draws none, so the open
# layout tool draws it without a display.
run_picture = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(1) > $(2) 2>&1

# Simulation: $(1) is a file list, $(2) the testbench top, $(3) the seed
run_simulation = $(SIMULATOR_TOOL) sim -f $(1) --top $(2) --seed $(3)

# TESTBENCH RUNS IN THE SIMULATOR
# Four-state runs and runs from random start states, each with its own log under build/sim. A run passes
# only when the simulator exits 0, its log ends in BENCH PASS and no error or failed assertion is reported.
SIM_DIR := build/sim$(ECO_SUFFIX)
SIM_THREADS ?= 4
SIM_PERIOD_NS := 1.0666
SIM_RTL_DIR ?= $(if $(ECO),$(ECO_SOURCES)/rtl,rtl)
SIM_TB_DIR ?= $(if $(ECO),$(ECO_SOURCES)/tb,tb)
SIM_CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
FOUR_STATE_TESTS := reset latency
RANDOM_START_TESTS := reset config
RANDOM_START_SEEDS := 11 23 37

# The clock gate's cell model is read from the kit at run time.
$(SIM_DIR)/files.f: FORCE $(if $(ECO),$(ECO_SOURCES)/applied)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' '-I $(SIM_TB_DIR)' '-v $(SIM_CELL_MODELS)' $(wildcard models/*.sv) $(wildcard $(SIM_RTL_DIR)/*.sv) \
	  $(SIM_TB_DIR)/rps_model.sv $(SIM_TB_DIR)/rps_tb.sv > $@

# One run: $(1) test, $(2) log, $(3) options
run_bench = $(SIMULATOR_TOOL) sim -f $(SIM_DIR)/files.f --top rps_tb --timescale 1ns/1ps --threads $(SIM_THREADS) \
  $(3) +test=$(1) +period_ns=$(SIM_PERIOD_NS) > $(2) 2>&1

# Verdict of one run: $(1) simulator exit code, $(2) log
judge_bench = if [ $(1) -eq 0 ] && [ "$$(tail -n 1 $(2))" = "BENCH PASS" ] \
    && ! grep -q -E '^ERROR|BENCH FAIL|FATAL' $(2); then echo "pass  $(2)"; \
  else echo "FAIL  $(2): exit $(1), $$(grep -c -E '^ERROR' $(2)) errors, last line: $$(tail -n 1 $(2))"; \
    grep -m 3 -E -A 1 '^ERROR|BENCH FAIL' $(2) | sed 's/^/      /'; false; fi

four_state: $(SIM_DIR)/files.f
	@failed=0; for test in $(FOUR_STATE_TESTS); do \
	  log=$(SIM_DIR)/four_state_$$test.log; \
	  $(call run_bench,$$test,$$log,); code=$$?; \
	  $(call judge_bench,$$code,$$log) || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "four_state: $$failed runs failed"; exit 1; fi

random_start: $(SIM_DIR)/files.f
	@failed=0; for seed in $(RANDOM_START_SEEDS); do for test in $(RANDOM_START_TESTS); do \
	  log=$(SIM_DIR)/random_start_$${test}_$$seed.log; \
	  $(call run_bench,$$test,$$log,--two-state=random:$$seed --two-state-module rps_top); code=$$?; \
	  $(call judge_bench,$$code,$$log) || failed=$$((failed + 1)); \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "random_start: $$failed runs failed"; exit 1; fi

.PHONY: four_state random_start

# SCAN SHIFT OF THE ROUTED NETLISTS
# One run: $(1) file list, $(2) include folder, $(3) log, $(4) plusargs. The cell models run without their
# specify blocks, so every cell is without delay. A run still going after SCAN_SHIFT_TIMEOUT seconds is ended.
SCAN_SHIFT_TIMEOUT ?= 900
run_scan_shift = timeout $(SCAN_SHIFT_TIMEOUT) $(SIMULATOR_TOOL) sim -f $(1) -I $(2) --top scan_shift_tb \
  --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 $(4) > $(3) 2>&1

# Verdict of one run: $(1) simulator exit code, $(2) log. A pass needs exit 0, the bench's pass line last and
# no error from the simulator or the bench.
judge_scan_shift = if [ $(1) -eq 0 ] && tail -n 1 $(2) | grep -q '^SCAN SHIFT PASS: ' \
    && ! grep -q -E '^ERROR|^FATAL|: error:|SCAN SHIFT FAIL' $(2); then echo "pass  $(2)"; \
  else echo "FAIL  $(2): exit $(1)$$([ $(1) -eq 124 ] && echo ', time-out'), last line: $$(tail -n 1 $(2))"; \
    grep -m 5 -E '^ERROR|^FATAL|: error:' $(2) | sed 's/^/      /'; false; fi

# Equivalence of a layout netlist with the RTL: $(1) netlist, $(2) synthesis stages, $(3) output folder (no link
# in its path), $(4) RTL files
run_equivalence = MACROS="$(MACROS)" sh tools/equivalence.sh $(BLOCK) $(1) $(2) $(3) $(4)

# VERSIONS
tool_versions:
	@$(SYNTHESIS_TOOL) --version
	@$(LAYOUT_TOOL) -version
	@$(SIMULATOR_TOOL) --version
	@$(EQUIVALENCE_TOOL) --version

.PHONY: tool_versions

# Fails when a tool that the flow calls is not installed.
tool_check:
	@for tool in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(SIMULATOR_TOOL) $(EQUIVALENCE_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; \
	done

.PHONY: tool_check
