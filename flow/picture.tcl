read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $env(PARTITION_LEFS)] {
    read_lef $lef
}
read_def $env(DEF)

# Cells, macros and partitions without the supply nets, which would cover them. At coarser resolutions
# the standard cells are no longer drawn.
set picture [file normalize $env(PICTURE)]
file delete $picture
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
if {![file exists $picture]} {
    error "picture: $picture was not written"
}
