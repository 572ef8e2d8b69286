# Lab: list the top's register-tree buffers below the trunk
source lab_load.tcl
set seen {}
set out [open tree_cells.tsv w]
foreach inst [$::block getInsts] {
  set n [$inst getName]
  if {[regexp {^clktap_branch} $n] || [regexp {^clktap_[0-9]+(_chain[0-9]+|_add.*)?$} $n]} { puts $out "$n\t[[$inst getMaster] getName]\tchain"; dict set seen $n 1 }
}
foreach inst [$::block getInsts] {
  if {![regexp {^clktap_([0-9]+)$} [$inst getName]]} continue
  set nets [list [[$inst findITerm Y] getNet]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach it [[lindex $nets $i] getITerms] {
      if {![$it isInputSignal]} continue
      set in [$it getInst]
      if {[string match BUF* [[$in getMaster] getName]]} {
        if {![dict exists $seen [$in getName]]} { puts $out "[$in getName]\t[[$in getMaster] getName]\tleaf:[$inst getName]"; dict set seen [$in getName] 1 }
        set o [[$in findITerm Y] getNet]; if {$o ne "NULL"} { lappend nets $o }
      }
    }
  }
}
close $out
