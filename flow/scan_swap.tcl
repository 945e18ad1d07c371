# Scan flop swap

source [file join [file dirname [info script]] stage.tcl]
open_stage 4_taps

# Replace every flop by its scan twin
# The twin has the same pins plus SCD and SCE, so a new instance takes over
# the old one's nets and name; SCD stays open until the chains are stitched.
set scan_enable [[[block] findBTerm scan_en] getNet]
set flops [lsearch -all -inline -regexp [lmap inst [[block] getInsts] {
  list [[$inst getMaster] getName] $inst
}] {^sky130_fd_sc_hd__e?df}]
set counts [dict create]
foreach flop $flops {
  lassign $flop master_name inst
  regsub {^sky130_fd_sc_hd__} $master_name {sky130_fd_sc_hd__s} twin_name
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for [$inst getName]"
  }
  set name [$inst getName]
  set scan [odb::dbInst_create [block] $twin "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  dict incr counts $twin_name
}

# Swap the synthesized and2_0 for and2_1
# The layout never chooses and2_0, whose npc layer breaks rule npc.2 beside
# some neighbours, but synthesis does. and2_1 has the same size and pins.
set and2_1 [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
set swapped 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__and2_0"} {
    $inst swapMaster $and2_1
    incr swapped
  }
}
progress "swapped $swapped and2_0 for and2_1"

global_connect
dict for {twin count} $counts {
  progress "$count x $twin"
}
progress "swapped [llength $flops] flops"

save_stage 5_scan_swap
