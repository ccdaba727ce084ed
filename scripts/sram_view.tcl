#!/usr/bin/env tclsh

lassign $argv source target
if {$target eq ""} {
  puts stderr "usage: tclsh scripts/sram_view.tcl IN.lib OUT.lib"
  exit 2
}

set in [open $source]
set text [read $in]
close $in

# The kit's view charges 1.345 pJ on every edge of both clock pins, about
# 5.7 mW a macro at speed, while sign-off adds its own 1.5 mW for each SRAM.
# Drop every internal_power group and keep the timing as it is.
set kept {}
set removed 0
set depth 0
set skipping 0
foreach line [split $text \n] {
  if {!$skipping && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
    set skipping 1
    set depth 0
    incr removed
  }
  if {$skipping} {
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth <= 0} {
      set skipping 0
    }
    continue
  }
  lappend kept $line
}

if {$skipping || $removed == 0} {
  puts stderr "sram_view: no complete internal_power group found in $source"
  exit 1
}

set out [open $target w]
puts -nonewline $out [join $kept \n]
close $out
puts "sram_view: removed $removed internal_power groups from $source"
