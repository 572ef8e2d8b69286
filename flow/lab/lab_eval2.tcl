# Lab: scenarios of master swaps in the top's register trees, one corner
source lab_load.tcl
set ::cells {}
set f [open tree_cells.tsv]; while {[gets $f line] >= 0} { lassign [split $line \t] n m k; dict set ::cells $n [list $m $k] }; close $f
proc swap {name master} {
  set inst [$::block findInst $name]
  set was [[$inst getMaster] getName]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  return $was
}
proc tapof {pin} { return "" }
# map register -> tap
set ::regtap {}
foreach inst [$::block getInsts] {
  if {![regexp {^clktap_([0-9]+)$} [$inst getName] -> t]} continue
  set nets [list [[$inst findITerm Y] getNet]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach it [[lindex $nets $i] getITerms] {
      if {![$it isInputSignal]} continue
      set in [$it getInst]
      if {[string match BUF* [[$in getMaster] getName]]} { set o [[$in findITerm Y] getNet]; if {$o ne "NULL"} { lappend nets $o } } elseif {[[$it getMTerm] getName] eq "CLK"} { dict set ::regtap "[$in getName]/CLK" $t }
    }
  }
}
proc measure {label} {
  set lat [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sum {}; set cnt {}; set all 0.0; set n 0
  dict for {pin corners} $lat {
    set v [expr {[lindex [dict values $corners] 0]*1e12}]
    set name "[[sta::sta_to_db_inst [$pin instance]] getName]/CLK"
    set t [expr {[dict exists $::regtap $name] ? [dict get $::regtap $name] : "x"}]
    dict incr cnt $t; dict set sum $t [expr {([dict exists $sum $t] ? [dict get $sum $t] : 0) + $v}]
    set all [expr {$all + $v}]; incr n
  }
  set line [format "MEAS %s %s mean %.2f |" $::C $label [expr {$all/$n}]]
  foreach t [lsort -dictionary [dict keys $sum]] { append line [format " %s:%.1f" $t [expr {[dict get $sum $t]/[dict get $cnt $t]}]] }
  puts $line
}
proc rp {label} {
  lab_sdc
  set side [expr {$::C eq "SS" ? "max" : "min"}]
  set line [format "RP %s %s" $::C $label]
  foreach i {0 1 2 3 4 5 6 7} {
    set pe [lindex [find_timing_paths -path_delay $side -from [get_ports rp${i}_cpl_ready]] 0]
    append line [format " %.2f" [get_property $pe slack]]
  }
  set pe [lindex [find_timing_paths -path_delay $side] 0]
  append line [format " | worst %.2f %s -> %s" [get_property $pe slack] [get_full_name [get_property $pe startpoint]] [get_full_name [get_property $pe endpoint]]]
  puts $line
}
proc sl {m} { regsub {_ASAP7_75t_[LR]$} $m {_ASAP7_75t_SL} }
proc apply {spec} {
  # spec: list of {name master}
  set undo {}
  foreach {n m} $spec { lappend undo $n [swap $n $m] }
  return $undo
}
proc undo {u} { foreach {n m} $u { swap $n $m } }
measure base
set allsl {}
dict for {n v} $::cells { lappend allsl $n [sl [lindex $v 0]] }
set chainsl {}
dict for {n v} $::cells { if {[lindex $v 1] eq "chain"} { lappend chainsl $n [sl [lindex $v 0]] } }
set chains {}
dict for {n v} $::cells { if {[regexp {^clktap_([0-9]+)_chain([0-9]+)$} $n -> t k]} { dict lappend chains $t $k } }
dict for {t ks} $chains { dict set chains $t [lsort -integer $ks] }
foreach {label basespec} [list allSL $allsl chainSL $chainsl] {
  set u1 [apply $basespec]
  measure $label
  foreach pos {last prev first} {
    foreach m {HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L BUFx2_ASAP7_75t_SL} {
      set spec {}
      dict for {t ks} $chains {
        set k [dict get {last end prev end-1 first 0} $pos]
        set kk [lindex $ks $k]
        if {$kk eq ""} continue
        lappend spec clktap_${t}_chain$kk $m
      }
      set u2 [apply $spec]
      measure "$label+$pos=$m"
      undo $u2
    }
  }
  undo $u1
}
puts "LAB done"
