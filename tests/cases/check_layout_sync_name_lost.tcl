# Reset synchronizer flop under a name that the RTL lacks
# expect: FAIL sync_list

set inst [[ord::get_db_block] findInst {u_core_reset.release_stage1$_DFF_PN0_}]
if {$inst eq "NULL"} {
  error "no core reset first stage"
}
$inst rename {u_core_reset.release_first$_DFF_PN0_}
