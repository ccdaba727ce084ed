set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Each DFFHQNx<n> becomes SDFHx<n> of the same flavour. Both give only QN, so the logic keeps its
# polarity and the chains invert at every stage.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDF* $master_name]
        && ![string match ICG* $master_name]} {
      lappend plain "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    lappend plain "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 903 "Scan: $swapped flops swapped to scan flops."
if {[llength $plain]} {
  utl::warn FLW 904 "Scan: [llength $plain] registers have no scan twin, such as [lrange $plain 0 4]."
}

# CLOCK GATES
# A grade may take its clock gates in a faster flavour (RSU_CLOCK_GATE_FLAVOUR), for the setup time
# of their enables. They are swapped before the tree is built, which then balances their delay.
if {[info exists ::env(RSU_CLOCK_GATE_FLAVOUR)]} {
  set gates 0
  foreach inst [$block getInsts] {
    if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> gate]} {
      $inst swapMaster [$db findMaster ${gate}_ASAP7_75t_$::env(RSU_CLOCK_GATE_FLAVOUR)]
      incr gates
    }
  }
  utl::info FLW 905 "Clock gates: $gates swapped to flavour $::env(RSU_CLOCK_GATE_FLAVOUR)."
}

# CONSTRAINTS
# An exception that named a swapped flop went with it, so the constraints are read again and find
# the scan flops under the same names.
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
