# Holds the FFT unit bench's SRAM read to write-back latency to the specification's
# 14 cycles: tclsh check_latency.tcl LOG
set limit 14
set log [lindex $argv 0]
if {$log eq "" || ![file readable $log]} {
  puts "FAIL cannot read the bench log '$log'"
  exit 1
}

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

set figures {}
set passed 0
set input [open $log]
while {[gets $input line] >= 0} {
  if {$line eq "BENCH PASS"} {
    set passed 1
  }
  if {![string match "FIGURE fft_read_to_writeback_cycles*" $line]} {
    continue
  }
  if {![regexp {^FIGURE (fft_read_to_writeback_cycles(?:_4096|_512)?) (\d+)$} $line -> name cycles]} {
    fail "unparsed line: $line"
    continue
  }
  if {[dict exists $figures $name]} {
    fail "$name is given twice"
  }
  dict set figures $name $cycles
}
close $input

if {!$passed} {
  fail "the bench did not pass, so its figures do not count"
}
if {![dict exists $figures fft_read_to_writeback_cycles]} {
  fail "no fft_read_to_writeback_cycles figure in $log"
}
dict for {name cycles} $figures {
  puts "$name $cycles (limit $limit)"
  if {$cycles > $limit} {
    fail "$name is $cycles cycles, over $limit"
  }
}

if {$failures} {
  puts "check_latency: $failures failures"
  exit 1
}
puts "check_latency: passed"
