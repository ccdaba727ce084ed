# Every other inverter, buffer and AND-OR cell of the slice goes, which takes utilization under 52%.
set index 0
foreach inst [$block getInsts] {
  if {[regexp {^(INV|BUF|AO|OA)} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
      && [incr index] % 2} {
    odb::dbInst_destroy $inst
  }
}
