foreach name {SPARE_LEVEL SPARE_DEF SPARE_LEFS SPARE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "spare_map: $name is not set"
    exit 1
  }
}
set level $::env(SPARE_LEVEL)
set out [open $::env(SPARE_OUT) w]

# A revision whose layout is not built yet gets a line in the map and no fault.
if {![file readable $::env(SPARE_DEF)]} {
  puts $out "$level: no layout at $::env(SPARE_DEF)\n"
  close $out
  puts "spare_map: $level not built"
  exit 0
}
foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANGES
# Each ECO script lists the spare cells that it takes, a row each: instance, master, role.
set changes [dict create]
set listed [dict create]
set faults {}
if {[info exists ::env(SPARE_ECO_DIR)] && [file isdirectory $::env(SPARE_ECO_DIR)]} {
  foreach path [lsort [glob -nocomplain -directory $::env(SPARE_ECO_DIR) *.tsv]] {
    set change [file rootname [file tail $path]]
    set channel [open $path]
    foreach line [split [read $channel] \n] {
      set fields [split [string trimright $line \r] \t]
      if {[llength $fields] < 3 || [lindex $fields 0] in {"" instance}} {
        continue
      }
      # A spare flop is renamed after the register it stands for; its spare name comes fourth.
      lassign $fields instance master role spare_name
      if {[dict exists $listed $instance]} {
        lappend faults "$instance is listed by both [lindex [dict get $listed $instance] 0] and $change"
      }
      dict set listed $instance [list $change $master $role $spare_name]
      dict lappend changes $change $instance
    }
    close $channel
  }
}

# GROUPS
set groups [dict create]
foreach inst [$block getInsts] {
  set spare_name [$inst getName]
  if {[dict exists $listed $spare_name] && [lindex [dict get $listed $spare_name] 3] ne ""} {
    set spare_name [lindex [dict get $listed $spare_name] 3]
  }
  if {[regexp {^spare_([a-z0-9]+)_(.+)$} $spare_name -> group kind]} {
    dict lappend groups $group $inst
  }
}

proc short {master} {
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {} name
  return $name
}

# Walks back from a flop's scan input through buffers, inverters, flops and partitions to the
# scan_in port that starts its chain.
proc chain_of {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
        return $chain
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return -
    }
    set source [$driver getInst]
    set master [$source getMaster]
    set pin [[$driver getMTerm] getName]
    if {[$master isBlock] && [regexp {^scan_out\[([0-9]+)\]$} $pin -> index]} {
      set net [[$source findITerm "scan_in\[$index\]"] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
      set net [[$source findITerm A] getNet]
    } elseif {[string match SDF* [$master getName]]} {
      set net [[$source findITerm SI] getNet]
    } else {
      return -
    }
  }
  return -
}

# USE
# A cell is used once an input leaves its group's tie net (the clock tie for a flop's clock), or
# once its output drives a net with another pin or a port; the via-ready landing's net holds the
# output alone. A tie is used once its net reaches a cell outside its group.
set rows {}
set used_rows {}
set used_total 0
set cell_total 0
dict for {group members} $groups {
  set cells [dict create]
  set ties 0
  set used 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set name [$inst getName]
    set master [$inst getMaster]
    set is_used 0
    if {[string match "spare_${group}_tie_*" $name]} {
      incr ties
      set net [[$inst findITerm L] getNet]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {![string match "spare_${group}_*" [[$iterm getInst] getName]]} {
            set is_used 1
          }
        }
        if {[llength [$net getBTerms]]} {
          set is_used 1
        }
      }
    } else {
      dict incr cells [short $master]
      incr cell_total
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            set is_used 1
          }
        } elseif {[$iterm isInputSignal]} {
          # A split group's clusters have ties of their own, named after the group's.
          set kind [expr {[[$iterm getMTerm] getName] eq "CLK" ? "clock" : "data"}]
          if {$net eq "NULL" || ![string match "spare_${group}_low_${kind}*" [$net getName]]} {
            set is_used 1
          }
        }
      }
    }
    if {!$is_used} {
      if {[dict exists $listed $name]} {
        lappend faults "$name is listed by [lindex [dict get $listed $name] 0] but still tied"
      }
      continue
    }
    incr used
    incr used_total
    set clock -
    set chain -
    if {[string match SDF* [$master getName]]} {
      set clock_net [[$inst findITerm CLK] getNet]
      set clock [expr {$clock_net eq "NULL" ? "open" : [$clock_net getName]}]
      set chain [chain_of $inst]
    }
    if {[dict exists $listed $name]} {
      lassign [dict get $listed $name] change listed_master role
      if {$listed_master ne [short $master] && $listed_master ne [$master getName]} {
        lappend faults "$name is [short $master], $change lists it as $listed_master"
      }
    } else {
      set change none
      set role -
      lappend faults "$name is used, and no change lists it"
    }
    lappend used_rows [list $name [short $master] $group $change $role $clock $chain]
  }
  set count [llength $members]
  set summary {}
  foreach {name number} [lsort -stride 2 -index 0 $cells] {
    lappend summary "$name $number"
  }
  lappend rows [list $group [expr {$sum_x / $count}] [expr {$sum_y / $count}] [join $summary ", "] $ties $used]
}
dict for {instance entry} $listed {
  if {[$block findInst $instance] eq "NULL"} {
    lappend faults "[lindex $entry 0] lists $instance, which the layout lacks"
  } elseif {![string match spare_* $instance] && ![string match spare_* [lindex $entry 3]]} {
    lappend faults "[lindex $entry 0] lists $instance, which is no spare cell"
  }
}

# MAP
# Ordinary groups come in number order, the covering groups (c) and the revision B groups after.
proc group_order {a b} {
  set a_number [string is digit -strict $a]
  set b_number [string is digit -strict $b]
  if {$a_number && $b_number} {
    return [expr {$a - $b}]
  }
  if {$a_number != $b_number} {
    return [expr {$a_number ? -1 : 1}]
  }
  if {$a eq $b} {
    return 0
  }
  return [expr {[lindex [lsort -dictionary [list $a $b]] 0] eq $a ? -1 : 1}]
}
set rows [lsort -command [list apply {{a b} {group_order [lindex $a 0] [lindex $b 0]}}] $rows]

puts $out "$level: [llength $rows] groups, $cell_total cells, $used_total used ($::env(SPARE_DEF))"
puts $out ""
puts $out [format "  %-16s %8s %8s  %-5s %-5s %s" group "x (um)" "y (um)" ties used cells]
foreach row $rows {
  lassign $row group x y cells ties used
  puts $out [format "  %-16s %8.2f %8.2f  %-5d %-5d %s" spare_$group $x $y $ties $used $cells]
}
puts $out ""
if {[llength $used_rows]} {
  puts $out [format "  %-28s %-8s %-8s %-14s %-12s %-24s %s" instance master group change role "clock net" "scan chain"]
  foreach row [lsort -index 0 -dictionary $used_rows] {
    puts $out [format "  %-28s %-8s %-8s %-14s %-12s %-24s %s" {*}$row]
  }
  puts $out ""
}
if {[dict size $changes]} {
  foreach change [lsort [dict keys $changes]] {
    set masters [dict create]
    foreach instance [dict get $changes $change] {
      dict incr masters [lindex [dict get $listed $instance] 1]
    }
    set summary {}
    foreach {name number} [lsort -stride 2 -index 0 $masters] {
      lappend summary "$name $number"
    }
    puts $out "  change $change: [llength [dict get $changes $change]] cells, [join $summary {, }]"
  }
  puts $out ""
}
foreach fault $faults {
  puts $out "  FAULT $fault"
}
if {[llength $faults]} {
  puts $out ""
}
close $out

puts "spare_map: $level, [llength $rows] groups, $cell_total cells, $used_total used, [llength $faults] faults"
foreach fault $faults {
  puts "spare_map: FAULT $fault"
}
exit [expr {[llength $faults] ? 1 : 0}]
