# After the tree (POST_CTS_TCL): the trees of clock_plan.tcl are padded with buffers at their roots so
# that every synchronous pair of trees meets at the registers (slow corner, placement parasitics).
#
# - The partitions' core_clk pins: their registers sit the partition's internal insertion (its slow
#   view's max_clock_tree_path) behind the pin, and meet the top's core_clk registers.
# - cfg_clk is timed synchronously with core_clk, so its registers meet the core_clk registers too.
# - The partitions' smp_w and smp_d pins: their registers meet the top's sample registers.
# - In SHIFT all trees run on scan_clk and the capture paths between them are timed: the top's sample
#   registers meet the core_clk registers where they come earlier, by the sample test mux's own
#   scan_clk buffer, and the partitions' scan_clk pins meet their core_clk pins.
# Each step inserts buffers after a root until the mean arrival is within half a buffer of its aim.

source [file join [file dirname [info script]] clock_plan.tcl]

set ::balance_buffer BUFx4f_ASAP7_75t_SL

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set a [get_property $pin arrival_max_rise]
    if {$a eq "" || [string is double -strict $a] == 0} {
      continue
    }
    set sum [expr {$sum + $a}]
    incr count
  }
  if {!$count} {
    utl::error FLW 120 "no clock arrival among [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# the top's own registers: the partitions and the SRAMs count as registers in the timer and are left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock==1"] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref ne "pim_part" && ![string match fake* $ref]} {
      lappend pins $pin
    }
  }
  return $pins
}

# internal insertion of a partition clock pin from its slow view: the middle of its shortest and its
# longest clock tree path. The top's registers are padded to a mean, so that the middle of the
# partitions' span, not its end, meets them: with the longest path the partitions' registers spread
# from about 60 ps before the top's mean up to it (158 to 219 ps behind the pins at the tree step),
# and the block's core_clk skew reached 102.7 ps in record 23
proc partition_insertion {pin} {
  set lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) *pim_part_slow.lib]
  if {$lib eq ""} {
    utl::error FLW 121 "no pim_part_slow.lib among SLOW_LIB_FILES"
  }
  set text [read [open $lib]]
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    utl::error FLW 122 "no pin $pin in $lib"
  }
  # the pin's own group, up to the next pin
  set next [string first "pin(\"" $text [expr {$start + 1}]]
  set rest [string range $text $start [expr {$next < 0 ? "end" : $next - 1}]]
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $rest -> value($kind)]} {
      utl::error FLW 123 "no ${kind}_clock_tree_path for $pin in $lib"
    }
  }
  utl::report [format "clock balance: partition %s inside %.1f to %.1f ps" $pin $value(min) $value(max)]
  return [expr {($value(min) + $value(max)) / 2.0}]
}

# chain count buffers after the driver of net, at the driver's place; the loads move to the chain's end
proc pad_net {net_name count tag} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set loads [net_loads $net]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 124 "no driver of $net_name"
  }
  lassign [$driver getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set xy [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  for {set i 0} {$i < $count} {incr i} {
    incr ::balance_count
    set net [plan_buffer clk_pad_${tag}_$::balance_count $net $xy $::balance_buffer]
  }
  move_loads $loads $net
}

# pads the tree behind net_name until measure (a script that returns ps) reaches aim
proc pad_to {net_name tag measure aim} {
  # a buffer adds 13 to 17 ps: the first round stays short of the aim, the later ones use the step
  # that it measured
  set step 15.0
  for {set round 0} {$round < 4} {incr round} {
    set now [eval $measure]
    set short [expr {$aim - $now}]
    if {$round == 0} {
      set count [expr {int(floor(0.8 * $short / $step))}]
    } else {
      set count [expr {int(floor(($short + $step / 2.0) / $step))}]
    }
    utl::report [format "clock balance: %s at %.1f ps, aim %.1f ps, %d buffers" $tag $now $aim $count]
    if {$count <= 0} {
      return
    }
    pad_net $net_name $count $tag
    estimate_parasitics -placement
    set after [eval $measure]
    if {$after > $now} {
      set step [expr {($after - $now) / $count}]
    }
  }
}

# a root's own registers: those of its region
proc root_pins {pins root} {
  regexp {_(west|east|c[0-3])$} $root -> region
  set own {}
  foreach pin $pins {
    set xy [pin_xy [sta::sta_to_db_pin $pin]]
    if {[plan_region $xy] eq $region} {
      lappend own $pin
    }
  }
  return $own
}

proc roots_of {prefix} {
  return [lsearch -all -inline -regexp $::plan_roots "^${prefix}_(west|east|c\[0-3\])\$"]
}

proc balance_roots {} {
  set ::balance_count 0
  set insertion [partition_insertion core_clk]
  set part_core [get_pins u_part*/core_clk]
  set part_scan [get_pins u_part*/scan_clk]
  set test [get_ports test_mode]

  set_case_analysis 0 $test
  set ::balance_core_pins [register_clock_pins core_clk]
  set ::balance_cfg_pins [register_clock_pins cfg_clk]
  set ::balance_sample_pins {}
  foreach pin [register_clock_pins smp_w] {
    if {![string match u_smp_clk_mux/* [get_full_name $pin]]} {
      lappend ::balance_sample_pins $pin
    }
  }
  # every root of a clock meets the latest of them and the partitions' registers
  set parts [expr {[mean_arrival $part_core] + $insertion}]
  set aim $parts
  foreach root [roots_of core_clock_regs] {
    set ::balance_pins($root) [root_pins $::balance_core_pins $root]
    set now [mean_arrival $::balance_pins($root)]
    utl::report [format "clock balance: %s registers %.1f ps" $root $now]
    set aim [expr {max($aim, $now)}]
  }
  utl::report [format "clock balance: partitions' registers %.1f ps (pins + %.1f ps), aim %.1f ps" $parts $insertion $aim]
  foreach root [roots_of core_clock_regs] {
    pad_to $root $root "mean_arrival \$::balance_pins($root)" $aim
  }
  pad_to clk_core_parts_root core_parts "expr {\[mean_arrival \[get_pins u_part*/core_clk\]\] + $insertion}" $aim
  set core [mean_arrival $::balance_core_pins]
  foreach root [roots_of cfg_clock_regs] {
    set ::balance_pins($root) [root_pins $::balance_cfg_pins $root]
    pad_to $root $root "mean_arrival \$::balance_pins($root)" $core
  }
  unset_case_analysis $test

  # the sample roots meet the latest of them: the roots of a single register in a column came 35 ps
  # early and skewed the sample registers by 60 ps in a trial on run 16's placement
  set_case_analysis 0 $test
  set latest 0.0
  foreach root [roots_of sample_clock_regs] {
    set ::balance_pins($root) [root_pins $::balance_sample_pins $root]
    if {[llength $::balance_pins($root)]} {
      set latest [expr {max($latest, [mean_arrival $::balance_pins($root)])}]
    }
  }
  foreach root [roots_of sample_clock_regs] {
    if {[llength $::balance_pins($root)]} {
      pad_to $root $root "mean_arrival \$::balance_pins($root)" $latest
    }
  }
  unset_case_analysis $test

  # shift: the trees on scan_clk, from the test muxes at the centre. The sample registers meet the
  # core_clk registers through the sample test mux's own scan_clk buffer (clock_plan.tcl), which
  # only scan_clk passes: padded at the sample roots, as before, the shift balance also delayed the
  # sample registers in WIDE and DUAL, by what the sample mux adds to their path (the top's sample
  # registers 675.2 ps behind the mux in record 23, core_clk's 580.5 ps)
  set_case_analysis 1 $test
  set core [mean_arrival $::balance_core_pins]
  pad_to clk_scan_sample scan_sample {mean_arrival $::balance_sample_pins} $core
  pad_to clk_scan_parts_root scan_parts {mean_arrival [get_pins u_part*/scan_clk]} [mean_arrival $part_core]
  utl::report [format "clock balance, shift: core_clk registers %.1f, sample registers %.1f, partitions' scan_clk pins %.1f, core_clk pins %.1f ps" \
                 [mean_arrival $::balance_core_pins] [mean_arrival $::balance_sample_pins] \
                 [mean_arrival $part_scan] [mean_arrival $part_core]]
  unset_case_analysis $test

  set_case_analysis 0 $test
  # the partitions' sample registers meet the top's (those behind the top's mux): their pins are padded
  # until the pins' mean arrival plus the partition's internal insertion reaches the top's sample
  # registers' mean, at most up to the top's 400 ps share for its sample trunks less 10 ps for what
  # the estimate can miss (record 23: 308.6 ps at the pins after routing, 317.4 ps estimated at the
  # tree step on the same plan). Both pins of the matched pair get the same aim. Without it the
  # partitions' sample registers came up to 184 ps before the top's behind the mux, which is the
  # sample skew across the block in records 21 and 23 (183.6 ps against 100), and the stream ports'
  # reference register sat 128 ps before the TX FIFO's in flat timing (hold -34.1 ps there)
  set sample [mean_arrival $::balance_sample_pins]
  foreach port {smp_w smp_d} {
    set inside [partition_insertion $port]
    set aim [expr {min($sample - $inside, 390.0)}]
    utl::report [format "clock balance: partitions' %s registers %.1f ps (pins + %.1f ps), top's sample registers %.1f ps, pins' aim %.1f ps" \
                   $port [expr {[mean_arrival [get_pins u_part*/$port]] + $inside}] $inside $sample $aim]
    pad_to clk_${port}_parts_root ${port}_parts "mean_arrival \[get_pins u_part*/$port\]" $aim
  }
  utl::report [format "clock balance: %d buffers; core_clk registers %.1f, partitions' registers %.1f, cfg_clk registers %.1f, sample registers %.1f ps" \
                 $::balance_count [mean_arrival $::balance_core_pins] \
                 [expr {[mean_arrival $part_core] + $insertion}] [mean_arrival $::balance_cfg_pins] \
                 [mean_arrival $::balance_sample_pins]]
  foreach root $::plan_roots {
    if {[info exists ::balance_pins($root)] && [llength $::balance_pins($root)]} {
      utl::report [format "clock balance: %s registers %.1f ps" $root [mean_arrival $::balance_pins($root)]]
    }
  }
  unset_case_analysis $test
}
