# Pin placement by interface
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Each pin is put on the nearest track of its layer, inside the die and touching its edge.
# A pin on an edge of the notch stands 72 nm inside it instead, since the notch is an
# obstruction on every layer, which a pin may not touch and which counts as wide metal.
proc snap {layer_name value along_x} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set pattern [expr {$along_x ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  lassign $pattern origin count pitch
  set dbu [$block getDbUnitsPerMicron]
  set position [expr {round($value * $dbu)}]
  expr {($origin + round(($position - $origin) / double($pitch)) * $pitch) / double($dbu)}
}

proc place_row {ports layer x y step_x step_y {inward_x 0} {inward_y 0}} {
  foreach port $ports {
    if {$step_y == 0} {
      set location [list [snap $layer $x 1] [expr {$y + $inward_y}]]
    } else {
      set location [list [expr {$x + $inward_x}] [snap $layer $y 0]]
    }
    place_pin -pin_name $port -layer $layer -location $location
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
}

set width $::env(OUTLINE_WIDTH)
set height $::env(OUTLINE_HEIGHT)
set notch_x $::env(NOTCH_WIDTH)
set notch_y $::env(NOTCH_HEIGHT)

# Clock and reset at the notch corner
place_row {clk rst_n} M5 [expr {$notch_x - 1.5}] $notch_y -1.5 0 0 0.114

# Samples on the notch's inner edges
set samples [concat {afe_valid afe_first afe_short} [bus afe_data0 12]]
place_row $samples M5 [expr {$notch_x - 5.0}] $notch_y -1.0 0 0 0.114
place_row [bus afe_data1 12] M4 $notch_x [expr {$notch_y - 2.0}] 0 -1.0 0.114 0

# Bins on the east edge, between the channel-table macros
set bins [concat {bin_ready bin_valid} [bus bin_data 64]]
place_row $bins M4 $width [expr {$height / 2.0 - 32.5}] 0 1.0 -0.042 0

# Scan on the north edge, west part
set scan [concat {scan_en scan_mode} [bus scan_in 8] [bus scan_out 8]]
place_row $scan M5 3.0 $height 1.0 0 0 -0.042

# AHB-Lite and its clock and reset on the north edge, above the slave
set ahb [concat {hclk ahb_hresetn ahb_hsel ahb_hwrite ahb_hready} \
  [bus ahb_htrans 2] [bus ahb_hsize 3] [bus ahb_haddr 15] [bus ahb_hwdata 32] \
  {ahb_hreadyout ahb_hresp} [bus ahb_hrdata 32]]
set ahb_start 24.0
set ahb_step [expr {floor(($notch_x - $ahb_start) / [llength $ahb] / 0.048) * 0.048}]
place_row $ahb M5 $ahb_start $height $ahb_step 0 0 -0.042
