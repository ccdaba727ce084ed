# SCATTER HOLE
# sc_valid drops for one cycle after every 16th accepted beat, and everything that advance would
# move is held in that cycle. The patch reads revision A's registers and next states, takes over
# the D pins of the registers it holds, gates the registered term of the output gates' enables,
# and gates sc_valid ahead of the port's buffer. sc_ready's own gates are left as they are.
source [file join [file dirname [info script]] spare_patch.tcl]

set change scatter_hole
set bindings [dict create]

# REGISTERS
foreach {port pattern} {
  beat_accepted_n     {^u_stage_fifo\.beat_accepted\$}
  offer_n             {^u_stage_fifo\.offer\$}
  prefetch_count_n[0] {^u_stage_fifo\.prefetch_count\[0\]\$}
  prefetch_count_n[1] {^u_stage_fifo\.prefetch_count\[1\]\$}
  prefetch_head_n     {^u_stage_fifo\.prefetch_head\$}
  read_pending_n      {^u_stage_fifo\.read_pending\$}
} {
  dict set bindings $port [list net [eco_pin_net [eco_register $pattern] QN]]
}

# The port reset is the AND of the three reset flops' inverted outputs, each maybe through
# buffers and inverter pairs.
set reset_flops {}
foreach name {reset_early reset_core reset_late} {
  lappend reset_flops [eco_register "^$name\\\$"]
}
set reset_port_n ""
foreach gate [[ord::get_db_block] getInsts] {
  if {![string match AND3* [[$gate getMaster] getName]]} {
    continue
  }
  set sources {}
  foreach pin {A B C} {
    lassign [eco_source [eco_pin_net $gate $pin]] register inverted
    if {$register eq "" || $inverted} {
      break
    }
    lappend sources $register
  }
  if {[lsort $sources] eq [lsort $reset_flops]} {
    set reset_port_n [eco_pin_net $gate Y]
  }
}
if {$reset_port_n eq ""} {
  utl::error ECO 26 "no gate gives the port reset"
}
dict set bindings reset_port_n [list net $reset_port_n]

# NEXT STATES
# Each register's D net is the patch's input and its D pin the patch's output.
foreach {port pattern} {
  prefetch_count_next[0] {^u_stage_fifo\.prefetch_count\[0\]\$}
  prefetch_count_next[1] {^u_stage_fifo\.prefetch_count\[1\]\$}
  prefetch_head_next     {^u_stage_fifo\.prefetch_head\$}
  sc_valid_next          {^u_stage_fifo\.sc_valid\$}
  offer_next             {^u_stage_fifo\.offer\$}
  beat_accepted_next     {^u_stage_fifo\.beat_accepted\$}
} {
  set register [eco_register $pattern]
  dict set bindings $port [list net [eco_pin_net $register D]]
  regsub {(\[\d+\])?$} $port {_b\1} output
  dict set bindings $output [list pins [list [$register findITerm D]]]
}

# OUTPUT GATE ENABLES
# Each output gate's enable comes, through inverters and buffers, from a gate that ORs sc_ready
# into one term and ANDs another, registered, term (an OAI21 and an odd number of inverters).
# That AND term is gated with the patch's hold_n, so the hold adds nothing on sc_ready's path.
# Any other structure stops the script.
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

set and_terms {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_stage_fifo\.g_lane\[\d\]\.u_output_gate\.} [eco_plain [$inst getName]]] ||
      ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gate [[eco_driver [eco_pin_net $inst ENA]] getInst]
  set inverted 0
  while {[regexp {^(BUF|INV)} [[$gate getMaster] getName] -> kind]} {
    if {$kind eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set gate [[eco_driver [eco_pin_net $gate A]] getInst]
  }
  if {![string match OAI21* [[$gate getMaster] getName]] || !$inverted
      || !([sc_ready_net [eco_pin_net $gate A1]] || [sc_ready_net [eco_pin_net $gate A2]])} {
    utl::error ECO 21 "[$inst getName]/ENA does not come from sc_ready through an OAI21 and an inverter"
  }
  set term [$gate findITerm B]
  if {$term ni $and_terms} {
    lappend and_terms $term
  }
}
if {![llength $and_terms]} {
  utl::error ECO 22 "no output gate enable found"
}

# PORT
# The patch's gate goes ahead of the buffer that drives the pin, where sc_valid has its own
# polarity.
set port_net [[[ord::get_db_block] findBTerm sc_valid] getNet]
set port_buffer [[eco_driver $port_net] getInst]
if {![string match BUF* [[$port_buffer getMaster] getName]]} {
  utl::error ECO 23 "sc_valid is not driven by a buffer"
}
set net [eco_pin_net $port_buffer A]
set inverted 0
while {1} {
  set driver [eco_driver $net]
  set inst [$driver getInst]
  if {[regexp {^u_stage_fifo\.sc_valid\$} [eco_plain [$inst getName]]]} {
    break
  }
  if {[string match INV* [[$inst getMaster] getName]]} {
    set inverted [expr {!$inverted}]
  } elseif {![string match BUF* [[$inst getMaster] getName]]} {
    utl::error ECO 24 "sc_valid's path to the pin holds [[$inst getMaster] getName]"
  }
  set net [eco_pin_net $inst A]
}
if {!$inverted} {
  utl::error ECO 25 "sc_valid reaches the port buffer inverted"
}
dict set bindings sc_valid [list net [eco_pin_net $port_buffer A]]
dict set bindings port_valid [list pins [list [$port_buffer findITerm A]]]

dict set bindings hold_n [list pins {}]
lappend ::eco_record {*}[eco_apply_patch $change $::env(ECO_PATCH_DIR)/$change/${change}_patch.v $bindings {output}]
foreach term $and_terms {
  lappend ::eco_record [eco_gate_pin $change $term [dict get $::eco_port_nets $change.hold_n] enable_term {output}]
}
