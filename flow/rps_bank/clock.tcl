# The tree's wires run on M5, so they are estimated with its values rather than the platform's mean,
# which is about two and a half times the resistance.
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]
