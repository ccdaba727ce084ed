set db [ord::get_db]
set block [ord::get_db_block]
set max_length $::env(RSU_SCAN_MAX_LENGTH)
set own_chains $::env(RSU_SCAN_CHAINS)

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc passes_signal {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

# Returns the port that clocks a pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[passes_signal $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A first synchronizer stage takes its data from a port or from a register of another clock.
proc is_first_stage {inst root} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return 1
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[passes_signal [$master getName]]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    if {[$master isSequential]} {
      set source_clock [$source findITerm CLK]
      return [expr {$source_clock ne "NULL" && [clock_root $source_clock] ne $root}]
    }
    return 0
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Takes a port's net off whatever drives it, such as the tie cell of an unstitched output.
proc free_output_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        lappend inputs [$other getNet]
      }
    }
    set still_driving 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set still_driving 1
      }
    }
    if {!$still_driving} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
          set tie [[lindex [$input getITerms] 0] getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
          }
        }
        if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
          odb::dbNet_destroy $input
        }
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Orders flops in bands 5 um high from north to south, alternating west-east and east-west.
proc snake_order {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [center $inst] x y
    lappend keyed [list $inst $x $y]
  }
  set band [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set ordered {}
  set bands [dict create]
  foreach entry $keyed {
    dict lappend bands [expr {[lindex $entry 2] / $band}] $entry
  }
  set turn 0
  foreach index [lsort -integer -decreasing [dict keys $bands]] {
    set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 1 [dict get $bands $index]] {
      lappend ordered [lindex $entry 0]
    }
    incr turn
  }
  return $ordered
}

# SCAN FLOPS BY CLOCK
set placed 0
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst isPlaced]} {
    incr placed
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    utl::error FLW 905 "Scan: no clock port reaches [$inst getName]."
  }
  dict lappend domains $root $inst
}
if {$placed == 0} {
  utl::error FLW 906 "Scan: the flops are not placed yet, so chains cannot follow their locations."
}

# CHAINS PER CLOCK
# Each clock gets at least enough chains to stay within the length limit, and the rest are shared
# by flop count, so chains never mix clocks.
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
}
set counts [dict create]
set assigned 0
dict for {root flops} $domains {
  set least [expr {max(1, int(ceil([llength $flops] / double($max_length))))}]
  dict set counts $root $least
  incr assigned $least
}
if {$assigned > $own_chains} {
  utl::error FLW 907 "Scan: $total flops in [dict size $domains] clocks need $assigned chains of at most $max_length, and only $own_chains ports exist."
}
while {$assigned < $own_chains} {
  set best ""
  set best_length 0
  dict for {root flops} $domains {
    set length [expr {[llength $flops] / double([dict get $counts $root])}]
    if {$length > $best_length} {
      set best $root
      set best_length $length
    }
  }
  dict incr counts $best
  incr assigned
}

# STITCHING
set chain 0
set summary {}
foreach root [lsort [dict keys $domains]] {
  set flops [dict get $domains $root]
  set chain_count [dict get $counts $root]
  set by_x {}
  foreach inst $flops {
    lappend by_x [list $inst [lindex [center $inst] 0]]
  }
  set by_x [lmap entry [lsort -integer -index 1 $by_x] {lindex $entry 0}]
  set size [expr {int(ceil([llength $by_x] / double($chain_count)))}]
  for {set part 0} {$part < $chain_count} {incr part} {
    set members [snake_order [lrange $by_x [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]]
    if {![llength $members]} {
      utl::error FLW 908 "Scan: chain $chain of $root would be empty."
    }

    # A chain must not end on a first synchronizer stage, so such a flop moves up the chain.
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![is_first_stage [lindex $members $index] $root]} {
        break
      }
    }
    if {$index < 0} {
      utl::error FLW 909 "Scan: chain $chain holds first synchronizer stages only."
    }
    if {$index != $last} {
      set keep [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend members $keep
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 910 "Scan: no port scan_in\[$chain\] or scan_out\[$chain\]."
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    set position 0
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [pin_net [$inst findITerm QN] "scan_chain_${chain}_$position"]
      incr position
    }
    free_output_port $scan_out
    $scan_out connect $net
    lappend summary "$chain:$root:[llength $members]"
    incr chain
  }
}
utl::info FLW 911 "Scan: chains (port:clock:flops) $summary."

# PARTITION CHAINS
# Chain j of partition k passes through scan_in and scan_out [own + chains * k + j].
if {[info exists ::env(RSU_PARTITION)]} {
  set partition_chains $::env(RSU_PARTITION_CHAINS)
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(RSU_PARTITION)} {
      continue
    }
    if {![regexp {([0-9]+)[^0-9]*$} [$inst getName] -> k]} {
      utl::error FLW 912 "Scan: no index in the partition name [$inst getName]."
    }
    for {set j 0} {$j < $partition_chains} {incr j} {
      set port [expr {$own_chains + $partition_chains * $k + $j}]
      foreach {pin port_name} [list "scan_in\[$j\]" "scan_in\[$port\]" "scan_out\[$j\]" "scan_out\[$port\]"] {
        set iterm [$inst findITerm $pin]
        set bterm [$block findBTerm $port_name]
        if {[$iterm getNet] ne "NULL" && [$iterm getNet] eq [$bterm getNet]} {
          continue
        }
        if {[string match scan_out* $port_name]} {
          free_output_port $bterm
          $bterm connect [pin_net $iterm "scan_pass_$port"]
        } else {
          $iterm disconnect
          set net [$bterm getNet]
          if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $port_name]
            $bterm connect $net
          }
          $iterm connect $net
        }
        utl::info FLW 913 "Scan: [$inst getName]/$pin joined to $port_name."
      }
    }
  }
}

# SCAN ENABLE TREE
# Leaf buffers drive the enable pins within 10 um squares, and trunk buffers drive the leaves
# within 40 um squares. A square with more sinks than a buffer drives within the slew limit is
# split along x. The buffers are kept from the placer's buffer removal.
set scan_enable [$block findNet scan_en]
regexp {_([A-Z]+)$} $::env(TAP_CELL_NAME) -> flavour
set buffer_master [$db findMaster BUFx4_ASAP7_75t_$flavour]
set trunk_master [$db findMaster BUFx8_ASAP7_75t_$flavour]

proc build_level {sinks square master prefix driver_net most} {
  set block [ord::get_db_block]
  set step [expr {int($square * [$block getDbUnitsPerMicron])}]
  set squares [dict create]
  foreach sink $sinks {
    lassign $sink iterm x y
    dict lappend squares "[expr {$x / $step}],[expr {$y / $step}]" $sink
  }
  set groups [dict create]
  dict for {key members} $squares {
    set parts [expr {([llength $members] + $most - 1) / $most}]
    set size [expr {([llength $members] + $parts - 1) / $parts}]
    set members [lsort -integer -index 1 $members]
    for {set part 0} {$part < $parts} {incr part} {
      dict set groups "$key,$part" [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    }
  }
  set created {}
  set index 0
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $members {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
    set net [odb::dbNet_create $block "${prefix}_net_$index"]
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    foreach sink $members {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend created [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $created
}

set sinks {}
dict for {root flops} $domains {
  foreach inst $flops {
    lassign [center $inst] x y
    lappend sinks [list [$inst findITerm SE] $x $y]
  }
}
set leaves [build_level $sinks 10 $buffer_master scan_en_leaf $scan_enable 24]
set trunks [build_level $leaves 40 $trunk_master scan_en_trunk $scan_enable 16]
foreach entry [concat $leaves $trunks] {
  set buffer [[lindex $entry 0] getInst]
  $buffer setDoNotTouch 1
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
}
utl::info FLW 914 "Scan: scan_en drives [llength $trunks] trunk and [llength $leaves] leaf buffers."
