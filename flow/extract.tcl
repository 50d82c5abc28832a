read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $env(PARTITION_LEFS)] {
    read_lef $lef
}
read_def $env(DEF)

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance. They take the platform's values per cut, which
# its wire settings give in kilohms.
set channel [open $env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer resistance]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
        incr cuts
    }
}
close $channel
if {$cuts == 0} {
    error "extract: no via resistance in $env(PLATFORM_DIR)/setRC.tcl"
}

# EXTRACTION
# The kit's rules hold a single model, so the slow and the fast corner both take model 0.
define_process_corner -ext_model_index 0 $env(CORNER)
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $env(SPEF)
