# top-level plan, from the partition's size:
#   west region: four window SRAMs upright with 10 um pin channels, and tx_ingress, window and basis_gen
#   two rows of four partitions, north R0 and south MX, 12 um channels between them and between the rows
#   5 um strips at the north and south edges for the RX connections and the sample clocks
#   east region: the ranking unit, the register file and the status counters, and the AXI4-Lite pins
set ::plan_strip 5.0
set ::plan_channel 12.0
set ::plan_ram_width 20.33
set ::plan_ram_channel 10.0
set ::plan_west [expr {4 * ($::plan_ram_width + $::plan_ram_channel) + 24.0}]
# the east region holds about 2,100 um2 of cells in about 45 x 200 um, because the ranking unit cannot
# wire itself inside the 12 um channel between the rows (runs/11)
set ::plan_east 48.0
set ::plan_margin 1.08

proc plan_die {part_width part_height} {
  global plan_strip plan_channel plan_west plan_east
  set width [expr {$plan_west + 4 * $part_width + 3 * $plan_channel + $plan_east}]
  set height [expr {2 * $plan_strip + 2 * $part_height + $plan_channel}]
  return [list $width $height]
}

# partition p (0 to 3 north, 4 to 7 south): lower left corner and orientation
proc plan_partition {p part_width part_height} {
  global plan_strip plan_channel plan_west
  lassign [plan_die $part_width $part_height] width height
  set column [expr {$p % 4}]
  set x [expr {$plan_west + $column * ($part_width + $plan_channel)}]
  if {$p < 4} {
    return [list $x [expr {$height - $plan_strip - $part_height}] R0]
  }
  return [list $x $plan_strip MX]
}

# x range of the east region's cells, 2 um clear of the last partition column
proc plan_east_x {part_width part_height} {
  global plan_east plan_margin
  lassign [plan_die $part_width $part_height] width height
  return [list [expr {$width - $plan_east + 2.0}] [expr {$width - $plan_margin}]]
}

proc lef_size {lef macro} {
  set text [read [open $lef]]
  if {![regexp "MACRO $macro\\s.*?SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)\\s*;" $text -> width height]} {
    error "no SIZE for $macro in $lef"
  }
  return [list $width $height]
}

# tclsh plan.tcl die|core LEF: the ORFS DIE_AREA or CORE_AREA
if {[info exists argv0] && [file tail $argv0] eq "plan.tcl"} {
  lassign $argv what lef
  if {![file exists $lef]} {
    puts "0 0 0 0"
    exit 0
  }
  lassign [plan_die {*}[lef_size $lef pim_part]] width height
  if {$what eq "die"} {
    puts [format "0 0 %.3f %.3f" $width $height]
  } else {
    puts [format "%.3f %.3f %.3f %.3f" $::plan_margin $::plan_margin [expr {$width - $::plan_margin}] [expr {$height - $::plan_margin}]]
  }
}
