# The north slice row moves 4 um further north, so the channel between the rows exceeds 12 um.
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rsu_slice"} {
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 > $middle} {
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] x y
      $inst setLocation $x [expr {$y + 4 * $dbu}]
      $inst setPlacementStatus $status
    }
  }
}
