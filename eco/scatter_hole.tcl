# SCATTER HOLE
# sc_valid drops for one cycle after every 16th accepted beat, and in that cycle the unit does
# what sc_ready low would do. The patch counts a copy of beat_accepted, loaded from the same D
# net, and gives hole_n, hold_n and the port's valid. hold_n masks advance after the gate that makes it and the registered term of the
# output gates' enables, and hole_n masks the acceptance into beat_accepted on its registered side,
# so no gate is put between sc_ready and the gates it drives.
source [file join [file dirname [info script]] spare_patch.tcl]

set change scatter_hole
set bindings [dict create]
set block [ord::get_db_block]

# REGISTERS
set offer [eco_register {^u_stage_fifo\.offer\$}]
set beat_accepted [eco_register {^u_stage_fifo\.beat_accepted\$}]
dict set bindings offer_n [list net [eco_pin_net $offer QN]]

dict set bindings reset_core_n [list net [eco_pin_net [eco_register {^reset_core\$}] QN]]

# ACCEPTANCE
# The copy of beat_accepted loads from the first buffer after the AND that makes the acceptance,
# ahead of the buffers that carry it to the register, which stands far from the port.
proc acceptance_gate {sc_ready_net} {
  set found {}
  set queue [list $sc_ready_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [eco_pin_net $inst Y]
      } elseif {[regexp {^AND[234]} $master]} {
        set next [eco_pin_net $inst Y]
        while {1} {
          set load ""
          foreach candidate [$next getITerms] {
            if {[$candidate isInputSignal]} {
              set load [$candidate getInst]
            }
          }
          if {$load eq "" || ![regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
            break
          }
          set next [eco_pin_net $load Y]
        }
        if {$load ne "" && [regexp {^u_stage_fifo\.beat_accepted\$} [eco_plain [$load getName]]]} {
          lappend found $inst
        }
      }
    }
  }
  if {[llength $found] != 1} {
    utl::error ECO 27 "[llength $found] gates make the acceptance into beat_accepted"
  }
  return [lindex $found 0]
}
set acceptance [acceptance_gate [[$block findBTerm sc_ready] getNet]]
set acceptance_net [eco_pin_net $acceptance Y]
foreach iterm [$acceptance_net getITerms] {
  if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
    set acceptance_net [eco_pin_net [$iterm getInst] Y]
    break
  }
}
dict set bindings beat_accepted_next [list net $acceptance_net exact]

# PORT
# The patch's gate goes ahead of the buffer that drives the pin, where sc_valid has its own
# polarity.
set port_buffer [[eco_driver [[$block findBTerm sc_valid] getNet]] getInst]
if {![string match BUF* [[$port_buffer getMaster] getName]]} {
  utl::error ECO 23 "sc_valid is not driven by a buffer"
}
lassign [eco_source [eco_pin_net $port_buffer A]] register inverted
if {$register eq "" || ![regexp {^u_stage_fifo\.sc_valid\$} [eco_plain [$register getName]]] || !$inverted} {
  utl::error ECO 24 "the port buffer's input is not sc_valid through buffers and an inverter"
}
dict set bindings sc_valid [list net [eco_pin_net $port_buffer A] exact]
dict set bindings port_valid [list pins [list [$port_buffer findITerm A]]]
dict set bindings hole_n [list pins {}]
dict set bindings hold_n [list pins {}]
dict set bindings hold [list pins {}]

dict lappend ::eco_record $change {*}[eco_apply_patch $change $::env(ECO_PATCH_DIR)/$change/${change}_patch.v $bindings \
  {output} {. u_stage_fifo.%s}]
set hole_n [dict get $::eco_port_nets $change.hole_n]
set hold_n [dict get $::eco_port_nets $change.hold_n]
set hold [dict get $::eco_port_nets $change.hold]

# SC_READY'S GATES
# Every gate that sc_ready reaches through buffers is one of three kinds, and any other stops the
# script:
# - advance, an OR2 of sc_ready and offer's inverted output. Each gate that advance reaches
#   through buffers has hold_n ANDed into another input of the same product term, one outside
#   sc_ready's cone. Behind an inverter of advance, hold is ORed into another input of the same
#   sum where there is one, and each other pin takes a NAND2 of its own, of advance and hold_n.
# - the AND into beat_accepted's D (through buffers): another input is masked by hole_n.
# - an OAI21 that ORs sc_ready into one term and ANDs a registered one, reaching an output gate's
#   enable through an odd number of inverters: the AND term is masked by hold_n.
proc sc_ready_net {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "sc_ready"} {
        return 1
      }
    }
    set driver [eco_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc buffered_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[buffered_loads [eco_pin_net $inst Y]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc reaches {net pattern} {
  foreach iterm [buffered_loads $net] {
    if {[regexp $pattern [eco_plain [[$iterm getInst] getName]]]} {
      return 1
    }
  }
  return 0
}

set sc_ready_net [[$block findBTerm sc_ready] getNet]
set cone [eco_cone $sc_ready_net]
set masked 0
set advance_nands {}
foreach iterm [buffered_loads $sc_ready_net] {
  set gate [$iterm getInst]
  set master [[$gate getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  set output [eco_pin_net $gate Y]
  if {[string match OR2* $master] || [string match NOR2* $master]} {
    set other [eco_pin_net $gate [expr {$pin eq "A" ? "B" : "A"}]]
    lassign [eco_source $other] register inverted
    if {$register ne $offer || $inverted} {
      utl::error ECO 40 "[$gate getName] ORs sc_ready with something other than offer's inverted output"
    }
    # Timing repair may give advance as a NOR2 and an inverter, whose output then stands for the OR2's.
    if {[string match NOR2* $master]} {
      set inverters [buffered_loads $output]
      if {[llength $inverters] != 1 || ![string match INV* [[[[lindex $inverters 0] getInst] getMaster] getName]]} {
        utl::error ECO 48 "[$gate getName] NORs sc_ready into something other than one inverter"
      }
      set output [eco_pin_net [[lindex $inverters 0] getInst] Y]
    }
    foreach load [buffered_loads $output] {
      set next [$load getInst]
      set next_master [[$next getMaster] getName]
      if {[string match INV* $next_master]} {
        set without {}
        foreach inverted_load [buffered_loads [eco_pin_net $next Y]] {
          set target [$inverted_load getInst]
          set allowed {}
          foreach side [$target getITerms] {
            if {[$side isInputSignal] && ![dict exists $cone [[$side getNet] getName]] && ![eco_avoided $side]} {
              lappend allowed [[$side getMTerm] getName]
            }
          }
          set sibling [eco_or_sibling [[$target getMaster] getName] [[$inverted_load getMTerm] getName] $allowed]
          if {$sibling eq ""} {
            lappend without $inverted_load
          } else {
            dict lappend ::eco_record $change [eco_force_pin $change [$target findITerm $sibling] $hold inverted_advance {output}]
          }
        }
        foreach pin $without {
          set row [eco_nand_pins $change [eco_pin_net $next A] $hold_n [list $pin] inverted_advance {output}]
          lappend advance_nands [$block findInst [lindex $row 0]]
          dict lappend ::eco_record $change $row
        }
        continue
      }
      set allowed {}
      foreach side [$next getITerms] {
        if {[$side isInputSignal] && ![dict exists $cone [[$side getNet] getName]] && ![eco_avoided $side]} {
          lappend allowed [[$side getMTerm] getName]
        }
      }
      set sibling [eco_and_sibling $next_master [[$load getMTerm] getName] $allowed]
      if {$sibling eq ""} {
        # No other input can mask advance here (an OR3, say), so this pin takes advance through a
        # spare AO22 with hold_n.
        dict lappend ::eco_record $change [eco_gate_pin $change $load $hold_n advance {output}]
        continue
      }
      dict lappend ::eco_record $change [eco_gate_pin $change [$next findITerm $sibling] $hold_n advance {output}]
    }
  } elseif {[regexp {^AND[234]} $master] && [reaches $output {^u_stage_fifo\.beat_accepted\$}]} {
    set allowed {}
    foreach side [$gate getITerms] {
      if {[$side isInputSignal] && ![dict exists $cone [[$side getNet] getName]] && ![eco_avoided $side]} {
        lappend allowed [[$side getMTerm] getName]
      }
    }
    set sibling [eco_and_sibling $master $pin $allowed]
    if {$sibling eq ""} {
      utl::error ECO 45 "[$gate getName] has no input outside sc_ready's cone to mask"
    }
    dict lappend ::eco_record $change [eco_gate_pin $change [$gate findITerm $sibling] $hole_n acceptance {output}]
  } elseif {[regexp {^OA(I?)21x} $master -> negated] && $pin in {A1 A2}} {
    # The term reaches the output gates' enable uninverted, through an inverter after an OAI21.
    set inverted [expr {$negated eq "I"}]
    set net $output
    while {1} {
      set next ""
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set next [$load getInst]
        }
      }
      if {$next eq "" || ![regexp {^(BUF|INV)} [[$next getMaster] getName] -> kind]} {
        break
      }
      set inverted [expr {$kind eq "INV" ? !$inverted : $inverted}]
      set net [eco_pin_net $next Y]
    }
    if {$inverted || ![reaches $net {^u_stage_fifo\.g_lane\[\d\]\.u_output_gate\.}]} {
      utl::error ECO 41 "[$gate getName] does not reach an output gate's enable uninverted"
    }
    dict lappend ::eco_record $change [eco_gate_pin $change [$gate findITerm B] $hold_n enable_term {output}]
  } elseif {[regexp {^AO(I?)21x} $master -> negated] && $pin in {A1 A2}} {
    # Timing repair may give the same term as an AO21, or an AOI21 and an inverter: the enable is
    # then (x & sc_ready) | B, and masking x and B both masks the whole term.
    set inverted [expr {$negated eq "I"}]
    set net $output
    while {1} {
      set next ""
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          set next [$load getInst]
        }
      }
      if {$next eq "" || ![regexp {^(BUF|INV)} [[$next getMaster] getName] -> kind]} {
        break
      }
      set inverted [expr {$kind eq "INV" ? !$inverted : $inverted}]
      set net [eco_pin_net $next Y]
    }
    if {$inverted || ![reaches $net {^u_stage_fifo\.g_lane\[\d\]\.u_output_gate\.}]} {
      utl::error ECO 46 "[$gate getName] does not reach an output gate's enable uninverted"
    }
    set other [expr {$pin eq "A1" ? "A2" : "A1"}]
    dict lappend ::eco_record $change [eco_gate_pin $change [$gate findITerm $other] $hold_n enable_term {output}]
    dict lappend ::eco_record $change [eco_gate_pin $change [$gate findITerm B] $hold_n enable_term {output}]
  } else {
    utl::error ECO 42 "sc_ready reaches [$gate getName] ($master), which the script does not know"
  }
  incr masked
}
utl::info ECO 43 "$change: $masked of sc_ready's gates masked"

# LONG NETS
dict lappend ::eco_record $change {*}[eco_buffer_long_nets $change 60 {output}]

# ADVANCE TAPS
# A NAND2 is slower than the inverter it stands in for, on the grant path from sc_ready, and most
# buffers between advance's gate and that inverter are revision A's hold buffers. Each NAND2 reads
# advance from the earliest net of that chain at which the worst hold slack through it, over the
# corners, is still tap_hold_margin. Where none is, delay stages of its own, a spare buffer or a
# pair of inverters at a time, go ahead of its advance input until its hold is, while its setup
# slack is still stage_setup (a stage at SS takes about 25 ps of it). Wires are revision A's
# extracted ones, except on nets whose pins changed, which the timer then takes without wire;
# that read within 3 ps of the routed result. Flat timing reads these paths from sc_ready up to
# 17 ps worse than the top alone: release 1.9's first layout of the hole had a NAND2 into
# prefetch_head, on the advance gate's own net, at 16.8 ps here and +0.2 ps flat. The margin of
# 25 ps leaves flat timing about 8 ps, as revision A has.
set tap_hold_margin 25.0
set stage_setup 40.0
proc advance_chain {net} {
  set chain [list $net]
  while {1} {
    set driver [eco_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $chain
    }
    set net [eco_pin_net [$driver getInst] A]
    set chain [linsert $chain 0 $net]
  }
}

foreach nand $advance_nands {
  set pin [$nand findITerm A]
  set original [$pin getNet]
  set output [get_pins [$nand getName]/Y]
  set chosen $original
  foreach candidate [advance_chain $original] {
    $pin disconnect
    $pin connect $candidate
    set hold [get_property $output slack_min]
    set setup [get_property $output slack_max]
    utl::info ECO 46 [format "%s: %s reading %s: hold %.1f ps, setup %.1f ps" $change [$nand getName] \
      [$candidate getName] $hold $setup]
    if {$hold >= $tap_hold_margin} {
      set chosen $candidate
      break
    }
  }
  $pin disconnect
  $pin connect $original
  if {$chosen ne $original} {
    eco_connect $pin $chosen
  }
  utl::info ECO 47 "$change: [$nand getName] reads advance from [$chosen getName]"

  set site [eco_center $nand]
  set stages 0
  while {1} {
    set hold [get_property $output slack_min]
    set setup [get_property $output slack_max]
    utl::info ECO 58 [format "%s: %s behind %d delay stages: hold %.1f ps, setup %.1f ps" \
      $change [$nand getName] $stages $hold $setup]
    if {$hold >= $tap_hold_margin || $setup < $stage_setup || $stages >= 4} {
      break
    }
    set buffer [eco_take_spare_in BUFx2_ASAP7_75t_R $site {output}]
    if {$buffer ne ""} {
      set cells [list $buffer]
    } else {
      set first [eco_take_spare_in INVx1_ASAP7_75t_R $site {output}]
      if {$first eq ""} {
        utl::error ECO 59 "$change: no spare buffer or inverter left for the hold of [$nand getName]"
      }
      dict set ::eco_spares_used $first $change
      set second [eco_take_spare_in INVx1_ASAP7_75t_R $site {output}]
      dict unset ::eco_spares_used $first
      if {$second eq ""} {
        utl::error ECO 59 "$change: no spare buffer or inverter left for the hold of [$nand getName]"
      }
      set cells [list $first $second]
    }
    set input [$pin getNet]
    foreach cell $cells {
      set input [eco_repeat $change $cell $input]
      dict lappend ::eco_record $change [list [$cell getName] [[$cell getMaster] getName] advance_delay]
      incr stages
    }
    eco_connect $pin $input
  }
  if {$hold < $tap_hold_margin} {
    utl::warn ECO 60 [format "%s: %s stays at %.1f ps of hold" $change [$nand getName] $hold]
  }
}

# COPY TAP AND HOLD
# The copy reads the acceptance at one of the nets from the acceptance gate to beat_accepted's D,
# through revision A's buffers on that way. Its load slows the gates ahead of the net it reads
# (from the first buffer, it took 29 ps off beat_accepted's setup), so each net is timed and the
# copy takes the one that leaves the better of the two setups worst, among those where its hold
# reaches tap_hold_margin. Where none does, it takes the last and delay stages of its own, a
# buffer or a pair of inverters at a time, until its hold does.
set copy [$block findInst u_stage_fifo.beat_accepted_copy]
if {$copy eq "NULL"} {
  utl::error ECO 49 "$change: the copy of beat_accepted was not placed"
}
set copy_d [$copy findITerm D]
set copy_pin [get_pins u_stage_fifo.beat_accepted_copy/D]
set register_pin [get_pins [get_full_name [get_cells [$beat_accepted getName]]]/D]
set register_d [[$beat_accepted findITerm D] getNet]
set tap_chain [list [eco_pin_net $acceptance Y]]
while {[lindex $tap_chain end] ne $register_d} {
  set next ""
  foreach iterm [[lindex $tap_chain end] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set next [eco_pin_net [$iterm getInst] Y]
    }
  }
  if {$next eq ""} {
    utl::error ECO 52 "$change: no buffer chain from the acceptance gate to beat_accepted"
  }
  lappend tap_chain $next
}
set tap ""
set tap_score -1e9
set patch_net [$copy_d getNet]
foreach candidate $tap_chain {
  $copy_d disconnect
  $copy_d connect $candidate
  set hold [get_property $copy_pin slack_min]
  set setup [expr {min([get_property $copy_pin slack_max], [get_property $register_pin slack_max])}]
  utl::info ECO 53 [format "%s: copy of beat_accepted reading %s: hold %.1f ps, worse setup of the two %.1f ps" \
    $change [$candidate getName] $hold $setup]
  if {$hold >= $tap_hold_margin && $setup > $tap_score} {
    set tap $candidate
    set tap_score $setup
  }
}
if {$tap eq ""} {
  set tap $register_d
}
$copy_d disconnect
$copy_d connect $patch_net
if {$tap ne $patch_net} {
  eco_connect $copy_d $tap
}
utl::info ECO 54 "$change: the copy of beat_accepted reads [$tap getName]"

set copy_site [eco_center $copy]
set stages 0
while {1} {
  set hold [get_property $copy_pin slack_min]
  set setup [get_property $copy_pin slack_max]
  utl::info ECO 50 [format "%s: copy of beat_accepted behind %d delay stages: hold %.1f ps, setup %.1f ps" \
    $change $stages $hold $setup]
  if {$hold >= $tap_hold_margin || $stages >= 8} {
    break
  }
  set buffer [eco_take_spare_in BUFx2_ASAP7_75t_R $copy_site {output}]
  if {$buffer ne ""} {
    set cells [list $buffer]
  } else {
    set first [eco_take_spare_in INVx1_ASAP7_75t_R $copy_site {output}]
    if {$first eq ""} {
      utl::error ECO 51 "$change: no spare buffer or inverter left for the copy's hold"
    }
    dict set ::eco_spares_used $first $change
    set second [eco_take_spare_in INVx1_ASAP7_75t_R $copy_site {output}]
    dict unset ::eco_spares_used $first
    if {$second eq ""} {
      utl::error ECO 51 "$change: no spare buffer or inverter left for the copy's hold"
    }
    set cells [list $first $second]
  }
  set input [$copy_d getNet]
  foreach cell $cells {
    set input [eco_repeat $change $cell $input]
    dict lappend ::eco_record $change [list [$cell getName] [[$cell getMaster] getName] copy_delay]
    incr stages
  }
  eco_connect $copy_d $input
}
