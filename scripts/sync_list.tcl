# Synchronizer first stages from the RTL

package require json
yosys -import

proc say {message} {
  puts "sync_list: $message"
}

# Read the file list
set channel [open design.json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set sources [dict get $design files]
say "$top from [llength $sources] sources"

# Elaborate with the hierarchy kept
# The kit cells and memories are read as black boxes. Each instance becomes a
# module of its own, named after its wrapper and its path below the top, as in
# sync_2ff$ppmrx.lane[2].u_capture.u_drop_sync. The assertions are left
# out, since the list needs only the registers and the reader refuses some
# of their temporal forms.
foreach library $::env(SYNC_LIBS) {
  read_liberty -lib $library
}
read_slang --top $top --keep-hierarchy --ignore-assertions -j 4 {*}$sources
hierarchy -top $top

# List a selection without the warning of an empty one
proc selected {args} {
  set lines [split [tee -q -s result.string select -list {*}$args] \n]
  return [lsearch -all -inline -not -regexp $lines {^(Warning:.*)?$}]
}

# Width and lowest index of a wire
proc wire_width {module wire} {
  set text [tee -q -s result.string dump "$module/w:$wire"]
  if {![regexp -line {^\s*wire (.*)\\(\S+)$} $text -> options name] || $name ne $wire} {
    error "$module has no wire $wire"
  }
  if {![regexp {width ([0-9]+)} $options -> width]} {
    set width 1
  }
  if {![regexp {offset ([0-9]+)} $options -> offset]} {
    set offset 0
  }
  return [list $width $offset]
}

# First-stage registers of each wrapper
# A reset synchronizer has two: release_stage1 takes the constant once the raw
# reset is released, and sync_stage1 samples release_stage2, which the raw
# reset clears at any time. These two are the only synchronizer modules in
# rtl/.
set wrappers {sync_2ff {stage1} reset_sync {release_stage1 sync_stage1}}

# List the flops of every instance
set lines {}
set total 0
set expected 0
dict for {wrapper registers} $wrappers {
  set modules [lsearch -all -inline -not [selected "$wrapper\$$top.*"] */*]
  set instances [selected "t:$wrapper\$$top.*"]
  if {[llength $modules] == 0 || [llength $modules] != [llength $instances]} {
    error "[llength $modules] $wrapper modules for [llength $instances] instances"
  }
  set count 0
  foreach module [lsort $modules] {
    set path [string range $module [string length "$wrapper\$$top."] end]

    # Expect one first stage a bit of a data synchronizer, two for a reset
    if {$wrapper eq "sync_2ff"} {
      set stages [lindex [wire_width $module d] 0]
    } else {
      set stages 2
    }
    incr expected $stages
    lappend lines "# $wrapper $path $stages"

    foreach register $registers {
      set drivers [selected "$module/w:$register" %ci1 "$module/t:\$*dff*" %i]
      if {[llength $drivers] != 1} {
        error "$path.$register has [llength $drivers] flop cells"
      }
      lassign [wire_width $module $register] width offset
      if {$width == 1} {
        lappend lines "$path.$register"
        incr count
        continue
      }
      for {set bit $offset} {$bit < $offset + $width} {incr bit} {
        lappend lines "$path.$register\[$bit\]"
        incr count
      }
    }
  }
  say "[llength $modules] $wrapper instances, $count first stages"
  incr total $count
}
if {$total != $expected} {
  error "$total first stages listed, $expected expected from the instances"
}

# Write the list
set channel [open $::env(SYNC_LIST) w]
puts $channel "# expect $expected"
puts $channel [join $lines \n]
close $channel
say "wrote $total first stages to $::env(SYNC_LIST)"
