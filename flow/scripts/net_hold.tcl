# Routed net hold

# Read each net's wiring from a DEF: the statement from its routing keyword to the end
proc net_hold_def_text {def_file names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set texts [dict create]
  set in_nets 0
  set current ""
  set channel [open $def_file r]
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS } $line]} {
        set in_nets 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {$current eq "" && [regexp {^\s*- (\S+)} $line -> name] && [dict exists $wanted $name]} {
      set current $name
      set text ""
    }
    if {$current ne ""} {
      append text " " [string trim $line]
      if {[regexp {;\s*$} $line]} {
        if {![regexp {\+ (?:ROUTED|FIXED|COVER|NOSHIELD) .*$} $text wiring]} {
          set wiring ""
        }
        dict set texts $current $wiring
        set current ""
      }
    }
  }
  close $channel
  foreach name $names {
    if {![dict exists $texts $name]} {
      utl::error FLW 1160 "DEF $def_file: no regular net $name"
    }
  }
  return $texts
}

# Write a DEF to work_dir and return the wiring of the nets
proc net_hold_texts {nets work_dir} {
  set names [lmap net $nets {$net getName}]
  set def_file $work_dir/net_hold.def
  write_def $def_file
  set texts [net_hold_def_text $def_file $names]
  file delete $def_file
  return $texts
}

# Turn the patches of a wiring text into rectangles: layer x1 y1 x2 y2
proc net_hold_patches {name text} {
  set patches {}
  set layer ""
  set x ""
  set y ""
  set tokens [regexp -all -inline {\S+} $text]
  set count [llength $tokens]
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    if {$token in {NEW ROUTED FIXED}} {
      incr i
      set layer [lindex $tokens $i]
      continue
    }
    if {$token ne "(" && $token ne "RECT"} {
      continue
    }
    set is_patch [expr {$token eq "RECT"}]
    if {$is_patch} {
      incr i
    }
    set values {}
    for {incr i} {$i < $count && [lindex $tokens $i] ne ")"} {incr i} {
      lappend values [lindex $tokens $i]
    }
    if {$is_patch} {
      if {[llength $values] != 4 || $x eq "" || $layer eq ""} {
        utl::error FLW 1161 "Wire of $name: a patch ([join $values]) without a point, a layer or four values"
      }
      lassign $values x1 y1 x2 y2
      lappend patches [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    } else {
      if {[llength $values] ni {2 3}} {
        utl::error FLW 1162 "Wire of $name: a point of [llength $values] values"
      }
      if {[lindex $values 0] ne "*"} {
        set x [lindex $values 0]
      }
      if {[lindex $values 1] ne "*"} {
        set y [lindex $values 1]
      }
    }
  }
  return $patches
}

# Hold nets' wires as they are through the detailed router
# The router may rip up a net's wires and lay them again while it repairs a neighbour, and it does so with a wire
# made FIXED too (run 042). A special net it never routes, and it routes every other net around its special
# wires. So each net is given special wires of exactly its own wires' shapes (segments and vias from the wire's
# paths, patches from the DEF, which the path iterator leaves out) and is made special; its own wire is left as
# it is, since the router reads no regular wire of a special net.
proc net_hold_begin {nets texts} {
  set tech [ord::get_db_tech]
  foreach net $nets {
    set name [$net getName]
    if {[llength [$net getSWires]]} {
      utl::error FLW 1163 "Net $name already has special wires"
    }
    set swire [odb::dbSWire_create $net FIXED]
    set segments 0
    set vias 0
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            utl::error FLW 1164 "Wire of $name: a via of the block, [[$shape getVia] getName]"
          }
          set point [$path_shape cget -point]
          odb::dbSBox_create $swire $via [$point x] [$point y] COREWIRE
          incr vias
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] COREWIRE
          incr segments
        }
      }
    }
    set patches [net_hold_patches $name [dict get $texts $name]]
    foreach patch $patches {
      lassign $patch layer_name x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 COREWIRE
    }
    $net setSpecial
    utl::info FLW 1165 "Net $name held: $segments segments, $vias vias, [llength $patches] patches"
  }
}

# Release the held nets: their special wires are removed and they are regular nets again
proc net_hold_end {nets} {
  foreach net $nets {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}
