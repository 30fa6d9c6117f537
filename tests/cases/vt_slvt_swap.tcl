# Every second LVT or RVT cell swapped for its SLVT twin, which takes the
# SLVT share of either level well past 28%.
set swap 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin_name]} {
    continue
  }
  set swap [expr {!$swap}]
  set twin [[ord::get_db] findMaster $twin_name]
  if {$swap && $twin ne "NULL"} {
    $inst swapMaster $twin
  }
}
