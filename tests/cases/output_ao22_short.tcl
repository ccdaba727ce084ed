# Three AO22 of the hole's group go, which leaves it short of twice the hole's 14.
set removed {}
foreach inst [$block getInsts] {
  if {[string match spare_output_* [$inst getName]] && [string match AO22* [[$inst getMaster] getName]]} {
    lappend removed $inst
  }
}
foreach inst [lrange $removed 0 2] {
  odb::dbInst_destroy $inst
}
