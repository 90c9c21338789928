# each register file clock pin that pre_cts.tcl took off joins the leaf net of its own clock whose
# driver lies nearest with no other macro between them, so that the macro is clocked with the
# registers around it. A leaf buffer in the next file's pin channel lay nearest once, and its wire
# around that file broke the clock slew limit at 19 pins and the drop limit at the buffer.
proc crosses_macro {x0 y0 x1 y1 own} {
  foreach macro $::sram_hang_macros {
    if {$macro eq $own} {
      continue
    }
    set box [$macro getBBox]
    if {min($x0, $x1) < [$box xMax] && max($x0, $x1) > [$box xMin] &&
        min($y0, $y1) < [$box yMax] && max($y0, $y1) > [$box yMin]} {
      return 1
    }
  }
  return 0
}

proc hang_sram_clocks {} {
  global sram_clock_pins
  set block [ord::get_db_block]
  set ::sram_hang_macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend ::sram_hang_macros $inst
    }
  }
  set hung 0
  foreach entry $sram_clock_pins {
    lassign $entry inst_name pin_name root_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance ""
    # the builder names leaf nets clknet_<level>_<index>__leaf_<root> or clknet_leaf_<index>_<root>,
    # with <root>_regs where it splits a net's registers from its macros, and _west, _east or _c0 to _c3
    # for a region
    set root_pattern [regsub -all {[][\\.*+?^$(){}|]} $root_name {\\&}]
    foreach net [$block getNets] {
      if {![regexp "^clknet_(.*_)?leaf(_\[0-9\]+)?_${root_pattern}(_regs(_west|_east|_c\[0-3\])?)?\$" [$net getName]]} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        lassign [[$driver getInst] getLocation] x y
        if {[crosses_macro $x $y $px $py $inst]} {
          continue
        }
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 101 "no leaf net of $root_name for $inst_name/$pin_name"
    }
    $iterm connect $best
    incr hung
  }
  utl::report "clock: $hung register file clock pins hung on the register tree"
}
hang_sram_clocks
