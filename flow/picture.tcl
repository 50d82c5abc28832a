read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS) $env(PARTITION_LEFS)] {
    read_lef $lef
}
read_def $env(DEF)

# Cells, macros and partitions without the supply nets, which would cover them. At coarser resolutions
# the standard cells are no longer drawn.
set picture [file normalize $env(PICTURE)]
file delete $picture
# A picture on which chosen nets are drawn afterwards spans exactly the die and shows no other wire.
set options {}
if {[info exists env(PICTURE_DIE)]} {
    set die [[ord::get_db_block] getDieArea]
    lappend options -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -resolution 0.25 {*}$options -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
if {![file exists $picture]} {
    error "picture: $picture was not written"
}
