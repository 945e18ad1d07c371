# Timing loop latency from the testbench runs

set limit 12
set passed 0
set failed 0
proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "loop_latency: pass $name: $detail"
  } else {
    incr failed
    puts "loop_latency: FAIL $name: $detail"
  }
}

# Read each run
# A run counts when the testbench passed and the loop assertion never
# reported. The probe's line gives how often the assertion was evaluated
# and the longest latency it saw.
set checks 0
set longest -1
set bounds {}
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
  set fired [lsearch -all -inline -regexp $lines {timing_loop: lane}]
  set probe [lsearch -inline -regexp $lines {^loop_latency: [0-9]+ checks}]
  if {![regexp {^loop_latency: ([0-9]+) checks, longest (-?[0-9]+) core cycles, limit ([0-9]+)} $probe -> run_checks run_longest bound]} {
    result "run $name" 0 "no probe line, so the run did not finish"
    continue
  }
  incr checks $run_checks
  set longest [expr {max($longest, $run_longest)}]
  lappend bounds $bound
  set bench_passed [expr {[llength $verdicts] == 1 && [lindex $verdicts 0] eq "BENCH PASS"}]
  set detail "[expr {$bench_passed ? {BENCH PASS} : [lindex [concat $verdicts {{no verdict}}] 0]}], $run_checks checks, longest $run_longest core cycles"
  if {[llength $fired] > 0} {
    append detail ", assertion fired [llength $fired] times: [lindex $fired 0]"
  }
  result "run $name" [expr {$bench_passed && [llength $fired] == 0}] $detail
}

# Judge the figure
set bounds [lsort -unique $bounds]
result "assertion bound" [expr {$bounds eq $limit}] "the RTL assertion checks at most $bounds core cycles, the limit is $limit"
result "loop latency" [expr {$checks > 0 && $longest >= 0 && $longest <= $limit}] \
  "longest $longest core cycles over $checks evaluations of the assertion, limit $limit"

puts "loop_latency: $passed passed, $failed failed"
exit [expr {$failed > 0}]
