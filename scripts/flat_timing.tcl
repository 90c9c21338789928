set clock_tree_procs_only 1
source [file join [file dirname [info script]] clock_tree.tcl]
set check_name FLAT
set failures 0

set corner [setting CORNER slow]
set mode [setting MODE WIDE]
if {$mode ni {WIDE DUAL SHIFT}} {
  stop "MODE is '$mode', not WIDE, DUAL or SHIFT"
}
read_corner_liberty $corner {fakeregfile_128x64 fakeregfile_64x64 fakeram7_2048x39}

# both netlists, linked flat
set copies {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
read_verilog [input_file PART_NETLIST]
read_verilog [input_file TOP_NETLIST]
link_design cavally_pim
foreach copy $copies {
  set cell [get_cells -quiet $copy]
  if {$cell eq "" || [get_property $cell ref_name] ne "pim_part"} {
    stop "$copy is not an instance of pim_part in the linked design"
  }
}

# parasitics: the top's own, and the partition's on each copy
read_spef [input_file TOP_SPEF]
set part_spef [input_file PART_SPEF]
foreach copy $copies {
  read_spef -path $copy $part_spef
}
check_annotation

# constraints of one mode, with the tree built
set ::clock_tree_built 1
set constraints [file join [file dirname [info script]] .. constraints cavally_pim]
set sdc_files [setting SDC [list $constraints/common.sdc $constraints/boundary.sdc $constraints/[string tolower $mode].sdc]]
foreach file $sdc_files {
  if {![file readable $file]} {
    stop "cannot read constraints $file"
  }
  read_sdc $file
}
set_propagated_clock [all_clocks]
puts "$check_name cavally_pim flat, $mode at the $corner corner, [llength [get_cells -hierarchical *]] instances"

# worst slack, TNS and endpoints of every path group: setup and hold at the slow corner, hold at the
# fast one
set checks [dict get {slow {setup hold} fast {hold}} $corner]
set active [dict get {WIDE {core_clk cfg_clk smp_w} DUAL {core_clk cfg_clk smp_d} SHIFT {scan_clk}} $mode]
set results {}
puts ""
puts [format "%-6s %-7s %-14s %10s %10s %12s %10s" check corner group endpoints failing "worst ps" "TNS ps"]
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    set worst ""
    set worst_endpoint ""
    set total 0.0
    set failing 0
    set paths [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 100000000 -endpoint_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_endpoint [get_full_name [get_property $path endpoint]]
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    if {$worst eq ""} {
      puts [format "%-6s %-7s %-14s %10d" $check $corner $group 0]
      if {$group in $active} {
        fail "$check $group at $corner, no endpoint in $mode"
      }
      continue
    }
    puts [format "%-6s %-7s %-14s %10d %10d %12.1f %10.1f" $check $corner $group [llength $paths] $failing $worst $total]
    lappend results $check $group $worst $total $failing [llength $paths] $worst_endpoint
  }
}
puts ""
foreach {check group worst total failing count endpoint} $results {
  set text [format "%s %s at %s, worst slack %.1f ps, TNS %.1f ps, %d of %d endpoints failing" \
              $check $group $corner $worst $total $failing $count]
  if {$worst < 0} {
    fail "$text, worst at $endpoint"
  } else {
    puts "$check_name PASS: $text"
  }
}

# clock figures of the whole block, with both sample legs running
if {$mode eq "SHIFT"} {
  puts "$check_name clock figures are taken in WIDE and DUAL, where the functional clocks run"
} else {
  puts ""
  clock_figures flat
}

if {$failures} {
  puts "$check_name FAIL: cavally_pim flat $mode $corner, $failures figures failed or not measured"
  exit 1
}
puts "$check_name PASS: cavally_pim flat $mode $corner"
