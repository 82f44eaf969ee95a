# =============================================================================
# scan_swap.tcl : swap flip-flops for scan flip-flops on scan_en
# =============================================================================

set build $::env(FLOW_BUILD)
set design_input $build/3_pdn.odb
source flow/scripts/open.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each DFFHQN becomes the SDFH of the same drive and flavour, under the same
# name and in the same placement group. scan_replace fails on ASAP7, so the
# swap is made in the database. SDFH has only QN, like the flop that it
# replaces, so chains invert at every stage. The scan inputs stay open until
# the chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    [$inst findITerm $pin] connect [dict get $nets $pin]
  }
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# Every register must now be a scan flip-flop, a clock gate or a latch of a
# chain end.
set other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG|DLL)} $name]} {
    puts "non-scan register [$inst getName] ($name)"
    incr other
  }
}
puts "scan flip-flops swapped: $swapped"
if {$other} {
  error "$other registers have no scan flip-flop"
}

write_db $build/4_scan.odb
