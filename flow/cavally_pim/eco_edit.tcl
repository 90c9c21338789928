# ECO edits of the top's routed database, ahead of the ECO's repair (flow/common/eco.tcl sources this
# and routes the design again afterwards).
#
# 1. The scan-enable net. The flow's repair buffered it as a chain of about 50 BUFx24 that visits
#    the 6,935 scan-enable pins in turn (5.7 ns from the port to the last pin, record 19), which
#    misses SHIFT setup and the slew limit. Its buffers are removed and a tree is built by
#    recursive bisection: leaf buffers of at most 32 pins, then groups of at most 4, each buffer at
#    the centroid of what it drives. Every buffer of the tree farther than 80 um from its driver
#    gets a chain of repeaters of its own.
# 2. The sample mux legs' own registers. Each leg's clock reached its 20 registers about 300 um
#    from the leg's buffer through two wire buffers, with 599 ps (smp_w) and 476 ps (smp_d) of slew
#    at the second (record 19). Each leg gets a chain of buffers at most 40 um apart along the
#    route to its registers with the fewest buffers on a macro; both legs get the same spacing, so
#    they stay matched.
# 3. Clock nets with a register clock pin over the clock slew limit are split in two (below).
# 4. The partitions' clock pins that the routed trees reach early are padded (below).
# 5. In SHIFT, the partitions' registers and the top's are brought to the lag between them that
#    they have in WIDE (below).
# 6. The partitions' status outputs into u_status, in the second round (below).
# 7. The configuration registers' copies in u_basis_tx, in the second round (below).
# 8. The window's values read in the east region, in the second round (below).
# 9. The scan inputs, in the second round (below).
# 10. Lockup latches clocked from a root of their tree, in the second round (below).
# 11. Every other link between units across the die, in the second round (below).
# 12. cfg_clk's regional trees brought to its latest, in the second round (below).
# 13. The sample registers' latest branch split, in the second round (below).
# 14. The clock and scan-enable pins of the link registers that edit 6 moves, in the third round
#     (below).
# The top's own register trees are not padded. By record 26's ECO estimate the top's core_clk
# registers spread over 424.6 to 514.7 ps, and one root alone over 430.4 to 514.7 ps (c1), so pads
# in front of the roots (1 or 2 on five of the six in that round) leave most of the skew. The round
# with them found 1,261 hold misses and stalled in detailed routing in the east band (see
# east_region.tcl); the round without them found 1,568 and stood at 5,041 violations after its first
# iteration, so the pads were not what held the routing up.

set eco_db [ord::get_db]
set eco_block [ord::get_db_block]

proc eco_master {name} {
  set master [$::eco_db findMaster $name]
  if {$master eq "NULL"} { error "ECO: no master $name" }
  return $master
}

# location of a pin: its shapes' centre, else its cell's
proc eco_pin_xy {iterm} {
  set box [$iterm getBBox]
  if {[$box dx] > 0 || [$box dy] > 0} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a new buffer at x y (the detailed placer legalizes it later), driving net out from net in
proc eco_buffer {name master x y in out} {
  set inst [odb::dbInst_create $::eco_block [eco_master $master] $name]
  if {$inst eq "NULL"} { error "ECO: could not create $name" }
  set core [$::eco_block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $in
  [$inst findITerm Y] connect $out
  return $inst
}

# recursive bisection of {x y item} points into groups of at most cap, along the longer side
proc eco_bisect {points cap} {
  if {[llength $points] <= $cap} { return [list $points] }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_bisect [lrange $sorted 0 $half-1] $cap] [eco_bisect [lrange $sorted $half end] $cap]]
}

proc eco_centroid {points} {
  set n [llength $points]
  set sx 0; set sy 0
  foreach p $points { set sx [expr {$sx + [lindex $p 0]}]; set sy [expr {$sy + [lindex $p 1]}] }
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# the input terminals on a net
proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# the single output terminal of an instance
proc eco_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "ECO: [$inst getName] has no output"
}

# location of a net's driver: its output terminal's, else its port's
proc eco_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [eco_pin_xy $iterm] }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "ECO: net [$net getName] has no driver"
}

# the hard macros' boxes (partitions and SRAMs), where no repeater can stand
proc eco_macro_boxes {} {
  set boxes {}
  foreach inst [$::eco_block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# the centre line of the horizontal channel between the two partition rows
proc eco_channel_y {} {
  set die [$::eco_block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set south ""
  set north ""
  foreach inst [$::eco_block getInsts] {
    if {![string match u_part* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $middle} {
      if {$south eq "" || [$box yMax] > $south} { set south [$box yMax] }
    } elseif {[$box yMin] >= $middle} {
      if {$north eq "" || [$box yMin] < $north} { set north [$box yMin] }
    }
  }
  if {$south eq "" || $north eq ""} { error "ECO: no channel between partition rows" }
  return [expr {($south + $north) / 2}]
}

# count points equally spaced along a route of corners, at fractions i / (count + 1); with a phase
# (0 to 1) of a step, the points stand that much of a step earlier and one more stands in the last
# step, so that no step grows
proc eco_route_points {corners count {phase 0.0}} {
  set length 0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set points {}
  set last [expr {$phase > 0.0 ? $count + 1 : $count}]
  for {set i 1} {$i <= $last} {incr i} {
    set at [expr {double($length) * ($i - $phase) / ($count + 1)}]
    set walked 0
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
      lassign $a ax ay
      lassign $b bx by
      set step [expr {abs($bx - $ax) + abs($by - $ay)}]
      if {$walked + $step >= $at} {
        set rest [expr {$at - $walked}]
        set run [expr {abs($bx - $ax)}]
        if {$rest <= $run} {
          lappend points [list [expr {$ax + ($bx >= $ax ? $rest : -$rest)}] $ay]
        } else {
          lappend points [list $bx [expr {$ay + ($by >= $ay ? $rest - $run : $run - $rest)}]]
        }
        break
      }
      set walked [expr {$walked + $step}]
    }
  }
  return $points
}

proc eco_route_length {corners} {
  set length 0
  foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}

# the centre lines of the vertical channels between neighbouring partitions of a row
proc eco_channel_xs {} {
  set rows [dict create]
  foreach inst [$::eco_block getInsts] {
    if {![string match u_part* [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set xs {}
  dict for {row spans} $rows {
    set spans [lsort -integer -index 0 $spans]
    foreach a [lrange $spans 0 end-1] b [lrange $spans 1 end] {
      set x [expr {([lindex $a 1] + [lindex $b 0]) / 2}]
      if {$x ni $xs} { lappend xs $x }
    }
  }
  if {![llength $xs]} { error "ECO: no channel between partitions of a row" }
  return [lsort -integer $xs]
}

# the number of points that fall on a hard macro
proc eco_blocked_points {points boxes} {
  set blocked 0
  foreach p $points {
    lassign $p px py
    foreach b $boxes {
      if {$px >= [lindex $b 0] && $px <= [lindex $b 2] && $py >= [lindex $b 1] && $py <= [lindex $b 3]} {
        incr blocked
        break
      }
    }
  }
  return $blocked
}

# the route from one point to another with the fewest repeaters on a hard macro, the shorter on a
# tie, of: x then y, y then x, by the channel between the partition rows (y to the channel, x along
# it, y to the end), and by each channel between the partitions of a row (x to the channel, y along
# it, x to the end). Its repeaters stand at equal steps of at most spacing (um): with last 0 they
# stand between the ends (the end is a load), with last 1 the last stands at the end (the end is a
# group of loads that it drives). A phase (0 to 1) moves the repeaters of a route of two steps or
# more that much of a step towards its start, with one more in the last step (eco_route_points).
# Returns {blocked length points}.
proc eco_best_route {from to spacing last {phase 0.0}} {
  set units [$::eco_block getDbUnitsPerMicron]
  if {![info exists ::eco_boxes]} {
    set ::eco_boxes [eco_macro_boxes]
    set ::eco_row_channel [eco_channel_y]
    set ::eco_column_channels [eco_channel_xs]
  }
  lassign $from fx fy
  lassign $to tx ty
  set candidates [list \
      [list $from [list $tx $fy] $to] \
      [list $from [list $fx $ty] $to] \
      [list $from [list $fx $::eco_row_channel] [list $tx $::eco_row_channel] $to]]
  foreach cx $::eco_column_channels {
    lappend candidates [list $from [list $cx $fy] [list $cx $ty] $to]
  }
  set best ""
  foreach corners $candidates {
    set length [eco_route_length $corners]
    set steps [expr {max(1, int(ceil(double($length) / ($spacing * $units))))}]
    set shift [expr {$steps > 1 ? $phase : 0.0}]
    if {$last} {
      set points [concat [eco_route_points $corners [expr {$steps - 1}] $shift] [list $to]]
    } else {
      set points [eco_route_points $corners [expr {$steps - 1}] $shift]
    }
    set blocked [eco_blocked_points $points $::eco_boxes]
    if {$best eq "" || $blocked < [lindex $best 0] || ($blocked == [lindex $best 0] && $length < [lindex $best 1])} {
      set best [list $blocked $length $points]
    }
  }
  return $best
}

# a load farther than spacing (um) from its net's driver is moved behind a chain of repeaters at
# equal steps of at most spacing along the route of eco_best_route from the driver to it.
# Record 22: along x first, the root net's chains crossed the south partition row, the legalizer
# moved their repeaters to the die's south edge, and the last hop of 120 um left 338.7 ps of slew.
# With stagger, each chain takes the next of five phases (eco_chain_phase). Returns the number of
# repeaters.
proc eco_repeat_loads {net spacing master prefix {stagger 0}} {
  set units [$::eco_block getDbUnitsPerMicron]
  set from [eco_driver_xy $net]
  set added 0
  foreach iterm [eco_loads $net] {
    set phase [expr {$stagger ? [eco_chain_phase] : 0.0}]
    lassign [eco_best_route $from [eco_pin_xy $iterm] $spacing 0 $phase] blocked length points
    if {![llength $points]} continue
    if {$stagger} { set points [eco_free_points $points $master] }
    # no brackets or other specials in the new names, which the repair's net lookup would miss
    regsub -all {[^A-Za-z0-9_/]} [[$iterm getInst] getName] _ name
    $iterm disconnect
    set in $net
    set i 0
    foreach p $points {
      incr i
      lassign $p x y
      set out [odb::dbNet_create $::eco_block "${prefix}_${name}_$i"]
      if {$out eq "NULL"} { error "ECO: could not create net ${prefix}_${name}_$i" }
      eco_buffer "${prefix}_${name}_${i}_buf" $master [expr {int($x)}] [expr {int($y)}] $in $out
      set in $out
      incr added
    }
    $iterm connect $in
    puts "ECO: [$net getName] to $name, [llength $points] repeaters over [format %.1f [expr {double($length) / $units}]] um, $blocked over a macro"
  }
  return $added
}

# Chains of one edit that start in one unit and end in another have routes of about the same length
# along the same channel, so with the same steps their repeaters stood side by side: on record 31's
# first try of the second round 91 of edit 7's repeaters stood within 40 um of the row channel
# (x 590 to 630 um) among 530 cells of the burst tracker there, and the router's violations
# gathered there (985 of 1,710 after its fifth iteration). The chains of the second round's rebuilt
# nets take the phases 0, 0.2, 0.4, 0.6 and 0.8 of a step in turn, which spreads their repeaters
# along the channel.
set ::eco_chain_count 0
proc eco_chain_phase {} {
  set phase [expr {($::eco_chain_count % 5) / 5.0}]
  incr ::eco_chain_count
  return $phase
}

# The same tracker's cells filled 70% of the 11 by 5 um at x 610 to 621 um, y 99 to 104 um before the
# round, and 26 repeaters of the second round's chains (12 of them the fifth of an edit 7 chain)
# took it to 80%. A staggered chain's repeater that would stand in a 5 um bin over 60% full (all
# cells by their centres when the round's first chain is built, plus the repeaters placed since)
# moves by 5, 10 or 15 um along x or y, the nearest first, to a bin within that fill off the hard
# macros, and stays where it was if there is none.
proc eco_fill_map {} {
  set ::eco_fill [dict create]
  set ::eco_fill_bin [expr {5 * [$::eco_block getDbUnitsPerMicron]}]
  foreach inst [$::eco_block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set key [eco_fill_key [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set ::eco_fill $key [expr {[eco_fill_at $key] + double([$box getDX]) * [$box getDY]}]
  }
}
proc eco_fill_key {x y} {
  return "[expr {int($x) / $::eco_fill_bin}] [expr {int($y) / $::eco_fill_bin}]"
}
proc eco_fill_at {key} {
  return [expr {[dict exists $::eco_fill $key] ? [dict get $::eco_fill $key] : 0.0}]
}
proc eco_free_points {points master} {
  if {![info exists ::eco_fill]} { eco_fill_map }
  set cell [eco_master $master]
  set area [expr {double([$cell getWidth]) * [$cell getHeight]}]
  set limit [expr {0.6 * $::eco_fill_bin * $::eco_fill_bin}]
  set units [$::eco_block getDbUnitsPerMicron]
  set moved {}
  foreach p $points {
    lassign $p x y
    set best [list $x $y]
    if {[eco_fill_at [eco_fill_key $x $y]] + $area > $limit} {
      foreach d {5 10 15} {
        set found 0
        foreach {dx dy} [list $d 0 -$d 0 0 $d 0 -$d] {
          set nx [expr {$x + $dx * $units}]
          set ny [expr {$y + $dy * $units}]
          if {[eco_blocked_points [list [list $nx $ny]] $::eco_boxes]} continue
          if {[eco_fill_at [eco_fill_key $nx $ny]] + $area <= $limit} {
            set best [list $nx $ny]
            set found 1
            break
          }
        }
        if {$found} break
      }
    }
    set key [eco_fill_key {*}$best]
    dict set ::eco_fill $key [expr {[eco_fill_at $key] + $area}]
    lappend moved $best
  }
  return $moved
}

# ---- 1. scan-enable tree
proc eco_scan_enable_tree {} {
  set port [$::eco_block findBTerm scan_en]
  if {$port eq "NULL"} { error "ECO: no scan_en port" }
  # the root is the net behind the port's input and hold buffers, which stay
  set root [$port getNet]
  while 1 {
    set loads [eco_loads $root]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(input|hold)[0-9]+$} [$inst getName]]} break
    set root [[eco_output $inst] getNet]
  }
  # every buffer below the root is the repair's; every other load is a sink
  set buffers {}
  set sinks {}
  set nets {}
  set front [list $root]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![$inst isBlock] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set next [[eco_output $inst] getNet]
        lappend nets $next
        lappend front $next
      } else {
        lappend sinks $iterm
      }
    }
  }
  if {[llength $sinks] < 1000} { error "ECO: scan_en reaches only [llength $sinks] pins" }
  puts "ECO: scan_en root [$root getName], [llength $buffers] buffers removed, [llength $sinks] pins"

  set points {}
  foreach iterm $sinks {
    lappend points [concat [eco_pin_xy $iterm] [list $iterm]]
    $iterm disconnect
  }
  foreach inst $buffers { odb::dbInst_destroy $inst }
  foreach net $nets { odb::dbNet_destroy $net }

  # leaves, then levels of four, up to at most four buffers on the root
  set level 0
  set count 0
  set groups [eco_bisect $points 32]
  while 1 {
    set parents {}
    set index 0
    set master [expr {$level == 0 ? "BUFx4f_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}]
    foreach group $groups {
      set net [odb::dbNet_create $::eco_block "scan_en_tree_${level}_$index"]
      lassign [eco_centroid $group] x y
      set inst [odb::dbInst_create $::eco_block [eco_master $master] "scan_en_tree_${level}_${index}_buf"]
      set core [$::eco_block getCoreArea]
      $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}] [expr {min(max($y, [$core yMin]), [$core yMax] - 2000)}]
      $inst setPlacementStatus PLACED
      [$inst findITerm Y] connect $net
      foreach p $group { [lindex $p 2] connect $net }
      lappend parents [list $x $y [$inst findITerm A]]
      incr index
      incr count
    }
    puts "ECO: scan_en tree level $level, [llength $groups] buffers"
    incr level
    if {[llength $parents] <= 4} break
    set groups [eco_bisect $parents 4]
  }
  foreach p $parents { [lindex $p 2] connect $root }
  puts "ECO: scan_en tree of $count buffers in $level levels"

  # the nets above the leaves span up to the die's length (the root from the port's buffer on the
  # east edge to the four top buffers, 880 um to the farthest); each buffer farther than the
  # spacing from its driver gets a chain of repeaters of its own (record 21: the repair's wire
  # buffers on the root net were spaced for wires that it saw without parasitics, 1.09 ns of slew)
  set repeaters 0
  set upper [list $root]
  for {set l 1} {$l < $level} {incr l} {
    set index 0
    while {[set net [$::eco_block findNet "scan_en_tree_${l}_$index"]] ne "NULL"} {
      lappend upper $net
      incr index
    }
  }
  foreach net $upper {
    incr repeaters [eco_repeat_loads $net 80 BUFx12f_ASAP7_75t_R scan_en_rep]
  }
  puts "ECO: scan_en tree, $repeaters repeaters on [llength $upper] nets above the leaves"
}

# ---- 2. repeaters on the sample mux legs' own clock nets
proc eco_leg_chain {leg spacing} {
  set driver [$::eco_block findInst clk_leg_smp_${leg}_buf]
  if {$driver eq "NULL"} { error "ECO: no clk_leg_smp_${leg}_buf" }
  set head [[eco_output $driver] getNet]
  # the wire buffers that the repair put on the leg's way to its registers
  set chain {}
  set net $head
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match u_smp_clk_mux/u_leg_${leg}/wire* [$inst getName]]} { set next $inst }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[eco_output $next] getNet]
  }
  if {![llength $chain]} { error "ECO: no wire buffer on leg $leg" }
  set tail $net
  set sinks [eco_loads $tail]
  set from [eco_pin_xy [eco_output $driver]]
  set to [eco_centroid [lmap it $sinks {eco_pin_xy $it}]]

  # remove the wire buffers; the tail net keeps the registers
  foreach inst $chain {
    set out [[eco_output $inst] getNet]
    odb::dbInst_destroy $inst
    if {$out ne $tail} { odb::dbNet_destroy $out }
  }

  # buffers at equal steps along the route with the fewest on a macro, the last at the registers'
  # centroid. Record 23: along the old wire buffers' route, x first, a repeater of the smp_d leg fell
  # on u_part1 and the legalizer moved it, which left 321.9 ps of slew at the next
  set units [$::eco_block getDbUnitsPerMicron]
  lassign [eco_best_route $from $to $spacing 1] blocked length points
  set count [llength $points]
  set in $head
  set i 0
  foreach p $points {
    incr i
    lassign $p x y
    if {$i == $count} {
      set out $tail
    } else {
      set out [odb::dbNet_create $::eco_block "clk_leg_smp_${leg}_eco_$i"]
      $out setSigType CLOCK
    }
    eco_buffer "clk_leg_smp_${leg}_eco_${i}_buf" BUFx12f_ASAP7_75t_SL [expr {int($x)}] [expr {int($y)}] $in $out
    set in $out
  }
  puts "ECO: leg $leg, [llength $chain] wire buffers replaced by $count repeaters over [format %.1f [expr {double($length) / $units}]] um to [llength $sinks] registers, $blocked over a macro"
}

# two groups of {x y item} points by location: seeded with the point farthest from the driver at xy
# and the point farthest from that one, each point then joins the nearer group centre, ten times
# over. An even split by count (record 23) put a lockup latch 100 um from the rest of its net with
# two of the five leaf buffers beside them, so that their copy of the buffer stood 68 um from the
# latch (record 24's trial on the tree step)
proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc eco_two_groups {points xy} {
  if {[llength $points] < 2} { error "ECO: fewer than two points to split" }
  set first ""
  foreach p $points {
    if {$first eq "" || [eco_distance $p $xy] > [eco_distance $first $xy]} { set first $p }
  }
  set second ""
  foreach p $points {
    if {$second eq "" || [eco_distance $p $first] > [eco_distance $second $first]} { set second $p }
  }
  set centres [list [lrange $first 0 1] [lrange $second 0 1]]
  for {set round 0} {$round < 10} {incr round} {
    set groups [list {} {}]
    foreach p $points {
      set side [expr {[eco_distance $p [lindex $centres 0]] <= [eco_distance $p [lindex $centres 1]] ? 0 : 1}]
      lset groups $side [concat [lindex $groups $side] [list $p]]
    }
    if {![llength [lindex $groups 0]] || ![llength [lindex $groups 1]]} { error "ECO: a split left a group empty" }
    set centres [list [eco_centroid [lindex $groups 0]] [eco_centroid [lindex $groups 1]]]
  }
  return $groups
}

# ---- 3. clock nets with a sink over the clock slew limit
# Record 22's first round: 5 register clock pins over 60 ps at TT (77.7 ps), on three nets of the
# tree builder's (two leaf nets of core_clk's register tree, one of the sample register tree's west
# branch), each with a few sinks far from its buffer. Such a net's sinks are split in two groups by
# location (eco_two_groups); the half farther from the buffer moves to a copy of the buffer at its
# centroid, fed from the same net as the buffer, so both halves see the same stage delay. Slew at
# the slow corner is above that at TT, so the slow corner's figure selects the nets.
proc eco_clock_split {limit} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $slew
  }
  set split 0
  dict for {name slew} $nets {
    eco_split_clock_net $name "[format %.1f $slew] ps at the slow corner"
    incr split
  }
  puts "ECO: $split clock nets split"
}

# a clock net's sinks in two groups by location; the half farther from its buffer moves to a copy of
# the buffer (edit 3)
proc eco_split_clock_net {name why} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} { error "ECO: no net $name" }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  # the tree builder's and the plan's buffers, and the BUFx16f wire buffers that the builder's
  # clock-net repair adds (a lockup latch hung on one at 170 ps in record 24's tree-step trial)
  if {$driver eq "" || ![string match BUFx*_ASAP7_75t_SL [[$driver getMaster] getName]]} {
    error "ECO: clock net $name has no clock buffer driver"
  }
  set feed [[$driver findITerm A] getNet]
  set points {}
  foreach iterm [eco_loads $net] {
    lappend points [concat [eco_pin_xy $iterm] [list $iterm]]
  }
  lassign [eco_pin_xy [eco_output $driver]] bx by
  set halves [eco_two_groups $points [list $bx $by]]
  set far ""
  set farthest -1
  foreach half $halves {
    lassign [eco_centroid $half] cx cy
    set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
    if {$distance > $farthest} { set farthest $distance; set far $half }
  }
  set out [odb::dbNet_create $::eco_block "${name}_split"]
  if {$out eq "NULL"} { error "ECO: could not create net ${name}_split" }
  $out setSigType CLOCK
  # the copy stands at its group's centroid, or halfway to it where that lies over 40 um from the
  # buffer, so that a far group's wire is shared between the feed net and the copy's own net
  lassign [eco_centroid $far] cx cy
  set reach [expr {40 * [$::eco_block getDbUnitsPerMicron]}]
  if {[eco_distance [list $cx $cy] [list $bx $by]] > $reach} {
    set cx [expr {($cx + $bx) / 2}]
    set cy [expr {($cy + $by) / 2}]
  }
  foreach p $far {
    [lindex $p 2] disconnect
    [lindex $p 2] connect $out
  }
  eco_buffer "[$driver getName]_split" [[$driver getMaster] getName] $cx $cy $feed $out
  # the net keeps its wire to the pins that moved, which the router takes up again
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts "ECO: clock net $name ($why), [llength $far] of [llength $points] sinks to a copy of [$driver getName] at [format %.1f [expr {double($cx) / [$::eco_block getDbUnitsPerMicron]}]] [format %.1f [expr {double($cy) / [$::eco_block getDbUnitsPerMicron]}]] um"
}

# ---- 4. the partitions' clock pins against the routed arrivals
# Record 24: the plan's H-tree and strip trees, within a few ps of each other by the placement
# estimate at the tree step, reached the partitions' core_clk pins at 285.6 to 322.3 ps by column
# after routing, and one partition's smp_w and smp_d pins 30 ps apart (the flat leg match 33.4 ps
# against 40). Each pin of a group (core_clk; smp_w and smp_d together, so that the legs match) that
# arrives a step or more before the group's latest, by the extraction that the round reads in the
# functional modes, gets a chain of pad buffers at the pin, one for each whole step that it lacks, so
# that no pin passes the latest (the sample pins stand near the top's 400 ps share). The step is the
# balance buffer's delay at the slow corner: 15.7 to 17.0 ps a buffer in a trial on record 24's
# routed layout, which took the core_clk pins from a spread of 36.8 ps to 5.3 ps.
proc eco_pin_balance {pins tag step} {
  set_case_analysis 0 [get_ports test_mode]
  set arrivals {}
  foreach name $pins {
    set pin [get_pins $name]
    if {$pin eq ""} { error "ECO: no pin $name" }
    set a [get_property $pin arrival_max_rise]
    if {$a eq "" || ![string is double -strict $a]} { error "ECO: no arrival at $name" }
    lappend arrivals [list $name $a]
  }
  set latest [tcl::mathfunc::max {*}[lmap r $arrivals {lindex $r 1}]]
  set added 0
  foreach r $arrivals {
    lassign $r name a
    set count [expr {int(floor(($latest - $a) / $step))}]
    puts [format "ECO: %s %s at %.1f ps, latest %.1f ps, %d pad buffers" $tag $name $a $latest $count]
    incr added [eco_pad_pin [sta::sta_to_db_pin [get_pins $name]] $count]
  }
  unset_case_analysis [get_ports test_mode]
  puts "ECO: $tag, $added pad buffers"
  return $added
}

# a chain of count pad buffers (BUFx4f) in front of a clock input terminal, at its place
proc eco_pad_pin {iterm count} {
  if {$count <= 0} { return 0 }
  lassign [eco_pin_xy $iterm] x y
  set in [$iterm getNet]
  $iterm disconnect
  set base [string map {/ _} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  for {set i 1} {$i <= $count} {incr i} {
    set out [odb::dbNet_create $::eco_block "clk_pad_eco_${base}_$i"]
    if {$out eq "NULL"} { error "ECO: could not create net clk_pad_eco_${base}_$i" }
    $out setSigType CLOCK
    eco_buffer "clk_pad_eco_${base}_${i}_buf" BUFx4f_ASAP7_75t_SL $x $y $in $out
    set in $out
  }
  $iterm connect $in
  return $count
}

# ---- 5. the shift balance between the top's registers and the partitions'
# In SHIFT every register runs on scan_clk, and below the test muxes each tree is the one that it
# is in WIDE and DUAL. The tree step's shift balance padded the partitions' scan_clk root until
# their scan_clk pins met their core_clk pins (clock_balance.tcl), which holds only if a partition's
# registers sit as far behind its scan_clk pin as behind its core_clk pin. They sit further: in the
# partition scan_clk passes two buffers of its own and the test mux's other leg first. Flat timing
# of record 25's layouts (slow corner, the hold path from basis_tx's leaf stage into
# u_part1/u_basis_rx/port_data[25]) put that register 265.3 ps behind the scan_clk pin and 185.0 ps
# behind the core_clk pin, and 204.6 ps after the launching register in SHIFT against 97.0 ps in
# WIDE; SHIFT hold missed by 56.2 ps (slow) and 46.6 ps (fast) at 536 such paths. Here the
# partitions' registers are each mode's pins' mean arrival plus the slow view's mean clock-tree
# path from core_clk, plus the 80.3 ps that the scan_clk pin adds in SHIFT; the top's are its
# core_clk registers' mean. What the partitions' registers lag the top's in SHIFT beyond what they
# lag in WIDE is taken out: first by the pad buffers of the partitions' scan_clk root, where they
# do not take out more than that, then by a chain of pad buffers in front of the top's own three
# scan_clk loads at the centre (the core_clk and cfg_clk test muxes and the sample test mux's
# buffer, so that the top's trees keep their SHIFT balance among themselves). Every path between
# the top and a partition then sees in SHIFT about the skew that it sees in WIDE, where the
# repair holds it. Only scan_clk passes these buffers, so WIDE and DUAL keep their trees.
set eco_scan_pin_extra 80.3

# the top's core_clk registers: the partitions and the SRAMs count as registers in the timer
proc eco_top_core_pins {} {
  set_case_analysis 0 [get_ports test_mode]
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "is_clock==1"] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref ne "pim_part" && ![string match fake* $ref]} { lappend pins [get_full_name $pin] }
  }
  unset_case_analysis [get_ports test_mode]
  if {![llength $pins]} { error "ECO: no core_clk register of the top" }
  return $pins
}

proc eco_mean_arrival {names} {
  set sum 0.0
  foreach name $names {
    set a [get_property [get_pins $name] arrival_max_rise]
    if {$a eq "" || ![string is double -strict $a]} { error "ECO: no arrival at $name" }
    set sum [expr {$sum + $a}]
  }
  return [expr {$sum / [llength $names]}]
}

# the slow view's mean clock-tree path of a partition's clock pin (as clock_balance.tcl reads it)
proc eco_view_insertion {pin} {
  set lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) *pim_part_slow.lib]
  if {$lib eq ""} { error "ECO: no pim_part_slow.lib among SLOW_LIB_FILES" }
  set fh [open $lib]
  set text [read $fh]
  close $fh
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { error "ECO: no pin $pin in $lib" }
  set next [string first "pin(\"" $text [expr {$start + 1}]]
  set rest [string range $text $start [expr {$next < 0 ? "end" : $next - 1}]]
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $rest -> value($kind)]} { error "ECO: no ${kind}_clock_tree_path for $pin in $lib" }
  }
  return [expr {($value(min) + $value(max)) / 2.0}]
}

proc eco_shift_balance {step} {
  set core_pins [eco_top_core_pins]
  set inside [eco_view_insertion core_clk]
  set_case_analysis 0 [get_ports test_mode]
  set top_wide [eco_mean_arrival $core_pins]
  set parts_wide [expr {[eco_mean_arrival [lmap i {0 1 2 3 4 5 6 7} {string cat u_part$i/core_clk}]] + $inside}]
  set_case_analysis 1 [get_ports test_mode]
  set top_shift [eco_mean_arrival $core_pins]
  set parts_shift [expr {[eco_mean_arrival [lmap i {0 1 2 3 4 5 6 7} {string cat u_part$i/scan_clk}]] + $inside + $::eco_scan_pin_extra}]
  set excess [expr {($parts_shift - $top_shift) - ($parts_wide - $top_wide)}]
  puts [format "ECO: shift, top's core_clk registers %.1f ps (WIDE %.1f), partitions' registers %.1f ps (WIDE %.1f), %.1f ps more lag than in WIDE" \
          $top_shift $top_wide $parts_shift $parts_wide $excess]

  # the pad buffers of the partitions' scan_clk root: the root drives their last one's loads through
  # a new net (the extraction has none, so the placement estimate stands in until routing). They
  # take out their arrival from the root's output to the last one's; that the root then drives the
  # larger load (a few ps) is left out here, for flat timing after routing to measure.
  set root [$::eco_block findInst clk_scan_parts_root_buf]
  if {$root eq "NULL"} { error "ECO: no clk_scan_parts_root_buf" }
  set nets [list [[$root findITerm Y] getNet]]
  set pads {}
  while {1} {
    set loads [eco_loads [lindex $nets end]]
    if {[llength $loads] != 1} break
    set pad [[lindex $loads 0] getInst]
    if {![string match clk_pad_scan_parts_*_buf [$pad getName]]} break
    lappend pads $pad
    lappend nets [[$pad findITerm Y] getNet]
  }
  set gain 0.0
  if {[llength $pads]} {
    set from [get_property [get_pins [$root getName]/Y] arrival_max_rise]
    set to [get_property [get_pins [[lindex $pads end] getName]/Y] arrival_max_rise]
    set gain [expr {$to - $from}]
  }
  if {[llength $pads] && $gain <= $excess + $step / 2.0} {
    set loads [eco_loads [lindex $nets end]]
    set out [odb::dbNet_create $::eco_block clk_scan_parts_eco]
    if {$out eq "NULL"} { error "ECO: could not create net clk_scan_parts_eco" }
    $out setSigType CLOCK
    foreach pad $pads { odb::dbInst_destroy $pad }
    [$root findITerm Y] disconnect
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    [$root findITerm Y] connect $out
    foreach net $nets { odb::dbNet_destroy $net }
    puts [format "ECO: shift, %d pad buffers (%.1f ps) removed from the partitions' scan_clk root" [llength $pads] $gain]
    set excess [expr {$excess - $gain}]
  } else {
    puts [format "ECO: shift, the partitions' scan_clk root keeps its %d pad buffers (%.1f ps)" [llength $pads] $gain]
  }

  # the top's own scan_clk loads behind a chain of pad buffers
  set count [expr {int(floor($excess / $step + 0.5))}]
  if {$count > 0} {
    set trunk [$::eco_block findNet clk_trunk_scan_clk_5]
    if {$trunk eq "NULL"} { error "ECO: no net clk_trunk_scan_clk_5" }
    set own {}
    foreach iterm [eco_loads $trunk] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$name in {u_core_clk_mux/_3_/A u_cfg_clk_mux/_3_/A clk_scan_sample_buf/A}} { lappend own $iterm }
    }
    if {[llength $own] != 3} { error "ECO: [llength $own] of the top's three scan_clk loads on clk_trunk_scan_clk_5" }
    set xs {}
    set ys {}
    foreach iterm $own {
      lassign [eco_pin_xy $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {([tcl::mathop::+ {*}$xs]) / 3}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / 3}]
    foreach iterm $own { $iterm disconnect }
    set in $trunk
    for {set i 1} {$i <= $count} {incr i} {
      set net [odb::dbNet_create $::eco_block "clk_pad_eco_scan_top_$i"]
      if {$net eq "NULL"} { error "ECO: could not create net clk_pad_eco_scan_top_$i" }
      $net setSigType CLOCK
      eco_buffer "clk_pad_eco_scan_top_${i}_buf" BUFx4f_ASAP7_75t_SL $x $y $in $net
      set in $net
    }
    foreach iterm $own { $iterm connect $in }
  }
  unset_case_analysis [get_ports test_mode]
  puts [format "ECO: shift, %d pad buffers in front of the top's own scan_clk loads" [expr {max($count, 0)}]]
}

# as eco_repeat_loads, but the loads farther than spacing (um) from the driver are first put in
# groups: the farthest load left and every other left within radius (um) of it. A group of one gets a
# chain to its load, a larger group a chain to its centre, whose last repeater drives the group; the
# chains are staggered (eco_chain_phase). Returns the number of repeaters.
proc eco_repeat_groups {net spacing radius master prefix} {
  set units [$::eco_block getDbUnitsPerMicron]
  set from [eco_driver_xy $net]
  lassign $from fx fy
  set left {}
  foreach iterm [eco_loads $net] {
    lassign [eco_pin_xy $iterm] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$distance > $spacing * $units} { lappend left [list $x $y $iterm $distance] }
  }
  set added 0
  set group_index 0
  while {[llength $left]} {
    set left [lsort -integer -decreasing -index 3 $left]
    lassign [lindex $left 0] sx sy
    set group {}
    set rest {}
    foreach item $left {
      lassign $item x y
      if {abs($x - $sx) + abs($y - $sy) <= $radius * $units} { lappend group $item } else { lappend rest $item }
    }
    set left $rest
    incr group_index
    set phase [eco_chain_phase]
    if {[llength $group] == 1} {
      lassign [lindex $group 0] x y
      lassign [eco_best_route $from [list $x $y] $spacing 0 $phase] blocked length points
    } else {
      lassign [eco_centroid $group] x y
      lassign [eco_best_route $from [list $x $y] $spacing 1 $phase] blocked length points
    }
    if {![llength $points]} continue
    set points [eco_free_points $points $master]
    set in $net
    set i 0
    foreach p $points {
      incr i
      lassign $p px py
      set out [odb::dbNet_create $::eco_block "${prefix}_${group_index}_$i"]
      if {$out eq "NULL"} { error "ECO: could not create net ${prefix}_${group_index}_$i" }
      eco_buffer "${prefix}_${group_index}_${i}_buf" $master [expr {int($px)}] [expr {int($py)}] $in $out
      set in $out
      incr added
    }
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $in
    }
    puts "ECO: [$net getName], [llength $group] loads, [llength $points] repeaters over [format %.1f [expr {double($length) / $units}]] um, $blocked over a macro"
  }
  return $added
}

# a net's buffers go, and each of the loads behind them farther than spacing (um) from the net's
# driver gets a chain of repeaters of its own, or with a radius (um) each group of them
# (eco_repeat_groups), the chains staggered (eco_chain_phase). Returns {buffers loads repeaters}.
proc eco_rebuild_net {head spacing prefix {radius 0}} {
  set buffers {}
  set nets {}
  set sinks {}
  set front [list $head]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach load [eco_loads $net] {
      set cell [$load getInst]
      if {![$cell isBlock] && [string match BUF* [[$cell getMaster] getName]]} {
        lappend buffers $cell
        set next [[eco_output $cell] getNet]
        lappend nets $next
        lappend front $next
      } else {
        lappend sinks $load
      }
    }
  }
  if {![llength $sinks]} { error "ECO: [$head getName] reaches no load" }
  foreach load $sinks { $load disconnect }
  foreach cell $buffers { odb::dbInst_destroy $cell }
  foreach net $nets { odb::dbNet_destroy $net }
  foreach load $sinks { $load connect $head }
  if {$radius > 0} {
    set added [eco_repeat_groups $head $spacing $radius BUFx12f_ASAP7_75t_R $prefix]
  } else {
    set added [eco_repeat_loads $head $spacing BUFx12f_ASAP7_75t_R $prefix 1]
  }
  return [list [llength $buffers] [llength $sinks] $added]
}

# ---- 6. the partitions' status outputs
# Each partition's three status outputs run to u_status's arrival registers in the east region, up
# to about 800 um. The flow's repair buffered them with wire buffers up to about 200 um apart (143
# and 148 ps a stage from u_part4's strobe error, -161.4 ps on record 28's base), and the first
# round's setup repair stopped at -128.0 ps on them with its 40 ps margin (RSZ-0062); with a chain of
# repeaters the second round still missed by 42.3 ps. Each output now passes a link register of
# u_status, which moves to the middle of the route from the partition's pin to its arrival register
# (the global placer had left it anywhere along the way). The wire buffers on both sides go, and each
# load gets a chain of repeaters.
proc eco_status_links {spacing} {
  set total 0
  foreach part {0 1 2 3 4 5 6 7} {
    set block_inst [$::eco_block findInst u_part$part]
    if {$block_inst eq "NULL"} { error "ECO: no u_part$part" }
    foreach pin {sts_missed sts_strobe_err sts_reinit} {
      set head [[$block_inst findITerm $pin] getNet]
      if {$head eq "NULL"} { error "ECO: u_part$part/$pin is not connected" }
      # the link register behind the pin's wire buffers
      set front [list $head]
      set link ""
      while {[llength $front] && $link eq ""} {
        set net [lindex $front 0]
        set front [lrange $front 1 end]
        foreach load [eco_loads $net] {
          set cell [$load getInst]
          if {[string match u_status/*_link* [$cell getName]]} {
            set link $cell
          } elseif {![$cell isBlock] && [string match BUF* [[$cell getMaster] getName]]} {
            lappend front [[eco_output $cell] getNet]
          }
        }
      }
      if {$link eq ""} { error "ECO: u_part$part/$pin reaches no link register of u_status" }
      set out [[eco_output $link] getNet]
      set arrivals [eco_loads $out]
      set target ""
      while {[llength $arrivals]} {
        set load [lindex $arrivals 0]
        set arrivals [lrange $arrivals 1 end]
        set cell [$load getInst]
        # the next flop of the scan chain is no arrival register
        if {[[$load getMTerm] getName] eq "SI"} continue
        if {![$cell isBlock] && [string match BUF* [[$cell getMaster] getName]]} {
          set arrivals [concat $arrivals [eco_loads [[eco_output $cell] getNet]]]
        } else {
          set target [eco_pin_xy $load]
          break
        }
      }
      if {$target eq ""} { error "ECO: [$link getName] drives no register" }
      lassign [eco_best_route [eco_pin_xy [$block_inst findITerm $pin]] $target 10 0] blocked length points
      if {[llength $points]} {
        lassign [lindex $points [expr {[llength $points] / 2}]] x y
        $link setLocation [expr {int($x)}] [expr {int($y)}]
        lappend ::eco_moved_cells [$link getName]
      }
      lassign [eco_rebuild_net $out $spacing eco_${pin}_link_$part] removed loads added
      incr total $added
      puts [format "ECO: %s moved to the middle of a route of %.1f um, %d buffers removed behind it, %d repeaters" \
              [$link getName] [expr {double($length) / [$::eco_block getDbUnitsPerMicron]}] $removed $added]
    }
  }
  foreach part {0 1 2 3 4 5 6 7} {
    set block_inst [$::eco_block findInst u_part$part]
    if {$block_inst eq "NULL"} { error "ECO: no u_part$part" }
    foreach pin {sts_missed sts_strobe_err sts_reinit} {
      set head [[$block_inst findITerm $pin] getNet]
      if {$head eq "NULL"} { error "ECO: u_part$part/$pin is not connected" }
      lassign [eco_rebuild_net $head $spacing eco_${pin}_$part] removed loads added
      incr total $added
      puts "ECO: u_part$part/$pin, $removed buffers removed, $loads loads, $added repeaters"
    }
  }
  puts "ECO: status outputs, $total repeaters"
}

# ---- 7. the configuration copies in u_basis_tx
# The core_clk copies of the configuration registers stand in u_basis_tx, about 600 um west of
# u_regs in the east region. On record 28's first round their nets ran through wire buffers that the
# legalizer had put in the die's edge strips beside the partitions (one wire of about 250 um with
# 655.8 ps of slew at its end), -374.5 ps at 44 endpoints. Each net from a cell of u_regs that reaches
# a register of u_basis_tx through buffers alone is built again like the status outputs.
proc eco_config_links {spacing} {
  set heads [dict create]
  foreach inst [$::eco_block getInsts] {
    if {![string match u_basis_tx/* [$inst getName]]} continue
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set d [$inst findITerm D]
    if {$d eq "NULL"} continue
    set net [$d getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || [$driver isBlock]} break
      if {[string match BUF* [[$driver getMaster] getName]]} {
        set net [[$driver findITerm A] getNet]
        continue
      }
      if {[string match u_regs/* [$driver getName]]} { dict set heads [$net getName] $net }
      break
    }
  }
  if {![dict size $heads]} { error "ECO: no net from u_regs reaches a register of u_basis_tx" }
  set total 0
  set removed_total 0
  set index 0
  dict for {name head} $heads {
    lassign [eco_rebuild_net $head $spacing eco_cfg_$index] removed loads added
    incr total $added
    incr removed_total $removed
    incr index
  }
  puts "ECO: configuration copies, [dict size $heads] nets, $removed_total buffers removed, $total repeaters"
}

# ---- 8. the window's values read in the east region
# u_regs reads the window's state (its newest index and the like) about 900 um east of u_window, and
# u_status counts its events there. On record 28's first round those nets missed setup by up to
# 83.2 ps through the repair's wire buffers, and the second round's repair left -67.5 ps on them.
# Each net from a cell of u_window that reaches a cell of u_regs or u_status through buffers alone is
# built again like the status outputs.
proc eco_window_links {spacing} {
  set heads [dict create]
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {![string match u_regs/* $name] && ![string match u_status/* $name]} continue
    if {[string match BUF* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      while {$net ne "NULL" && ![$net isSpecial]} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq "" || [$driver isBlock]} break
        if {[string match BUF* [[$driver getMaster] getName]]} {
          set net [[$driver findITerm A] getNet]
          continue
        }
        if {[string match u_window/* [$driver getName]]} { dict set heads [$net getName] $net }
        break
      }
    }
  }
  if {![dict size $heads]} { error "ECO: no net from u_window reaches u_regs or u_status" }
  set total 0
  set removed_total 0
  set index 0
  dict for {name head} $heads {
    lassign [eco_rebuild_net $head $spacing eco_win_$index] removed loads added
    incr total $added
    incr removed_total $removed
    incr index
  }
  puts "ECO: window links, [dict size $heads] nets, $removed_total buffers removed, $total repeaters"
}

# ---- 9. the scan inputs
# In WIDE and DUAL each scan_in port is bounded to one core period to the first flop of its chain,
# which can stand across the die from the port (record 28: scan_in[32] into the TX FIFO, -81.0 ps
# through the repair's wire buffers). Behind each port's input buffer the net is built again like
# the status outputs.
proc eco_scan_in_links {spacing} {
  set total 0
  set ports 0
  foreach port [$::eco_block getBTerms] {
    if {![string match {scan_in\[*} [$port getName]]} continue
    set head [$port getNet]
    if {$head eq "NULL"} { error "ECO: [$port getName] is not connected" }
    set loads [eco_loads $head]
    if {[llength $loads] == 1 && [regexp {^input[0-9]+$} [[[lindex $loads 0] getInst] getName]]} {
      set head [[eco_output [[lindex $loads 0] getInst]] getNet]
    }
    lassign [eco_rebuild_net $head $spacing eco_sin_$ports] removed loads added
    incr total $added
    incr ports
  }
  if {!$ports} { error "ECO: no scan_in port" }
  puts "ECO: scan inputs, $ports ports, $total repeaters"
}

# ---- 10. lockup latches on a root of their tree
# The stitcher hangs each lockup latch on its earlier flop's clock net, and the tree builder can
# leave it there on a root: on record 28 scan_lockup_0_0 stood on the c0 sample region's root net
# beside the region's tree, about 200 ps ahead of every other sample register. A latch whose clock
# net drives clock buffers and no register moves to the leaf net below them with the register clock
# pin nearest to it. Branches behind clock gates are left out.
proc eco_lockup_leaves {} {
  set moved 0
  foreach inst [$::eco_block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} { error "ECO: [$inst getName] has no clock" }
    set front {}
    set registers 0
    foreach load [eco_loads $net] {
      set cell [$load getInst]
      if {$cell eq $inst || [$cell isBlock]} continue
      set master [[$cell getMaster] getName]
      if {[string match BUF* $master]} {
        lappend front $cell
      } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
        incr registers
      }
    }
    if {![llength $front] || $registers} continue
    lassign [eco_pin_xy $clock_pin] x y
    set best ""
    set nearest ""
    while {[llength $front]} {
      set cell [lindex $front 0]
      set front [lrange $front 1 end]
      set out [[eco_output $cell] getNet]
      foreach load [eco_loads $out] {
        set sink [$load getInst]
        if {[$sink isBlock]} continue
        set master [[$sink getMaster] getName]
        if {[string match BUF* $master]} {
          lappend front $sink
        } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
          set distance [eco_distance [eco_pin_xy $load] [list $x $y]]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set best $out
          }
        }
      }
    }
    if {$best eq ""} { error "ECO: no register below the clock net of [$inst getName]" }
    $clock_pin disconnect
    $clock_pin connect $best
    lappend ::eco_changed_nets [$net getName] [$best getName]
    incr moved
    puts "ECO: [$inst getName] moved from [$net getName] to [$best getName], [format %.1f [expr {double($nearest) / [$::eco_block getDbUnitsPerMicron]}]] um from its nearest register"
  }
  puts "ECO: lockup latches, $moved moved to a leaf net"
}

# ---- 11. every other long link
# Edits 6 to 9 take the links that record 28's layout missed on. The other links between units
# still rested on the repair's wire buffers, up to about 200 um apart: on record 30's first round 399
# nets of at most 20 loads, each driven by a cell that is no buffer, reached a load more than 200 um
# from their driver through buffers alone. Among them were u_window's error flags through an inverter
# of u_window's half way across the die (-293.7 ps into u_status, one wire at 510.7 ps of slew),
# core_rst_n to the synchronizers of u_tx_ingress (-120.3 ps against its bound, -56.0 ps of recovery)
# and the scan links between units. Each such net is built again like the status outputs, once edits
# 6 to 9 have built theirs (a net whose buffers include one of their repeaters is left as it is),
# except that loads within 30 um of each other share one chain (eco_repeat_groups). Nets with more
# loads are trees whose buffers stand among their loads, and scan_en has its own (edit 1). Behind a
# port the input buffer stays, as for the scan inputs.
# the loads behind a net's buffers, the number of those buffers and how many of them are the edits'
# own repeaters, and the distance (database units) from the net's driver to its farthest such load
proc eco_link_reach {head} {
  set front [list $head]
  set buffers 0
  set own 0
  set sinks {}
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach load [eco_loads $net] {
      set cell [$load getInst]
      if {![$cell isBlock] && [string match BUF* [[$cell getMaster] getName]]} {
        incr buffers
        if {[string match eco_* [$cell getName]]} { incr own }
        lappend front [[eco_output $cell] getNet]
      } else {
        lappend sinks $load
      }
    }
  }
  lassign [eco_driver_xy $head] dx dy
  set far 0
  foreach load $sinks {
    lassign [eco_pin_xy $load] x y
    set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
  }
  return [list $buffers $own [llength $sinks] $far]
}

proc eco_long_links {distance max_loads spacing radius} {
  set units [$::eco_block getDbUnitsPerMicron]
  set heads {}
  foreach net [$::eco_block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND ANALOG}} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne ""} {
      # a port's input buffer drives the head behind the port
      if {![$driver isBlock] && [string match BUF* [[$driver getMaster] getName]]} {
        if {![regexp {^input[0-9]+$} [$driver getName]]} continue
        set port_net [[$driver findITerm A] getNet]
        if {$port_net eq "NULL" || ![llength [$port_net getBTerms]]} continue
        if {[[lindex [$port_net getBTerms] 0] getName] eq "scan_en"} continue
      }
    } else {
      # a port without an input buffer
      set ports [$net getBTerms]
      if {[llength $ports] != 1 || [[lindex $ports 0] getIoType] ne "INPUT"} continue
      if {[[lindex $ports 0] getName] eq "scan_en"} continue
      set loads [eco_loads $net]
      if {[llength $loads] == 1 && [regexp {^input[0-9]+$} [[[lindex $loads 0] getInst] getName]]} continue
    }
    lassign [eco_link_reach $net] buffers own loads far
    if {!$buffers || $own || $loads > $max_loads} continue
    if {$far > $distance * $units} { lappend heads $net }
  }
  if {![llength $heads]} { error "ECO: no long link left to build" }
  set total 0
  set removed_total 0
  set index 0
  foreach head $heads {
    lassign [eco_rebuild_net $head $spacing eco_link_$index $radius] removed loads added
    incr total $added
    incr removed_total $removed
    incr index
  }
  puts "ECO: long links, [llength $heads] nets, $removed_total buffers removed, $total repeaters"
}

# ---- 12. cfg_clk's regional trees
# The top's cfg_clk registers hang on regional roots (clock_plan.tcl): cfg_clock_regs_east for u_regs
# and cfg_clock_regs_c1 for the two flops of u_cfg_rst_sync. The flow's balance padded each root to
# the core_clk registers' mean on the placement estimate; on record 30's first round, with the
# extraction, the east region's registers came at 499.2 to 506.4 ps at SS and the c1 region's at 459.3
# and 459.6 ps, 47.1 ps of skew against the 40 ps of the top's own share. A region whose latest
# register stands a step or more before the clock's latest gets pad buffers behind its root, one for
# each step (ps), rounded to the nearest.
proc eco_region_clock_pins {net} {
  set pins {}
  set front [list $net]
  while {[llength $front]} {
    set next [lindex $front 0]
    set front [lrange $front 1 end]
    foreach load [eco_loads $next] {
      set cell [$load getInst]
      if {[$cell isBlock]} continue
      set master [[$cell getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        # the tree's dummy loads drive no net
        set out [[eco_output $cell] getNet]
        if {$out ne "NULL"} { lappend front $out }
      } elseif {[[$load getMTerm] getName] eq "CLK"} {
        lappend pins "[$cell getName]/CLK"
      }
    }
  }
  return $pins
}

proc eco_region_pads {prefix step} {
  set_case_analysis 0 [get_ports test_mode]
  set latest [dict create]
  foreach region {west east c0 c1 c2 c3} {
    set net [$::eco_block findNet ${prefix}_$region]
    if {$net eq "NULL"} continue
    set pins [eco_region_clock_pins $net]
    if {![llength $pins]} continue
    set values [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
    dict set latest $region [tcl::mathfunc::max {*}$values]
    puts [format "ECO: %s_%s, %d registers, %.1f to %.1f ps" $prefix $region [llength $pins] \
            [tcl::mathfunc::min {*}$values] [dict get $latest $region]]
  }
  unset_case_analysis [get_ports test_mode]
  if {[dict size $latest] < 2} { error "ECO: fewer than two regions of $prefix" }
  set all [tcl::mathfunc::max {*}[dict values $latest]]
  dict for {region value} $latest {
    set count [expr {int(floor(($all - $value) / $step + 0.5))}]
    if {$count <= 0} continue
    set root [$::eco_block findNet ${prefix}_$region]
    set driver [eco_output_driver $root]
    lassign [eco_pin_xy [$driver findITerm Y]] x y
    set loads [eco_loads $root]
    foreach iterm $loads { $iterm disconnect }
    set in $root
    for {set i 1} {$i <= $count} {incr i} {
      set net [odb::dbNet_create $::eco_block "clk_pad_eco_${prefix}_${region}_$i"]
      if {$net eq "NULL"} { error "ECO: could not create net clk_pad_eco_${prefix}_${region}_$i" }
      $net setSigType CLOCK
      eco_buffer "clk_pad_eco_${prefix}_${region}_${i}_buf" BUFx4f_ASAP7_75t_SL $x $y $in $net
      set in $net
    }
    foreach iterm $loads { $iterm connect $in }
    puts [format "ECO: %s_%s, latest %.1f ps against %.1f ps, %d pad buffers" $prefix $region $value $all $count]
  }
}

proc eco_output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "ECO: [$net getName] has no driving cell"
}

# ---- 13. the sample registers' latest branch
# On record 30's first round the top's sample registers behind the mux came at 551.7 to 587.4 ps at
# SS (smp_w), the latest under clkbuf_3_2__f_sample_clock_regs_west, which drives eleven leaf buffers
# over 30 um of wire, the farthest six at 583.8 to 587.4 ps and the others of the west region at
# 566 to 570 ps. The net that drives the latest register's leaf buffer is split like the nets of
# edit 3, so that each half drives half the load and wire. A wider buffer in its place was tried in
# the timer on that layout and came later (BUFx16f 587.8 ps, BUFx24 590.9 ps), its input being the
# larger load.
proc eco_latest_branch_split {clock} {
  set_case_analysis 0 [get_ports test_mode]
  set latest ""
  set pin ""
  foreach candidate [get_pins -hierarchical */CLK] {
    set name [get_full_name $candidate]
    if {[string match u_smp_clk_mux/* $name]} continue
    set clocks [lmap c [get_property $candidate clocks] {get_name $c}]
    if {$clock ni $clocks} continue
    set arrival [get_property $candidate arrival_max_rise]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set pin $name
    }
  }
  unset_case_analysis [get_ports test_mode]
  if {$pin eq ""} { error "ECO: no register of $clock" }
  set leaf_net [$::eco_block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
  if {$leaf_net eq "NULL"} { error "ECO: no clock net at $pin" }
  set leaf [eco_output_driver $leaf_net]
  set branch [[$leaf findITerm A] getNet]
  puts [format "ECO: %s latest at %s, %.1f ps, leaf %s on %s" $clock $pin $latest [$leaf getName] [$branch getName]]
  eco_split_clock_net [$branch getName] "the latest $clock register's branch"
}

# ---- 14. the clock and scan-enable pins of the moved link registers, in the third round
# Edit 6 moves each status link register of u_status to the middle of its route and builds its
# output again, but leaves its clock and scan-enable pins on the leaf and tree nets of the east
# region that it had, up to 340 um away. On record 32's second round these wires, routed, gave 1,586
# ps of slew at a link register's clock pin and 1,884 ps at its scan-enable pin (the flow's
# extraction, SS). Each pin moves to the net of the nearest buffer of the same kind: a leaf of the
# core_clk register trees, a leaf of the scan-enable tree (edit 1, level 0). The scan input, a
# signal net, is left to the round's repair, which sees its routed wire.
proc eco_nearest_net {pattern xy} {
  set best ""
  set best_distance 0
  foreach inst [$::eco_block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lassign [eco_pin_xy [eco_output $inst]] x y
    set distance [expr {abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "ECO: no buffer $pattern" }
  return [list [[eco_output $best] getNet] $best_distance]
}

proc eco_link_leaves {} {
  set units [$::eco_block getDbUnitsPerMicron]
  set count 0
  set links 0
  foreach inst [$::eco_block getInsts] {
    if {![string match u_status/*_link* [$inst getName]]} continue
    incr links
    foreach {pin pattern} {CLK clkbuf_leaf_*_core_clock_regs_* SE scan_en_tree_0_*_buf} {
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old eq "NULL"} { error "ECO: [$inst getName]/$pin is not connected" }
      set xy [eco_pin_xy $iterm]
      lassign [eco_driver_xy $old] ox oy
      set old_distance [expr {abs($ox - [lindex $xy 0]) + abs($oy - [lindex $xy 1])}]
      lassign [eco_nearest_net $pattern $xy] new distance
      if {$new eq $old || $distance >= $old_distance} continue
      $iterm disconnect
      $iterm connect $new
      lappend ::eco_changed_nets [$old getName] [$new getName]
      incr count
      puts [format "ECO: %s/%s from %s (%.1f um) to %s (%.1f um)" [$inst getName] $pin [$old getName] \
              [expr {double($old_distance) / $units}] [$new getName] [expr {double($distance) / $units}]]
    }
  }
  if {!$links} { error "ECO: no link register of u_status" }
  puts "ECO: $count pins of $links link registers moved to nearer nets"
}

# the make target names the edits of the round (ECO_EDIT_STEPS): the first round makes the first
# five, the second the next eight, the clock edits (12, 13) first, while the timer's clock arrivals
# stand on the extraction alone, and the third edit 14
if {![info exists ::env(ECO_EDIT_STEPS)] || ![llength $::env(ECO_EDIT_STEPS)]} {
  error "ECO: ECO_EDIT_STEPS names no edit"
}
foreach step $::env(ECO_EDIT_STEPS) {
  switch -- $step {
    1 { eco_scan_enable_tree }
    2 {
      eco_leg_chain w 40
      eco_leg_chain d 40
    }
    3 { eco_clock_split 60 }
    4 {
      eco_pin_balance [lmap i {0 1 2 3 4 5 6 7} {string cat u_part$i/core_clk}] core_clk 16.0
      eco_pin_balance [concat [lmap i {0 1 2 3 4 5 6 7} {string cat u_part$i/smp_w}] \
                         [lmap i {0 1 2 3 4 5 6 7} {string cat u_part$i/smp_d}]] sample 16.0
    }
    5 { eco_shift_balance 16.0 }
    6 { eco_status_links 80 }
    7 { eco_config_links 80 }
    8 { eco_window_links 80 }
    9 { eco_scan_in_links 80 }
    10 { eco_lockup_leaves }
    11 { eco_long_links 200 20 80 30 }
    12 { eco_region_pads cfg_clock_regs 14.0 }
    13 { eco_latest_branch_split smp_w }
    14 { eco_link_leaves }
    default { error "ECO: no edit $step" }
  }
}
