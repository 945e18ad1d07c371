# Netlist output port removal

lassign $argv source target port
puts "strip_ports: $port off $source"

set channel [open $source]
set text [read $channel]
close $channel

# Drop the port from the header
set header_end [string first ";" $text [string first "module " $text]]
set header [string range $text 0 $header_end]
set count [regsub -all "(\\(|,)\\s*\\\\?$port\\s*(?=,|\\))" $header {\1} stripped]
regsub {\(\s*,} $stripped {(} stripped
regsub {,\s*\)} $stripped {)} stripped
if {$count != 1} {
  error "strip_ports: $port is not in the header of $source"
}

# Declare it as a wire
set body [string range $text [expr {$header_end + 1}] end]
set count [regsub "output\\s*(\\\[\[^\]\]*\\\])?\\s*\\\\?$port\\s*;" $body {wire \1 PORT_NAME;} body]
if {$count != 1} {
  error "strip_ports: no output declaration of $port in $source"
}
set body [string map [list PORT_NAME $port] $body]

set channel [open $target w]
puts -nonewline $channel "$stripped$body"
close $channel
puts "strip_ports: wrote $target"
