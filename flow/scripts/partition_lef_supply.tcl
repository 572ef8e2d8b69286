# Cut the abstract's supply pins at the partition's M5 straps
#
# The partition's supply pins are its M6 straps, each one rectangle across the whole partition. The partition's
# cells draw their current from those straps through the M5 straps that cross them every 5.4 um, but the top's
# grid analysis joins a block's current to the middle of each pin rectangle: with whole straps, all of a
# partition's 101 mA entered the top's grid at twenty points on one vertical line (run 018). Each strap is
# therefore written once whole and again as abutting rectangles, cut midway between the M5 straps of its net, so
# that each piece is centred on the crossing through which the partition takes its current there. The pieces lie
# on the whole strap, so the pin's area is unchanged.
#
# Needs the partition's block loaded. Reads and rewrites the LEF named by lef_supply_file.

proc lef_supply_cuts {block net_name} {
  # x centres of the net's M5 straps, in um
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      # Straps only: upright boxes taller than the partition's rows
      if {[$box getDY] > 10 * [$box getDX]} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set centres [lsort -integer -unique $centres]
  set cuts {}
  foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
    lappend cuts [expr {double(($left + $right) / 2) / $dbu}]
  }
  return $cuts
}

proc lef_supply_split {block lef_file} {
  set cuts [dict create VDD [lef_supply_cuts $block VDD] VSS [lef_supply_cuts $block VSS]]
  foreach net_name {VDD VSS} {
    if {[llength [dict get $cuts $net_name]] < 2} {
      utl::error FLW 980 "No M5 straps of $net_name found to cut the supply pins at"
    }
  }
  set in [open $lef_file]
  set lines [split [read $in] \n]
  close $in
  set out {}
  set pin ""
  set layer ""
  set pieces 0
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer $name
    }
    if {[dict exists $cuts $pin] && $layer eq "M6" \
        && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] \
        && ($x1 - $x0) > ($y1 - $y0)} {
      # The whole strap stays as the first rectangle, so that the top's grid builder, which cuts its vias to
      # each pin rectangle, still lands full vias on it wherever a strap of the top crosses it.
      lappend out $line
      set left $x0
      foreach cut [dict get $cuts $pin] {
        if {$cut > $left && $cut < $x1} {
          lappend out [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y0 $cut $y1]
          set left $cut
          incr pieces
        }
      }
      lappend out [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y0 $x1 $y1]
      incr pieces
      continue
    }
    lappend out $line
  }
  set handle [open $lef_file w]
  puts -nonewline $handle [join $out \n]
  close $handle
  puts "Supply pins of $lef_file cut at the M5 straps: $pieces rectangles"
}
