# COMMAND LINES
# Synthesis, layout, simulation and equivalence. Every other file names the step, not the tool.
SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIMULATOR_TOOL := poppy
EQUIVALENCE_TOOL := eqcheck

# Synthesis of $(BLOCK) into $(SYNTH_DIR)/synth.v
run_synthesis = $(SYNTHESIS_TOOL) tools/synth.tcl > $(1) 2>&1

# One layout stage: $(1) is the stage script, $(2) the log
run_layout = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# Picture of a layout from its DEF: $(1) is the script, $(2) the log. The router draws none, so the open
# layout tool draws it without a display.
run_picture = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(1) > $(2) 2>&1

# Simulation: $(1) is a file list, $(2) the testbench top, $(3) the seed
run_simulation = $(SIMULATOR_TOOL) sim -f $(1) --top $(2) --seed $(3)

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
