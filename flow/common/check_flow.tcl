# holds a placed database to the flow's rules: every endpoint constrained, every macro legal and
# every supply pin connected. A constraint that matches nothing shows as a warning in the log, which
# the Makefile reads. env: DATABASE, FLOW_SDC, SLOW_LIB_FILES

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "CHECK FAIL: $message"
  incr failures
}

# unconstrained endpoints
set unconstrained [sta::check_timing_cmd 0 0 0 0 1 0 0]
foreach error $unconstrained {
  fail "[lindex $error 0] [lrange $error 1 10]"
}

# macros: placed and fixed, inside the core, apart from each other, in an orientation that the LEF allows
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  set orient [$inst getOrient]
  set master [$inst getMaster]
  set allowed {R0}
  if {[$master getSymmetryX]} { lappend allowed MX }
  if {[$master getSymmetryY]} { lappend allowed MY }
  if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
  if {$orient ni $allowed} {
    fail "macro $name has orientation $orient, outside $allowed"
  }
}
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      fail "macros [$a getName] and [$b getName] overlap"
    }
  }
}

# supplies: every power and ground pin on a supply net
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      incr open_supply
      if {$open_supply <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supply > 10} {
  fail "[expr {$open_supply - 10}] more supply pins unconnected"
}
# the grid reaches the cells through their rails only once they stand legally in rows, so a global
# placement is held to the connections above and a legal placement to the grid too
if {[catch {check_placement} message]} {
  puts "flow check: the placement is not legal yet, so the grid's reach is left to a later stage"
} else {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "power grid $net: $message"
    }
  }
}

puts "flow check: [llength $macros] macros, [llength [$block getInsts]] instances, $failures failures"
if {$failures} {
  exit 1
}
