# THRESHOLD RECOVERY ON THE ROUTED LAYOUT
# Repair takes SLVT cells where a path was short of time at that moment, and many keep slack once
# the layout is routed (release 1.7's top: 1,893 of its 2,154 SLVT cells had 60 ps or more). Each
# one outside the clock network whose worst setup slack on the extracted wires is at least from ps
# takes the LVT cell of the same footprint, which needs no new wire, and the swapped cells on the
# path through any that then falls under keep ps get SLVT back, until none is left under keep.
# The output pin with the least setup slack, {pin slack}, or {} for a cell in the clock network or
# with no timed output. Full adders have two outputs.
proc vt_worst_output {inst} {
  set worst ""
  set worst_slack 1e9
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [string match clk* [$net getName]]} {
      return {}
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst_slack} {
      set worst $pin
      set worst_slack $slack
    }
  }
  if {$worst eq ""} {
    return {}
  }
  return [list $worst $worst_slack]
}

proc vt_recover {from keep} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped [dict create]
  set before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)SL$} $master -> stem] || [$inst isDoNotTouch] || [$inst isFixed] ||
        [string match spare_* [$inst getName]] || [regexp {^(ICG|TIE|DECAP|FILL|TAP)} $master] ||
        [[$inst getMaster] isSequential]} {
      continue
    }
    lassign [vt_worst_output $inst] pin slack
    if {$pin eq "" || $slack < $from} {
      continue
    }
    set slower [$db findMaster ${stem}L]
    if {$slower eq "NULL"} {
      continue
    }
    $inst swapMaster $slower
    dict set swapped $inst $master
  }
  set total [dict size $swapped]
  set restored 0
  for {set round 0} {$round < 200} {incr round} {
    set worst ""
    set worst_slack $keep
    dict for {inst master} $swapped {
      lassign [vt_worst_output $inst] pin slack
      if {$pin ne "" && $slack < $worst_slack} {
        set worst $pin
        set worst_slack $slack
      }
    }
    if {$worst eq ""} {
      break
    }
    # The path through the worst cell takes back every swapped cell on it.
    set path [lindex [find_timing_paths -through $worst -path_delay max -group_path_count 1] 0]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[dict exists $swapped $inst]} {
        $inst swapMaster [$db findMaster [dict get $swapped $inst]]
        dict unset swapped $inst
        incr restored
      }
    }
  }
  # A swapped cell also loads the nets that it reads a little differently. Where the worst path
  # lost more than a picosecond, the swapped cells that read its nets get SLVT back.
  for {set round 0} {$round < 50 && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $before - 1.0} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
    set found 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [dict exists $swapped $inst]} {
          $inst swapMaster [$db findMaster [dict get $swapped $inst]]
          dict unset swapped $inst
          incr restored
          incr found
        }
      }
    }
    if {!$found} {
      break
    }
  }
  utl::info FLW 960 [format "Threshold recovery: %d SLVT cells with %s ps or more swapped to LVT, %d of them back under %s ps; setup %.1f ps before and %.1f ps after." \
    $total $from $restored $keep $before [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  return [dict size $swapped]
}

# Revision B's variants keep every cell of revision A, flavour included, so the recovery runs only
# in the variants that RSU_VT_RECOVER_VARIANTS names.
if {$::env(FLOW_VARIANT) ni $::env(RSU_VT_RECOVER_VARIANTS)} {
  utl::info FLW 961 "Threshold recovery: none in variant $::env(FLOW_VARIANT)."
  return
}

# EXTRACTED WIRES
# The routed wires are extracted here, before the flow writes the final database, and read at
# every corner.
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set vt_spef $::env(RESULTS_DIR)/6_vt_recover.spef
write_spef $vt_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $vt_spef
}
file delete $vt_spef

lassign $::env(RSU_VT_RECOVER) vt_from vt_keep
vt_recover $vt_from $vt_keep
