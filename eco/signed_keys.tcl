# SIGNED KEYS
# CONTROL.SIGNED and its copy at segment start are new flops; the copy inverts bit 7 of the
# current and next digit registers when that digit is 3, and SIGNED reads back on bit 0 of
# CONTROL. The write and the read are decoded again from revision A's registers.
source [file join [file dirname [info script]] spare_patch.tcl]

set change signed_keys
set bindings [dict create]

# REGISTERS
foreach {port pattern} {
  reset_core_n       {^reset_core\$}
  request_sync_n     {^u_regport\.u_request_sync\.stage2\$}
  core_ack_n         {^u_regport\.core_ack\$}
  reg_running_n      {^u_regport\.reg_running_delay\[1\]\$}
  request_write_n    {^u_regport\.request_write\$}
  request_wdata_n    {^u_regport\.request_wdata\[0\]\$}
} {
  dict set bindings $port [list net [eco_pin_net [eco_register $pattern] QN]]
}
for {set bit 0} {$bit < 6} {incr bit} {
  dict set bindings "request_addr_n\[$bit\]" \
    [list net [eco_pin_net [eco_register "^u_regport\\.request_addr\\\[$bit\\\]\\\$"] QN]]
}
for {set bit 0} {$bit < 2} {incr bit} {
  dict set bindings "digit_current_n\[$bit\]" \
    [list net [eco_pin_net [eco_register "^u_sequencer\\.digit_current\\\[$bit\\\]\\\$"] QN]]
  dict set bindings "digit_next_n\[$bit\]" \
    [list net [eco_pin_net [eco_register "^u_sequencer\\.digit_next\\\[$bit\\\]\\\$"] QN]]
}

# SEGMENT LOAD
# The sequencer's segment registers load through one clock gate, enabled by the start or
# reset_core. The copy of CONTROL.SIGNED loads on that enable, beside its driver.
set segment_gate [[ord::get_db_block] findInst u_sequencer.u_segment_gate.u_icg]
if {$segment_gate eq "NULL"} {
  utl::error ECO 55 "$change: the sequencer's segment clock gate is missing"
}
dict set bindings segment_load [list net [eco_pin_net $segment_gate ENA] exact]

# NEXT STATES
proc bind_next {port output pattern} {
  upvar bindings bindings
  set register [eco_register $pattern]
  dict set bindings $port [list net [eco_pin_net $register D]]
  dict set bindings $output [list pins [list [$register findITerm D]]]
}
bind_next core_rdata_next core_rdata_next_b {^u_regport\.core_rdata\[0\]\$}
for {set lane 0} {$lane < 4} {incr lane} {
  bind_next "digit_top_next\[$lane\]" "digit_top_next_b\[$lane\]" "^u_digit\\.digit_reg\\\[$lane\\\]\\\[7\\\]\\\$"
  bind_next "next_top_next\[$lane\]" "next_top_next_b\[$lane\]" "^u_digit\\.next_reg\\\[$lane\\\]\\\[7\\\]\\\$"
}

# The decode of digit 3 stands in the digit group, beside the digit registers that it reads.
dict lappend ::eco_record $change {*}[eco_apply_patch $change $::env(ECO_PATCH_DIR)/$change/${change}_patch.v $bindings \
  {digit control} {^control_signed u_regport.%s ^segment_signed u_sequencer.%s} \
  {{^u_(current|next)_low(_n)?$|^u_invert_(current|next)$} digit}]

# LONG NETS
dict lappend ::eco_record $change {*}[eco_buffer_long_nets $change 60 {digit control}]
