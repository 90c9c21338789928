# scan flops replace the plain flops that scan_clk reaches behind the test muxes. ASAP7's
# scan_replace does not work, and SDFH has the same D, CLK and QN as DFFHQN.
proc scan_swap {scan_en_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_en [[$block findBTerm $scan_en_port] getNet]
  set swapped 0
  foreach cell [all_registers -clock scan_clk -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    # same name, so that registers match the RTL
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_en

    # until the chains are stitched, SI follows D, so the flop behaves alike in both states of SE
    [$inst findITerm SI] connect [dict get $nets D]
    incr swapped
  }
  utl::report "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# stitches the scan flops by location into chains from scan_in[base + i] to scan_out[base + i]. Flops
# are grouped by clock tree: the sample tree first, then core_clk's, then cfg_clk's where the level has
# one, each group in rows of 5 um taken west to east and back, and the whole order is cut into equal
# chains. In this order each change of tree is one that the functional constraints bound (sample to
# core by a maximum delay, core to cfg_clk synchronously), so that the flow can repair the latches'
# paths while scan_en is free. Where a chain passes from one tree to the next, a lockup latch on the earlier flop's
# clock holds the bit for half a cycle, because in shift the trees behind the test muxes keep the
# insertion delays of their own clocks.
proc scan_stitch {chains base lockup_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {5 * $dbu}]

  set tree_of [dict create]
  foreach {tree names} {0 {smp_w smp_d} 2 {cfg_clk}} {
    set clocks [get_clocks -quiet $names]
    if {[llength $clocks] == 0} {
      continue
    }
    foreach cell [all_registers -clock $clocks -edge_triggered -cells] {
      dict set tree_of [sta::sta_to_db_inst $cell] $tree
    }
  }
  set core_tree 1
  set groups [dict create 0 {} 1 {} 2 {}]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    set tree [expr {[dict exists $tree_of $inst] ? [dict get $tree_of $inst] : $core_tree}]
    dict lappend groups $tree [list $row $key $inst]
  }
  set order {}
  foreach tree {0 1 2} {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $groups $tree]]] {
      lappend order [list $tree [lindex $entry 2]]
    }
  }

  set total [llength $order]
  set latches 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set links [lrange $order $first $last]

    # a chain must not end on the first stage of a synchronizer
    set end [expr {[llength $links] - 1}]
    while {[string match *stage1* [[lindex $links $end 1] getName]]} {
      incr end -1
    }
    set links [concat [lrange $links 0 $end-1] [lrange $links $end+1 end] [list [lindex $links $end]]]

    set driver [[$block findBTerm "scan_in\[[expr {$base + $chain}]\]"] getNet]
    set previous ""
    foreach link $links {
      lassign $link tree inst
      if {$previous ne "" && [lindex $previous 0] != $tree} {
        set source [lindex $previous 1]
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$latches"]
        # beside the next flop: the latch then ends a short wire into the other tree, and the long
        # wire from the earlier flop lies inside its own tree, where the latch's open phase covers it
        $latch setLocation {*}[$inst getLocation]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $driver
        [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
        set driver [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
        [$latch findITerm Q] connect $driver
        incr latches
      }
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $driver
      set driver [scan_output_net $block $inst]
      set previous $link
    }

    # the RTL ties scan_out low, so the port moves from the tie onto the chain's end
    set port [$block findBTerm "scan_out\[[expr {$base + $chain}]\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $driver
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      odb::dbInst_destroy $tie
    }
    if {[llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  utl::report "scan: $total flops in $chains chains, $latches lockup latches"
}

# the net on QN, made for a flop whose output drives nothing
proc scan_output_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $qn connect $net
  }
  return $net
}
