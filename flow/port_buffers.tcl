# Port buffers
# Every switching input drives its logic through a buffer of its own. The flow's port
# buffering passes over a few inputs, so those are found and buffered here. The clocks
# get their root buffers from the tree, and scan_en and scan_mode are constant in every
# timed mode.
set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in {clk hclk scan_en scan_mode}} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {![llength $loads]} {
    continue
  }
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$first getMaster] getName]]} {
    continue
  }
  insert_buffer -net [get_nets -of_objects [get_ports $name]] -buffer_cell BUFx3_ASAP7_75t_L \
    -buffer_name port_buffer_$added -net_name port_net_$added
  incr added
}
puts "Port buffers: $added inputs buffered"
