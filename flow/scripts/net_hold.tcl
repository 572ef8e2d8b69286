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

# Read the points (x y [ext]) and patches (layer x1 y1 x2 y2, absolute, and dx1 dy1 dx2 dy2) of a wiring text
proc net_hold_values {name text} {
  set points {}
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
      lappend patches [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] $values]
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
      lappend points [concat [list $x $y] [lrange $values 2 end]]
    }
  }
  return [list $points $patches]
}

# Read a wire's operations, with each point's extension and each patch taken from the DEF
# The decoder of this command language gives neither a point's extension nor a patch's rectangle, so the DEF's
# values are matched to the wire's operations in order, point by point. A wire with a junction, short or virtual
# path is not read (empty list).
proc net_hold_capture {net points patches} {
  set name [$net getName]
  set items {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        lappend items [list path [$decoder getLayer] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_RULE {
        lappend items [list rule [$decoder getRule]]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        set point [lindex $points 0]
        set points [lrange $points 1 end]
        if {[lrange $point 0 1] ne [$decoder getPoint]} {
          utl::error FLW 1166 "Wire of $name: point [$decoder getPoint] is ([lrange $point 0 1]) in the DEF"
        }
        if {[llength $point] != ($op == $odb::dbWireDecoder_POINT_EXT ? 3 : 2)} {
          utl::error FLW 1167 "Wire of $name: point ($point) in the DEF does not match the wire's extension"
        }
        lappend items [list point $point]
      } \
      $odb::dbWireDecoder_VIA {
        lappend items [list via [$decoder getVia]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend items [list techvia [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_RECT {
        lappend items [list rect [lindex $patches 0 5]]
        set patches [lrange $patches 1 end]
      } \
      $odb::dbWireDecoder_ITERM {
        lappend items [list iterm [$decoder getITerm]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend items [list bterm [$decoder getBTerm]]
      } \
      default {
        return {}
      }
  }
  if {[llength $points] || [llength $patches]} {
    utl::error FLW 1168 "Wire of $name: the DEF has [llength $points] points and [llength $patches] patches more"
  }
  return $items
}

# Write a captured wire into the net again
proc net_hold_replay {net items} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set count [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $items $i] kind value type
    switch -- $kind {
      path {
        # A path's rule is the next operation, when it has one.
        if {$i + 1 < $count && [lindex $items $i+1 0] eq "rule"} {
          incr i
          $encoder newPath $value $type [lindex $items $i 1]
        } else {
          $encoder newPath $value $type
        }
      }
      point {
        # With three values the call takes the extension.
        $encoder addPoint {*}$value
      }
      via {
        $encoder addVia $value
      }
      techvia {
        $encoder addTechVia $value
      }
      rect {
        $encoder addRect {*}$value
      }
      iterm {
        $encoder addITerm $value
      }
      bterm {
        $encoder addBTerm $value
      }
      rule {
        utl::error FLW 1169 "Wire of [$net getName]: a rule follows no path"
      }
    }
  }
  $encoder end
}

# Hold nets' wires as they are through the detailed router
# The router may rip up a net's wires and lay them again while it repairs a neighbour, and it does so with a wire
# made FIXED too (run 042). A special net it never routes, and it routes every other net around its special
# wires. So each net is given special wires of exactly its own wires' shapes (segments and vias from the wire's
# paths, patches from the DEF, which the path iterator leaves out) and is made special. The held nets came out of
# the router without their regular wires (run 042), so each wire is captured first and written again on release.
# Returns the nets held and their captured wires; a net whose wire can't be captured is not held.
proc net_hold_begin {nets texts} {
  set tech [ord::get_db_tech]
  set held {}
  set captured [dict create]
  foreach net $nets {
    set name [$net getName]
    lassign [net_hold_values $name [dict get $texts $name]] points patches
    set items [net_hold_capture $net $points $patches]
    if {$items eq {}} {
      utl::warn FLW 1170 "Net $name not held: its wire has a junction, short or virtual path"
      continue
    }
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
    foreach patch $patches {
      lassign $patch layer_name x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 COREWIRE
    }
    $net setSpecial
    lappend held $net
    dict set captured $name $items
    utl::info FLW 1165 "Net $name held: $segments segments, $vias vias, [llength $patches] patches"
  }
  return [list $held $captured]
}

# Release the held nets: remove their special wires, make them regular and write their wires again
proc net_hold_end {held captured} {
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    net_hold_replay $net [dict get $captured [$net getName]]
  }
}
