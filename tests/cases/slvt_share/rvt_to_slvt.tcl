# ----------------------------------------------------------------------------
# rvt_to_slvt.tcl  Every RVT cell turned into its SLVT twin
# ----------------------------------------------------------------------------

set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
