# The banks are one hardened partition. Synthesis and layout read its abstract, never its RTL.
PARTITION := rps_bank
PARTITION_BUILD ?= build/$(PARTITION)
PARTITION_LEFS := $(PARTITION_BUILD)/abstract/$(PARTITION).lef
PARTITION_SLOW_LIBS := $(PARTITION_BUILD)/abstract/$(PARTITION)_slow.lib
PARTITION_FAST_LIBS := $(PARTITION_BUILD)/abstract/$(PARTITION)_fast.lib
PARTITION_TYPICAL_LIBS := $(PARTITION_BUILD)/abstract/$(PARTITION)_typical.lib
# The partition's clock report gives its own insertion delay to the top's tree.
PARTITION_CLOCK_REPORT := $(PARTITION_BUILD)/reports/final_clock.rpt
PARTITION_GDS := $(PARTITION_BUILD)/final.gds
RTL_FILES ?= $(filter-out rtl/$(PARTITION).sv rtl/$(PARTITION)_%.sv,$(wildcard rtl/*.sv))

$(PARTITION_LEFS) $(PARTITION_SLOW_LIBS) $(PARTITION_FAST_LIBS) $(PARTITION_TYPICAL_LIBS):
	@echo "$@ is missing: make abstract BLOCK=$(PARTITION) writes it"
	@exit 1
