lassign $argv top out_dir sdc_file source_list
set black_boxes [lrange $argv 4 end]
if {$source_list eq ""} {
    puts stderr "usage: gatesyn tools/synth.tcl TOP OUT_DIR SDC SOURCE_LIST \[BLACK_BOX ..\]"
    exit 2
}
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} { set threads $::env(SYNTH_THREADS) }
set_thread_count $threads
file mkdir $out_dir

# LIBRARIES
# Slow corner only. RVT comes first and sets the units, and the SRAM comes last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {RVT LVT SLVT} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
lappend libraries $lib_dir/fakeregfile_64x64.lib
# Timing views of hardened blocks, once the layout has written them.
if {[info exists ::env(SYNTH_MACRO_LIBS)] && $::env(SYNTH_MACRO_LIBS) ne ""} {
    lappend libraries {*}$::env(SYNTH_MACRO_LIBS)
}
read_liberty $libraries
set channel [open $out_dir/libraries.txt w]
puts $channel [join $libraries \n]
close $channel

# CELLS
# The platform's bars, plus every flop that has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*}
# No SLVT flops: they would spend the leakage share where a faster gate does as well.
set_dont_use {DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL}

# REGISTERS
# Every register of the RTL keeps its name and polarity, for the register-by-register checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set channel [open $source_list]
set sources [split [string trim [read $channel]]]
close $channel
foreach box $black_boxes {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources

# HIERARCHY
# Logic is optimised across module borders and then grouped back, so cells carry the path of
# their module in the flat netlist and can be counted by unit.
set_keep_hierarchy -all -across

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# CLOCK GATES
# Keep every instantiated gate, also one whose enable synthesis finds always on.
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[string match {*$_*} [get_full_name $cell]]} continue
    if {[string match ICG* [get_property $cell ref_name]]} { lappend clock_gates $cell }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# SYNTHESIS
synthesize -stages $out_dir/stages

# RESULTS
write_netlist -flat -paths $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt

# CELL COUNTS
set total 0
set flops 0
set macros 0
set clock_gate_count 0
array set by_flavour {R 0 L 0 SL 0}
array set by_unit {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    set unit "(top)"
    regexp {^([^/]+)/} [get_full_name $cell] -> unit
    incr by_unit($unit)
    if {[regexp {^(DFF|SDF)} $master]} { incr flops }
    if {[regexp {^ICG} $master]} { incr clock_gate_count }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        incr by_flavour($flavour)
    } else {
        incr macros
    }
}
set standard [expr {$total - $macros}]
set slvt_share [expr {$standard ? 100.0 * $by_flavour(SL) / $standard : 0.0}]
set counts [list \
    "level $top" \
    "cells $total" \
    "standard_cells $standard" \
    "macros $macros" \
    "flops $flops" \
    "clock_gates $clock_gate_count" \
    "rvt $by_flavour(R)" \
    "lvt $by_flavour(L)" \
    "slvt $by_flavour(SL)" \
    [format "slvt_pct %.1f" $slvt_share]]
foreach unit [lsort [array names by_unit]] {
    lappend counts "unit $unit $by_unit($unit)"
}
set channel [open $out_dir/counts.txt w]
puts $channel [join $counts \n]
close $channel
puts [join $counts \n]

# SLVT SHARE
# The cluster's leakage budget allows at most 35% of the cells in SLVT.
set slvt_limit 35.0
if {[info exists ::env(SYNTH_SLVT_MAX_PCT)]} { set slvt_limit $::env(SYNTH_SLVT_MAX_PCT) }
if {$slvt_share > $slvt_limit} {
    puts stderr [format "SLVT share %.1f%% is over the limit of %.1f%%" $slvt_share $slvt_limit]
    exit 1
}
