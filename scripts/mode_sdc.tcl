set clock_tree_procs_only 1
source [file join [file dirname [info script]] clock_tree.tcl]
set check_name SDC

set level [setting LEVEL]
if {$level ni {pim_part cavally_pim}} {
  stop "LEVEL is '$level', not pim_part or cavally_pim"
}
set corners [setting CORNERS "slow fast typical"]
set sdc_files [setting SDC]

# write OUT with the figures of the files read, compare them with FIGURES, or only load them
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : ""}]
set figures_file [expr {[info exists ::env(FIGURES)] ? $::env(FIGURES) : ""}]

# liberty per corner: the kit's cells in three flavours, the memories' typical views, and for the
# top the partition's view of the same corner
define_corners {*}$corners
set directory [setting FLOW_HOME]/platforms/asap7/lib/NLDM
foreach corner $corners {
  if {![dict exists {slow SS fast FF typical TT} $corner]} {
    stop "corner '$corner' is not slow, fast or typical"
  }
  set tag [dict get {slow SS fast FF typical TT} $corner]
  set files {}
  foreach flavour {LVT RVT SLVT} {
    foreach name [list AO_${flavour}_${tag}_nldm_211120.lib.gz INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
                    OA_${flavour}_${tag}_nldm_211120.lib.gz SEQ_${flavour}_${tag}_nldm_220123.lib \
                    SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz] {
      lappend files $directory/asap7sc7p5t_$name
    }
  }
  if {$level eq "pim_part"} {
    lappend files $directory/fakeregfile_128x64.lib $directory/fakeregfile_64x64.lib
  } else {
    lappend files $directory/fakeram7_2048x39.lib [setting PART_VIEWS]/pim_part_$corner.lib
  }
  foreach file $files {
    if {![file readable $file]} {
      stop "cannot read liberty $file"
    }
    read_liberty -corner $corner $file
  }
}
set_cmd_units -time ps -capacitance fF

read_verilog [input_file NETLIST]
link_design $level
if {[current_design] ne $level} {
  stop "the design loaded is '[current_design]', not $level"
}

# the partition's Liberty lists its supply pins as inputs, which the netlist leaves open. They go on
# supply nets as in the layout, or a constraint that takes the nets on the partitions' inputs finds
# a NULL net on each.
foreach supply {VDD VSS} {
  foreach pin [get_pins -quiet u_part*/$supply] {
    if {[get_nets -quiet $supply] eq ""} {
      make_net $supply
    }
    if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
      connect_pin $supply $pin
    }
  }
}

# one extraction for every corner
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef [input_file SPEF]
  check_annotation
}

# constraints with the tree built. Any warning fails, an unmatched name among them. A file for
# hand-off must load without the sign-off library, so a source command in it fails too.
set clock_tree_built 1
foreach file $sdc_files {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    stop "cannot read constraints $file, or it is empty"
  }
  if {$out eq ""} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp -line -- {^.*(?:^|[;\[\{])\s*source\s.*$} $text line]} {
      stop "$file has a source command: [string trim $line]"
    }
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set report [sta::redirect_string_end]
  if {$failed} {
    stop "$file: $message"
  }
  set warnings [lsearch -all -inline -regexp [split $report "\n"] {Warning|Error}]
  if {[llength $warnings]} {
    stop "$file: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}
set_propagated_clock [all_clocks]
if {![llength [all_clocks]]} {
  stop "no clock defined by $sdc_files"
}
puts "$check_name $level: [llength $sdc_files] files read, [llength [all_clocks]] clocks"

if {$out eq "" && $figures_file eq ""} {
  puts "$check_name PASS: $level [join $sdc_files] loads cleanly"
  exit 0
}

# setup and hold of every path group at every corner: constrained endpoints, worst slack and TNS
set figures {}
foreach corner $corners {
  foreach side {max min} {
    foreach group [lsort [sta::path_group_names]] {
      if {$group eq "unconstrained"} {
        continue
      }
      set worst ""
      set total 0.0
      set paths [find_timing_paths -path_delay $side -scenes $corner -path_group [list $group] \
                   -group_path_count 100000000 -endpoint_path_count 1]
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
      if {$worst eq ""} {
        continue
      }
      dict set figures [list $corner $side $group] [list [llength $paths] [format %.2f $worst] [format %.2f $total]]
    }
  }
}
if {![dict size $figures]} {
  stop "no constrained endpoint"
}

if {$out ne ""} {
  write_sdc -no_timestamp $out
  set handle [open [setting FIGURES] w]
  dict for {key values} $figures {
    puts $handle [list {*}$key {*}$values]
  }
  close $handle
  puts "$check_name $level: $out written, [dict size $figures] figures in $figures_file"
  exit 0
}

# the same endpoints and slacks as the constraints that the file was written from
set handle [open [input_file FIGURES]]
set expected {}
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 6} {
    dict set expected [lrange $line 0 2] [lrange $line 3 5]
  } elseif {[string trim $line] ne ""} {
    stop "[setting FIGURES]: cannot read '$line'"
  }
}
close $handle
if {![dict size $expected]} {
  stop "[setting FIGURES] holds no figure"
}
set differences 0
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $figures]]] {
  set was [expr {[dict exists $expected $key] ? [dict get $expected $key] : "none"}]
  set now [expr {[dict exists $figures $key] ? [dict get $figures $key] : "none"}]
  if {$was ne $now} {
    fail "$key: endpoints, worst and TNS ps $was before, $now in [join $sdc_files]"
    incr differences
  }
}
if {$differences} {
  puts "$check_name FAIL: $level [join $sdc_files] times $differences groups differently"
  exit 1
}
puts "$check_name PASS: $level [join $sdc_files] times [dict size $figures] groups as before"
