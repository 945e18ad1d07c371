# Register pairs of an ECO

lassign $argv netlist pairs reference
puts "pair_registers: $pairs into $netlist"

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set text [read_file $netlist]
set synthesized [read_file $reference]
set count 0

# Give each spare flop its register's name
# The name is the one that synthesis gave the register's flop, so that the
# check's stages guide it to the pair. A register that the netlist already
# holds under that name can't take a spare.
foreach line [split [read_file $pairs] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line spare register
  set escaped [string map {\\ \\\\ . \\. [ \\[ ] \\] $ \\$ ( \\( ) \\) * \\* + \\+ ? \\? | \\| ^ \\^ \{ \\\{ \} \\\}} $register]
  if {![regexp -line "^\\s*\\S+\\s+(\\\\${escaped}\\$\\S*)\\s*\\(" $synthesized -> name]} {
    error "pair_registers: no flop of register $register in $reference"
  }
  if {[string first "$name " $text] >= 0} {
    error "pair_registers: $netlist already has $name"
  }
  set found [regsub -line "^(\\s*\\S+\\s+)${spare}(\\s*\\()" $text "\\1[string map {\\ \\\\ & \\&} $name] \\2" text]
  if {$found != 1} {
    error "pair_registers: no spare $spare in $netlist"
  }
  puts "pair_registers: $spare is $name"
  incr count
}

set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
puts "pair_registers: $count spares named after their registers"
