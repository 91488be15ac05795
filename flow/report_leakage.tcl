# Leakage of a final layout at one corner, by threshold flavour and for the macros
# STAGE_ODB: the saved database; CORNER: SS, TT or FF (the Liberty files of that corner).
# Leakage does not depend on activity, so no workload is read. The SRAM views are
# typical-only and give the same figure at every corner.
foreach name {STAGE_ODB CORNER} {
  if {![info exists ::env($name)]} {
    puts "report_leakage: $name is not given"
    exit 1
  }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  puts "report_leakage: CORNER must be SS, TT or FF, not $corner"
  exit 1
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach flavour {R L SL} {
  # The releases of the kit's views that synthesis reads at SS
  foreach {kind release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${kind}_${flavour}VT_${corner}_nldm_${release}.lib*]
    if {[llength $files] != 1} {
      puts "report_leakage: no single $kind $flavour library of $release at $corner: $files"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x256.lib
read_db $::env(STAGE_ODB)

# Leakage of the instances of each flavour (the master's suffix; fill, tap and decap cells
# included) and of the macros, from the
# timer's power report of those cells one by one
proc leakage_of {cells} {
  global report_file
  if {[llength $cells] == 0} {
    return [list 0 0.0]
  }
  report_power -instances $cells -digits 6 -format json > $report_file
  set file [open $report_file]
  set text [read $file]
  close $file
  set count 0
  set sum 0.0
  foreach {match value} [regexp -all -inline {"leakage":\s*([-+0-9.eE]+)} $text] {
    incr count
    set sum [expr {$sum + $value}]
  }
  if {$count != [llength $cells]} {
    puts "report_leakage: [llength $cells] cells asked for, $count leakage figures read"
    exit 1
  }
  return [list $count $sum]
}

set report_file [file join [pwd] report_leakage.[pid].json]
set groups [dict create \
  R [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_R"] \
  L [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_L"] \
  SL [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_SL"] \
  macro [get_cells -quiet -filter "ref_name =~ fakeram*"]]
set sums [dict create]
set counts [dict create]
set total 0.0
foreach group {R L SL macro} {
  lassign [leakage_of [dict get $groups $group]] count sum
  dict set counts $group $count
  dict set sums $group $sum
  set total [expr {$total + $sum}]
}
file delete $report_file
if {[dict get $counts macro] != 10} {
  puts "report_leakage: [dict get $counts macro] macros found, not 10"
  exit 1
}
if {$total <= 0.0} {
  puts "report_leakage: no leakage was read"
  exit 1
}
puts [format "leakage at %s, final layout %s" $corner $::env(STAGE_ODB)]
foreach group {R L SL macro} {
  puts [format "  %-6s %6d instances  %9.4f mW  %5.1f%%" $group [dict get $counts $group] \
    [expr {[dict get $sums $group] * 1e3}] [expr {100.0 * [dict get $sums $group] / $total}]]
}
puts [format "  total  %6s        %9.4f mW" "" [expr {$total * 1e3}]]
