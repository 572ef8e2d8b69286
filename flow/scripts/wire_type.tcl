# Wire type rewrite

# Each net's wiring text in a DEF: the statement from its routing keyword to the end, one dict entry per net
proc wire_type_def_text {def_file names {need_wiring 1}} {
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
        # The wiring starts at its first type keyword; the pins and attributes before it are left out.
        if {![regexp {\+ (?:ROUTED|FIXED|COVER|NOSHIELD) .*$} $text wiring]} {
          if {$need_wiring} {
            close $channel
            utl::error FLW 1160 "DEF $def_file: net $current has no wiring"
          }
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
      utl::error FLW 1161 "DEF $def_file: no net $name"
    }
  }
  return $texts
}

# The wiring text with its type keywords made one
proc wire_type_untyped {text} {
  return [regsub -all {\+ (?:ROUTED|FIXED) } $text {+ TYPE }]
}

# The points (x y [ext]) and patches (dx1 dy1 dx2 dy2) of a wiring text, in order
proc wire_type_def_values {name text} {
  set points {}
  set rects {}
  set x ""
  set y ""
  set tokens [regexp -all -inline {\S+} $text]
  set count [llength $tokens]
  set previous ""
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    if {$token ne "("} {
      set previous $token
      continue
    }
    set values {}
    for {incr i} {$i < $count && [lindex $tokens $i] ne ")"} {incr i} {
      lappend values [lindex $tokens $i]
    }
    if {$previous eq "RECT"} {
      if {[llength $values] != 4} {
        utl::error FLW 1162 "Wire of $name: a patch of [llength $values] values"
      }
      lappend rects $values
    } else {
      if {[llength $values] ni {2 3}} {
        utl::error FLW 1163 "Wire of $name: a point of [llength $values] values"
      }
      if {[lindex $values 0] ne "*"} {
        set x [lindex $values 0]
      }
      if {[lindex $values 1] ne "*"} {
        set y [lindex $values 1]
      }
      if {$x eq "" || $y eq ""} {
        utl::error FLW 1164 "Wire of $name: a point repeats a coordinate before any is given"
      }
      lappend points [concat [list $x $y] [lrange $values 2 end]]
    }
    set previous ")"
  }
  return [list $points $rects]
}

# Encode each net's wire again with every path of the given type
# The type is held in each path of the encoding. The decoder of this command language gives neither a point's
# extension nor a patch's rectangle, so those values are read from a DEF written from the database, in the order in
# which the wire holds them, with each point's coordinates matched. The DEF written afterwards must give the wiring
# unchanged but for the type. A wire with a junction, short or virtual path is left as it is. Returns the nets
# rewritten and the nets left.
proc wire_type_set_nets {nets type work_dir} {
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  if {$names eq {}} {
    return [list {} {}]
  }
  set before_def $work_dir/wire_type_before_$type.def
  write_def $before_def
  set before [wire_type_def_text $before_def $names]
  file delete $before_def
  set done {}
  set left {}
  foreach net $nets {
    set name [$net getName]
    lassign [wire_type_def_values $name [dict get $before $name]] points rects
    # Decode the wire, taking each point's extension and each patch from the DEF
    set items {}
    set handled 1
    set dec [odb::dbWireDecoder]
    $dec begin [$net getWire]
    while {1} {
      set op [$dec next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      switch -- $op \
        $odb::dbWireDecoder_PATH {
          lappend items [list path [$dec getLayer]]
        } \
        $odb::dbWireDecoder_RULE {
          lappend items [list rule [$dec getRule]]
        } \
        $odb::dbWireDecoder_POINT - \
        $odb::dbWireDecoder_POINT_EXT {
          set point [lindex $points 0]
          set points [lrange $points 1 end]
          if {[lrange $point 0 1] ne [$dec getPoint]} {
            utl::error FLW 1165 "Wire of $name: point [$dec getPoint] is ([lrange $point 0 1]) in the DEF"
          }
          set with_ext [expr {$op == $odb::dbWireDecoder_POINT_EXT}]
          if {[llength $point] != 2 + $with_ext} {
            utl::error FLW 1166 "Wire of $name: point ($point) in the DEF for a point [expr {$with_ext ? {with} : {without}}] an extension"
          }
          lappend items [list point $point]
        } \
        $odb::dbWireDecoder_VIA {
          lappend items [list via [$dec getVia]]
        } \
        $odb::dbWireDecoder_TECH_VIA {
          lappend items [list techvia [$dec getTechVia]]
        } \
        $odb::dbWireDecoder_RECT {
          lappend items [list rect [lindex $rects 0]]
          set rects [lrange $rects 1 end]
        } \
        $odb::dbWireDecoder_ITERM {
          lappend items [list iterm [$dec getITerm]]
        } \
        $odb::dbWireDecoder_BTERM {
          lappend items [list bterm [$dec getBTerm]]
        } \
        default {
          set handled 0
          break
        }
    }
    if {!$handled} {
      lappend left $net
      continue
    }
    if {[llength $points] || [llength $rects]} {
      utl::error FLW 1167 "Wire of $name: the DEF has [llength $points] points and [llength $rects] patches more than the wire"
    }
    # Encode it again
    set enc [odb::dbWireEncoder]
    $enc begin [$net getWire]
    set count [llength $items]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $items $i] kind value
      switch -- $kind {
        path {
          # A path's rule is the next operation, when it has one.
          if {$i + 1 < $count && [lindex $items $i+1 0] eq "rule"} {
            incr i
            $enc newPath $value $type [lindex $items $i 1]
          } else {
            $enc newPath $value $type
          }
        }
        point {
          # With three values the call takes the extension: no property is given from this language.
          $enc addPoint {*}$value
        }
        via {
          $enc addVia $value
        }
        techvia {
          $enc addTechVia $value
        }
        rect {
          $enc addRect {*}$value
        }
        iterm {
          $enc addITerm $value
        }
        bterm {
          $enc addBTerm $value
        }
        rule {
          utl::error FLW 1168 "Wire of $name: a rule follows no path"
        }
      }
    }
    $enc end
    lappend done $net
  }
  # The rewritten wires as the DEF gives them: unchanged but for the type
  if {$done ne {}} {
    set done_names {}
    foreach net $done {
      lappend done_names [$net getName]
    }
    set after_def $work_dir/wire_type_after_$type.def
    write_def $after_def
    set after [wire_type_def_text $after_def $done_names]
    file delete $after_def
    set other [dict get {FIXED ROUTED ROUTED FIXED} $type]
    foreach name $done_names {
      set text [dict get $after $name]
      if {[wire_type_untyped $text] ne [wire_type_untyped [dict get $before $name]]} {
        utl::error FLW 1169 "Wire of $name differs after it was encoded again as $type"
      }
      if {[string first "+ $other " $text] >= 0 || [string first "+ $type " $text] < 0} {
        utl::error FLW 1170 "Wire of $name is not all $type after it was encoded again"
      }
    }
  }
  return [list $done $left]
}

# Each net's wiring text, with its type keywords made one, from a DEF written to work_dir
proc wire_type_untyped_texts {nets work_dir} {
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  if {$names eq {}} {
    return [dict create]
  }
  set def_file $work_dir/wire_type_texts.def
  write_def $def_file
  set texts [wire_type_def_text $def_file $names 0]
  file delete $def_file
  dict for {name text} $texts {
    dict set texts $name [wire_type_untyped $text]
  }
  return $texts
}
