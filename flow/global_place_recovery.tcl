# After global placement, with spare cells
set flow_dir [file dirname [info script]]
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/port_buffers.tcl
