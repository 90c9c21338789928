set check_name CLOCK
set failures 0

proc fail {message} {
  incr ::failures
  puts "$::check_name FAIL: $message"
}

proc stop {message} {
  puts "$::check_name FAIL: $message"
  exit 1
}

proc judge {label value limit {unit ps}} {
  set text [format "%s %.1f %s, limit %s %s" $label $value $unit $limit $unit]
  if {$value > $limit} {
    fail $text
  } else {
    puts "$::check_name PASS: $text"
  }
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || ![file readable $path]} {
    stop "$name: cannot read $path"
  }
  return $path
}

# liberty of one corner: the cell lists of the platform's WC and BC corners in the three flavours, and
# the memories, which have one typical view for both corners
proc read_corner_liberty {corner memories} {
  if {![dict exists {slow SS fast FF} $corner]} {
    stop "CORNER is '$corner', not slow or fast"
  }
  set tag [dict get {slow SS fast FF} $corner]
  set directory [setting FLOW_HOME]/platforms/asap7/lib/NLDM
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach name [list AO_${flavour}_${tag}_nldm_211120.lib.gz INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
                    OA_${flavour}_${tag}_nldm_211120.lib.gz SEQ_${flavour}_${tag}_nldm_220123.lib \
                    SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz] {
      lappend files $directory/asap7sc7p5t_$name
    }
  }
  foreach memory $memories {
    lappend files $directory/$memory.lib
  }
  foreach file $files {
    if {![file readable $file]} {
      stop "cannot read liberty $file"
    }
    read_liberty $file
  }
  set_cmd_units -time ps -capacitance fF
}

# every driver that has a load must carry parasitics. Drivers of no net or of a net without loads
# (the tree's dummy loads, spare tie cells) have none in any extraction.
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set missing {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      lappend missing $name
      continue
    }
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    stop "[llength $missing] loaded drivers have no parasitics, first [lrange $missing 0 4]"
  }
  puts "$::check_name parasitics: every loaded driver annotated"
}

# the two legs of every sample mux. The mode files stop one leg by case analysis on its clock gate's
# enable, which is lifted here so that both sample clocks reach the registers behind the mux.
proc leg_enables {leg} {
  return [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *u_smp_clk_mux*u_leg_$leg*] -filter "name == ENA"]
}

# sinks of the trees: register clock pins, and every clock pin of the memories and hardened blocks. The
# register files hang on the register tree after the tree is built, so their clock pins count as
# registers of that tree in insertion and skew, like the flops around them.
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] [list $pin register]
  }
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      dict set sinks [get_full_name $pin] [list $pin memory]
    }
  }
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == pim_part"] {
    if {[get_property $cell is_hierarchical]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      dict set sinks [get_full_name $pin] [list $pin block]
    }
  }
  return $sinks
}

proc running_clocks {pin} {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# late arrival of the rising clock edge at every sink, slow or fast as loaded, derates included.
# Result: {name {kind clock arrival}} for sinks of one clock, and {name {kind smp_w a_w smp_d a_d}}
# for the registers behind a sample mux, each leg measured with the other one stopped.
proc measure_arrivals {} {
  set sinks [clock_sinks]
  set legs_w [leg_enables w]
  set legs_d [leg_enables d]
  if {![llength $legs_w] || ![llength $legs_d]} {
    fail "no clock gate enable of a sample mux leg found (u_smp_clk_mux/u_leg_w, u_leg_d)"
    return {}
  }
  unset_case_analysis $legs_w
  unset_case_analysis $legs_d

  set arrivals {}
  set leg_arrival {}
  set muxed {}
  set mixed {}
  set stopped 0
  dict for {name entry} $sinks {
    lassign $entry pin kind
    set clocks [running_clocks $pin]
    if {![llength $clocks]} {
      incr stopped
    } elseif {$clocks eq {smp_d smp_w}} {
      lappend muxed $name
    } elseif {[llength $clocks] == 1} {
      dict set arrivals $name [list $kind $clocks [get_property $pin arrival_max_rise]]
    } else {
      lappend mixed "$name ($clocks)"
    }
  }
  if {[llength $mixed]} {
    fail "[llength $mixed] sinks see several clocks at once, first [lrange $mixed 0 2]"
  }

  foreach {other leg} [list $legs_d smp_w $legs_w smp_d] {
    set_case_analysis 0 $other
    foreach name $muxed {
      lassign [dict get $sinks $name] pin kind
      set clocks [running_clocks $pin]
      if {$clocks ne $leg} {
        fail "$name sees '$clocks' with one leg stopped, not $leg"
        continue
      }
      dict set leg_arrival $name $leg [get_property $pin arrival_max_rise]
    }
    unset_case_analysis $other
  }
  foreach name $muxed {
    if {[dict exists $leg_arrival $name smp_w] && [dict exists $leg_arrival $name smp_d]} {
      dict set arrivals $name [list [lindex [dict get $sinks $name] 1] muxed {*}[dict get $leg_arrival $name]]
    }
  }
  puts [format "%s sinks: %d of one clock, %d behind a sample mux, %d without a running clock" \
          $::check_name [expr {[dict size $arrivals] - [llength $muxed]}] [llength $muxed] $stopped]
  return $arrivals
}

# region of a sink: the partition copy that holds it in the flat design, else the level
proc region {name} {
  if {[regexp {^(u_part[0-7])/} $name -> copy]} {
    return $copy
  }
  return top
}

# {arrival sink} of one clock over the sinks that match kinds, regions and whether they sit behind a
# mux, earliest first
proc select {arrivals clock kinds regions {muxed 0}} {
  set values {}
  dict for {name entry} $arrivals {
    set kind [lindex $entry 0]
    if {$kind ni $kinds || ([llength $regions] && [region $name] ni $regions)} {
      continue
    }
    if {$muxed && [lindex $entry 1] eq "muxed"} {
      lappend values [list [dict get [lrange $entry 2 end] $clock] $name]
    } elseif {!$muxed && [lindex $entry 1] eq $clock} {
      lappend values [list [lindex $entry 2] $name]
    }
  }
  return [lsort -real -index 0 $values]
}

proc earliest {values} {
  return [lindex $values 0 0]
}

proc latest {values} {
  return [lindex $values end 0]
}

proc table_row {clock group values} {
  if {![llength $values]} {
    puts [format "%-9s %-26s %7d" $clock $group 0]
    return
  }
  puts [format "%-9s %-26s %7d %8.1f %8.1f %8.1f" $clock $group [llength $values] \
          [earliest $values] [latest $values] [expr {[latest $values] - [earliest $values]}]]
}

# one figure held to its limit; a group without sinks cannot be measured and fails
proc limit_figure {label values limit kind} {
  if {![llength $values]} {
    fail "$label: no sink found"
    return
  }
  if {$kind eq "insertion"} {
    judge "$label insertion" [latest $values] $limit
    puts "$::check_name   latest [lindex $values end 1]"
  } else {
    judge "$label skew" [expr {[latest $values] - [earliest $values]}] $limit
    puts "$::check_name   earliest [lindex $values 0 1], latest [lindex $values end 1]"
  }
}

# the worst |a_w - a_d| over registers behind a mux, and over the pairs of sample clock pins of the
# partitions at the top, whose mismatch every register behind the partition's mux inherits
proc leg_match {arrivals} {
  set worst ""
  set count 0
  dict for {name entry} $arrivals {
    if {[lindex $entry 1] ne "muxed"} {
      continue
    }
    set legs [lrange $entry 2 end]
    set gap [expr {abs([dict get $legs smp_w] - [dict get $legs smp_d])}]
    if {$worst eq "" || $gap > [lindex $worst 0]} {
      set worst [list $gap $name]
    }
    incr count
  }
  dict for {name entry} $arrivals {
    if {[lindex $entry 0] ne "block" || ![regexp {^(.*)/smp_w$} $name -> copy]} {
      continue
    }
    if {![dict exists $arrivals $copy/smp_d]} {
      fail "$copy/smp_d carries no smp_d"
      continue
    }
    set gap [expr {abs([lindex $entry 2] - [lindex [dict get $arrivals $copy/smp_d] 2])}]
    if {$worst eq "" || $gap > [lindex $worst 0]} {
      set worst [list $gap "$copy/smp_w and smp_d"]
    }
    incr count
  }
  if {!$count} {
    fail "leg match: no register behind a sample mux"
    return
  }
  puts [format "%s leg match: worst at %s over %d sinks" $::check_name [lindex $worst 1] $count]
  judge "leg match |smp_w - smp_d|" [lindex $worst 0] 40
}

# insertion and skew limits of the specification: the whole block (flat), the partition's own share,
# and the top's own share. cfg_clk never enters a partition, so at the top its own share is the
# block's insertion. The top's skew counts its own registers and memories; the partitions' clock pins
# are the ends of its trunks and are held to the trunks' insertion. scan_clk has no such target.
proc clock_figures {scope} {
  set arrivals [measure_arrivals]
  set own {register memory}

  puts ""
  puts [format "%-9s %-26s %7s %8s %8s %8s" clock sinks count "min ps" "max ps" "skew ps"]
  foreach clock {core_clk cfg_clk} {
    table_row $clock registers [select $arrivals $clock register {}]
    table_row $clock memories [select $arrivals $clock memory {}]
    table_row $clock "partition pins" [select $arrivals $clock block {}]
  }
  foreach clock {smp_w smp_d} {
    table_row $clock "behind the mux" [select $arrivals $clock $own {} 1]
    table_row $clock "mux legs, ahead of it" [select $arrivals $clock $own {}]
    table_row $clock "partition pins" [select $arrivals $clock block {}]
  }
  if {$scope eq "flat"} {
    foreach copy {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7} {
      table_row core_clk $copy [select $arrivals core_clk $own $copy]
      table_row smp_w "$copy behind the mux" [select $arrivals smp_w $own $copy 1]
      table_row smp_d "$copy behind the mux" [select $arrivals smp_d $own $copy 1]
    }
  }
  puts ""

  switch $scope {
    pim_part {
      limit_figure "core_clk" [select $arrivals core_clk $own {}] 270 insertion
      limit_figure "core_clk" [select $arrivals core_clk $own {}] 60 skew
      foreach clock {smp_w smp_d} {
        limit_figure "$clock behind the mux" [select $arrivals $clock $own {} 1] 300 insertion
        limit_figure "$clock behind the mux" [select $arrivals $clock $own {} 1] 60 skew
      }
      leg_match $arrivals
    }
    cavally_pim {
      limit_figure "core_clk" [select $arrivals core_clk $own {}] 325 insertion
      limit_figure "core_clk" [select $arrivals core_clk $own {}] 40 skew
      limit_figure "core_clk at partition pins" [select $arrivals core_clk block {}] 325 insertion
      limit_figure "cfg_clk" [select $arrivals cfg_clk $own {}] 595 insertion
      limit_figure "cfg_clk" [select $arrivals cfg_clk $own {}] 40 skew
      foreach clock {smp_w smp_d} {
        limit_figure "$clock behind the mux" [select $arrivals $clock $own {} 1] 400 insertion
        limit_figure "$clock behind the mux" [select $arrivals $clock $own {} 1] 40 skew
        limit_figure "$clock at partition pins" [select $arrivals $clock block {}] 400 insertion
      }
      leg_match $arrivals
    }
    flat {
      foreach clock {core_clk cfg_clk} {
        limit_figure $clock [select $arrivals $clock $own {}] 595 insertion
        limit_figure "$clock across the block" [select $arrivals $clock $own {}] 100 skew
      }
      foreach clock {smp_w smp_d} {
        limit_figure "$clock behind the muxes" [select $arrivals $clock $own {} 1] 700 insertion
        limit_figure "$clock across the block" [select $arrivals $clock $own {} 1] 100 skew
      }
      foreach copy {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7} {
        limit_figure "core_clk in $copy" [select $arrivals core_clk $own $copy] 80 skew
        foreach clock {smp_w smp_d} {
          limit_figure "$clock in $copy" [select $arrivals $clock $own $copy 1] 80 skew
        }
      }
      leg_match $arrivals
    }
    default {
      fail "unknown scope $scope"
    }
  }
}

# flat_timing.tcl and slvt_share.tcl take the procs above and load their own design
if {[info exists ::clock_tree_procs_only]} {
  return
}

# design of one level, from a database (openroad) or a netlist
set level [setting LEVEL]
set corner [setting CORNER slow]
switch $level {
  pim_part {
    set memories {fakeregfile_128x64 fakeregfile_64x64}
  }
  cavally_pim {
    set memories {fakeram7_2048x39}
  }
  default {
    stop "LEVEL is '$level', not pim_part or cavally_pim"
  }
}
read_corner_liberty $corner $memories
if {$level eq "cavally_pim"} {
  read_liberty [input_file PART_LIBERTY]
}

if {[info exists ::env(DATABASE)]} {
  if {[info commands read_db] eq ""} {
    stop "DATABASE needs openroad; give NETLIST to sta"
  }
  read_db [input_file DATABASE]
} else {
  read_verilog [input_file NETLIST]
  link_design $level
}
if {[current_design] ne $level} {
  stop "the design loaded is '[current_design]', not $level"
}

# parasitics: the SPEF when one is given, a placement estimate only when asked for
if {[info exists ::env(SPEF)]} {
  read_spef [input_file SPEF]
  check_annotation
} elseif {[setting PARASITICS none] eq "estimate" && [info exists ::env(DATABASE)]} {
  source [setting FLOW_HOME]/platforms/asap7/setRC.tcl
  # the flow builds the tree on M5, not on the platform's clock wire estimate
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "$check_name parasitics: placement estimate, as asked (PARASITICS=estimate)"
} elseif {[setting PARASITICS none] eq "global_route" && [info exists ::env(DATABASE)]} {
  source [setting FLOW_HOME]/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing
  puts "$check_name parasitics: global route estimate, as asked (PARASITICS=global_route)"
} else {
  stop "no SPEF given, and PARASITICS=estimate or global_route (openroad with DATABASE only) not asked for"
}

# constraints of one mode of the level, with the tree built
set ::clock_tree_built 1
set sdc_files [setting SDC]
foreach file $sdc_files {
  if {![file readable $file]} {
    stop "cannot read constraints $file"
  }
  read_sdc $file
}
set_propagated_clock [all_clocks]

puts "$check_name $level at the $corner corner, [llength [get_cells -hierarchical *]] instances"
clock_figures $level

if {$failures} {
  puts "$check_name FAIL: $level, $failures figures over their limits or not measured"
  exit 1
}
puts "$check_name PASS: $level"
