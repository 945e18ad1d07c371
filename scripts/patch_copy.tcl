# Source copy with a deliberate fault

lassign $argv case source target

set input [open $source]
set text [read $input]
close $input

# Tie one pin of one netlist instance to a constant
proc tie_pin {name pin value} {
  global text
  set start [string first "\\$name" $text]
  if {$start < 0} {
    error "no instance $name in the netlist"
  }
  set end [string first ";" $text $start]
  set cell [string range $text $start $end]
  if {![regsub "\\.$pin\\(\[^)\]*\\)" $cell ".$pin\($value\)" patched]} {
    error "instance $name has no pin $pin"
  }
  set text [string replace $text $start $end $patched]
  puts "patch_copy: $name pin $pin tied to $value"
}

# Replace one line pattern of an RTL file
proc replace_line {pattern replacement} {
  global text
  if {[regsub -line -- $pattern $text $replacement text] != 1} {
    error "'$pattern' does not match exactly one line"
  }
  puts "patch_copy: '$pattern' replaced"
}

source $case

set output [open $target w]
puts -nonewline $output $text
close $output
puts "patch_copy: wrote $target"
