# Partition clock balance (sourced by partition_post_cts.tcl once the SDC is read on the built tree)
#
# The tree builder balances the ungated tree and the clock gates' subtrees coarsely. On a clean rebuild of the frozen
# RTL it put the registers 227 to 353 ps after the clk port at SS on the placement estimate, against a skew limit of
# 80 ps (plan, clock budget): the gates' small groups came out early, and one branch of the ungated tree late (run 037).
# Here every register group that starts more than PARTITION_CLOCK_WINDOW_PS before the latest register is moved later
# by a chain of delay buffers in front of its driver: first whole clock gates, at their clock input, when all of their
# registers can move together, then single groups at the input of the buffer or gate that drives them. Nothing moves
# earlier, so the insertion delay stays that of the latest register. Each round measures again and adds buffers by the
# delay that the round before showed. PARTITION_CLOCK_WINDOW_PS = 0 leaves the tree as built.

set block [ord::get_db_block]
set db [ord::get_db]
set window [expr {[info exists ::env(PARTITION_CLOCK_WINDOW_PS)] ? $::env(PARTITION_CLOCK_WINDOW_PS) : 0}]
set delay_master [$db findMaster [expr {[info exists ::env(PARTITION_CLOCK_DELAY_BUFFER)] ? \
  $::env(PARTITION_CLOCK_DELAY_BUFFER) : "BUFx2_ASAP7_75t_L"}]]
if {$delay_master eq "NULL"} {
  utl::error FLW 1150 "PARTITION_CLOCK_DELAY_BUFFER names no master"
}

# The registers' clock pins, each with the driver of its clock net
proc partition_clock_groups {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    dict lappend groups [$net getName] "[$inst getName]/CLK"
  }
  return $groups
}

proc partition_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock input of a tree cell: A of a buffer, CLK of a clock gate
proc partition_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  }
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return ""
}

proc partition_clock_arrivals {pins} {
  return [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
}

# Put count delay buffers in front of the given clock input, beside its cell
proc partition_clock_delay {input count tag} {
  set block [ord::get_db_block]
  set inst [$input getInst]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name clkdly_${tag}_$index
    while {[$block findInst $name] ne "NULL"} {
      append name _
    }
    set buffer [odb::dbInst_create $block $::partition_delay_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    set source [$input getNet]
    $input disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $input connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

if {$window > 0} {
  set ::partition_delay_master $delay_master
  set stage_ps 15.0
  set added 0
  set tag 0
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set groups [partition_clock_groups $block]
    set all {}
    set group_range [dict create]
    dict for {net pins} $groups {
      set arrivals [partition_clock_arrivals $pins]
      dict set group_range $net [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
      lappend all {*}$arrivals
    }
    set latest [tcl::mathfunc::max {*}$all]
    set earliest [tcl::mathfunc::min {*}$all]
    set floor [expr {$latest - $window}]
    utl::info FLW 1151 [format "Clock balance round %d: registers %.1f to %.1f ps at SS (skew %.1f), floor %.1f ps" \
      $round $earliest $latest [expr {$latest - $earliest}] $floor]
    if {$earliest >= $floor - 4.0} {
      break
    }

    # Clock gates whose whole subtree is early move together
    set gates [dict create]
    dict for {net range} $group_range {
      set driver [partition_clock_driver [$block findNet $net]]
      if {$driver eq ""} {
        continue
      }
      # Walk up through buffers to a clock gate, if there is one
      set inst [$driver getInst]
      for {set hop 0} {$hop < 12 && ![string match ICG* [[$inst getMaster] getName]]} {incr hop} {
        set input [partition_clock_input $inst]
        if {$input eq "" || [$input getNet] eq "NULL"} {
          break
        }
        set up [partition_clock_driver [$input getNet]]
        if {$up eq ""} {
          break
        }
        set inst [$up getInst]
      }
      if {[string match ICG* [[$inst getMaster] getName]]} {
        dict lappend gates [$inst getName] $net
      }
    }
    set moved_nets [dict create]
    dict for {gate nets} $gates {
      set low [tcl::mathfunc::min {*}[lmap net $nets {lindex [dict get $group_range $net] 0}]]
      set high [tcl::mathfunc::max {*}[lmap net $nets {lindex [dict get $group_range $net] 1}]]
      set want [expr {$floor - $low}]
      set room [expr {$latest - $high}]
      set count [expr {int(round(min($want, $room) / $stage_ps))}]
      if {$want > 4.0 && $count >= 1} {
        partition_clock_delay [partition_clock_input [$block findInst $gate]] $count g[incr tag]
        incr added $count
        foreach net $nets {
          dict set moved_nets $net 1
        }
      }
    }
    # Then the single groups that are still early, at their driver
    dict for {net range} $group_range {
      if {[dict exists $moved_nets $net]} {
        continue
      }
      set want [expr {$floor - [lindex $range 0]}]
      set room [expr {$latest - [lindex $range 1]}]
      set count [expr {int(round(min($want, $room) / $stage_ps))}]
      if {$want <= 4.0 || $count < 1} {
        continue
      }
      set driver [partition_clock_driver [$block findNet $net]]
      if {$driver eq ""} {
        continue
      }
      set input [partition_clock_input [$driver getInst]]
      if {$input eq ""} {
        utl::warn FLW 1152 "Clock group $net is early, but its driver [[$driver getInst] getName] is neither a buffer nor a gate"
        continue
      }
      partition_clock_delay $input $count l[incr tag]
      incr added $count
    }
    detailed_placement
  }
  estimate_parasitics -placement
  set all [partition_clock_arrivals [concat {*}[dict values [partition_clock_groups $block]]]]
  utl::info FLW 1153 [format "Clock balance: %d delay buffers, registers %.1f to %.1f ps at SS (skew %.1f)" $added \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}
