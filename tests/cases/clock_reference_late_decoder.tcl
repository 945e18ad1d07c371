# Release 1.0's decoder output arrival at ss 150 ps later
# expect: FAIL decoder outputs mean arrival from release 1.0

set lines [split $text "\n"]
set index [lsearch -regexp $lines {^ss,arrival,decoder outputs,}]
if {$index < 0} {
  error "no ss row for the decoder outputs"
}
set fields [split [lindex $lines $index] ,]
lset fields 4 [format %.4f [expr {[lindex $fields 4] + 0.150}]]
lset lines $index [join $fields ,]
set text [join $lines "\n"]
puts "patch_copy: decoder outputs at ss moved to [lindex $fields 4] ns"
