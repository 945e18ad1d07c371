# Engine clock gating from the testbench runs

set passed 0
set failed 0
proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "engine_gate: pass $name: $detail"
  } else {
    incr failed
    puts "engine_gate: FAIL $name: $detail"
  }
}

# Read each run
# A run counts when the testbench passed and the probe of each of the four
# lanes reported its counts. Any clock edge that reaches an idle engine
# fails the run.
set track 0
foreach log $argv {
  set name [file rootname [file rootname [file tail $log]]]
  if {![file exists $log]} {
    result "run $name" 0 "$log is missing"
    continue
  }
  set file [open $log]
  set lines [split [read $file] "\n"]
  close $file
  set verdicts [lsearch -all -inline -regexp $lines {^BENCH (PASS|FAIL)}]
  set probes [lsearch -all -inline -regexp $lines {^engine_gate: .*clock edges on idle engines \(}]
  set edges 0
  set run_track 0
  foreach line $probes {
    if {[regexp {: ([0-9]+) cycles in TRACK, [0-9]+ idle engine cycles, ([0-9]+) clock edges} $line -> cycles count]} {
      incr edges $count
      incr run_track $cycles
    }
  }
  incr track $run_track
  if {[llength $verdicts] != 1 || [lindex $verdicts 0] ne "BENCH PASS"} {
    result "run $name" 0 "testbench verdict '$verdicts'"
  } elseif {[llength $probes] != 4} {
    result "run $name" 0 "[llength $probes] probe reports, 4 expected"
  } else {
    result "run $name" [expr {$edges == 0}] "$edges clock edges on idle engines, $run_track lane cycles in TRACK"
  }
}

# Check that the runs reached tracking
result tracking [expr {$track > 0}] "$track lane cycles in TRACK over [llength $argv] runs"

puts "engine_gate: $passed passed, $failed failed"
exit [expr {$failed > 0}]
