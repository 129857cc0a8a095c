# ----------------------------------------------------------------------------
# broken_chain.tcl  One scan flop's SI cut from its chain
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set cut ""
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  set flop [$block findInst $inst]
  if {[string match SDFH* [[$flop getMaster] getName]] && [string match *u_pipe* $inst]} {
    set cut $flop
    break
  }
}
if {$cut eq ""} {
  error "broken_chain: no scan flop to cut"
}
[$cut findITerm SI] disconnect
