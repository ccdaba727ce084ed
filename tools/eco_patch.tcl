lassign $argv top out_dir source
if {$source eq ""} {
    puts stderr "usage: gatesyn tools/eco_patch.tcl TOP OUT_DIR SOURCE"
    exit 2
}
set_thread_count 1
file mkdir $out_dir

# LIBRARIES
# Only the masters that the spare groups hold, in their flavour. The plain flop stands for the
# spare scan flop, whose scan pins the ECO script connects.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
set spare_masters {NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
    AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R}
set_dont_use *
unset_dont_use $spare_masters
set_port_buffer -none

# SYNTHESIS
set_register_policy keep
set_design_rules -same_polarity
read_rtl -top $top $source
# A patch's own constraints, where its timing matters, lie beside it.
set constraints [file rootname $source].sdc
if {[file exists $constraints]} {
    read_sdc $constraints
} else {
    create_clock -name clk -period 943 [get_ports clk]
}
synthesize

# RESULTS
write_netlist -flat $out_dir/$top.v
report_cell_usage > $out_dir/cell_usage.txt
set counts {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts [regsub {_ASAP7_75t_R$} $master {}]
}
set channel [open $out_dir/counts.txt w]
dict for {master count} $counts {
    puts $channel "$master $count"
}
close $channel
puts $counts
