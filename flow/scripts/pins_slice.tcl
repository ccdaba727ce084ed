# SIGNAL PINS
# Every signal pin goes on the north edge, which faces the channel between the slice rows at the
# top (the north row is mirrored about x).
set names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $names -region top:*
