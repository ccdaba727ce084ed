#!/usr/bin/env tclsh
lassign $argv name out_dir
if {$out_dir eq ""} {
  puts stderr "usage: tclsh scripts/mutant_proof.tcl NAME OUT_DIR"
  exit 2
}
set root [file normalize [file join [file dirname [info script]] ..]]
set yosys yosys
if {[info exists ::env(PROOF_YOSYS)]} { set yosys $::env(PROOF_YOSYS) }
set abc yosys-abc
if {[info exists ::env(PROOF_ABC)]} { set abc $::env(PROOF_ABC) }
set seconds 1800
if {[info exists ::env(PROOF_SECONDS)]} { set seconds $::env(PROOF_SECONDS) }

# CASES
# A mutant is proved on the smallest module that holds it, against the original (miter), or by a
# wrapper that states what the module must do. Where a proof needs the rest of the slice, that part
# is cut out and proved on its own: the offset table by table_lanes, and the order of the top's
# controls by slice_order. Mutant 110 is judged at slice 1's inputs, against an order that
# last_pass_slice proves enough for the slice. Levels with clock gates run on the clock's own edges.
set cases {
  slice_91          {mutate rsu_offset_table miter rsu_offset_table}
  slice_92          {mutate rsu_hist_lane miter rsu_hist_lane}
  slice_105         {mutate rsu_scan miter rsu_scan}
  slice_6           {mutate rsu_offset_table wrapper table_stray.v top proof_table_stray
                     tops {rsu_offset_table rsu_offset_table_mutant}}
  slice_order       {wrapper slice_order.v top proof_slice_order tops rsu_slice
                     expose {prefix_write prefix_bucket vector_scatter}}
  top_96            {mutate rsu_slice miter rsu_slice cut rsu_offset_table}
  table_lanes       {wrapper table_lanes.v top proof_table_lanes tops rsu_offset_table}
  top_99            {mutate rsu_sequencer miter rsu_sequencer plain 1}
  top_25            {mutate rsu_sequencer wrapper chain_window.v top proof_chain_window
                     tops {rsu_sequencer rsu_sequencer_mutant rsu_chain}}
  top_110           {mutate rsu_digit wrapper last_pass.v top proof_last_pass
                     tops {rsu_sequencer rsu_reader rsu_digit rsu_digit_mutant}}
  last_pass_slice   {wrapper last_pass_slice.v top proof_last_pass_slice tops rsu_slice cut rsu_offset_table}
  stage_enable_lost {mutate rsu_hist_lane miter rsu_hist_lane}
}
if {![dict exists $cases $name]} {
  puts stderr "mutant_proof: no case $name (cases: [dict keys $cases])"
  exit 2
}
set case [dict get $cases $name]
proc setting {key {default ""}} {
  upvar case case
  if {[dict exists $case $key]} { return [dict get $case $key] }
  return $default
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# MUTATED COPY
# The mutated module gets the suffix _mutant, so that both designs can be read side by side.
file delete -force $out_dir
file mkdir $out_dir
set out_dir [file normalize $out_dir]
set mutant_files {}
set module [setting mutate]
if {$module ne ""} {
  set original $root/rtl/$module.sv
  set mutated $out_dir/${module}_mutant.sv
  exec sed -f $root/tests/cases/mutant_$name.sed $original > $mutated
  set text [read_file $mutated]
  if {$text eq [read_file $original]} {
    puts "mutant_proof: FAIL tests/cases/mutant_$name.sed changed nothing in rtl/$module.sv"
    exit 1
  }
  if {![regsub "\nmodule $module \\(" $text "\nmodule ${module}_mutant (" text]} {
    puts "mutant_proof: FAIL no module $module in rtl/$module.sv"
    exit 1
  }
  write_file $mutated $text
  lappend mutant_files $mutated
}

# DESIGN
# Both designs start from zeros. The SRAMs, and a unit that is cut out, leave only the pins that
# count, which become outputs, and their outputs become inputs.
set cut [setting cut]
set sources {}
foreach file {rtl/rsu_slice.sv rtl/rsu_hist_lane.sv rtl/rsu_scan.sv rtl/rsu_offset_table.sv rtl/rsu_clock_gate.sv
              rtl/rsu_sequencer.sv rtl/rsu_chain.sv rtl/rsu_reader.sv rtl/rsu_digit.sv sim/ICGx1_ASAP7_75t_R.sv
              scripts/proofs/sram_cut.sv} {
  if {$cut ne "" && $file eq "rtl/$cut.sv"} continue
  lappend sources $root/$file
}
if {$cut eq "rsu_offset_table"} { lappend sources $root/scripts/proofs/table_cut.sv }
set miter [setting miter]
if {$miter ne ""} {
  set tops [list $miter ${miter}_mutant]
  set top miter
} else {
  set tops [setting tops]
  set top [setting top]
}
set script [list \
  "read_verilog -sv -lib $root/scripts/proofs/cut_boxes.v" \
  "read_slang [join [lmap t $tops {string cat --top " " $t}]] [join $sources] [join $mutant_files]" \
  "setattr -mod -unset top" \
  "proc" \
  "memory" \
  "flatten" \
  "opt_clean" \
  "expose -evert t:proof_sram_cut t:proof_table_cut" \
  "opt_clean"]
foreach wire [setting expose] {
  lappend script "expose [lindex $tops 0]/w:$wire"
}

# PROPERTY
# A miter compares the original and the mutant in every cycle, with the same inputs, clock and
# read data. A wrapper raises bad where the mutant or a rule that the other proofs take fails.
if {$miter ne ""} {
  lappend script "miter -equiv -flatten -make_assert $miter ${miter}_mutant miter"
} else {
  lappend script \
    "read_verilog -sv $root/scripts/proofs/stray_prefix.v $root/scripts/proofs/hist_order.v\
      $root/scripts/proofs/[setting wrapper]" \
    "proc" \
    "hierarchy -top $top" \
    "flatten"
}
lappend script "prep -top $top" "setundef -zero -init"
if {![setting plain 0]} {
  lappend script "clk2fflogic" "setundef -zero -init"
}
# The digit select's shifters leave undefined bits for indices out of range, which never occur.
lappend script \
  "async2sync" \
  "dffunmap" \
  "techmap" \
  "setundef -zero" \
  "aigmap" \
  "opt_clean" \
  "stat" \
  "write_aiger -zinit -map $out_dir/miter.map $out_dir/miter.aig"
write_file $out_dir/miter.ys [join $script \n]\n
if {[catch {exec $yosys -l $out_dir/miter.log -q -s $out_dir/miter.ys >& /dev/null}]} {
  puts "mutant_proof: FAIL the model of $name was not built, see $out_dir/miter.log"
  exit 1
}

# PROOF
# Registers that stay equal are merged first, by induction. What is left is proved by PDR, or, with
# no register left, by SAT on the combined outputs.
set reduce "read_aiger $out_dir/miter.aig; print_stats; strash; &get; &scorr; &put; print_stats;\
  write_aiger $out_dir/reduced.aig"
set start [clock seconds]
catch {exec $abc -c $reduce > $out_dir/reduce.log 2>@1}
set log [read_file $out_dir/reduce.log]
set sizes [regexp -all -inline {lat =\s*(\d+)} $log]
if {[llength $sizes] != 4} {
  puts "mutant_proof: FAIL no reduced model of $name, see $out_dir/reduce.log"
  exit 1
}
set latches [lindex $sizes end]
if {$latches == 0} {
  set command "read_aiger $out_dir/reduced.aig; orpos; dsat"
} else {
  set command "read_aiger $out_dir/reduced.aig; pdr -T $seconds; write_cex -n $out_dir/trace.txt"
}
write_file $out_dir/proof.cmd "$abc -c '$reduce'\n$abc -c '$command'\n"
catch {exec $abc -c $command > $out_dir/proof.log 2>@1}
set elapsed [expr {[clock seconds] - $start}]
set log [read_file $out_dir/proof.log]
if {[regexp {Property proved|UNSATISFIABLE} $log]} {
  puts "mutant_proof: $name PROVED, $latches registers left after merging ($elapsed s)"
  exit 0
}
if {[regexp {was asserted in frame (\d+)} $log -> frame]} {
  puts "mutant_proof: $name FAILS in step $frame ($elapsed s)"
  exit 1
}
if {[regexp {SATISFIABLE} $log]} {
  puts "mutant_proof: $name FAILS in step 0 ($elapsed s)"
  exit 1
}
puts "mutant_proof: $name UNDECIDED after $elapsed s"
exit 3
