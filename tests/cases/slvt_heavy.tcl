# Every other logic cell with an SLVT twin is swapped to it, which takes the share past 35%.
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin ne "NULL" && [incr index] % 2} {
      $inst swapMaster $twin
    }
  }
}
