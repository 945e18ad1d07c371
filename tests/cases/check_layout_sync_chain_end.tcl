# Lane 0 chain ending on a reset flag's first stage
# expect: chain 8 ends on the first stage

# The flag's first stage takes its D from the core reset multiplexer and not
# from a flop, so the stitcher's rule for first stages does not see it.
set block [ord::get_db_block]
set moved [$block findInst {lane\[0\].u_capture.u_fifo.u_rd_reset_sync.stage1$_DFF_PN0_}]
if {$moved eq "NULL"} {
  error "no reset flag first stage in lane 0"
}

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

# Take the flop out of its place in the chain
set moved_q [[$moved findITerm Q] getNet]
set before [[$moved findITerm SCD] getNet]
set after [scan_load $moved_q]
if {$after eq "NULL"} {
  error "[$moved getName] drives no scan input"
}
[$after findITerm SCD] disconnect
[$after findITerm SCD] connect $before

# Put it behind the chain's last flop
set scan_port [$block findBTerm {scan_out[8]}]
set last_net [$scan_port getNet]
[$moved findITerm SCD] disconnect
[$moved findITerm SCD] connect $last_net
$scan_port disconnect
$scan_port connect $moved_q
