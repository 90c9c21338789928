# the cells of a clock's test and select muxes move next to that clock's pin, so that its tree starts
# at the entry: at the first placement of the top, the core_clk mux stood 180 ps of buffers from its pin
proc move_to_clock_pin {pattern port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - 2000))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - 2000))}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst isFixed]} {
      continue
    }
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    $inst setLocation $x $y
    incr moved
  }
  utl::report "clock: $moved cells of $pattern moved to pin $port"
}
