# After global placement: port buffers, then spare cells
set post_global_place_dir [file dirname [info script]]
source [file join $post_global_place_dir port_buffers.tcl]
source [file join $post_global_place_dir spare_cells.tcl]
