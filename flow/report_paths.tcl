# Worst paths by unit of the final layout, one mode and corner a session
set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL SRAM} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(STAGE_DEF)

# Clock gates in shift
# The kit puts a when condition on the open-gate falling arc from CLK to GCLK. With
# scan_en held at 1 the timer then passes no rising edge through a clock gate, and every
# register behind one goes unclocked in shift. We read a copy without that condition, as
# sign-off does.
proc read_sequential {file} {
  set in [open $file]
  set text [read $in]
  close $in
  set count [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
    $text {\1} text]
  if {!$count} {
    error "$file: no clock gate arc with the open-gate condition"
  }
  set copy $::env(WORK_DIR)/[file tail $file]
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  read_liberty $copy
}

# Libraries of the corner
# The SRAM views are typical only, so both corners read the same ones.
set lib_dir $platform/lib/NLDM
suppress_message STA 1212
foreach flavour {R L} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}VT_${corner}_nldm_211120.lib.gz
  read_sequential $lib_dir/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}VT_${corner}_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x256.lib

# Parasitics and constraints
# The constraints time the layout to find the mean clock arrival, and the timer keeps
# the reduced net models that it made on the way. The SPEF is therefore read again after.
set spef $::env(PARASITICS_DIR)/$corner.spef
read_spef $spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# Setup at the slow corner, hold at the fast one
set check [expr {$corner eq "FF" ? "min" : "max"}]
suppress_message STA 1010
puts "Mode $mode, corner $corner, parasitics $spef"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc short {name} {
  regsub {\$_[A-Z0-9_]+_/} $name / name
  return $name
}

# Worst path of a group
# The row splits the path into the launch clock latency, clock to output (access time
# at a macro), gates, wire and capture clock latency, with the CRPR credit and the
# setup or hold time. Depth counts the gates between launch and capture. The full
# reports go to a file of their own, since the next search frees the path.
set details $::env(WORK_DIR)/${mode}_${corner}_paths.txt
close [open $details w]
puts [format "\n%-24s %7s %5s %7s %7s %7s %7s %7s %6s %6s  %s" group slack depth launch \
  "clk-out" gates wire capture crpr check "start -> end"]
proc worst_path {label args} {
  global check details
  set search [list -path_delay $check -group_path_count 1 -sort_by_slack {*}$args]
  set ends [sta::find_timing_paths {*}$search]
  if {![llength $ends]} {
    error "$label: no path"
  }
  set end [lindex $ends 0]
  set slack [$end slack]
  set capture [$end target_clk_delay]
  set margin [$end margin]
  # The bounds of the crossings ignore clock latency, so only their data path counts.
  set bound [$end is_path_delay]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [$end pin]]
  set points [get_property $end points]
  set output [[lindex $points 0] arrival]
  set depth 0
  set gates 0.0
  set wire 0.0
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set delay [expr {[$point arrival] - [$previous arrival]}]
    if {[[$point pin] instance] eq [[$previous pin] instance]} {
      set gates [expr {$gates + $delay}]
      incr depth
    } else {
      set wire [expr {$wire + $delay}]
    }
    set previous $point
  }

  # The timer gives the launch clock path and the CRPR credit only in its reports.
  set scratch $::env(WORK_DIR)/path.json
  report_checks {*}$search -format json > $scratch
  set in [open $scratch]
  set json [read $in]
  close $in
  if {![regexp {"crpr": ([-+.e0-9]+)} $json -> crpr]} {
    error "$label: no CRPR in the report"
  }
  set launch 0.0
  if {[regexp {"source_clock_path": \[(.*?)\],\s*"source_path"} $json -> clock_path]} {
    set launch [lindex [regexp -all -inline {"arrival": ([-+.e0-9]+)} $clock_path] end]
  }
  set clocks [list [ps $launch] [ps $capture] [ps $crpr]]
  if {$bound} {
    set clocks {- - -}
  }
  puts [format "%-24s %7s %5d %7s %7s %7s %7s %7s %6s %6s  %s -> %s" $label [ps $slack] $depth \
    [lindex $clocks 0] [ps [expr {$output - $launch}]] [ps $gates] [ps $wire] [lindex $clocks 1] \
    [lindex $clocks 2] [ps $margin] [short $start] [short $finish]]
  set out [open $details a]
  puts $out "\n$label"
  close $out
  report_checks {*}$search -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 1 \
    >> $details
  return $slack
}

# Worst slack alone, for the tables
proc slack_of {args} {
  global check
  set ends [sta::find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return ""
  }
  ps [[lindex $ends 0] slack]
}

proc least {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} {
    return "-"
  }
  tcl::mathfunc::min {*}$values
}

# Cells by name, where every pattern must match
proc cells {args} {
  set found {}
  foreach pattern $args {
    set matched [get_cells -quiet $pattern]
    if {![llength $matched]} {
      error "$pattern matches no cell"
    }
    lappend found {*}$matched
  }
  return $found
}

proc macros {master} {
  set cells [get_cells -filter "ref_name == $master" *]
  if {![llength $cells]} {
    error "no $master macro"
  }
  return $cells
}

# Cells of a bus register by 32-bit word
proc words {pattern name} {
  set found {}
  foreach cell [cells $pattern] {
    if {![regexp "$name\\\[(\\d+)\\\]" [get_full_name $cell] -> bit]} {
      error "$pattern: no bit in [get_full_name $cell]"
    }
    dict lappend found [expr {$bit / 32}] $cell
  }
  return $found
}

# Groups
if {$mode eq "shift"} {
  worst_path worst
  worst_path "clk to clk" -from [get_clocks clk] -to [get_clocks clk]
  worst_path "hclk to hclk" -from [get_clocks hclk] -to [get_clocks hclk]
  worst_path "crossings" -from [get_clocks hclk] -to [get_clocks clk]
} else {
  set buffers [macros fakeram_256x128]
  set tables [macros fakeram7_256x256]
  set fft u_fft_engine
  set read_shuffle $fft.u_read_shuffle
  set write_shuffle $fft.u_write_shuffle
  set selects [cells $read_shuffle.bank_select* $read_shuffle.lane_select*]

  worst_path worst

  # Centre
  worst_path "read staging" -to [cells $read_shuffle.staging*]
  worst_path "read staging, data" -from $buffers -to [cells $read_shuffle.staging*]
  worst_path "read shuffle" -to [cells $read_shuffle.operands*]
  worst_path "read shuffle, data" -from [cells $read_shuffle.staging*] \
    -to [cells $read_shuffle.operands*]
  worst_path "read shuffle, select" -from $selects -to [cells $read_shuffle.operands*]
  worst_path "read select decode" -to $selects
  worst_path "butterfly" -to [cells $fft.g_butterfly*.u_butterfly.*]
  worst_path "scaler" -to [cells $fft.u_scaler.*]
  worst_path "write shuffle" -to [cells $write_shuffle.bank_wdata*]
  worst_path "write shuffle, data" -from [cells $fft.u_scaler.results*] \
    -to [cells $write_shuffle.bank_wdata*]
  worst_path "write shuffle, select" -from [cells $fft.u_sequencer.* $write_shuffle.word_local*] \
    -to [cells $write_shuffle.bank_wdata*]

  # Twiddles
  worst_path "twiddle ROM" -to [cells $fft.g_butterfly*.u_twiddle_rom.*]
  worst_path "twiddle multipliers" -to [cells $fft.g_butterfly*.g_multiplier*.u_multiplier.*]

  # LMS update
  worst_path "LMS update" -to [cells u_equalizer.u_lms.*]
  worst_path "LMS to channel table" -from [cells u_equalizer.u_lms.*] -to $tables

  # CORDICs
  worst_path "vectoring CORDICs" -to [cells u_cordic_vector*]
  worst_path "rotating CORDICs" -to [cells u_equalizer.g_port*.u_rotate.*]

  # SRAMs
  worst_path "into buffers" -to $buffers
  worst_path "into buffers, write data" -from [cells $write_shuffle.bank_wdata*] -to $buffers
  worst_path "out of buffers" -from $buffers
  worst_path "into channel tables" -to $tables
  worst_path "out of channel tables" -from $tables

  puts "\nMacros: worst slack in and out"
  foreach macro [concat $buffers $tables] {
    puts [format "  %-48s %7s %7s" [get_full_name $macro] [slack_of -to $macro] [slack_of -from $macro]]
  }
}

# Shuffle routes
# Static timing does not know the select values, so a pass pattern shows only in the
# routes that it uses. Bank word b.l is lane l of bank b, and base is the group's digit
# sum. Before the last pass, operand p reads lane slot of bank (base + p), with operands
# 1 and 2 swapped in the radix-2 pass, and result q goes to lane slot of bank (base + q).
# In the last pass operand p reads lane p of bank slot, and result q goes to lane q of
# bank slot.
if {$mode eq "func" && $check eq "max"} {
  set staging [words $read_shuffle.staging* staging]
  set operands [words $read_shuffle.operands* operands]
  set results [words $fft.u_scaler.results* results]
  set collect [words $write_shuffle.bank_wdata* bank_wdata]

  puts "\nRead routes, worst slack from bank word b.l to operand p"
  puts [format "  %-4s %s" p [join [lmap word [lsort -integer [dict keys $staging]] {
    format %6s [expr {$word / 4}].[expr {$word % 4}] }]]]
  foreach operand {0 1 2 3} {
    set row {}
    foreach word [lsort -integer [dict keys $staging]] {
      set route($operand,$word) [slack_of -from [dict get $staging $word] -to [dict get $operands $operand]]
      lappend row [format %6s $route($operand,$word)]
    }
    puts [format "  %-4s %s" $operand [join $row]]
  }

  puts "\nWrite routes, worst slack from result q to bank word b.l"
  puts [format "  %-4s %s" q [join [lmap word [lsort -integer [dict keys $collect]] {
    format %6s [expr {$word / 4}].[expr {$word % 4}] }]]]
  foreach result {0 1 2 3} {
    set row {}
    foreach word [lsort -integer [dict keys $collect]] {
      set back($result,$word) [slack_of -from [dict get $results $result] -to [dict get $collect $word]]
      lappend row [format %6s $back($result,$word)]
    }
    puts [format "  %-4s %s" $result [join $row]]
  }

  puts "\nPass patterns, worst slack of the routes that each uses"
  puts [format "  %-28s %7s %7s %7s %7s" pattern 0 1 2 3]
  foreach {name order} {"radix-4, by base" {0 1 2 3} "radix-2, by base" {0 2 1 3}} {
    set row {}
    foreach base {0 1 2 3} {
      set values {}
      foreach operand {0 1 2 3} {
        foreach slot {0 1 2 3} {
          set bank [expr {($base + [lindex $order $operand]) % 4}]
          lappend values $route($operand,[expr {4 * $bank + $slot}])
        }
      }
      lappend row [least $values]
    }
    puts [format "  %-28s %7s %7s %7s %7s" "read, $name" {*}$row]
  }
  set row {}
  foreach slot {0 1 2 3} {
    lappend row [least [lmap operand {0 1 2 3} { set route($operand,[expr {4 * $slot + $operand}]) }]]
  }
  puts [format "  %-28s %7s %7s %7s %7s" "read, last pass, by slot" {*}$row]
  set row {}
  foreach base {0 1 2 3} {
    set values {}
    foreach bank {0 1 2 3} {
      foreach slot {0 1 2 3} {
        lappend values $back([expr {($bank - $base) % 4}],[expr {4 * $bank + $slot}])
      }
    }
    lappend row [least $values]
  }
  puts [format "  %-28s %7s %7s %7s %7s" "write, by base" {*}$row]
  set row {}
  foreach slot {0 1 2 3} {
    lappend row [least [lmap lane {0 1 2 3} { set back($lane,[expr {4 * $slot + $lane}]) }]]
  }
  puts [format "  %-28s %7s %7s %7s %7s" "write, last pass, by slot" {*}$row]
}

puts "\nFull reports in $details"
