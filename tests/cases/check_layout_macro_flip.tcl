# Deskew macro turned the wrong way
# expect: FAIL memory_order

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8" && [$inst getOrient] eq "MX"} {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    break
  }
}
