set clock_tree_procs_only 1
source [file join [file dirname [info script]] clock_tree.tcl]
set check_name SLVT
set failures 0

read_corner_liberty [setting CORNER slow] {fakeregfile_128x64 fakeregfile_64x64 fakeram7_2048x39}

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

# standard cells by region and flavour; memories and cells without liberty are left out
set cell_areas {}
set counts {}
set left_out {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set reference [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $reference -> flavour]} {
    dict incr left_out $reference
    continue
  }
  if {![dict exists $cell_areas $reference]} {
    set lib_cell [get_lib_cells -quiet */$reference]
    if {$lib_cell eq ""} {
      stop "no liberty cell for $reference"
    }
    dict set cell_areas $reference [get_property [lindex $lib_cell 0] area]
  }
  set place [region [get_full_name $cell]]
  if {![dict exists $counts $place]} {
    dict set counts $place {cells 0 slvt_cells 0 area 0.0 slvt_area 0.0}
  }
  set slvt [expr {$flavour eq "SL"}]
  set cell_area [dict get $cell_areas $reference]
  dict with counts $place {
    incr cells
    incr slvt_cells $slvt
    set area [expr {$area + $cell_area}]
    set slvt_area [expr {$slvt_area + $slvt * $cell_area}]
  }
}
if {![dict exists $counts top] || ![dict exists $counts u_part0]} {
  stop "no standard cell found at the top or in u_part0"
}
foreach copy $copies {
  if {![dict exists $counts $copy] || [dict get $counts $copy cells] != [dict get $counts u_part0 cells]} {
    stop "$copy does not hold the cells of u_part0"
  }
}

# levels: the partition once, the top's own cells, and the block (top plus eight partitions)
set levels [list pim_part pim_part u_part0 \
              cavally_pim "cavally_pim, own cells" top \
              overall "overall, top + 8 x pim_part" [concat top $copies]]
puts "$check_name standard cells by flavour, memories left out"
puts [format "%-28s %8s %8s %7s %11s %11s %7s" level cells SLVT share "area um2" "SLVT um2" share]
set shares {}
foreach {name label places} $levels {
  set sums {cells 0 slvt_cells 0 area 0.0 slvt_area 0.0}
  foreach place $places {
    foreach key {cells slvt_cells area slvt_area} {
      dict set sums $key [expr {[dict get $sums $key] + [dict get $counts $place $key]}]
    }
  }
  set cell_share [expr {100.0 * [dict get $sums slvt_cells] / [dict get $sums cells]}]
  set area_share [expr {100.0 * [dict get $sums slvt_area] / [dict get $sums area]}]
  puts [format "%-28s %8d %8d %6.1f%% %11.1f %11.1f %6.1f%%" $label [dict get $sums cells] [dict get $sums slvt_cells] \
          $cell_share [dict get $sums area] [dict get $sums slvt_area] $area_share]
  lappend shares $name $cell_share $area_share
}
puts "left out: [join [lmap {reference count} $left_out {string cat "$count $reference"}] {, }]"
puts ""

# the cap counts cells; the area share is held to the same figure
foreach {label cell_share area_share} $shares {
  judge "$label SLVT share of cells" $cell_share 32 %
  judge "$label SLVT share of cell area" $area_share 32 %
}

if {$failures} {
  puts "$check_name FAIL: $failures shares over the cap"
  exit 1
}
puts "$check_name PASS: every level and the block within the cap"
