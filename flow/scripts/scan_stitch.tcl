# =============================================================================
# scan_stitch.tcl : scan chains by location, each ending in a lock-up latch
# =============================================================================

# Sourced after a first global placement. Chain k runs from scan_in[k] to
# scan_out[k]. The scan flip-flops are dealt to the chains in vertical
# stripes of equal count, west to east. Each chain climbs the west half of
# its stripe and comes down the east half, so that it starts and ends near
# the south edge. At a level with hardened blocks, top chain k passes
# through chain k mod 4 of block k div 4, together with a quarter of the
# flops, those of the block's quarter of the die.

set block [ord::get_db_block]
set db    [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

# Location of an instance's pin, or of the instance, in dbu
proc element_location {inst {pin ""}} {
  if {$pin eq ""} {
    return [$inst getLocation]
  }
  set box [[$inst findITerm $pin] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Elements: {x y input_inst input_pin output_inst output_pin}
set elements {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    lassign [element_location $inst] x y
    lappend elements [list $x $y $inst SI $inst QN]
  }
}

# Hardened blocks, each with its four chains, by name
set hardened {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
    lappend hardened [$inst getName]
  }
}
set hardened [lmap name [lsort -dictionary $hardened] {$block findInst $name}]

# Groups of flops that share chains. At a top with its blocks 2 x 2, the
# flops are halved at the median height and each half at its median x, and
# each quarter feeds the four chains of the block in that quarter, so that
# every chain gets the same share. Otherwise one group feeds all chains.
proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {[llength $hardened] == 4} {
  set by_height [lsort -command {apply {{a b} {expr {[centre_y $a] - [centre_y $b]}}}} $hardened]
  set quarters {}
  foreach pair [list [lrange $by_height 0 1] [lrange $by_height 2 3]] {
    lappend quarters {*}[lsort -command {apply {{a b} {expr {[centre_x $a] - [centre_x $b]}}}} $pair]
  }
  set rows [lsort -integer -index 1 $elements]
  set half [expr {[llength $rows] / 2}]
  set members {}
  set index 0
  foreach part [list [lrange $rows 0 [expr {$half - 1}]] [lrange $rows $half end]] {
    set part [lsort -integer -index 0 $part]
    set middle [expr {[llength $part] / 2}]
    dict set members [lindex $quarters $index] [lrange $part 0 [expr {$middle - 1}]]
    dict set members [lindex $quarters [expr {$index + 1}]] [lrange $part $middle end]
    incr index 2
  }
  set groups [lmap inst $hardened {dict get $members $inst}]
  set chains_per_group [expr {$chain_count / 4}]
} elseif {[llength $hardened] == 0} {
  set groups [list $elements]
  set chains_per_group $chain_count
} else {
  error "scan stitching expects 0 or 4 hardened blocks, found [llength $hardened]"
}

# A reset synchroniser's first stage, a flop fed from rst_n, goes to the
# start of its chain, so that no chain ends on it.
proc fed_from_port {inst port} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Each group is dealt to its chains in vertical stripes of equal count
set chains {}
set group_index 0
foreach group $groups {
  set group [lsort -integer -index 0 $group]
  set count [llength $group]
  for {set stripe 0} {$stripe < $chains_per_group} {incr stripe} {
    set first [expr {$stripe * $count / $chains_per_group}]
    set last  [expr {($stripe + 1) * $count / $chains_per_group - 1}]
    set members [lrange $group $first $last]
    set half [expr {[llength $members] / 2}]
    set up   [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    set order [concat $up $down]

    set leading {}
    set rest {}
    foreach element $order {
      if {[fed_from_port [lindex $element 2] rst_n]} {
        lappend leading $element
      } else {
        lappend rest $element
      }
    }
    set order [concat $leading $rest]

    # The block's chain leads, so that its scan input stays on the scan_in
    # port that the RTL gives it. Stitched in the middle, a block's scan
    # inputs differ from the synthesised netlist, which equivalence reads as
    # a changed function.
    if {[llength $hardened]} {
      set macro [lindex $hardened $group_index]
      set pin_in  "scan_in\[$stripe\]"
      set pin_out "scan_out\[$stripe\]"
      lassign [element_location $macro $pin_in] x y
      set order [linsert $order 0 [list $x $y $macro $pin_in $macro $pin_out]]
    }
    lappend chains $order
  }
  incr group_index
}

# Lock-up latch master: the first flavour of the flops
set ::flop_flavour [lindex [split [[[lindex $elements 0 2] getMaster] getName] _] end]
set flop_flavour $::flop_flavour
set latch_master [$db findMaster DLLx1_ASAP7_75t_$flop_flavour]

# Net driven by a port, made if the port has none. Where the port has its
# own buffer, the chain starts at the buffer's output: joined ahead of it,
# the buffer is left without a load, and repair later removes it.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
    return $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    set output [$buffer findITerm Y]
    if {[string match BUF* [[$buffer getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  if {[llength $loads]} {
    return $net
  }

  # A scan input that the RTL leaves open has no port buffer, and every
  # digital port needs one: the chain gets its own beside the pin.
  regsub -all {[^A-Za-z0-9]+} $name _ label
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$::flop_flavour]
  set buffer [odb::dbInst_create $block $master ${label}port_buffer]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${label}buffered]
  [$buffer findITerm Y] connect $output
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  return $output
}

# Net on an element's output pin, made if the pin has none
proc output_net {inst pin} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

set chain 0
foreach order $chains {
  set net [port_net "scan_in\[$chain\]"]
  foreach element $order {
    lassign $element x y input_inst input_pin output_inst output_pin
    set iterm [$input_inst findITerm $input_pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    set net [output_net $output_inst $output_pin]
    set clock_net [[$output_inst findITerm [expr {[[$output_inst getMaster] isBlock] ? "clk" : "CLK"}]] getNet]
    lassign [$output_inst getLocation] latch_x latch_y
  }

  # Lock-up latch on the clock of the chain's last register, beside it
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock_net
  $latch setLocation $latch_x $latch_y
  $latch setPlacementStatus PLACED

  # The port was tied low in the RTL. The latch takes the tie's place, at
  # the input of the port's buffer where there is one.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set load ""
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  set net [odb::dbNet_create $block "scan_out_chain_$chain"]
  [$latch findITerm Q] connect $net
  if {$load ne ""} {
    $load disconnect
    $load connect $net
  } else {
    if {[$bterm getNet] ne "NULL"} {
      $bterm disconnect
    }
    $bterm connect $net
  }

  puts "scan chain $chain: [llength $order] elements"
  incr chain
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        set loaded 1
      } else {
        odb::dbNet_destroy $net
      }
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
  }
}
global_connect
