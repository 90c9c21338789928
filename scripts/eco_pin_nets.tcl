# every cell's nets by pin, one line a cell: name, master, then pin=net, tab-separated
# env: DB (a database), OUT (the text file)
read_db $::env(DB)
set fh [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set fields [list [$inst getName] [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend fields "[[$iterm getMTerm] getName]=[$net getName]"
  }
  puts $fh [join $fields "\t"]
}
close $fh
