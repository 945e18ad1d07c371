# Channel between two deskew memories narrower than its pins need
# expect: FAIL channels

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {*deskew?0?.*} [string map {\\ ""} [$inst getName]]]} {
    set upper $inst
  }
  if {[[$inst getMaster] isBlock] && [string match {*deskew?1?.*} [string map {\\ ""} [$inst getName]]]} {
    set lower $inst
  }
}
set gap [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
set shift [expr {$gap - [ord::microns_to_dbu 10.0]}]
lassign [$lower getLocation] x y
$lower setPlacementStatus PLACED
$lower setLocation $x [expr {$y + $shift}]
$lower setPlacementStatus FIRM
puts "check_layout: moved [$lower getName] [ord::dbu_to_microns $shift] um north"
