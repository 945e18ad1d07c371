# Lane flop moved into a core chain
# expect: chain 0 mixes

set block [ord::get_db_block]
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {__(buf|clkbuf|inv|clkinv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [scan_load [$output getNet]]
          if {$found ne "NULL"} {
            return $found
          }
        }
      }
    }
  }
  return NULL
}
proc next_flop {net} {
  set found [scan_load $net]
  if {$found eq "NULL"} {
    error "no scan input on [$net getName]"
  }
  return $found
}
proc q {inst} {
  return [[$inst findITerm Q] getNet]
}

# Take the second flop out of the lane 0 chain
set lane_first [next_flop [[$block findBTerm {scan_in[8]}] getNet]]
set moved [next_flop [q $lane_first]]
set lane_third [next_flop [q $moved]]
[$lane_third findITerm SCD] disconnect
[$lane_third findITerm SCD] connect [q $lane_first]

# Put it behind the first flop of core chain 0
set core_first [next_flop [[$block findBTerm {scan_in[0]}] getNet]]
set core_second [next_flop [q $core_first]]
[$moved findITerm SCD] disconnect
[$moved findITerm SCD] connect [q $core_first]
[$core_second findITerm SCD] disconnect
[$core_second findITerm SCD] connect [q $moved]
