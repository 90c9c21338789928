# ECO edits of the top's routed database, ahead of the ECO's repair (flow/common/eco.tcl sources this
# once incremental global routing has started, so that every net changed here is routed again).
#
# 1. The scan-enable net. The flow's repair buffered it as a chain of about 50 BUFx24 that visits
#    the 6,935 scan-enable pins in turn (5.7 ns from the port to the last pin, record 19), which
#    misses SHIFT setup and the slew limit. Its buffers are removed and a tree is built by
#    recursive bisection: leaf buffers of at most 32 pins, then groups of at most 4, each buffer at
#    the centroid of what it drives. Every buffer of the tree farther than 80 um from its driver
#    gets a chain of repeaters of its own.
# 2. The sample mux legs' own registers. Each leg's clock reached its 20 registers about 300 um
#    from the leg's buffer through two wire buffers, with 599 ps (smp_w) and 476 ps (smp_d) of slew
#    at the second (record 19). Each leg gets a chain of buffers at most 40 um apart along the same
#    route; both legs get the same spacing, so they stay matched.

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

# a load farther than spacing (um) from its net's driver is moved behind a chain of repeaters at
# equal steps of at most spacing along the way from the driver to it, along x first, then y;
# returns the number of repeaters
proc eco_repeat_loads {net spacing master prefix} {
  set units [$::eco_block getDbUnitsPerMicron]
  lassign [eco_driver_xy $net] dx dy
  set added 0
  foreach iterm [eco_loads $net] {
    lassign [eco_pin_xy $iterm] lx ly
    set run [expr {abs($lx - $dx)}]
    set length [expr {$run + abs($ly - $dy)}]
    set count [expr {int(ceil(double($length) / ($spacing * $units))) - 1}]
    if {$count < 1} continue
    set name [[$iterm getInst] getName]
    $iterm disconnect
    set in $net
    for {set i 1} {$i <= $count} {incr i} {
      set at [expr {double($length) * $i / ($count + 1)}]
      if {$at <= $run} {
        set x [expr {$dx + ($lx >= $dx ? $at : -$at)}]
        set y $dy
      } else {
        set x $lx
        set y [expr {$dy + ($ly >= $dy ? $at - $run : $run - $at)}]
      }
      set out [odb::dbNet_create $::eco_block "${prefix}_${name}_$i"]
      if {$out eq "NULL"} { error "ECO: could not create net ${prefix}_${name}_$i" }
      eco_buffer "${prefix}_${name}_${i}_buf" $master [expr {int($x)}] [expr {int($y)}] $in $out
      set in $out
      incr added
    }
    $iterm connect $in
  }
  return $added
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
  set waypoints [list [eco_pin_xy [eco_output $driver]]]
  foreach inst $chain { lappend waypoints [eco_pin_xy [$inst findITerm A]] }
  lappend waypoints [eco_centroid [lmap it $sinks {eco_pin_xy $it}]]

  # remove the wire buffers; the tail net keeps the registers
  set first [lindex $chain 0]
  foreach inst $chain {
    set out [[eco_output $inst] getNet]
    odb::dbInst_destroy $inst
    if {$out ne $tail} { odb::dbNet_destroy $out }
  }

  # the route's length, and buffers at equal steps along it, the last at the registers' centroid
  set length 0
  foreach a [lrange $waypoints 0 end-1] b [lrange $waypoints 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  set units [$::eco_block getDbUnitsPerMicron]
  set count [expr {int(ceil(double($length) / ($spacing * $units)))}]
  set in $head
  for {set i 1} {$i <= $count} {incr i} {
    set at [expr {double($length) * $i / $count}]
    set walked 0
    foreach a [lrange $waypoints 0 end-1] b [lrange $waypoints 1 end] {
      set step [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
      if {$walked + $step >= $at || $b eq [lindex $waypoints end]} {
        # along x first, then y
        set rest [expr {$at - $walked}]
        set run [expr {abs([lindex $b 0] - [lindex $a 0])}]
        if {$rest <= $run} {
          set x [expr {[lindex $a 0] + ([lindex $b 0] >= [lindex $a 0] ? $rest : -$rest)}]
          set y [lindex $a 1]
        } else {
          set rest [expr {min($rest - $run, abs([lindex $b 1] - [lindex $a 1]))}]
          set x [lindex $b 0]
          set y [expr {[lindex $a 1] + ([lindex $b 1] >= [lindex $a 1] ? $rest : -$rest)}]
        }
        break
      }
      set walked [expr {$walked + $step}]
    }
    if {$i == $count} {
      set out $tail
    } else {
      set out [odb::dbNet_create $::eco_block "clk_leg_smp_${leg}_eco_$i"]
      $out setSigType CLOCK
    }
    eco_buffer "clk_leg_smp_${leg}_eco_${i}_buf" BUFx12f_ASAP7_75t_SL [expr {int($x)}] [expr {int($y)}] $in $out
    set in $out
  }
  puts "ECO: leg $leg, [llength $chain] wire buffers replaced by $count repeaters over [format %.1f [expr {double($length) / $units}]] um to [llength $sinks] registers"
}

eco_scan_enable_tree
eco_leg_chain w 40
eco_leg_chain d 40
