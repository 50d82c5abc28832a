# The partition's own RTL and the wrappers it uses; the top's files stay out.
RTL_FILES ?= $(wildcard rtl/rps_sram_*.sv) rtl/rps_clock_gate.sv $(wildcard rtl/rps_bank*.sv)
