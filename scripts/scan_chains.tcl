foreach name {CHAIN_DEF CHAIN_LEFS CHAIN_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "scan_chains: $name is not set"
    exit 1
  }
}
set partition_table ""
if {[info exists ::env(CHAIN_PARTITION_TABLE)] && $::env(CHAIN_PARTITION_TABLE) ne ""} {
  set partition_table $::env(CHAIN_PARTITION_TABLE)
}
foreach path [concat $::env(CHAIN_DEF) $::env(CHAIN_LEFS) $partition_table] {
  if {![file readable $path]} {
    puts "scan_chains: missing input $path"
    exit 1
  }
}

foreach lef $::env(CHAIN_LEFS) {
  read_lef $lef
}
read_def $::env(CHAIN_DEF)
set block [ord::get_db_block]
set level [$block getName]

# PARTITION CHAINS
# Lines of the slice's table read "chain length inverted".
set partition_chains [dict create]
if {$partition_table ne ""} {
  set channel [open $partition_table]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*([0-9]+)\s+([0-9]+)\s+([01])\s*$} $line -> chain length inverted]} {
      dict set partition_chains $chain [list $length $inverted]
    }
  }
  close $channel
}

# Follows a net through buffers and inverters (repair also uses the clock inverters CKINVDC on
# data) and returns {load inverted} for every chain load
# found: an SI pin, a partition's scan_in pin or a scan_out port.
proc chain_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {($pin eq "SI" && [string match SDF* $master])
                || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
        lappend found [list $iterm $inverted]
      }
    }
  }
  return $found
}

# TRACE
set ports 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr ports
  }
}
set faults {}
set rows {}
set chained [dict create]
for {set chain 0} {$chain < $ports} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    lappend faults "no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set inverted 0
  set end ""
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] chain loads after $length flops"
      break
    }
    lassign [lindex $loads 0] load flipped
    set inverted [expr {$inverted ^ $flipped}]
    if {[string match *dbBTerm $load]} {
      set end [$load getName]
      break
    }
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      regexp {\[([0-9]+)\]} [[$load getMTerm] getName] -> pin
      set name "[$inst getName]/$pin"
    } else {
      set name [$inst getName]
    }
    if {[dict exists $chained $name]} {
      set end "a loop at $name"
      break
    }
    dict set chained $name $chain
    if {[[$inst getMaster] isBlock]} {
      if {![dict exists $partition_chains $pin]} {
        set end "partition [$inst getName] chain $pin, which the partition table lacks"
        break
      }
      lassign [dict get $partition_chains $pin] inner_length inner_inverted
      incr length $inner_length
      set inverted [expr {$inverted ^ $inner_inverted}]
      set net [[$inst findITerm "scan_out\[$pin\]"] getNet]
      continue
    }
    # The flop stores SI and drives QN, so each one inverts.
    incr length
    set inverted [expr {!$inverted}]
    set net [[$inst findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend faults "chain $chain from scan_in\[$chain\] ends at $end"
    continue
  }
  lappend rows [list $chain $length $inverted]
}

# COVERAGE
# Every scan flop but the spares must sit on exactly one chain.
set left_out {}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr flops
    if {![dict exists $chained [$inst getName]]} {
      lappend left_out [$inst getName]
    }
  }
}
if {[llength $left_out]} {
  lappend faults "[llength $left_out] scan flops on no chain [lrange $left_out 0 2]"
}

# TABLE
set channel [open $::env(CHAIN_TABLE) w]
foreach row $rows {
  puts $channel [join $row " "]
}
close $channel
foreach row $rows {
  lassign $row chain length inverted
  puts "scan_chains: $level chain $chain, $length flops, [expr {$inverted ? {inverted} : {not inverted}}]"
}
puts "scan_chains: $level, [llength $rows] chains, $flops scan flops of its own"
if {[llength $faults]} {
  foreach fault $faults {
    puts "scan_chains: FAIL $fault"
  }
  exit 1
}
