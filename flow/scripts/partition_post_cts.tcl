# Partition clock tree completion and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Map the ungated tree from clk through its buffers
set root [[$block findBTerm clk] getNet]
set ungated [list $root]
set depth($root) 0
set drivers {}
for {set index 0} {$index < [llength $ungated]} {incr index} {
  set net [lindex $ungated $index]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ![info exists depth($output)]} {
      set depth($output) [expr {$depth($net) + 1}]
      lappend ungated $output
      dict set drivers $output $inst
    }
  }
}

# Find the leaf buffers that clock registers
set leaves {}
dict for {net inst} $drivers {
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      lappend leaves $inst
      break
    }
  }
}
if {![llength $leaves]} {
  utl::error FLW 951 "No ungated leaf buffer of clk clocks a register"
}
utl::info FLW 952 "Ungated tree: [llength $ungated] nets, [llength $leaves] leaf buffers"

# Give each macro its own clock buffer
# The buffer sits at the macro's clock pin and is fed from a net PARTITION_MACRO_CLOCK_LEVELS
# above the input of the nearest ungated leaf buffer, so the macro is clocked that many tree
# stages before the registers around it, and its 25 fF pin and wire stay off the leaves. The SRAM
# inputs need 50 ps of hold at every corner, which the early edge pays for in place of hold
# buffers. The setup it costs comes out of the tag and miss-queue paths into the macros.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macros {}
foreach pin $::partition_macro_clock_pins {
  lassign $pin name terminal
  dict lappend macros $name $terminal
}
dict for {name terminals} $macros {
  set inst [$block findInst $name]
  set iterm [$inst findITerm [lindex $terminals 0]]
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set source [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $::env(PARTITION_MACRO_CLOCK_LEVELS) && [dict exists $drivers $source]} {incr level} {
    set source [[[dict get $drivers $source] findITerm A] getNet]
  }

  # Place the buffer at the pin and move the pins to its output
  set label [string map {/ _ . _ \\ "" [ "" ] ""} $name]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$label]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clknet_macro_$label]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  foreach terminal $terminals {
    [$inst findITerm $terminal] connect $output
  }
  utl::info FLW 953 [format "%s clocked from %s at depth %d through %s" $name [$source getName] \
    $depth($source) [$buffer getName]]
}
detailed_placement
global_connect

# Read the constraints against the built tree
# The port delays are referred to the register nearest the mean arrival, which only exists
# now. SDC_FILE is no longer set in this stage.
set ::clock_tree_built 1
source $::env(PARTITION_SDC)
estimate_parasitics -placement

# Move early register groups later, into a window below the latest (partition_clock_balance.tcl)
source [file join [file dirname [info script]] partition_clock_balance.tcl]
estimate_parasitics -placement
report_clock_latency -clock clk -include_internal_latency -digits 1
report_tns
report_wns
report_worst_slack -min

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Report the result
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_clock_latency -clock clk -include_internal_latency -digits 1
