# The top's clock plan (floorplan document, Clock structure), built before the stock tree builder:
#
# - The clock pins enter at the north mouth of the channel between u_part1 and u_part2. core_clk,
#   cfg_clk and the sample mux's output run down that channel to the die centre C, where the test
#   muxes stand; scan_clk comes from its pin along the channel between the rows to C, where the
#   sample test mux takes it from a buffer of its own.
# - From C an H-tree with equal wire and buffers reaches the eight partitions' core_clk pins (C, two
#   branch points in the channel, one point a column, which drives the north and the south pin), and
#   a twin of it their scan_clk pins.
# - smp_w and smp_d run from their pins down to C and split there into a matched pair of H-trees to
#   the partitions' outer-edge pins: up and down the channel to the strips, along each strip to two
#   branch points and from each to two columns. The two trees have the same buffers at the same
#   points. The top's own sample mux takes each sample clock at its pin.
# - Each test mux's output drives one strong buffer beside it, which drives the trunks.
# - The top's own registers hang on a root buffer a clock and region (core_clock_regs,
#   cfg_clock_regs, sample_clock_regs, with _west, _c0 to _c3 for the partition columns and _east,
#   each behind a trunk from C), and the stock builder makes only the trees below them (-clk_nets),
#   so it buffers none of these nets again.
# - After the tree, balance_roots (clock_balance.tcl) pads the partition trees and the cfg and sample
#   roots with buffers so that every tree reaches its registers with the core tree.

set ::plan_buffer BUFx12f_ASAP7_75t_SL
set ::plan_driver BUFx16f_ASAP7_75t_SL
# repeaters at most 100 um apart on M5: at 60 um each stage of BUFx12f took about 28 ps for 48 um
# (about 0.58 ps a um), and the west sample trunk's ten stages 282 ps; at 100 um the top's sample
# registers came 33 ps and its core_clk registers 15 ps earlier at the tree step, with no trunk pin
# among the clock pins over 46 ps of slew at the slow corner (record 24). After routing, the trees
# that the estimate balanced came apart by up to 37 ps (record 24)
set ::plan_step 100.0

proc plan_block {} { return [ord::get_db_block] }
proc plan_dbu {} { return [[plan_block] getDbUnitsPerMicron] }

proc plan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 110 "no master $name"
  }
  return $master
}

proc plan_net {name} {
  set net [[plan_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 111 "no net $name"
  }
  return $net
}

proc plan_inst {name} {
  set inst [[plan_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 112 "no instance $name"
  }
  return $inst
}

# centre of an instance pin in um
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  set dbu [plan_dbu]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc port_xy {name} {
  set box [[lindex [[[plan_block] findBTerm $name] getBPins] 0] getBBox]
  set dbu [plan_dbu]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc place_at {inst xy} {
  set dbu [plan_dbu]
  set core [[plan_block] getCoreArea]
  lassign $xy x y
  set x [expr {max([$core xMin], min(round($x * $dbu), [$core xMax] - 2000))}]
  set y [expr {max([$core yMin], min(round($y * $dbu), [$core yMax] - 2000))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# loads of a net: its input instance pins
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INPUT")} {
      lappend loads $iterm
    }
  }
  return $loads
}

# a clock buffer at xy whose input joins net; returns its output net, named name
set ::plan_buffers {}
proc plan_buffer {name net xy {master ""}} {
  if {$master eq ""} {
    set master $::plan_buffer
  }
  set block [plan_block]
  set inst [odb::dbInst_create $block [plan_master $master] ${name}_buf]
  place_at $inst $xy
  set out [odb::dbNet_create $block $name]
  $out setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  lappend ::plan_buffers $name
  return $out
}

# repeaters from a (exclusive) to b (inclusive), first along x then along y, no segment longer than
# plan_step; returns the net at b
proc plan_line {prefix net a b} {
  lassign $a ax ay
  lassign $b bx by
  set length [expr {abs($bx - $ax) + abs($by - $ay)}]
  set count [expr {max(1, int(ceil($length / $::plan_step)))}]
  for {set i 1} {$i <= $count} {incr i} {
    set d [expr {$length * $i / double($count)}]
    set dx [expr {abs($bx - $ax)}]
    if {$d <= $dx} {
      set xy [list [expr {$ax + ($bx > $ax ? $d : -$d)}] $ay]
    } else {
      set xy [list $bx [expr {$ay + ($by > $ay ? ($d - $dx) : -($d - $dx))}]]
    }
    set net [plan_buffer ${prefix}_$i $net $xy]
  }
  return $net
}

# move loads from their net to another one
proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# buffers that the placement's repair put on the clock networks: they stood where the muxes lay during
# placement, and would send each clock there and back once the muxes stand at their pins
proc clock_network_buffers {ports} {
  set block [plan_block]
  set todo {}
  foreach port $ports {
    lappend todo [[$block findBTerm $port] getNet]
  }
  set seen {}
  set buffers {}
  while {[llength $todo]} {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name [$inst getName]
      if {[string match BUF* $master] && ![regexp {^u_(core_clk_mux|cfg_clk_mux|smp_clk_mux|smp_test_mux)/} $name]} {
        lappend buffers $inst
      } elseif {!([regexp {^u_(core_clk_mux|cfg_clk_mux|smp_clk_mux|smp_test_mux)/} $name] && \
                    ([string match ICG* $master] || ![[$inst getMaster] isSequential]))} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $buffers
}

proc remove_clock_buffers {ports} {
  set removed 0
  foreach inst [clock_network_buffers $ports] {
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {[llength [$out getBTerms]]} {
      continue
    }
    set loads [net_loads $out]
    odb::dbInst_destroy $inst
    move_loads $loads $in
    odb::dbNet_destroy $out
    incr removed
  }
  utl::report "clock: $removed buffers taken off the clock networks"
}

# loads of a net that belong to the named partition pins, and the rest
proc split_loads {net pin} {
  set parts {}
  set rest {}
  foreach iterm [net_loads $net] {
    if {[[$iterm getInst] getMaster] eq [plan_master pim_part] && [[$iterm getMTerm] getName] eq $pin} {
      lappend parts $iterm
    } else {
      lappend rest $iterm
    }
  }
  return [list $parts $rest]
}

# partition pin of a column (0 to 3) in the north (u_part0 to 3) or south row (u_part4 to 7)
proc part_pin {column row pin} {
  set index [expr {$row eq "north" ? $column : $column + 4}]
  return [[plan_inst u_part$index] findITerm $pin]
}

# H-tree in the channel between the rows from C to the partitions' pin (core_clk or scan_clk): two
# branch points, one buffer a column for its north and south pin
proc channel_tree {prefix net pin} {
  lassign $::plan_centre cx cy
  set root [plan_buffer ${prefix}_root $net $::plan_centre]
  foreach side {w e} columns {{0 1} {2 3}} {
    set xs [lmap c $columns {lindex [pin_xy [part_pin $c north $pin]] 0}]
    set branch_xy [list [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}] $cy]
    set branch [plan_line ${prefix}_$side $root $::plan_centre $branch_xy]
    foreach c $columns x $xs {
      set leaf [plan_line ${prefix}_${side}$c $branch $branch_xy [list $x $cy]]
      move_loads [list [part_pin $c north $pin] [part_pin $c south $pin]] $leaf
    }
  }
}

# H-tree from C up and down the mouth channel to the strips, along each strip to two branch points and
# to the partitions' outer-edge pin (smp_w or smp_d)
proc strip_tree {prefix net pin} {
  lassign $::plan_centre cx cy
  set root [plan_buffer ${prefix}_root $net $::plan_centre]
  foreach row {north south} y [list $::plan_north_y $::plan_south_y] {
    set end_xy [list $cx $y]
    set end [plan_line ${prefix}_[string index $row 0] $root $::plan_centre $end_xy]
    foreach side {w e} columns {{0 1} {2 3}} {
      set xs [lmap c $columns {lindex [pin_xy [part_pin $c $row $pin]] 0}]
      set branch_xy [list [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}] $y]
      set branch [plan_line ${prefix}_[string index $row 0]$side $end $end_xy $branch_xy]
      foreach c $columns x $xs {
        set leaf [plan_line ${prefix}_[string index $row 0]${side}$c $branch $branch_xy [list $x $y]]
        move_loads [list [part_pin $c $row $pin]] $leaf
      }
    }
  }
}

proc move_cells_to {pattern xy} {
  set moved 0
  foreach inst [[plan_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      place_at $inst $xy
      incr moved
    }
  }
  utl::report "clock: $moved cells of $pattern moved to ([join $xy {, }])"
}

# region of a point: west of the first partition column, east of the last, or the partition column
# (c0 to c3) whose span, out to the middle of the channels beside it, holds the point
proc plan_region {xy} {
  set x [lindex $xy 0]
  if {$x < $::plan_west_edge} {
    return west
  }
  if {$x > $::plan_east_edge} {
    return east
  }
  foreach column {0 1 2} {
    set right [[[plan_inst u_part$column] getBBox] xMax]
    set next [[[plan_inst u_part[expr {$column + 1}]] getBBox] xMin]
    if {$x < ($right + $next) / 2.0 / [plan_dbu]} {
      return c$column
    }
  }
  return c3
}

# loads of net onto a root buffer a region, named prefix_REGION at the centroid of its loads, behind a
# trunk from C. One root a partition column keeps each of the stock builder's leaves inside one column:
# with one root at C for the whole channel, leaves spanned two columns and skewed by 116 ps (runs/16).
proc regional_roots {net loads prefix} {
  set regions {west c0 c1 c2 c3 east}
  foreach region $regions {
    set group($region) {}
    set sum($region) {0.0 0.0}
  }
  foreach iterm $loads {
    set xy [pin_xy $iterm]
    set region [plan_region $xy]
    lappend group($region) $iterm
    lassign $sum($region) sx sy
    set sum($region) [list [expr {$sx + [lindex $xy 0]}] [expr {$sy + [lindex $xy 1]}]]
  }
  foreach region $regions {
    set count [llength $group($region)]
    if {!$count} {
      continue
    }
    lassign $sum($region) sx sy
    set middle [list [expr {$sx / $count}] [expr {$sy / $count}]]
    set trunk [plan_line clk_trunk_${prefix}_$region $net $::plan_centre $middle]
    set name ${prefix}_$region
    set root [plan_buffer $name $trunk $middle]
    move_loads $group($region) $root
    lappend ::plan_roots $name
    utl::report "clock: $count loads of [$net getName] on $name"
  }
}

# a strong buffer beside a test mux takes over its loads; the mux alone drove the trunks' first
# buffers at a 182 ps slew (runs/16)
proc mux_driver {name} {
  set net [plan_net $name]
  set loads [net_loads $net]
  set out [plan_buffer ${name}_drive $net $::plan_centre $::plan_driver]
  move_loads $loads $out
  return $out
}

proc build_clock_plan {} {
  # the centre: between the core_clk pins of the two inner columns, between the rows
  set x1 [lindex [pin_xy [part_pin 1 north core_clk]] 0]
  set x2 [lindex [pin_xy [part_pin 2 north core_clk]] 0]
  set yn [lindex [pin_xy [part_pin 0 north core_clk]] 1]
  set ys [lindex [pin_xy [part_pin 0 south core_clk]] 1]
  set ::plan_centre [list [expr {($x1 + $x2) / 2.0}] [expr {($yn + $ys) / 2.0}]]
  # the strips: 2 um beyond the partitions' outer edges
  set ::plan_north_y [expr {[lindex [pin_xy [part_pin 0 north smp_w]] 1] + 2.0}]
  set ::plan_south_y [expr {[lindex [pin_xy [part_pin 0 south smp_w]] 1] - 2.0}]
  # the west region ends where the first partition column begins
  set ::plan_west_edge [expr {[lindex [[plan_inst u_part0] getLocation] 0] / double([plan_dbu])}]
  set ::plan_east_edge [expr {[[[plan_inst u_part3] getBBox] xMax] / double([plan_dbu])}]
  utl::report "clock: centre ([join $::plan_centre {, }]), strips at y $::plan_north_y and $::plan_south_y"

  remove_clock_buffers {core_clk cfg_clk smp_w smp_d scan_clk}

  # the test muxes stand at C, the sample mux at the sample clock pins
  move_cells_to u_core_clk_mux/* $::plan_centre
  move_cells_to u_cfg_clk_mux/* $::plan_centre
  move_cells_to u_smp_test_mux/* $::plan_centre
  # only the cells of the sample mux's clock path: its legs' counters stay where the placer put them
  set pin_xy [list [lindex $::plan_centre 0] [expr {[lindex [port_xy smp_w] 1] - 1.5}]]
  move_cells_to u_smp_clk_mux/u_leg_w/u_gate/* $pin_xy
  move_cells_to u_smp_clk_mux/u_leg_d/u_gate/* $pin_xy
  move_cells_to u_smp_clk_mux/_* $pin_xy

  # the top's registers hang on root buffers of their own, one a region: at C for the channels, and at
  # the end of a trunk from C among the registers of the west and the east region. The stock builder
  # moves a gate that drives a tree to the middle of its loads and clones it for a far group without
  # building the clone a tree (it took the sample test mux 450 um west), and a tree from C across the
  # die reached 721 ps (runs/10).
  set ::plan_roots {}
  set net [mux_driver cfg_clock]
  regional_roots $net [net_loads $net] cfg_clock_regs
  set net [mux_driver sample_clock]
  regional_roots $net [net_loads $net] sample_clock_regs

  # core_clk and cfg_clk down the mouth channel to their test muxes
  foreach port {core_clk cfg_clk} {
    set net [[[plan_block] findBTerm $port] getNet]
    set loads [net_loads $net]
    set end [plan_line clk_trunk_$port $net [list [lindex $::plan_centre 0] [lindex $pin_xy 1]] $::plan_centre]
    move_loads $loads $end
  }

  # the sample mux's output down to its test mux
  set net [plan_net sample_mux_clock]
  set loads [net_loads $net]
  set end [plan_line clk_trunk_sample $net [list [lindex $::plan_centre 0] [lindex $pin_xy 1]] $::plan_centre]
  move_loads $loads $end

  # scan_clk from its pin along the channel to C: the test muxes there, the partitions by the twin of
  # the core_clk H-tree
  set net [[[plan_block] findBTerm scan_clk] getNet]
  lassign [split_loads $net scan_clk] parts rest
  lassign [port_xy scan_clk] px py
  set start [list [expr {$px - 2.0}] [lindex $::plan_centre 1]]
  set first [plan_buffer clk_trunk_scan_clk_0 $net $start]
  set end [plan_line clk_trunk_scan_clk $first $start $::plan_centre]
  move_loads $rest $end
  # the sample test mux takes scan_clk from a buffer of its own, which the shift balance pads
  # (clock_balance.tcl) without delaying the sample clocks in the functional modes
  set sample_scan {}
  foreach iterm [net_loads $end] {
    if {[string match u_smp_test_mux/* [[$iterm getInst] getName]]} {
      lappend sample_scan $iterm
    }
  }
  if {![llength $sample_scan]} {
    utl::error FLW 113 "no pin of u_smp_test_mux on scan_clk"
  }
  move_loads $sample_scan [plan_buffer clk_scan_sample $end $::plan_centre]
  channel_tree clk_scan_parts $end scan_clk

  # core_clock at C: the top's registers on their own net for the stock builder, the partitions on the
  # H-tree
  set net [mux_driver core_clock]
  lassign [split_loads $net core_clk] parts rest
  regional_roots $net $rest core_clock_regs
  channel_tree clk_core_parts $net core_clk

  # each sample clock: the top's mux leg at the pin, the partitions by the matched pair of strip trees
  foreach port {smp_w smp_d} {
    set net [[[plan_block] findBTerm $port] getNet]
    lassign [split_loads $net $port] parts rest
    set leg [plan_buffer clk_leg_$port $net $pin_xy]
    move_loads $rest $leg
    set trunk [plan_line clk_trunk_$port $net $pin_xy $::plan_centre]
    strip_tree clk_${port}_parts $trunk $port
  }
  utl::report "clock: [llength $::plan_buffers] buffers of the clock plan placed, register roots $::plan_roots"
}
