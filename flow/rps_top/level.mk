# The banks are one hardened partition. Synthesis and layout read its abstract, never its RTL.
PARTITION := rps_bank
PARTITION_BUILD ?= build/$(PARTITION)$(GRADE_SUFFIX)$(ECO_SUFFIX)
PARTITION_LEFS := $(PARTITION_BUILD)/abstract/$(PARTITION).lef
PARTITION_SLOW_LIBS := $(PARTITION_BUILD)/abstract/$(PARTITION)_slow.lib
PARTITION_FAST_LIBS := $(PARTITION_BUILD)/abstract/$(PARTITION)_fast.lib
PARTITION_TYPICAL_LIBS := $(PARTITION_BUILD)/abstract/$(PARTITION)_typical.lib
PARTITION_BUDGET_LIBS := $(PARTITION_BUILD)/abstract/$(PARTITION)_fast_budget.lib
PARTITION_GDS := $(PARTITION_BUILD)/final.gds
RTL_FILES ?= $(filter-out rtl/$(PARTITION).sv rtl/$(PARTITION)_%.sv,$(wildcard rtl/*.sv))

$(PARTITION_LEFS) $(PARTITION_SLOW_LIBS) $(PARTITION_FAST_LIBS) $(PARTITION_TYPICAL_LIBS) $(PARTITION_BUDGET_LIBS):
	@echo "$@ is missing: make abstract BLOCK=$(PARTITION) writes it"
	@exit 1

# The clock script takes the late cell derate from the constraints.
CLOCK_INPUTS := flow/sdc_figures.tcl
