# HOLD ECO ON THE ROUTED TOP
# Flat timing across the hierarchy reads the port-to-register hold paths a few ps worse than the
# top alone, so the last misses are mended here on the routed database with ECO_HOLD_MARGIN, and
# only the new cells and the nets they touch are placed and routed again.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
# The port budgets count from the register whose clock arrival is nearest the mean, which the
# constraints choose as they are read. With the extracted wires loaded first, that is the
# register that sign-off chooses.
set ::clock_tree_built 1
read_sdc $::env(RSU_SDC)
set_propagated_clock [all_clocks]

# The clock's arrival at a pin at one corner, midway between early and late, in ps.
proc eco_clock_arrival {pin corner} {
  set clock [lindex [get_clocks clk] 0]
  set head "(clk ^) r "
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    utl::error FLW 952 "Hold ECO: no clock arrival at [get_full_name $pin] at corner $corner."
  }
  return [expr {($early + $late) / 2 - [sta::time_sta_ui [lindex [$clock waveform] 0]]}]
}

# FLAT REFERENCE
# In flat timing the slices' registers count towards the mean clock arrival, so the port budgets
# count from another register than at the top alone. Where ECO_FLAT_REFERENCE is 1, the inputs
# timed on clk also get a minimum delay of 0 from the top register nearest the mean arrival of
# the whole unit, so that their hold is mended against the earlier of the two. Each slice's
# registers stand at its clock pin's arrival plus the mean latency inside the slice, by corner,
# that ECO_SLICE_CLOCK gives.
if {[info exists ::env(ECO_FLAT_REFERENCE)] && $::env(ECO_FLAT_REFERENCE)} {
  # {corner {pin ps}} of the top's registers, from the helper that the constraints source.
  set top_sinks [::clock_arrival::sinks clk]
  set slice_clock [dict create]
  foreach path $::env(ECO_SLICE_CLOCK) {
    set channel [open $path]
    lassign [split [string trim [read $channel]]] corner count mean
    close $channel
    dict set slice_clock $corner [list $count $mean]
  }
  set flat_means [dict create]
  dict for {corner pins} $top_sinks {
    if {![dict exists $slice_clock $corner]} {
      utl::error FLW 951 "Hold ECO: no slice clock latency at corner $corner."
    }
    lassign [dict get $slice_clock $corner] count inside
    set sum [tcl::mathop::+ {*}[dict values $pins]]
    set total [dict size $pins]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $::env(RSU_PARTITION)} {
        continue
      }
      set sum [expr {$sum + $count * ([eco_clock_arrival [get_pins [$inst getName]/clk] $corner] + $inside)}]
      incr total $count
    }
    dict set flat_means $corner [expr {$sum / $total}]
  }
  # The top register nearest the unit's mean at every corner, as the constraints choose theirs.
  set offs [dict create]
  dict for {corner pins} $top_sinks {
    dict for {pin time} $pins {
      set off [expr {abs($time - [dict get $flat_means $corner])}]
      if {![dict exists $offs $pin] || $off > [dict get $offs $pin]} {
        dict set offs $pin $off
      }
    }
  }
  set ranked [lmap {pin off} $offs {list $off [get_full_name $pin] $pin}]
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off reference_name reference
  dict for {corner pins} $top_sinks {
    puts [format "eco_hold: %s, mean clock arrival %.1f ps at the top's registers, %.1f ps over the unit's; reference %s at %.1f ps" \
      $corner [::clock_arrival::mean $pins] [dict get $flat_means $corner] $reference_name [dict get $pins $reference]]
  }
  set clocked {}
  foreach port [all_inputs] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    set path [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1] 0]
    if {$path ne "" && [get_full_name [get_property $path startpoint_clock]] eq "clk"} {
      lappend clocked $port
    }
  }
  # The reference register stands a few ps off the unit's mean: in release 1.7's first layout
  # 7.6 ps after it at FF, so the ECO read sc_ready's hold 7.6 ps better than from the mean. The
  # inputs' minimum delay is the mean less the reference's arrival, at the corner where that is
  # least.
  set offset 0.0
  dict for {corner pins} $top_sinks {
    set offset [expr {min($offset, [dict get $flat_means $corner] - [dict get $pins $reference])}]
  }
  set_input_delay -clock clk -reference_pin $reference -min $offset -add_delay $clocked
  puts [format "eco_hold: %d inputs on clk also timed for hold from %s with a minimum delay of %.1f ps" \
    [llength $clocked] $reference_name $offset]
}
puts "eco_hold: before, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps, setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}

# REPAIR
remove_fillers
global_route -start_incremental
set touched [dict create]

# HOLD BUFFER TRIM
# The flow's hold repair ran on estimated wires and put buffers on stems that the grant paths
# from sc_ready share, where the extracted wires show that hold needs fewer. A hold buffer
# through which the worst setup slack is under trim_setup is taken out, its loads joined to its
# input, where the worst hold slack through it less its own fast delay is still trim_hold; the
# most critical one first, and the slacks are read again after each.
set trim_setup 25.0
set trim_hold 15.0
set trimmed {}
while {1} {
  set best ""
  set best_setup 1e9
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold[0-9]+$} $name] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} {
      continue
    }
    set setup [get_property [get_pins $name/Y] slack_max]
    if {![string is double -strict $setup] || $setup >= $trim_setup} {
      continue
    }
    set hold [get_property [get_pins $name/Y] slack_min]
    set edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
    set delay [expr {max([get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
    if {![string is double -strict $hold] || $hold - $delay < $trim_hold} {
      continue
    }
    if {$setup < $best_setup} {
      set best $inst
      set best_setup $setup
      set best_hold $hold
    }
  }
  if {$best eq ""} {
    break
  }
  set input [[$best findITerm A] getNet]
  set output [[$best findITerm Y] getNet]
  puts [format "eco_hold: trim %s, setup %.1f ps, hold %.1f ps through it" [$best getName] $best_setup $best_hold]
  lappend trimmed [$best getName]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $best} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  [$best findITerm A] disconnect
  [$best findITerm Y] disconnect
  odb::dbInst_destroy $best
  dict unset touched [$output getName]
  odb::dbNet_destroy $output
  dict set touched [$input getName] $input
}
puts "eco_hold: [llength $trimmed] hold buffers trimmed, setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"
# ECO_HOLD_ARGS holds the layout tool's own options for this repair (see tools/), such as the
# one that keeps it to the ends under the margin rather than padding those that meet it.
set extra_args [expr {[info exists ::env(ECO_HOLD_ARGS)] ? $::env(ECO_HOLD_ARGS) : ""}]
# The repair keeps the setup slack that the branch buffers below keep: with none kept, the flat
# reference's inputs took sc_ready's grant paths to 1 ps. ECO_BRANCH_SETUP sets it (15 ps unless
# set).
set branch_setup [expr {[info exists ::env(ECO_BRANCH_SETUP)] ? double($::env(ECO_BRANCH_SETUP)) : 15.0}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $branch_setup -verbose {*}$extra_args

# BRANCH HOLD BUFFERS
# The repair puts its buffers at the ends. An end whose own setup slack cannot take one may still
# be mended on one branch of its worst hold path: from the end backward, the first cell input
# through which the worst setup slack stays at least branch_setup with a buffer before it keeps
# one, and a buffer that leaves less, or mends nothing, is taken out again; a faster one is then
# tried. Before a buffer, a cell of the path is first given a slower threshold flavour of its
# own footprint, which delays it a little at both corners, on the same terms. Revision B's hole
# adds a gate on the grant paths from sc_ready, which cost them 14.2 ps in sign-off on the
# grade's top, where the flow's wires read them 3.6 ps worse than sign-off's (r19): 15 ps here
# leaves revision B about 4 ps.
# Where ECO_HOLD_GO_ON is 1, an end that takes nothing is left and the next worst end is tried;
# otherwise the search stops there.
set hold_margin $::env(ECO_HOLD_MARGIN)
set go_on [expr {[info exists ::env(ECO_HOLD_GO_ON)] && $::env(ECO_HOLD_GO_ON) eq "1"}]
set settled_ends {}
set branch_buffers 0
for {set round 0} {$round < 40} {incr round} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    if {[get_full_name [get_property $path endpoint]] ni $settled_ends} {
      set worst $path
      break
    }
  }
  if {$worst eq "" || [get_property $worst slack] >= $hold_margin} {
    break
  }
  set slack_before [get_property $worst slack]
  set end [get_full_name [get_property $worst endpoint]]
  set pins {}
  foreach point [get_property $worst points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "input" &&
        ![get_property [get_cells -of_objects $pin] is_memory]} {
      set pins [linsert $pins 0 $pin]
    }
  }
  set kept ""
  # Slower flavours of the path's cells, from the end backward.
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    set master [[$inst getMaster] getName]
    if {[string match hold* [$inst getName]] || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
      continue
    }
    foreach slower [expr {$flavour eq "SL" ? {L R} : {R}}] {
      set lib_cell [get_lib_cells */${stem}$slower]
      if {$lib_cell eq ""} {
        continue
      }
      replace_cell [get_full_name $cell] $lib_cell
      set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
      set setup_after [get_property $output slack_max]
      set hold_after [get_property [get_pins $end] slack_min]
      if {$setup_after >= $branch_setup && $hold_after > $slack_before} {
        set kept [get_full_name $cell]
        puts [format "eco_hold: branch flavour %s %s -> %s, hold at %s %.1f -> %.1f ps, setup through it %.1f ps" \
          $kept $master ${stem}$slower $end $slack_before $hold_after $setup_after]
        break
      }
      replace_cell [get_full_name $cell] [get_lib_cells */$master]
    }
    if {$kept ne ""} {
      break
    }
  }
  foreach pin [expr {$kept eq "" ? $pins : {}}] {
    if {[get_property $pin slack_max] < $branch_setup || [string match hold* [get_name [get_cells -of_objects $pin]]]} {
      continue
    }
    # The slowest buffer first, for the most hold; the faster flavours cost setup less.
    foreach master {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} {
      set buffer [insert_buffer -buffer_cell $master -load_pins [list [get_full_name $pin]] \
        -buffer_name hold_branch -net_name hold_branch]
      set buffer_name [$buffer getName]
      set buffer [[ord::get_db_block] findInst $buffer_name]
      set setup_after [get_property [get_pins $buffer_name/Y] slack_max]
      set hold_after [get_property [get_pins $end] slack_min]
      if {$setup_after >= $branch_setup && $hold_after > $slack_before} {
        set kept $buffer_name
        puts [format "eco_hold: branch buffer %s (%s) before %s, hold at %s %.1f -> %.1f ps, setup through it %.1f ps" \
          $buffer_name $master [get_full_name $pin] $end $slack_before $hold_after $setup_after]
        break
      }
      # Taken out again: its load back on its input.
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    if {$kept ne ""} {
      break
    }
  }
  if {$kept eq ""} {
    puts [format "eco_hold: %s stays at %.1f ps: no branch of its worst hold path takes a buffer" $end $slack_before]
    if {!$go_on} {
      break
    }
    lappend settled_ends $end
    continue
  }
  incr branch_buffers
}
puts "eco_hold: $branch_buffers branch flavours and hold buffers, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps, setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps"

# Cells that were there keep their places, so that only the new ones are legalized.
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend added $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus [dict get $before [$inst getName]]
  }
}

# Nets whose pins changed lose their wires and are routed again.
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_hold: [llength $added] cells added, [dict size $touched] nets routed again"
global_route -end_incremental

# ROUTING AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
