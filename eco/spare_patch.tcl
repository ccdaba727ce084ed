# Procedures shared by the revision B scripts. A patch is a netlist of spare masters (synthesized
# from eco/*_patch.sv); its ports are bound to nets and pins of revision A, its cells are taken
# from the nearest free spares, and its flops join a clock leaf and a scan chain.

# NAMES
# Instance and net names keep the escapes of the netlist; queries match them without.
proc eco_plain {name} {
  return [string map {\\ {}} $name]
}

proc eco_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [eco_um [expr {([$box xMin] + [$box xMax]) / 2}]] [eco_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The one register whose plain name matches the pattern; anything else stops the script.
proc eco_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp $pattern [eco_plain [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error ECO 1 "[llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error ECO 2 "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# EDITS
# Every net that gains or loses a pin is kept in ::eco_touched, for routing again.
proc eco_touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::eco_touched [$net getName] $net
  }
}

# Spare cells and their tie nets are dont_touch in revision A; what the patch takes is freed.
proc eco_disconnect {iterm} {
  set net [$iterm getNet]
  eco_touch $net
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
}

proc eco_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    eco_disconnect $iterm
  }
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
  [$iterm getInst] setDoNotTouch 0
  $iterm connect $net
  eco_touch $net
}

# The register output behind a net, through buffers and inverters: {instance inverted}, or {}.
proc eco_source {net} {
  set inverted 0
  while {1} {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential]} {
      return [list $inst $inverted]
    }
    if {![regexp {^(BUF|INV)} $master -> kind]} {
      return {}
    }
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set net [eco_pin_net $inst A]
  }
}

# COPIES
# A register output or a reset that spreads across the die through buffers and inverters is read
# from its copy of the same polarity nearest the site, so the patch adds no long wire to it, nor
# load near the root of a tree that carries a late signal. Each buffer or inverter on the way
# counts as 2 um, so that of two copies about as near the earlier one is read.
proc eco_nearest_copy {net site {polarity 0}} {
  set best ""
  set best_distance 1e12
  set queue [list [list $net 0 0]]
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] current inverted depth
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    set driver [eco_driver $current]
    if {$inverted == $polarity && $driver ne ""} {
      lassign [eco_center [$driver getInst]] x y
      set distance [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1]) + 2.0 * $depth}]
      if {$distance < $best_distance} {
        set best $current
        set best_distance $distance
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)} $master -> kind]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$kind eq "INV" ? !$inverted : $inverted}] [expr {$depth + 1}]]
        }
      }
    }
  }
  return [list $best $best_distance]
}

# PATCH NETLIST
# Returns {ports cells}: ports maps each port bit to its direction, cells is a list of
# {name master pins}, pins mapping pin to net name.
proc eco_read_patch {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set ports [dict create]
  foreach {- direction range names} [regexp -all -inline {(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);} $text] {
    foreach name [split [string map {" " "" "\n" ""} $names] ,] {
      if {$range eq ""} {
        dict set ports $name $direction
      } else {
        regexp {\[(\d+):(\d+)\]} $range -> high low
        for {set bit $low} {$bit <= $high} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    }
  }
  set cells {}
  foreach {- master name body} [regexp -all -inline {(\w+_ASAP7_75t_R)\s+(\\\S+|[\w$]+)\s*\(([^;]*)\);} $text] {
    set pins [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      dict set pins $pin [string trim $net]
    }
    lappend cells [list [string trimleft $name \\] $master $pins]
  }
  if {![llength $cells]} {
    utl::error ECO 3 "no cells in $path"
  }
  return [list $ports $cells]
}

# SPARES
# A spare is free while every input is on its group's tie nets and no change has taken it.
proc eco_is_free {inst} {
  if {![regexp {^spare_([a-z0-9]+)_} [$inst getName] -> group]
      || ([info exists ::eco_spares_used] && [dict exists $::eco_spares_used $inst])} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match "spare_${group}_low_*" [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Takes the free spare of the master's function nearest the site, in any flavour, from the groups
# named if they have one.
# With near set, a spare of another group is taken where it lies more than 10 um nearer the
# site, which suits a cell that drives a pin of revision A.
proc eco_take_spare {master site {groups {}} {near 0}} {
  set inst [eco_take_spare_pick $master $site $groups $near]
  dict set ::eco_spares_used $inst $::eco_change
  return $inst
}

proc eco_take_spare_pick {master site groups near} {
  set inst [eco_take_spare_in $master $site {}]
  if {$inst eq ""} {
    utl::error ECO 4 "no free spare $master"
  }
  if {[llength $groups]} {
    set preferred [eco_take_spare_in $master $site $groups]
    if {$preferred ne ""} {
      lassign [eco_center $inst] x y
      set nearest [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
      lassign [eco_center $preferred] x y
      if {!$near || hypot($x - [lindex $site 0], $y - [lindex $site 1]) <= $nearest + 10.0} {
        return $preferred
      }
    }
  }
  return $inst
}

# Spares that an earlier pass of the same change found with a landing that would clash with a
# neighbour's (ECO_AVOID, one name a line) are not taken, nor are pins of revision A so listed
# (INSTANCE/PIN) moved to a new net.
set ::eco_avoid [dict create]
if {[info exists ::env(ECO_AVOID)] && [file exists $::env(ECO_AVOID)]} {
  set channel [open $::env(ECO_AVOID)]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      dict set ::eco_avoid $name 1
    }
  }
  close $channel
}

proc eco_avoided {iterm} {
  return [dict exists $::eco_avoid "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc eco_take_spare_in {master site groups} {
  set best ""
  set best_distance 1e12
  regsub {_ASAP7_75t_.*$} $master {} function
  foreach inst [[ord::get_db_block] getInsts] {
    regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {} spare_function
    if {$spare_function ne $function || ![eco_is_free $inst] || [dict exists $::eco_avoid [$inst getName]]} {
      continue
    }
    if {[llength $groups] && ![regexp "^spare_([join $groups |])_" [$inst getName]]} {
      continue
    }
    lassign [eco_center $inst] x y
    set distance [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# The revision B group whose cells lie nearest the site.
proc eco_nearest_group {site groups} {
  set best ""
  set best_distance 1e12
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match "spare_${group}_*" [$inst getName]]} {
        lassign [eco_center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0} {
      utl::error ECO 10 "no spare group $group"
    }
    set distance [expr {hypot($sum_x / $count - [lindex $site 0], $sum_y / $count - [lindex $site 1])}]
    if {$distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  return $best
}

# CLOCK AND SCAN
# Leaves of the ungated tree are the tree builder's nets of the root net clk; each is checked to
# reach the clk port through buffers alone.
# Each flop that a leaf has already taken in this run beyond the first counts as 5 um more, so
# that the new flops spread over the leaves near their group: release 1.7's hole put its six flops
# on one BUFx3 leaf beside the port registers, which then clocked them 3.7 ps later and missed flat
# hold at FF on sc_ready by 2.4 ps. Two may share a leaf, so that the signed keys' two flops, which
# follow each other in a scan chain, have no skew between them.
set ::eco_leaf_flops [dict create]

# The tree builder's names do not tell a leaf: on the grade's top clknet_leaf_2_clk also drove
# three levels of the tree, and a flop on it was clocked 270 ps before its scan successor.
proc eco_drives_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Buffer stages from the clk port to the net, or -1 where it is not reached through buffers alone.
proc eco_leaf_depth {net} {
  set depth 0
  while {!([llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "clk")} {
    set driver [eco_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
      return -1
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
  return $depth
}

# Only leaves as deep in the tree as the nearest one compete, since leaves of one name stand at
# several depths (on the grade's top two new flops on leaves one level apart missed hold on their
# shift path by 95 ps).
proc eco_ungated_leaf {site} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_clk$} [$net getName]]} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "" || [eco_drives_buffer $net]} {
      continue
    }
    lassign [eco_center [$driver getInst]] x y
    lappend leaves [list $net [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]]
  }
  if {![llength $leaves]} {
    utl::error ECO 5 "no leaf of the clk tree"
  }
  set nearest [lindex [lsort -real -index 1 $leaves] 0 0]
  set depth [eco_leaf_depth $nearest]
  if {$depth < 0} {
    utl::error ECO 6 "[$nearest getName] does not reach clk through buffers"
  }
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net distance
    if {[dict exists $::eco_leaf_flops [$net getName]]} {
      set distance [expr {$distance + 5.0 * max(0, [dict get $::eco_leaf_flops [$net getName]] - 1)}]
    }
    if {$distance < $best_distance && [eco_leaf_depth $net] == $depth} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc eco_scan_enable_net {site} {
  set best ""
  set best_distance 1e12
  foreach net [[ord::get_db_block] getNets] {
    if {![string match scan_en_leaf_net* [$net getName]]} {
      continue
    }
    set driver [eco_driver $net]
    lassign [eco_center [$driver getInst]] x y
    set distance [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error ECO 7 "no scan_en leaf net"
  }
  return $best
}

# The nearest flop of a clk chain (clocked from clk, gated or not, and not a spare) takes the new
# flop just ahead of it, so the chain's length grows by one and its order is otherwise kept. A flop
# on the new flop's own leaf is taken first, so that the new shift path has no skew, then one on
# another leaf of the ungated tree, since a gated flop is clocked a gate and a subtree later and
# missed hold on the shift path by 7 ps (release 1.7's first layout).
proc eco_chain_successor {site leaf} {
  set best ""
  set best_distance 1e12
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [string match *clk_reg* [$clock getName]]} {
      continue
    }
    set scan_in [[$inst findITerm SI] getNet]
    if {$scan_in eq "NULL"} {
      continue
    }
    lassign [eco_center $inst] x y
    set distance [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
    if {$clock ne $leaf} {
      set distance [expr {$distance + 1000.0}]
    }
    if {![regexp {^(clk|clknet_(leaf_)?[0-9_]+f?_clk)$} [$clock getName]]} {
      set distance [expr {$distance + 500.0}]
    }
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# CELL FUNCTIONS
# The output function of a master from its Liberty view, and its input pins.
proc eco_function {master} {
  set cell [get_lib_cells */$master]
  set function ""
  set inputs {}
  foreach port [get_lib_pins -of_objects [lindex $cell 0]] {
    if {[get_property $port direction] eq "output"} {
      set function [get_property $port function]
    } elseif {[get_property $port direction] eq "input"} {
      lappend inputs [get_name $port]
    }
  }
  return [list $function $inputs]
}

proc eco_evaluate {function values} {
  set mapping {* & + |}
  foreach name [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} [dict keys $values]] {
    lappend mapping $name [dict get $values $name]
  }
  return [expr [string map $mapping $function]]
}

# An input of the master that, ANDed with a mask, gives the same output as the pin ANDed with it,
# taken from those allowed; "" if there is none. Every assignment is tried.
proc eco_and_sibling {master pin allowed} {
  lassign [eco_function $master] function inputs
  foreach sibling $allowed {
    if {$sibling eq $pin || $sibling ni $inputs} {
      continue
    }
    set same 1
    set count [llength $inputs]
    for {set code 0} {$code < (1 << ($count + 1)) && $same} {incr code} {
      set values [dict create]
      for {set bit 0} {$bit < $count} {incr bit} {
        dict set values [lindex $inputs $bit] [expr {($code >> $bit) & 1}]
      }
      set mask [expr {($code >> $count) & 1}]
      set on_pin $values
      dict set on_pin $pin [expr {[dict get $values $pin] & $mask}]
      set on_sibling $values
      dict set on_sibling $sibling [expr {[dict get $values $sibling] & $mask}]
      if {[eco_evaluate $function $on_pin] != [eco_evaluate $function $on_sibling]} {
        set same 0
      }
    }
    if {$same} {
      return $sibling
    }
  }
  return ""
}

# The same for a pin ORed with a mask.
proc eco_or_sibling {master pin allowed} {
  lassign [eco_function $master] function inputs
  foreach sibling $allowed {
    if {$sibling eq $pin || $sibling ni $inputs} {
      continue
    }
    set same 1
    set count [llength $inputs]
    for {set code 0} {$code < (1 << ($count + 1)) && $same} {incr code} {
      set values [dict create]
      for {set bit 0} {$bit < $count} {incr bit} {
        dict set values [lindex $inputs $bit] [expr {($code >> $bit) & 1}]
      }
      set mask [expr {($code >> $count) & 1}]
      set on_pin $values
      dict set on_pin $pin [expr {[dict get $values $pin] | $mask}]
      set on_sibling $values
      dict set on_sibling $sibling [expr {[dict get $values $sibling] | $mask}]
      if {[eco_evaluate $function $on_pin] != [eco_evaluate $function $on_sibling]} {
        set same 0
      }
    }
    if {$same} {
      return $sibling
    }
  }
  return ""
}

# Nets that a net reaches through logic, up to registers and clock gates.
proc eco_cone {net} {
  set cone [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $cone [$current getName]]} {
      continue
    }
    dict set cone [$current getName] 1
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]
          || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $cone
}

# LONG NETS
# A net that reaches a spare of the change more than limit um from its driver gets a spare BUFx2
# beside the driver, or two inverters where no buffer is near, which takes over those loads
# (every load where a spare drives the net), so that no weak spare and no driver of revision A
# drives a long new wire.
proc eco_buffer_long_nets {change limit groups} {
  set ::eco_change $change
  set block [ord::get_db_block]
  set spares {}
  dict for {inst owner} $::eco_spares_used {
    if {$owner eq $change} {
      lappend spares $inst
    }
  }
  set nets [dict create]
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [eco_driver $net] ne ""} {
        dict set nets [$net getName] $net
      }
    }
  }
  set record {}
  dict for {name net} $nets {
    set driver [[eco_driver $net] getInst]
    set spare_driver [expr {$driver in $spares}]
    lassign [eco_center $driver] x y
    set far 0.0
    set moved {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || (!$spare_driver && [$iterm getInst] ni $spares)} {
        continue
      }
      lappend moved $iterm
      lassign [eco_center [$iterm getInst]] load_x load_y
      set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$far <= $limit} {
      continue
    }
    set rows_before [llength $record]
    set stages {}
    set buffer [eco_take_spare_in BUFx2_ASAP7_75t_R [list $x $y] {}]
    if {$buffer ne ""} {
      lassign [eco_center $buffer] buffer_x buffer_y
      if {abs($buffer_x - $x) + abs($buffer_y - $y) <= 15.0} {
        set stages [list $buffer]
      }
    }
    if {![llength $stages]} {
      set first [eco_take_spare_in INVx1_ASAP7_75t_R [list $x $y] {}]
      if {$first ne ""} {
        dict set ::eco_spares_used $first $change
        set second [eco_take_spare_in INVx1_ASAP7_75t_R [list $x $y] {}]
        dict unset ::eco_spares_used $first
        if {$second ne ""} {
          lassign [eco_center $second] second_x second_y
          if {abs($second_x - $x) + abs($second_y - $y) <= 15.0} {
            set stages [list $first $second]
          }
        }
      }
    }
    if {![llength $stages]} {
      utl::warn ECO 16 "$change: $name is [format %.0f $far] um long and no spare buffer or inverter pair lies within 15 um of its driver"
    }
    set input $net
    foreach stage $stages {
      set input [eco_repeat $change $stage $input]
      lappend record [list [$stage getName] [[$stage getMaster] getName] long_net]
    }

    # FAR STAGE
    # Loads more than limit um from the driver are the far ones. The free spare buffer nearest
    # their centre, if it lies within half of limit of it, is a second stage, and each load takes
    # the nearer of the two stages. The grid groups hold no buffer, and their single inverters
    # lie too far apart to serve as a far pair.
    set taps [list [list $x $y $input]]
    set far_loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $moved {
      lassign [eco_center [$load getInst]] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $limit} {
        lappend far_loads $load
        set sum_x [expr {$sum_x + $load_x}]
        set sum_y [expr {$sum_y + $load_y}]
      }
    }
    if {[llength $far_loads]} {
      set point [list [expr {$sum_x / [llength $far_loads]}] [expr {$sum_y / [llength $far_loads]}]]
      set stage [eco_take_spare_in BUFx2_ASAP7_75t_R $point {}]
      if {$stage ne ""} {
        lassign [eco_center $stage] stage_x stage_y
        if {abs($stage_x - [lindex $point 0]) + abs($stage_y - [lindex $point 1]) > $limit / 2.0} {
          set stage ""
        }
      }
      # Without a far buffer the middle stages run to the far loads' centre, and the last of them
      # drives those loads (single inverters 84 um from the loads gave 0.4 ns of slew).
      if {$stage eq ""} {
        lassign $point stage_x stage_y
      }
      set middle_stages [expr {[info exists ::env(RSU_ECO_MIDDLE_STAGES)] && $::env(RSU_ECO_MIDDLE_STAGES) eq "1"}]
      if {$stage ne "" || $middle_stages} {
        # MIDDLE STAGES
        # Where the level's RSU_ECO_MIDDLE_STAGES is 1, the wire from the driver's side to the
        # far stage is held to limit um as well: where it is longer, the free spare buffer
        # nearest its middle drives it on, if no half is then longer than two thirds of the
        # whole; failing that, two free spare inverters nearest its thirds, on the same terms.
        # The groups along the way may hold single inverters only.
        if {$stage ne ""} {
          dict set ::eco_spares_used $stage $change
        }
        set hop [expr {abs($stage_x - $x) + abs($stage_y - $y)}]
        if {$middle_stages && $hop > $limit} {
          set chain {}
          set middle_point [list [expr {($stage_x + $x) / 2.0}] [expr {($stage_y + $y) / 2.0}]]
          set middle [eco_take_spare_in BUFx2_ASAP7_75t_R $middle_point {}]
          if {$middle ne ""} {
            lassign [eco_center $middle] middle_x middle_y
            if {abs($middle_x - $x) + abs($middle_y - $y) <= 2.0 * $hop / 3.0 &&
                abs($stage_x - $middle_x) + abs($stage_y - $middle_y) <= 2.0 * $hop / 3.0} {
              set chain [list $middle]
            }
          }
          if {![llength $chain]} {
            set third [list [expr {$x + ($stage_x - $x) / 3.0}] [expr {$y + ($stage_y - $y) / 3.0}]]
            set two_thirds [list [expr {$x + 2.0 * ($stage_x - $x) / 3.0}] [expr {$y + 2.0 * ($stage_y - $y) / 3.0}]]
            set first [eco_take_spare_in INVx1_ASAP7_75t_R $third {}]
            if {$first ne ""} {
              dict set ::eco_spares_used $first $change
              set second [eco_take_spare_in INVx1_ASAP7_75t_R $two_thirds {}]
              dict unset ::eco_spares_used $first
              if {$second ne ""} {
                set points [list [list $x $y] [eco_center $first] [eco_center $second] [list $stage_x $stage_y]]
                set longest 0.0
                foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
                  set longest [expr {max($longest, abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1]))}]
                }
                if {$longest <= 2.0 * $hop / 3.0} {
                  set chain [list $first $second]
                }
              }
            }
          }
          set parts {}
          set from [list $x $y]
          foreach repeater $chain {
            set input [eco_repeat $change $repeater $input]
            lappend record [list [$repeater getName] [[$repeater getMaster] getName] long_net]
            set at [eco_center $repeater]
            lappend parts [format "%s %.0f um" [$repeater getName] \
              [expr {abs([lindex $at 0] - [lindex $from 0]) + abs([lindex $at 1] - [lindex $from 1])}]]
            set from $at
          }
          # Only a stage that drives the net's own polarity takes loads.
          if {[llength $chain] == 1 || [llength $chain] == 2} {
            lappend taps [list {*}$from $input]
          }
          utl::info ECO 17 [format "%s: %s is %.0f um from its far stage %s; middle stages: %s" $change $name \
            $hop [expr {$stage ne "" ? [$stage getName] : "(none, the far loads)"}] \
            [expr {[llength $chain] ? [join $parts ", "] : "none that splits it"}]]
        }
        if {$stage ne ""} {
          set input [eco_repeat $change $stage $input]
          lappend record [list [$stage getName] [[$stage getMaster] getName] long_net]
          lappend taps [list $stage_x $stage_y $input]
        }
      }
    }
    foreach load $moved {
      lassign [eco_center [$load getInst]] load_x load_y
      set best ""
      set best_distance 1e12
      foreach tap $taps {
        lassign $tap tap_x tap_y tap_net
        set distance [expr {abs($load_x - $tap_x) + abs($load_y - $tap_y)}]
        if {$distance < $best_distance} {
          set best $tap_net
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        eco_connect $load $best
      }
    }
    utl::info ECO 15 [format "%s: %s reaches %d loads up to %.0f um away through %d stages" $change $name \
      [llength $moved] $far [expr {[llength $record] - $rows_before}]]
  }
  return $record
}

# One stage of a long net: the spare takes the input net and drives a new net, which it returns.
proc eco_repeat {change stage input} {
  set block [ord::get_db_block]
  dict set ::eco_spares_used $stage $change
  set driven [odb::dbNet_create $block "eco_${change}_long_[dict size $::eco_port_nets]"]
  dict set ::eco_port_nets $change.[$driven getName] $driven
  foreach spare_pin [$stage getITerms] {
    if {[$spare_pin isInputSignal]} {
      eco_disconnect $spare_pin
    }
  }
  eco_connect [$stage findITerm A] $input
  eco_connect [$stage findITerm Y] $driven
  return $driven
}

# GATED NETS
# A spare AO22 with one pair tied low ANDs enable into a net of revision A for the loads given,
# which move to the gated net. Returns the record row.
proc eco_gate_net {change net loads enable role groups} {
  set block [ord::get_db_block]
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [eco_center [$load getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set site [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  set inst [eco_take_spare AO22x1_ASAP7_75t_R $site $groups 1]
  # The unused pair stays on the spare's own tie.
  set low [[$inst findITerm B1] getNet]
  set gated [odb::dbNet_create $block "eco_${change}_${role}_[dict size $::eco_port_nets]"]
  dict set ::eco_port_nets $change.[$gated getName] $gated
  foreach spare_pin [$inst getITerms] {
    if {[$spare_pin isInputSignal]} {
      eco_disconnect $spare_pin
    }
  }
  eco_connect [$inst findITerm A1] $net
  eco_connect [$inst findITerm A2] $enable
  eco_connect [$inst findITerm B1] $low
  eco_connect [$inst findITerm B2] $low
  eco_connect [$inst findITerm Y] $gated
  foreach load $loads {
    eco_connect $load $gated
  }
  return [list [$inst getName] [[$inst getMaster] getName] $role]
}

# A spare AO22 with each pair joined ORs force into a net of revision A for one pin.
proc eco_force_pin {change iterm force role groups} {
  set block [ord::get_db_block]
  set inst [eco_take_spare AO22x1_ASAP7_75t_R [eco_center [$iterm getInst]] $groups 1]
  set forced [odb::dbNet_create $block "eco_${change}_${role}_[dict size $::eco_port_nets]"]
  dict set ::eco_port_nets $change.[$forced getName] $forced
  set net [$iterm getNet]
  foreach spare_pin [$inst getITerms] {
    if {[$spare_pin isInputSignal]} {
      eco_disconnect $spare_pin
    }
  }
  eco_connect [$inst findITerm A1] $net
  eco_connect [$inst findITerm A2] $net
  eco_connect [$inst findITerm B1] $force
  eco_connect [$inst findITerm B2] $force
  eco_connect [$inst findITerm Y] $forced
  eco_connect $iterm $forced
  return [list [$inst getName] [[$inst getMaster] getName] $role]
}

# A spare NAND2 of a net and enable drives the pins given, in place of an inverter of that net.
proc eco_nand_pins {change net enable iterms role groups} {
  set block [ord::get_db_block]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [eco_center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set site [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
  set inst [eco_take_spare NAND2x1_ASAP7_75t_R $site $groups 1]
  set output [odb::dbNet_create $block "eco_${change}_${role}_[dict size $::eco_port_nets]"]
  dict set ::eco_port_nets $change.[$output getName] $output
  foreach spare_pin [$inst getITerms] {
    if {[$spare_pin isInputSignal]} {
      eco_disconnect $spare_pin
    }
  }
  eco_connect [$inst findITerm A] $net
  eco_connect [$inst findITerm B] $enable
  eco_connect [$inst findITerm Y] $output
  foreach iterm $iterms {
    eco_connect $iterm $output
  }
  return [list [$inst getName] [[$inst getMaster] getName] $role]
}

proc eco_gate_pin {change iterm enable role groups} {
  return [eco_gate_net $change [$iterm getNet] [list $iterm] $enable $role $groups]
}

# APPLY
# bindings maps a port bit to {net NET} for an input, read from its nearest copy unless a third
# word says exact, or {pins ITERMS} for an output, whose pins leave their nets for the patch's. Each cell is taken from the one of groups nearest its site.
# A spare flop takes the name of the register it stands for, the patch's name put into the
# template of the first pattern of names that it matches, so that equivalence pairs it with the
# RTL's register.
# placed pairs a pattern of the patch's cell names with the group that such cells are taken from,
# whatever their site; a group with no free spare of the master stops the script.
# Returns the rows of the record: instance, master, role.
proc eco_apply_patch {change path bindings groups names {placed {}}} {
  set ::eco_change $change
  set block [ord::get_db_block]
  lassign [eco_read_patch $path] ports cells

  dict for {port direction} $ports {
    if {$port ne "clk" && ![dict exists $bindings $port]} {
      utl::error ECO 8 "$change: port $port of the patch is not bound"
    }
  }

  # Nets: bound ports keep their nets of revision A, the rest are made.
  set nets [dict create]
  dict for {port binding} $bindings {
    lassign $binding kind value
    if {$kind eq "net"} {
      dict set nets $port $value
    }
  }
  foreach cell $cells {
    dict for {pin name} [lindex $cell 2] {
      if {$name eq "clk" || [dict exists $nets $name]} {
        continue
      }
      dict set nets $name [odb::dbNet_create $block "eco_${change}_[string map {[ _ ] _} $name]"]
    }
  }

  # Sites: a cell goes near the revision A cells on its nets (the driver of an input, the pins of
  # an output), or else near its neighbours.
  set anchor [dict create]
  dict for {port binding} $bindings {
    lassign $binding kind value
    set points {}
    if {$kind eq "net"} {
      set driver [eco_driver $value]
      if {$driver ne ""} {
        lappend points [eco_center [$driver getInst]]
      }
      set loads {}
      foreach iterm [$value getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [eco_center [$iterm getInst]]
        }
      }
      if {[llength $loads] <= 2} {
        lappend points {*}$loads
      }
    } else {
      foreach iterm $value {
        lappend points [eco_center [$iterm getInst]]
      }
    }
    dict set anchor $port $points
  }
  # A flop goes beside the logic at its D input, so that a long wire from it has a whole cycle.
  # CONTROL.SIGNED is read back in the register port and copied in the sequencer, 85 um apart;
  # placed between them, it drew its write decode into the middle, which missed setup by 0.1 ns.
  set sites [dict create]
  for {set round 0} {$round < 6} {incr round} {
    foreach cell $cells {
      lassign $cell name master pins
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      dict for {pin net_name} $pins {
        if {[string match DFF* $master] && $pin ne "D"} {
          continue
        }
        set points {}
        if {[dict exists $anchor $net_name]} {
          set points [dict get $anchor $net_name]
        }
        foreach other $cells {
          if {[lindex $other 0] ne $name && [dict exists $sites [lindex $other 0]]} {
            if {$net_name in [dict values [lindex $other 2]]} {
              lappend points [dict get $sites [lindex $other 0]]
            }
          }
        }
        foreach point $points {
          set sum_x [expr {$sum_x + [lindex $point 0]}]
          set sum_y [expr {$sum_y + [lindex $point 1]}]
          incr count
        }
      }
      if {$count} {
        dict set sites $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }

  # A cell that drives pins of revision A goes beside them, so that it adds a short wire of its
  # own and leaves the long one, if any, to the driver that had it. A cell that reads a net bound
  # exactly goes beside that net's driver, for a short stub on the net.
  set near_cells {}
  foreach cell $cells {
    lassign $cell name master pins
    dict for {pin net_name} $pins {
      if {![dict exists $bindings $net_name]} {
        continue
      }
      lassign [dict get $bindings $net_name] kind value
      if {$kind eq "pins" && [llength $value]} {
        dict set sites $name [lindex [dict get $anchor $net_name] 0]
        lappend near_cells $name
      } elseif {$kind eq "net" && [lindex [dict get $bindings $net_name] 2] eq "exact" && [eco_driver $value] ne ""} {
        dict set sites $name [eco_center [[eco_driver $value] getInst]]
        lappend near_cells $name
      }
    }
  }

  set record {}

  # Cells
  set flops {}
  set taken [dict create]
  foreach cell $cells {
    lassign $cell name master pins
    set spare_master [expr {[string match DFFHQN* $master] ? "SDFHx1_ASAP7_75t_R" : $master}]
    set site [dict get $sites $name]
    # A flop stays in the change's groups: a grid group's one flop, taken by the hole's copy of
    # beat_accepted, left that group without one (the spare reach check counts it a fault).
    set near [expr {$name in $near_cells && ![string match DFF* $master]}]
    # A flop takes the group of the logic at its D input, where its long wire, if any, is driven
    # by a buffer rather than by the D logic.
    set group_site $site
    if {[string match DFF* $master]} {
      set d_net [dict get $pins D]
      foreach other $cells {
        if {[lindex $other 0] ne $name && [dict exists $sites [lindex $other 0]]} {
          dict for {other_pin other_net} [lindex $other 2] {
            if {$other_net eq $d_net && $other_pin in {Y QN}} {
              set group_site [dict get $sites [lindex $other 0]]
            }
          }
        }
      }
    }
    # Only groups with a free spare of the master compete, so that a cell whose nearest group
    # has none goes to the next group named rather than to a grid group between them.
    set stocked {}
    foreach group $groups {
      if {[eco_take_spare_in $spare_master $site [list $group]] ne ""} {
        lappend stocked $group
      }
    }
    set group [expr {[llength $stocked] ? [eco_nearest_group $group_site $stocked] : ""}]
    foreach {pattern placed_group} $placed {
      if {[regexp $pattern $name]} {
        if {$placed_group ni $stocked} {
          utl::error ECO 57 "$change: $name belongs in the $placed_group group, which has no free $spare_master"
        }
        set group $placed_group
        set near 0
      }
    }
    dict set taken $name [eco_take_spare $spare_master $site $group $near]
  }

  # Inputs bound to a spreading net are read from the copy nearest the spares that read them.
  set copy_sites [dict create]
  set copy_readers [dict create]
  foreach cell $cells {
    lassign $cell name master pins
    dict for {pin net_name} $pins {
      if {[dict exists $bindings $net_name] && [lindex [dict get $bindings $net_name] 0] eq "net"
          && [lindex [dict get $bindings $net_name] 2] ne "exact"} {
        dict lappend copy_sites $net_name [eco_center [dict get $taken $name]]
        dict lappend copy_readers $net_name $name
      }
    }
  }
  set cell_nets [dict create]
  # Where the nearest copy of the same polarity lies over 30 um away and one of the other
  # polarity within it, that one is read through a spare inverter beside the cells.
  dict for {port points} $copy_sites {
    set site [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    lassign [eco_nearest_copy [dict get $nets $port] $site 0] copy distance
    lassign [eco_nearest_copy [dict get $nets $port] $site 1] inverse inverse_distance
    if {$distance > 30.0 && $inverse ne "" && $inverse_distance <= 30.0} {
      set inverter [eco_take_spare INVx1_ASAP7_75t_R $site $groups]
      set copy [odb::dbNet_create $block "eco_${change}_[string map {[ _ ] _} $port]_copy"]
      foreach spare_pin [$inverter getITerms] {
        if {[$spare_pin isInputSignal]} {
          eco_disconnect $spare_pin
        }
      }
      eco_connect [$inverter findITerm A] $inverse
      eco_connect [$inverter findITerm Y] $copy
      lappend record [list [$inverter getName] [[$inverter getMaster] getName] copy_inverter]
      utl::info ECO 11 "$change: $port read from [$inverse getName] through [$inverter getName]"
    } else {
      # Each spare reads the copy nearest itself, where the readers lie apart (the reset read in
      # the register port and in the sequencer, 85 um apart, gave a wire of 0.4 ns slew).
      foreach reader [lsort -unique [dict get $copy_readers $port]] {
        lassign [eco_nearest_copy [dict get $nets $port] [eco_center [dict get $taken $reader]] 0] own own_distance
        if {$own ne "" && $own ne $copy} {
          dict set cell_nets $reader,$port $own
          utl::info ECO 56 "$change: $reader reads $port from [$own getName]"
        }
      }
      if {$copy ne [dict get $nets $port]} {
        utl::info ECO 11 "$change: $port read from [$copy getName]"
      }
    }
    dict set nets $port $copy
  }

  # Connections
  foreach cell $cells {
    lassign $cell name master pins
    set spare_master [expr {[string match DFFHQN* $master] ? "SDFHx1_ASAP7_75t_R" : $master}]
    set inst [dict get $taken $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        eco_disconnect $iterm
      }
    }
    dict for {pin net_name} $pins {
      if {$net_name eq "clk"} {
        continue
      }
      if {[dict exists $cell_nets $name,$net_name]} {
        eco_connect [$inst findITerm $pin] [dict get $cell_nets $name,$net_name]
      } else {
        eco_connect [$inst findITerm $pin] [dict get $nets $net_name]
      }
    }
    if {$spare_master ne $master} {
      lappend flops $inst
      set spare_name [$inst getName]
      regsub {\$.*$} $name {} register
      set renamed ""
      foreach {pattern template} $names {
        if {$renamed eq "" && [regexp $pattern $register]} {
          set renamed [string map {[ \\[ ] \\]} [format $template $register]]
        }
      }
      if {$renamed eq ""} {
        utl::error ECO 13 "$change: no register name for the patch's flop $name"
      }
      $inst rename $renamed
      utl::info ECO 14 "$change: $spare_name stands for $renamed"
      lappend record [list [$inst getName] [[$inst getMaster] getName] $name $spare_name]
    } else {
      lappend record [list [$inst getName] [[$inst getMaster] getName] $name]
    }
  }

  # Output ports take their pins of revision A, and every port's net stays known by name.
  dict for {port binding} $bindings {
    lassign $binding kind value
    if {$kind eq "pins"} {
      foreach iterm $value {
        eco_connect $iterm [dict get $nets $port]
      }
    }
  }
  dict for {port direction} $ports {
    if {[dict exists $nets $port]} {
      dict set ::eco_port_nets $change.$port [dict get $nets $port]
    }
  }

  # Flops: ungated clock leaf, scan enable, and a place in the nearest clk chain.
  foreach inst $flops {
    set site [eco_center $inst]
    set leaf [eco_ungated_leaf $site]
    dict incr ::eco_leaf_flops [$leaf getName]
    eco_connect [$inst findITerm CLK] $leaf
    eco_connect [$inst findITerm SE] [eco_scan_enable_net $site]
    set successor [eco_chain_successor $site $leaf]
    set chain_net [[$successor findITerm SI] getNet]
    eco_connect [$inst findITerm SI] $chain_net
    eco_connect [$successor findITerm SI] [[$inst findITerm QN] getNet]
    utl::info ECO 9 "$change: [$inst getName] on [$leaf getName], ahead of [$successor getName] in its chain"
  }
  return $record
}
