# Setup slack by endpoint

source [file join [file dirname [info script]] .. flow stage.tcl]
set database $::env(SLACK_DB)
set parasitics $::env(SLACK_PARASITICS)
set table $::env(SLACK_TABLE)
set slack_bound 4.0

proc say {message} {
  puts "slack_correlation: $message"
}

# Open the layout
say "reading $database"
read_db $database
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$parasitics in {placement global_routing}} {
  read_modes $parasitics
} else {
  read_modes [dict create ss $parasitics/ppmrx_ss.spef ff $parasitics/ppmrx_ff.spef]
}
say "parasitics from $parasitics"

# Write the worst path of each endpoint
file mkdir [file dirname $table]
set out [open $table w]
puts $out "endpoint\tslack_ns"
set count 0
foreach path [find_timing_paths -path_delay max -scenes func_ss -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $slack_bound] {
  puts $out "[get_full_name [get_property $path endpoint]]\t[format %.4f [get_property $path slack]]"
  incr count
}
close $out
say "$count endpoints under $slack_bound ns written to $table"
if {$count == 0} {
  say "FAIL no endpoint read"
  exit 1
}
