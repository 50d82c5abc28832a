BLOCK ?= rps_bank
THREADS ?= 8
PYTHON ?= python3

# SPEED GRADE
# GRADE=1ghz builds the 1 GHz grade: the same RTL, outline and floorplan, closed at a 1.000 ns period with
# constraints, sign-off configurations and build folders of its own. Without it the 937.5 MHz grade is built.
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
LEVEL := $(BLOCK)$(GRADE_SUFFIX)
GRADE_NAME_1ghz := 1 GHz
GRADE_NAME := $(if $(GRADE),$(GRADE_NAME_$(GRADE)),937.5 MHz)
$(if $(GRADE_NAME),,$(error GRADE=$(GRADE) is not a speed grade of this design))

# METAL-ONLY ECO
# ECO=1 builds the grade's change made in metal only: each level's routed base, from the base RTL in rtl/,
# edited in its spare cells and wiring by eco/BLOCK.tcl. The changed RTL and testbench are the patches in
# eco/, applied to a copy in ECO_SOURCES. Constraints and limits are the grade's.
ECO ?=
ECO_SUFFIX := $(if $(ECO),_eco)
GRADE_LEVEL := $(LEVEL)
BASE_BUILD := build/$(GRADE_LEVEL)
LEVEL := $(GRADE_LEVEL)$(ECO_SUFFIX)
ECO_SOURCES := build/eco_sources
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
BUILD := build/$(LEVEL)
VARIANT_SUFFIX := $(GRADE_SUFFIX)$(ECO_SUFFIX)
SYNTH_DIR := $(BUILD)
STAMPS := $(BUILD)/stamps

include flow/kit.mk
include tools/tools.mk

# A level with hardened partitions reads their abstracts and leaves their RTL out.
PARTITION_LEFS :=
PARTITION_SLOW_LIBS :=
PARTITION_FAST_LIBS :=
PARTITION_TYPICAL_LIBS :=
PARTITION_BUDGET_LIBS :=
PARTITION_GDS :=
# Files that a level's clock script reads besides the flow's own
CLOCK_INPUTS :=
-include flow/$(BLOCK)/level.mk
PARTITION_VIEWS := $(PARTITION_LEFS) $(PARTITION_SLOW_LIBS) $(PARTITION_FAST_LIBS)

RTL_FILES ?= $(wildcard rtl/*.sv)
ifneq ($(ECO),)
RTL_FILES := $(RTL_FILES:rtl/%=$(ECO_SOURCES)/rtl/%)
endif
SDC_FUNC := constraints/$(GRADE_LEVEL).func.sdc
SDC_SHIFT := constraints/$(GRADE_LEVEL).shift.sdc
# The hold budgets, the same at every grade
SDC_SOURCED := $(wildcard constraints/$(BLOCK).hold.sdc)

export BLOCK THREADS BUILD SYNTH_DIR SDC_FUNC SDC_SHIFT GRADE_SUFFIX ECO_SUFFIX
export PARTITION_LEFS PARTITION_SLOW_LIBS PARTITION_FAST_LIBS PARTITION_TYPICAL_LIBS
export SYNTH_RTL = $(RTL_FILES)
export SYNTH_SDC = $(SDC_FUNC)

FLOW_COMMON := flow/common.tcl flow/port_delays.tcl flow/scan.tcl flow/checks.tcl flow/$(BLOCK)/setup.tcl $(PARTITION_VIEWS) \
  $(SDC_SOURCED)
KIT_SETTINGS := PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS MACRO_LIBS DONT_USE

.PHONY: synth floorplan place cts route final gds eco abstract picture check_floorplan clean_layout clean FORCE

# STAGE INPUTS
# A stage reruns when the content of its inputs changes, whatever their dates, so a fresh checkout beside
# a kept build folder redoes only what changed. Each stage has a stamp with the hash of every input file
# and the settings that it reads. The stamp is remade on every call and replaced only when it differs.
define stamp_inputs
@mkdir -p $(@D)
@{ $(foreach name,$(2),echo '$(name) = $($(name))';) sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(BLOCK) $(@F): inputs changed"; fi
endef

# SYNTHESIS
synth: $(BUILD)/synth.v

$(STAMPS)/synth: $(PARTITION_VIEWS) FORCE
	$(call stamp_inputs,$(RTL_FILES) $(SDC_FUNC) $(SDC_SOURCED) tools/synth.tcl $(PARTITION_VIEWS),RTL_FILES $(KIT_SETTINGS))

$(BUILD)/synth.v: $(STAMPS)/synth
	@mkdir -p $(BUILD)/logs
	$(call run_synthesis,$(BUILD)/logs/synth.log) || (tail -20 $(BUILD)/logs/synth.log; exit 1)

ifeq ($(ECO),)
# LAYOUT
# Each stage starts from the database that the stage before saved.
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb

$(STAMPS)/floorplan: $(BUILD)/synth.v FORCE
	$(call stamp_inputs,$(BUILD)/synth.v $(SDC_FUNC) flow/floorplan.tcl flow/$(BLOCK)/floorplan.tcl $(FLOW_COMMON),$(KIT_SETTINGS))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/logs/floorplan.log) || (tail -20 $(BUILD)/logs/floorplan.log; exit 1)

$(STAMPS)/place: $(BUILD)/floorplan.odb FORCE
	$(call stamp_inputs,$(BUILD)/floorplan.odb $(SDC_FUNC) flow/place.tcl $(FLOW_COMMON),$(KIT_SETTINGS))

$(BUILD)/place.odb: $(STAMPS)/place
	$(call run_layout,flow/place.tcl,$(BUILD)/logs/place.log) || (tail -20 $(BUILD)/logs/place.log; exit 1)

$(STAMPS)/cts: $(BUILD)/place.odb FORCE
	$(call stamp_inputs,$(BUILD)/place.odb $(SDC_FUNC) $(SDC_SHIFT) flow/cts.tcl flow/$(BLOCK)/clock.tcl $(CLOCK_INPUTS) $(FLOW_COMMON),$(KIT_SETTINGS))

$(BUILD)/cts.odb: $(STAMPS)/cts
	$(call run_layout,flow/cts.tcl,$(BUILD)/logs/cts.log) || (tail -20 $(BUILD)/logs/cts.log; exit 1)

route: $(BUILD)/route.odb

$(STAMPS)/route: $(BUILD)/cts.odb FORCE
	$(call stamp_inputs,$(BUILD)/cts.odb $(SDC_FUNC) flow/route.tcl $(FLOW_COMMON),$(KIT_SETTINGS))

$(BUILD)/route.odb: $(STAMPS)/route
	$(call run_layout,flow/route.tcl,$(BUILD)/logs/route.log) || (tail -20 $(BUILD)/logs/route.log; exit 1)

# The ECO repairs the routed database on the sign-off's extraction of the routed DEF, and routes again only
# the nets that it touched. With nothing to repair it saves the routed database as it was read. A level
# with partitions times them at the fast corner on their budget views.
$(BUILD)/route.spef: $(BUILD)/route.odb flow/extract.tcl $(PARTITION_LEFS)
	DEF=$(BUILD)/route.def CORNER=routed SPEF=$@ $(call run_extraction,flow/extract.tcl,$(BUILD)/logs/route_spef.log) \
	  || (tail -20 $(BUILD)/logs/route_spef.log; exit 1)

$(STAMPS)/eco: $(BUILD)/route.odb $(BUILD)/route.spef FORCE
	$(call stamp_inputs,$(BUILD)/route.odb $(BUILD)/route.spef $(SDC_FUNC) flow/eco.tcl flow/$(BLOCK)/eco.tcl $(FLOW_COMMON) $(PARTITION_BUDGET_LIBS),$(KIT_SETTINGS) LAYOUT_HOLD_OPTIONS)

$(BUILD)/eco.odb: $(STAMPS)/eco
	PARTITION_FAST_LIBS="$(or $(PARTITION_BUDGET_LIBS),$(PARTITION_FAST_LIBS))" \
	  $(call run_layout,flow/eco.tcl,$(BUILD)/logs/eco.log) || (tail -20 $(BUILD)/logs/eco.log; exit 1)

else
# METAL-ONLY CHANGE
# The base's final database, edited by the level's ECO script, when it has one, and routed again on the
# nets that the edit touched. Every cell keeps its master and place. The final stage then reads it as it
# reads a base's ECO database.
$(STAMPS)/eco: FORCE
	@$(MAKE) --no-print-directory final BLOCK=$(BLOCK) ECO=
	$(call stamp_inputs,$(BASE_BUILD)/final.def $(SDC_FUNC) flow/metal_eco.tcl $(wildcard eco/$(BLOCK).tcl) $(FLOW_COMMON),$(KIT_SETTINGS))

$(BUILD)/eco.odb: $(STAMPS)/eco
	@mkdir -p $(BUILD)/logs
	ECO_BASE=$(BASE_BUILD) $(call run_layout,flow/metal_eco.tcl,$(BUILD)/logs/eco.log) || (tail -20 $(BUILD)/logs/eco.log; exit 1)

# The changed RTL and testbench: the base's sources with every patch of eco/ applied, in a copy.
eco_sources: $(ECO_SOURCES)/applied

$(ECO_SOURCES)/stamp: FORCE
	$(call stamp_inputs,$(ECO_PATCHES) $(wildcard rtl/*.sv tb/* tests/cases/*.sv),)

$(ECO_SOURCES)/applied: $(ECO_SOURCES)/stamp
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/tests
	cp -r rtl tb tests $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCES) < $$patch || exit 1; done
	touch $@

$(STAMPS)/synth: $(ECO_SOURCES)/applied

.PHONY: eco_sources
endif

eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# The final database is saved as DEF for the sign-off, with its netlist, before it is extracted.
$(STAMPS)/final: $(BUILD)/eco.odb FORCE
	$(call stamp_inputs,$(BUILD)/eco.odb $(SDC_FUNC) $(SDC_SHIFT) flow/final.tcl $(FLOW_COMMON),$(KIT_SETTINGS))

$(BUILD)/final.odb: $(STAMPS)/final
	$(call run_layout,flow/final.tcl,$(BUILD)/logs/final.log) || (tail -20 $(BUILD)/logs/final.log; exit 1)

# The final DEF as the sign-off extracts it, for the project's own timing across both levels.
extraction: $(BUILD)/final_signoff.spef

$(BUILD)/final_signoff.spef: $(BUILD)/final.odb flow/extract.tcl $(PARTITION_LEFS)
	DEF=$(BUILD)/final.def CORNER=final SPEF=$@ $(call run_extraction,flow/extract.tcl,$(BUILD)/logs/final_spef.log) \
	  || (tail -20 $(BUILD)/logs/final_spef.log; exit 1)

.PHONY: extraction

# STREAM
# The routed DEF with the kit's cell layouts merged in. The memories have no layout and stay empty cells.
# A partition comes from its own stream once it has one, and stays an empty abstract until then.
CELL_GDS := $(VT_TAGS:%=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_%_220121a.gds)
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
PARTITION_STREAMS := $(wildcard $(PARTITION_GDS))
EMPTY_ALLOWED := fake* $(if $(PARTITION_STREAMS),,$(PARTITION))

$(STAMPS)/gds: $(BUILD)/final.odb FORCE
	$(call stamp_inputs,$(BUILD)/final.def flow/gds.py $(CELL_GDS) $(LAYER_MAP) $(PARTITION_STREAMS),TECH_LEF CELL_LEFS MACRO_LEFS EMPTY_ALLOWED)

$(BUILD)/final.gds: $(STAMPS)/gds
	DEF=$(BUILD)/final.def GDS=$@ LAYER_MAP=$(LAYER_MAP) LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(abspath $(PARTITION_LEFS))" \
	  CELL_GDS="$(CELL_GDS)" PARTITION_GDS="$(PARTITION_STREAMS)" EMPTY_ALLOWED="$(EMPTY_ALLOWED)" $(PYTHON) flow/gds.py > $(BUILD)/logs/gds.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/gds.log; exit 1)

# ABSTRACT
# The level above reads a partition by its LEF and a timing view per corner, each corner in a session of
# its own. They come from the partition's final routed database; CI takes them from placement.
ABSTRACT_FROM ?= final
ABSTRACT := $(BUILD)/abstract
export ABSTRACT_FROM FAST_LIBS TYPICAL_LIBS

abstract: $(ABSTRACT)/$(BLOCK).lef $(ABSTRACT)/$(BLOCK)_slow.lib $(ABSTRACT)/$(BLOCK)_fast.lib $(ABSTRACT)/$(BLOCK)_typical.lib \
  $(ABSTRACT)/$(BLOCK)_fast_budget.lib

$(STAMPS)/abstract: $(BUILD)/$(ABSTRACT_FROM).odb FORCE
	$(call stamp_inputs,$(BUILD)/$(ABSTRACT_FROM).odb $(SDC_FUNC) flow/abstract.tcl flow/sdc_figures.tcl $(FLOW_COMMON),ABSTRACT_FROM FAST_LIBS TYPICAL_LIBS $(KIT_SETTINGS))

$(ABSTRACT)/$(BLOCK)_%.lib: $(STAMPS)/abstract
	CORNER=$* $(call run_layout,flow/abstract.tcl,$(BUILD)/logs/abstract_$*.log) || (tail -20 $(BUILD)/logs/abstract_$*.log; exit 1)

$(ABSTRACT)/$(BLOCK).lef: $(ABSTRACT)/$(BLOCK)_slow.lib

# The fast corner's session also writes the view whose input hold requirements are the budgets.
$(ABSTRACT)/$(BLOCK)_fast_budget.lib: $(ABSTRACT)/$(BLOCK)_fast.lib
	@test -f $@ || { echo "$@ is missing after the fast view"; exit 1; }

# PICTURE
# Of the placement by default; PICTURE_FROM=final draws the routed layout.
PICTURE_FROM ?= place
picture: $(BUILD)/$(PICTURE_FROM).png

$(STAMPS)/picture_$(PICTURE_FROM): $(BUILD)/$(PICTURE_FROM).odb FORCE
	$(call stamp_inputs,$(BUILD)/$(PICTURE_FROM).def flow/picture.tcl $(PARTITION_LEFS),TECH_LEF CELL_LEFS MACRO_LEFS)

$(BUILD)/$(PICTURE_FROM).png: $(STAMPS)/picture_$(PICTURE_FROM)
	DEF=$(BUILD)/$(PICTURE_FROM).def PICTURE=$@ $(call run_picture,flow/picture.tcl,$(BUILD)/logs/picture_$(PICTURE_FROM).log) \
	  || (tail -20 $(BUILD)/logs/picture_$(PICTURE_FROM).log; exit 1)

# The routed layout of a change with the nets that its edit touched drawn over it, from the stage's report.
ECO_PICTURE := $(BUILD)/eco_nets.png

eco_picture: $(BUILD)/final.odb
	DEF=$(BUILD)/final.def PICTURE=$(BUILD)/eco_plain.png PICTURE_DIE=1 \
	  $(call run_picture,flow/picture.tcl,$(BUILD)/logs/picture_eco.log) || (tail -20 $(BUILD)/logs/picture_eco.log; exit 1)
	$(PYTHON) scripts/mark_nets.py --def $(BUILD)/final.def --resolution 0.25 \
	  --nets $$(sed -n 's/^nets changed: //p' $(BUILD)/reports/eco_summary.rpt) > $(BUILD)/eco_nets.draw
	convert $(BUILD)/eco_plain.png -fill none -stroke '#ff1010' -strokewidth 1.5 -draw "$$(cat $(BUILD)/eco_nets.draw)" $(ECO_PICTURE)
	convert $(ECO_PICTURE) -resize 240x doc/images/$(LEVEL)_nets.png

.PHONY: eco_picture

# FLOORPLAN AND SCAN TARGETS
# A change in metal only keeps its base's placement, which these targets hold.
check_floorplan: $(BASE_BUILD)/place.odb
	$(PYTHON) scripts/check_floorplan.py --block $(BLOCK) --def $(BASE_BUILD)/place.def \
	  --settings flow/$(BLOCK)/setup.tcl --limits signoff/$(GRADE_LEVEL).limits.toml \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PARTITION_LEFS) --pending signoff/pending

# SPARE CELLS
# The spare clusters of the level's final layout, or of SPARES_FROM: their mix and tie-offs, the reach from
# every register to its nearest cluster, the utilization with and without them, and the spares that a change
# used.
SPARES_FROM ?= final

check_spares: $(BUILD)/$(SPARES_FROM).odb
	$(PYTHON) scripts/check_spares.py --block $(LEVEL) --def $(BUILD)/$(SPARES_FROM).def --settings flow/$(BLOCK)/setup.tcl \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PARTITION_LEFS)

# The same check on a copy of the layout in which one spare input is taken off its tie net. It must fail on
# the tie-offs alone.
SPARES_BAD_PIN ?= spare_c00_xor2x1_0 A

check_spares_bad: $(BUILD)/$(SPARES_FROM).odb
	@mkdir -p $(BUILD)/spares_bad
	@sed 's/ ( $(word 1,$(SPARES_BAD_PIN)) $(word 2,$(SPARES_BAD_PIN)) )//' $(BUILD)/$(SPARES_FROM).def > $(BUILD)/spares_bad/loose.def
	@cmp -s $(BUILD)/$(SPARES_FROM).def $(BUILD)/spares_bad/loose.def && { echo "check_spares_bad: $(SPARES_BAD_PIN) not found"; exit 1; }; \
	  $(PYTHON) scripts/check_spares.py --block $(LEVEL)-loose --def $(BUILD)/spares_bad/loose.def --settings flow/$(BLOCK)/setup.tcl \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PARTITION_LEFS) > $(BUILD)/spares_bad/loose.log 2>&1; code=$$?; \
	  grep -E '^(PASS|FAIL) ' $(BUILD)/spares_bad/loose.log; \
	  if [ $$code -eq 1 ] && [ "$$(grep -c '^FAIL ' $(BUILD)/spares_bad/loose.log)" -eq 1 ] && grep -q '^FAIL tie-offs:' $(BUILD)/spares_bad/loose.log; then \
	    echo "check_spares_bad: the loose spare input was found"; else echo "check_spares_bad: FAIL, exit $$code"; exit 1; fi

# METAL-ONLY CHECK
# The change's final DEF and GDS against its base's: every cell of the same master in the same place and
# orientation, none added or removed, the pins unchanged, and every GDS layer below the first metal equal
# shape for shape. A partition's inside is compared at its own level.
check_metal_only: $(BUILD)/final.gds
	$(PYTHON) scripts/check_metal_only.py --block $(LEVEL) --base-def $(BASE_BUILD)/final.def --def $(BUILD)/final.def \
	  --base-gds $(BASE_BUILD)/final.gds --gds $(BUILD)/final.gds --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  $(if $(PARTITION),--skip-cell $(PARTITION))

# The same check on copies of the change with one cell moved by a site, and with one cell of another master
# of the same size, in both the DEF and the GDS. Each copy must fail on its cells and on the base layers.
METAL_BAD := $(BUILD)/metal_only_bad
METAL_BAD_CELL ?= spare_c00_xor2x1_0
METAL_BAD_SWAP ?= spare_c00_nand2x1_0 NOR2x1_ASAP7_75t_L

check_metal_only_bad: $(BUILD)/final.gds
	@mkdir -p $(METAL_BAD)
	@status=0; for fault in moved swapped; do \
	  case $$fault in \
	    moved) options="--cell $(METAL_BAD_CELL) --move 54"; expected=places ;; \
	    swapped) options="--cell $(word 1,$(METAL_BAD_SWAP)) --master $(word 2,$(METAL_BAD_SWAP))"; expected=masters ;; \
	  esac; \
	  $(PYTHON) scripts/break_layout.py --def $(BUILD)/final.def --gds $(BUILD)/final.gds $$options \
	    --out-def $(METAL_BAD)/$$fault.def --out-gds $(METAL_BAD)/$$fault.gds || exit 1; \
	  $(PYTHON) scripts/check_metal_only.py --block $(LEVEL)-$$fault --base-def $(BASE_BUILD)/final.def --def $(METAL_BAD)/$$fault.def \
	    --base-gds $(BASE_BUILD)/final.gds --gds $(METAL_BAD)/$$fault.gds --layer-properties $(PLATFORM_DIR)/KLayout/asap7.lyp \
	    $(if $(PARTITION),--skip-cell $(PARTITION)) > $(METAL_BAD)/$$fault.log 2>&1; code=$$?; \
	  grep -E '^(PASS|FAIL) ' $(METAL_BAD)/$$fault.log; \
	  if [ $$code -eq 1 ] && grep -q "^FAIL $$expected:" $(METAL_BAD)/$$fault.log && grep -q '^FAIL base layers:' $(METAL_BAD)/$$fault.log; then \
	    echo "check_metal_only_bad: the $$fault cell was found"; \
	  else echo "check_metal_only_bad: FAIL, exit $$code on the $$fault cell"; status=1; fi; \
	done; exit $$status

.PHONY: check_spares check_spares_bad check_metal_only check_metal_only_bad

FORCE:

# A stage that fails after saving leaves no database behind, so the next call runs it again.
.DELETE_ON_ERROR:

clean_layout:
	rm -f $(BUILD)/*.odb $(BUILD)/*.def

clean:
	rm -rf $(BUILD)

# EQUIVALENCE
# The last layout netlist against the RTL, in a folder of its own for each stage. The proof refuses paths
# through a link, so the folder is resolved.
EQUIVALENCE_FROM ?= place

# A change's proof takes its hints from the synthesis of the changed RTL.
equivalence: $(BUILD)/$(EQUIVALENCE_FROM).odb $(if $(ECO),$(BUILD)/synth.v)
	@mkdir -p $(BUILD)/equivalence
	$(call run_equivalence,$(realpath $(BUILD))/$(EQUIVALENCE_FROM).v,$(realpath $(BUILD))/stages,$(realpath $(BUILD))/equivalence/$(EQUIVALENCE_FROM),$(abspath $(RTL_FILES)))

# The same proof on a copy of the netlist in which the gate nearest to EQUIVALENCE_BAD_REGISTER in its
# next-state logic is swapped for its dual (AND for OR, NAND for NOR). It passes only when the proof finds
# the difference. The default register holds a bit of the group's fanout, whose population count the
# sign-off's proof against the RTL leaves to random cycles.
EQUIVALENCE_BAD_REGISTER ?= u_lookup.last_word[42]
EQUIVALENCE_BAD = $(realpath $(BUILD))/equivalence/bad

equivalence_bad: $(BUILD)/$(EQUIVALENCE_FROM).odb
	@mkdir -p $(EQUIVALENCE_BAD)
	$(PYTHON) scripts/break_gate.py --netlist $(BUILD)/$(EQUIVALENCE_FROM).v --register '$(EQUIVALENCE_BAD_REGISTER)' \
	  --lef $(CELL_LEFS) --out $(EQUIVALENCE_BAD)/$(EQUIVALENCE_FROM).v
	@status=0; $(call run_equivalence,$(EQUIVALENCE_BAD)/$(EQUIVALENCE_FROM).v,$(realpath $(BUILD))/stages,$(EQUIVALENCE_BAD)/proof,$(abspath $(RTL_FILES))) \
	  > $(EQUIVALENCE_BAD)/proof.log 2>&1 || status=$$?; \
	  cat $(EQUIVALENCE_BAD)/proof.log; \
	  if [ $$status -ne 1 ] || ! tail -n 1 $(EQUIVALENCE_BAD)/proof.log | grep -q '^EQUIVALENCE DIFFERENCE: '; then \
	    echo "equivalence_bad: FAIL, exit $$status where the broken gate should be found"; exit 1; fi; \
	  echo "equivalence_bad: the broken gate was found"

.PHONY: equivalence equivalence_bad

# CONTINUOUS INTEGRATION
# The memory models' test and the partition pin bench, then the testbench, mutants, coverage and the
# function checks at both levels. Both levels are then placed and held to their floorplan targets, their
# spare cells and the early constraint checks. The partition's placed netlist is proved equal to its RTL,
# and its placement gives the top its abstract. The testbench then runs on the change's patched sources,
# and the 1 GHz grade follows with its lock, placement and early checks. Each step fails the run; the
# sign-off command exits 0 only on PASS, OPEN or PARTIAL.
CI_OUT := build/signoff/ci
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage

ci:
	sh tests/macro_models.sh
	$(MAKE) bank_pins
	signoff run signoff/rps_top.toml --only $(SIGNOFF_CI_CHECKS) -j $(THREADS) --out $(CI_OUT)/rps_top
	signoff run signoff/rps_bank.toml --only $(SIGNOFF_CI_CHECKS) -j $(THREADS) --out $(CI_OUT)/rps_bank
	$(MAKE) place equivalence check_floorplan check_spares BLOCK=rps_bank SPARES_FROM=place
	signoff run signoff/rps_bank.toml --early build/rps_bank/place.def -j $(THREADS) --out $(CI_OUT)/rps_bank.early
	$(MAKE) abstract BLOCK=rps_bank ABSTRACT_FROM=place
	$(MAKE) place check_floorplan check_spares BLOCK=rps_top SPARES_FROM=place
	signoff run signoff/rps_top.toml --early build/rps_top/place.def -j $(THREADS) --out $(CI_OUT)/rps_top.early
	$(MAKE) eco_sources ECO=1
	signoff run signoff/rps_top_eco.toml --only design,bench -j $(THREADS) --out $(CI_OUT)/rps_top_eco
	$(MAKE) ci_grade GRADE=1ghz

# The other speed grade: its locked limits and design description, and both levels placed and held to the
# floorplan targets and the early constraint checks, the partition's abstract taken from its placement. A
# run of the lock check alone judges nothing where the lock folder is absent, and fails.
ci_grade:
	signoff run signoff/rps_bank$(GRADE_SUFFIX).toml --only lock,design -j $(THREADS) --out $(CI_OUT)/rps_bank$(GRADE_SUFFIX).lock
	signoff run signoff/rps_top$(GRADE_SUFFIX).toml --only lock,design -j $(THREADS) --out $(CI_OUT)/rps_top$(GRADE_SUFFIX).lock
	$(MAKE) place check_floorplan check_spares BLOCK=rps_bank SPARES_FROM=place
	signoff run signoff/rps_bank$(GRADE_SUFFIX).toml --early build/rps_bank$(GRADE_SUFFIX)/place.def -j $(THREADS) \
	  --out $(CI_OUT)/rps_bank$(GRADE_SUFFIX).early
	$(MAKE) abstract BLOCK=rps_bank ABSTRACT_FROM=place
	$(MAKE) place check_floorplan check_spares BLOCK=rps_top SPARES_FROM=place
	signoff run signoff/rps_top$(GRADE_SUFFIX).toml --early build/rps_top$(GRADE_SUFFIX)/place.def -j $(THREADS) \
	  --out $(CI_OUT)/rps_top$(GRADE_SUFFIX).early

test: ci

.PHONY: ci ci_grade test

# DOCUMENT PICTURES
# Small copies of the placed and routed layouts for the README, made from each level's pictures.
doc_pictures:
	mkdir -p doc/images
	for block in rps_bank rps_top; do \
	  case $$block in rps_bank) width=240 ;; *) width=200 ;; esac; \
	  for stage in place final; do \
	    $(MAKE) picture BLOCK=$$block PICTURE_FROM=$$stage || exit 1; \
	    convert build/$${block}$(VARIANT_SUFFIX)/$$stage.png -resize $${width}x \
	      doc/images/$${block}$(VARIANT_SUFFIX)_$$stage.png || exit 1; \
	  done; \
	done

.PHONY: doc_pictures

# VT MIX
# The share of SLVT cells in each level's final layout.
check_vt_share:
	$(PYTHON) scripts/check_vt_share.py build/rps_bank$(VARIANT_SUFFIX)/final.def build/rps_top$(VARIANT_SUFFIX)/final.def

.PHONY: check_vt_share

# FLAT TIMING
# Both levels' final netlists and the sign-off's extractions of them linked flat, each mode at the slow and
# the fast corner in a session of its own. Every session runs to its end, so one failure leaves the other
# reports in place.
FLAT_OUT := build/flat$(VARIANT_SUFFIX)
FLAT_RUNS := SS_func SS_shift FF_func FF_shift
FLAT_TOP_NETLIST ?= build/rps_top$(VARIANT_SUFFIX)/final.v
FLAT_TOP_SPEF ?= build/rps_top$(VARIANT_SUFFIX)/final_signoff.spef
FLAT_BANK_NETLIST ?= build/rps_bank$(VARIANT_SUFFIX)/final.v
FLAT_BANK_SPEF ?= build/rps_bank$(VARIANT_SUFFIX)/final_signoff.spef

flat_extraction:
	$(MAKE) --no-print-directory extraction BLOCK=rps_bank
	$(MAKE) --no-print-directory extraction BLOCK=rps_top

flat_timing: flat_extraction
	@mkdir -p $(FLAT_OUT)
	@status=0; for run in $(FLAT_RUNS); do \
	  $(MAKE) --no-print-directory flat_timing_$$run || status=1; \
	done; cat $(FLAT_RUNS:%=$(FLAT_OUT)/%.summary) > $(FLAT_OUT)/flat_timing.rpt; exit $$status

flat_timing_%:
	@mkdir -p $(FLAT_OUT)
	CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) FLAT_OUT=$(FLAT_OUT) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  BANK_NETLIST=$(FLAT_BANK_NETLIST) BANK_SPEF=$(FLAT_BANK_SPEF) \
	  $(call run_flat_timing,scripts/flat_timing.tcl,$(FLAT_OUT)/$*.log); \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(FLAT_OUT)/$*.log | tee $(FLAT_OUT)/$*.summary; \
	  [ $$status -eq 0 ] || { echo "FAIL $*: exit $$status, log $(FLAT_OUT)/$*.log" | tee -a $(FLAT_OUT)/$*.summary; exit 1; }

.PHONY: flat_timing flat_extraction

# SCAN EXCEPTION
# The proof of the top's functional-mode false path into the partitions' scan inputs, on both levels' final
# netlists flat, at the slow and the fast corner. With SCAN_EXCEPTION_ENABLE=1 the scan enable is held at 1,
# where the chains are true paths, and the proof must fail.
SCAN_EXCEPTION_CORNERS := SS FF
SCAN_EXCEPTION_ENABLE ?=

scan_exception: flat_extraction
	@mkdir -p $(FLAT_OUT)
	@status=0; for corner in $(SCAN_EXCEPTION_CORNERS); do \
	  log=$(FLAT_OUT)/scan_exception_$$corner.log; \
	  CORNER=$$corner FLAT_OUT=$(FLAT_OUT) $(if $(SCAN_EXCEPTION_ENABLE),SCAN_EXCEPTION_ENABLE=1) \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	    BANK_NETLIST=$(FLAT_BANK_NETLIST) BANK_SPEF=$(FLAT_BANK_SPEF) \
	    $(call run_flat_timing,scripts/scan_exception.tcl,$$log); code=$$?; \
	  grep -E '^(PASS|FAIL) ' $$log || echo "FAIL $$corner: no verdict, log $$log"; \
	  if [ $$code -ne 0 ] || ! grep -q '^scan exception .*: 0 failed' $$log; then status=1; fi; \
	done; exit $$status

.PHONY: scan_exception

# PORT BUDGETS
# The partition's port budgets as its constraints give them, and the worst slack on each side of every
# partition pin in flat timing, each corner and mode in a session of its own. The table is written only
# when every session has run to its end, and the target fails when a side is over its budget. make signoff
# writes the table under build/ instead of into doc/.
BUDGET_OUT := build/budget$(VARIANT_SUFFIX)
COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null)
BUDGET_RUN ?= BT-$(COMMIT)
BUDGET_DOC ?= doc/budgets.rst
BUDGET_SESSIONS := SS_func FF_func SS_shift FF_shift

budget_table: flat_extraction
	@mkdir -p $(BUDGET_OUT)
	@rm -f $(BUDGET_SESSIONS:%=$(BUDGET_OUT)/%.txt)
	@status=0; for session in $(BUDGET_SESSIONS); do \
	  log=$(BUDGET_OUT)/$$session.log; \
	  CORNER=$${session%_*} MODE=$${session#*_} BUDGET_OUT=$(BUDGET_OUT) \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	    BANK_NETLIST=$(FLAT_BANK_NETLIST) BANK_SPEF=$(FLAT_BANK_SPEF) \
	    $(call run_budget_timing,scripts/budget_timing.tcl,$$log); code=$$?; \
	  if [ $$code -eq 0 ]; then tail -n 1 $$log; \
	  else status=1; echo "FAIL budget timing $$session: exit $$code, log $$log"; grep -m 5 -E '^(FAIL|Error)' $$log; fi; \
	done; exit $$status
	tclsh scripts/budget_table.tcl $(BUDGET_RUN) $(BUDGET_DOC) '$(GRADE_NAME)' $(BUDGET_SESSIONS:%=$(BUDGET_OUT)/%.txt)

.PHONY: budget_table

# SCAN SHIFT
# Both levels' final netlists shifted together through all 18 chains at the shift period, from an unknown
# state and without reset. The lengths and polarities come from each level's chain report.
SCAN_OUT := build/scan$(VARIANT_SUFFIX)
SCAN_TOP_NETLIST ?= build/rps_top$(VARIANT_SUFFIX)/final.v
SCAN_BANK_NETLIST ?= build/rps_bank$(VARIANT_SUFFIX)/final.v
SCAN_TOP_REPORT ?= build/rps_top$(GRADE_SUFFIX)/reports/place_scan_chains.rpt
SCAN_BANK_REPORT ?= build/rps_bank$(GRADE_SUFFIX)/reports/place_scan_chains.rpt
SCAN_PATTERN_SEED ?= 1

# $(1) folder, $(2) netlists, $(3) further options of the chain script
scan_inputs = $(PYTHON) scripts/scan_chains.py --top-report $(SCAN_TOP_REPORT) --bank-report $(SCAN_BANK_REPORT) \
  --rtl rtl/rps_top.sv --sdc constraints/rps_top$(GRADE_SUFFIX).shift.sdc --cell-models $(PLATFORM_DIR)/verilog/stdcell \
  --sources $(wildcard models/*.sv) $(2) --bench tests/cases/scan_shift_tb.sv --out $(1) $(3) > $(1)/chains.log \
  || { cat $(1)/chains.log; exit 1; }

# $(1) folder
scan_run = start=$$(date +%s.%N); \
  $(call run_scan_shift,$(1)/files.f,$(1),$(1)/scan_shift.log,+pattern_seed=$(SCAN_PATTERN_SEED)); code=$$?; \
  sed -n '/^scan shift: /,$$p' $(1)/scan_shift.log; \
  awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "scan shift took %.1f s\n", end - start }'; \
  $(call judge_scan_shift,$$code,$(1)/scan_shift.log)

scan_shift:
	@mkdir -p $(SCAN_OUT)
	@$(call scan_inputs,$(SCAN_OUT),$(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST),)
	@$(call scan_run,$(SCAN_OUT))

# The same check on a copy of both netlists in which one flop of the chain on SCAN_BROKEN_CHAIN takes the scan
# input of the flop before it, in one partition instance only. The chain is one flop short and of the other
# polarity, so the run must fail on that chain alone.
SCAN_BROKEN_OUT := $(SCAN_OUT)/broken
SCAN_BROKEN_CHAIN ?= 5
SCAN_BROKEN_POSITION ?= 700

scan_shift_bad:
	@mkdir -p $(SCAN_BROKEN_OUT)
	@$(call scan_inputs,$(SCAN_BROKEN_OUT),$(SCAN_BANK_NETLIST) $(SCAN_BROKEN_OUT)/rps_bank.v $(SCAN_BROKEN_OUT)/rps_top.v, \
	  --break-chain $(SCAN_BROKEN_CHAIN) --break-position $(SCAN_BROKEN_POSITION) --bank-netlist $(SCAN_BANK_NETLIST))
	@grep '^broken: ' $(SCAN_BROKEN_OUT)/chains.log
	@sed -f $(SCAN_BROKEN_OUT)/bank.sed $(SCAN_BANK_NETLIST) > $(SCAN_BROKEN_OUT)/rps_bank.v
	@sed -f $(SCAN_BROKEN_OUT)/top.sed $(SCAN_TOP_NETLIST) > $(SCAN_BROKEN_OUT)/rps_top.v
	@diff $(SCAN_BANK_NETLIST) $(SCAN_BROKEN_OUT)/rps_bank.v | grep '^[<>]'; \
	  diff $(SCAN_TOP_NETLIST) $(SCAN_BROKEN_OUT)/rps_top.v | grep '^[<>]'
	@$(call scan_run,$(SCAN_BROKEN_OUT))

.PHONY: scan_shift scan_shift_bad

# PROTOCOL MODELS
# Outside CI. The model checker comes from the distribution's packages.
model:
	command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)
	$(MAKE) -C model

.PHONY: model

# LATENCY TABLE
# The testbench's latency run in the simulator, written as the hand-off table of latency per bank and port.
LATENCY_RUN ?= L1
LATENCY_LIMIT := 11

latency_table: $(SIM_DIR)/files.f
	@$(call run_bench,latency,$(SIM_DIR)/latency.log,); code=$$?; $(call judge_bench,$$code,$(SIM_DIR)/latency.log)
	$(PYTHON) scripts/latency_table.py $(SIM_DIR)/latency.log --limit $(LATENCY_LIMIT) --run $(LATENCY_RUN) --out doc/latency.rst

.PHONY: latency_table

# PARTITION PINS
# A directed bench at the partition's own pins, for faults that the top's ports can't show: an out-of-range
# HYSTERESIS write, a mode change behind 20 answers held back at one port, and a mode change offered while
# mode_ready is low. BANK_PINS_RTL_DIR runs it on another copy of the RTL, BANK_PINS_OPTIONS adds plusargs.
BANK_PINS_DIR := build/bank_pins
BANK_PINS_RTL_DIR ?= rtl
BANK_PINS_OPTIONS ?=
BANK_PINS_MODULES := rps_sram_256x64 rps_sram_128x64 rps_sram_32x46 rps_clock_gate rps_sync rps_bank \
  rps_bank_ack_buffer rps_bank_config rps_bank_drain rps_bank_lookup rps_bank_migration rps_bank_slot \
  rps_bank_state_buffer rps_bank_sweep

bank_pins:
	@mkdir -p $(BANK_PINS_DIR)
	@printf '%s\n' '-v $(SIM_CELL_MODELS)' $(wildcard models/*.sv) $(BANK_PINS_MODULES:%=$(BANK_PINS_RTL_DIR)/%.sv) \
	  tests/cases/bank_pins_tb.sv > $(BANK_PINS_DIR)/files.f
	@$(call run_simulation,$(BANK_PINS_DIR)/files.f,bank_pins_tb,1) $(BANK_PINS_OPTIONS) > $(BANK_PINS_DIR)/run.log 2>&1; \
	  code=$$?; $(call judge_bench,$$code,$(BANK_PINS_DIR)/run.log)

.PHONY: bank_pins

# SIGN-OFF
# Every level from its RTL to GDS, the sign-off command on each, partition first with the equivalence proof
# of its routed netlist, then the project's own checks across the levels. Every step runs to its end, so
# one failure leaves the others' reports, and the target fails when any step failed. The command exits 0
# on OPEN, whose items stand in signoff/pending. Where eco/ holds a change, make signoff signs off the
# grade's change made in metal only, after building its base, and BASE=1 signs off the base alone.
# SIGNOFF_OPTIONS=--record writes both levels' figures into runs/signoff.csv. SIGNOFF_RUN names the run in
# the budget table that it writes.
SIGNOFF_OUT := build/signoff
SIGNOFF_OPTIONS ?=
SIGNOFF_RUN ?= MS-$(COMMIT)
IR_LIMIT := 3.0
BASE ?=

ECO_CHANGE := $(if $(wildcard eco/*.patch eco/*.tcl),1)

signoff:
	@$(MAKE) --no-print-directory signoff_level ECO=$(if $(BASE),,$(ECO_CHANGE))

signoff_level:
	@failed=""; \
	run() { echo "== $$*"; "$$@" || failed="$$failed\n  $$*"; }; \
	$(if $(ECO),run $(MAKE) gds abstract BLOCK=rps_bank ECO=; run $(MAKE) gds BLOCK=rps_top ECO=;) \
	run $(MAKE) $(if $(ECO),synth) gds abstract BLOCK=rps_bank; \
	run $(MAKE) equivalence BLOCK=rps_bank EQUIVALENCE_FROM=final; \
	run signoff run signoff/rps_bank$(VARIANT_SUFFIX).toml -j $(THREADS) $(SIGNOFF_OPTIONS) --out $(SIGNOFF_OUT)/rps_bank$(VARIANT_SUFFIX); \
	run $(MAKE) $(if $(ECO),synth) gds BLOCK=rps_top; \
	run signoff run signoff/rps_top$(VARIANT_SUFFIX).toml -j $(THREADS) $(SIGNOFF_OPTIONS) --out $(SIGNOFF_OUT)/rps_top$(VARIANT_SUFFIX); \
	run $(MAKE) check_floorplan BLOCK=rps_bank; \
	run $(MAKE) check_floorplan BLOCK=rps_top; \
	run $(MAKE) check_spares BLOCK=rps_bank; \
	run $(MAKE) check_spares BLOCK=rps_top; \
	$(if $(ECO),run $(MAKE) check_metal_only BLOCK=rps_bank; run $(MAKE) check_metal_only BLOCK=rps_top;) \
	run $(MAKE) check_vt_share; \
	run $(MAKE) flat_timing; \
	run $(MAKE) scan_exception; \
	run $(MAKE) budget_table BUDGET_DOC=$(BUDGET_OUT)/budgets.rst BUDGET_RUN=$(SIGNOFF_RUN); \
	run $(MAKE) scan_shift; \
	run $(MAKE) four_state; \
	run $(MAKE) latency_table; \
	run $(PYTHON) scripts/ir_sum.py $(SIGNOFF_OUT)/rps_bank$(VARIANT_SUFFIX)/report.json $(SIGNOFF_OUT)/rps_top$(VARIANT_SUFFIX)/report.json --limit $(IR_LIMIT); \
	if [ -n "$$failed" ]; then printf "signoff: failed steps:$$failed\n"; exit 1; fi; echo "signoff: every step passed"

# HAND-OFF VIEWS
# Each level's GDS, LEF, timing views by corner, netlist, and extraction and constraints by corner, in a
# handoff folder under its build folder. rps_top is the block that the chip places; the partition's views
# serve flat timing across both levels. The constraints are written from the final DEF with their clock
# arrivals resolved at each corner, so they source nothing. The make ends by reading the views back.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_FILES := $(HANDOFF)/$(BLOCK).gds $(HANDOFF)/$(BLOCK).lef $(HANDOFF)/$(BLOCK).v \
  $(foreach corner,slow fast typical,$(HANDOFF)/$(BLOCK)_$(corner).lib) \
  $(HANDOFF_CORNERS:%=$(HANDOFF)/$(BLOCK)_%.spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/$(BLOCK).$(mode).%.sdc))

handoff:
	$(MAKE) gds handoff_views BLOCK=rps_bank
	$(MAKE) gds handoff_views BLOCK=rps_top
	@status=0; for block in rps_bank rps_top; do \
	  $(MAKE) --no-print-directory handoff_check BLOCK=$$block || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "handoff: a read-back failed"; exit 1; fi; echo "handoff: every read-back passed"

handoff_views: $(HANDOFF_FILES)

$(HANDOFF)/$(BLOCK).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(BLOCK).v: $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final.v $@

$(HANDOFF)/$(BLOCK).lef: $(ABSTRACT)/$(BLOCK).lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(BLOCK)_%.lib: $(ABSTRACT)/$(BLOCK)_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The sign-off extracts the routed DEF afresh, and the hand-off takes the same extraction at each corner.
$(HANDOFF)/$(BLOCK)_%.spef: $(BUILD)/final.odb flow/extract.tcl $(PARTITION_LEFS)
	@mkdir -p $(@D)
	DEF=$(BUILD)/final.def CORNER=$* SPEF=$@ $(call run_extraction,flow/extract.tcl,$(BUILD)/logs/handoff_spef_$*.log) \
	  || (tail -20 $(BUILD)/logs/handoff_spef_$*.log; exit 1)

# The constraints of each mode at each corner, with the clock arrivals that their port budgets refer to.
$(HANDOFF)/$(BLOCK).%.sdc: $(SDC_FUNC) $(SDC_SHIFT) $(SDC_SOURCED) $(BUILD)/final.def $(HANDOFF_CORNERS:%=$(HANDOFF)/$(BLOCK)_%.spef) \
  flow/handoff_sdc.tcl flow/common.tcl flow/port_delays.tcl $(PARTITION_VIEWS)
	MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) HANDOFF=$(HANDOFF) \
	  $(call run_handoff_constraints,flow/handoff_sdc.tcl,$(BUILD)/logs/handoff_sdc_$*.log) || (tail -20 $(BUILD)/logs/handoff_sdc_$*.log; exit 1)

# READ-BACK
# The level's handed-off netlist, extraction and constraints, at the top with the partition's handed-off
# timing view and LEF, in a fresh timing session for each mode and corner. Setup at the slow corner and
# hold at the fast one must come within HANDOFF_TOLERANCE ps of the figures of the level's sign-off report.
HANDOFF_TOLERANCE := 2.0
HANDOFF_CHECK_VIEWS ?= $(HANDOFF)
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/$(LEVEL)/report.json
HANDOFF_RUNS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)_%))

handoff_check:
	@mkdir -p $(BUILD)/logs
	@status=0; for run in $(HANDOFF_RUNS); do \
	  log=$(BUILD)/logs/handoff_check_$$run.log; \
	  MODE=$${run%_*} CORNER=$${run#*_} HANDOFF_VIEWS=$(HANDOFF_CHECK_VIEWS) HANDOFF_PARTITION=$(PARTITION) \
	    HANDOFF_PARTITION_VIEWS=$(PARTITION_BUILD)/handoff SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	    HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) $(call run_handoff_check,scripts/handoff_check.tcl,$$log); code=$$?; \
	  grep -E '^(PASS|FAIL) ' $$log || echo "FAIL $(BLOCK) $$run: no verdict, exit $$code, log $$log"; \
	  if [ $$code -ne 0 ] || ! grep -q '^PASS ' $$log; then status=1; fi; \
	done; exit $$status

.PHONY: signoff signoff_level handoff handoff_views handoff_check
