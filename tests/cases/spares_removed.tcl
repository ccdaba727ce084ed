# Every second spare group goes, and the XOR gates of the digit group with it.
set index 0
set removed {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z0-9]+)_} [$inst getName] -> group]} {
    if {[regexp {^[0-9]+$} $group] && $group % 2 == 0} {
      lappend removed $inst
    } elseif {$group eq "digit" && [string match XOR* [[$inst getMaster] getName]]} {
      lappend removed $inst
    }
  }
}
foreach inst $removed {
  odb::dbInst_destroy $inst
}
