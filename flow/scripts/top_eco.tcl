# Top ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_eco_start.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Read the routed parasitics for each corner
proc top_eco_read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TOP_ECO_SPEF_[string toupper $corner])
  }
}
top_eco_read_parasitics

# Report slew, setup and hold at each corner
proc top_eco_worst {side scene} {
  sta::redirect_string_begin
  report_checks -path_delay $side -scenes $scene -format end -group_path_count 1 -digits 1
  set text [sta::redirect_string_end]
  set worst ""
  foreach {match slack} [regexp -all -inline {(-?[0-9]+\.[0-9]+) \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    utl::error FLW 1110 "No $side slack reported at the $scene corner"
  }
  return $worst
}

proc top_eco_slew_violators {scene} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $scene -digits 1 -max_count 100000
  set text [sta::redirect_string_end]
  return [regexp -all {VIOLATED} $text]
}

proc top_eco_report {label} {
  foreach scene $::env(CORNERS) {
    utl::info FLW 1111 [format "%s, %s corner: %d pins over the slew limit, setup %+.1f ps, hold %+.1f ps" \
      $label $scene [top_eco_slew_violators $scene] [top_eco_worst max $scene] [top_eco_worst min $scene]]
  }
}

# Change the threshold voltage of named cells, keeping their wires
# A flavor of the same cell (ASAP7's _R, _L and _SL) has the same outline and pins, so its wires stay valid and
# the cell is not counted as changed below. TOP_ECO_CLOCK_FLAVOR names the flavor for every buffer of the top's
# register trees, from the tap branches to the leaves (doc/plan.rst, Top register clock across corners), and
# TOP_ECO_FLAVOR_SWAPS lists further instance=master pairs. Any pair that is not a flavor of the same cell stops
# the round.
proc top_eco_same_footprint {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  set pins [lsort [lmap mterm [$old getMTerms] {$mterm getName}]]
  return [expr {$pins eq [lsort [lmap mterm [$new getMTerms] {$mterm getName}]]}]
}
proc top_eco_flavor_swap {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 1121 "No master $master_name for [$inst getName]"
  }
  if {![top_eco_same_footprint [$inst getMaster] $master]} {
    utl::error FLW 1122 "[$inst getName]: $master_name is not a flavor of [[$inst getMaster] getName]"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $kept
}
# The buffers of the top's register trees: the tap branches, the chains and taps, and every buffer below a tap
proc top_eco_register_tree {block} {
  set found {}
  set nets {}
  foreach inst [$block getInsts] {
    if {[regexp {^clktap_(branch[0-9]+|[0-9]+(_chain[0-9]+|_add[0-9]+_[0-9]+)?)$} [$inst getName]]} {
      dict set found [$inst getName] $inst
      if {[regexp {^clktap_[0-9]+$} [$inst getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        dict set found [$inst getName] $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return [dict values $found]
}
set flavor_swaps 0
if {[info exists ::env(TOP_ECO_CLOCK_FLAVOR)] && $::env(TOP_ECO_CLOCK_FLAVOR) ne ""} {
  set tree [top_eco_register_tree $block]
  foreach inst $tree {
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$::env(TOP_ECO_CLOCK_FLAVOR)" master_name
    if {$master_name ne [[$inst getMaster] getName]} {
      top_eco_flavor_swap $inst $master_name
      incr flavor_swaps
    }
  }
  utl::info FLW 1123 "Register-tree buffers: [llength $tree], $flavor_swaps swapped to the $::env(TOP_ECO_CLOCK_FLAVOR) flavor"
  if {[llength $tree] < 100} {
    utl::error FLW 1124 "Only [llength $tree] register-tree buffers found"
  }
}
foreach pair [expr {[info exists ::env(TOP_ECO_FLAVOR_SWAPS)] ? $::env(TOP_ECO_FLAVOR_SWAPS) : ""}] {
  lassign [split $pair =] name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1125 "TOP_ECO_FLAVOR_SWAPS: no instance $name"
  }
  utl::info FLW 1126 "Flavor of $name from [[$inst getMaster] getName] to $master_name"
  top_eco_flavor_swap $inst $master_name
  incr flavor_swaps
}

# Hold buffers on named root-port inputs
# The round repairs hold on the partition's views, against the register nearest the mean clock arrival of the top's
# own registers, while flat timing counts from all registers, most of them inside the partitions, and reads setup
# on the rp*_cpl_ready inputs into the completion FIFO's clock gate worse than the views do (run 047: rp1_cpl_ready
# +3.9 ps in the top's sign-off, -6.7 ps flat at SS, with 16.6 ps of flat hold at FF). The hold buffers that the
# round put between each port of TOP_ECO_UNHOLD_PORTS and its partition pin are removed, and those on each port of
# TOP_ECO_SLVT_HOLD_PORTS take their SLVT flavor, which keeps their wires. A listed port without such a buffer, as in
# the post-route stage's second pass, is reported with a warning.
proc top_eco_port_hold_buffers {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 1139 "No connected port $port"
  }
  set net [$bterm getNet]
  set found {}
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    if {[string match hold* [$inst getName]]} {
      lappend found $inst
    }
    set output [$inst findITerm Y]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  }
  if {![llength $found]} {
    utl::warn FLW 1140 "No hold buffer between port $port and its load"
  }
  return $found
}
foreach port [expr {[info exists ::env(TOP_ECO_SLVT_HOLD_PORTS)] ? $::env(TOP_ECO_SLVT_HOLD_PORTS) : ""}] {
  foreach inst [top_eco_port_hold_buffers $block $port] {
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {_ASAP7_75t_SL} master_name
    if {$master_name eq [[$inst getMaster] getName]} {
      continue
    }
    utl::info FLW 1141 "Hold buffer [$inst getName] on $port from [[$inst getMaster] getName] to $master_name"
    top_eco_flavor_swap $inst $master_name
    incr flavor_swaps
  }
}
set port_unhold {}
foreach port [expr {[info exists ::env(TOP_ECO_UNHOLD_PORTS)] ? $::env(TOP_ECO_UNHOLD_PORTS) : ""}] {
  foreach inst [top_eco_port_hold_buffers $block $port] {
    utl::info FLW 1142 "Hold buffer [$inst getName] ([[$inst getMaster] getName]) on $port to be removed"
    lappend port_unhold [$inst getName]
  }
}

# Note every cell, its master, place and status, and every net's pins
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc top_eco_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set net_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set net_pins [$net getName] [top_eco_pins $net]
  }
}

# Open the routing for changes
remove_fillers
global_route -start_incremental

# Swap the named clock buffers and remove the named buffers
# The incremental global router stops (GRT-0703) on a net whose old wire no longer reaches its pins, so the wires
# around each edited cell go first.
proc top_eco_unwire {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# TOP_ECO_SWAPS lists instance=master pairs and TOP_ECO_REMOVE buffer names (doc/plan.rst, Clock trunk balance).
# The trunk and tap buffers are dont_touch, so the flag is lifted around the swap.
foreach pair [expr {[info exists ::env(TOP_ECO_SWAPS)] ? $::env(TOP_ECO_SWAPS) : ""}] {
  lassign [split $pair =] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 1116 "TOP_ECO_SWAPS: no instance $name or no master $master_name"
  }
  top_eco_unwire $inst
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  utl::info FLW 1117 "Swapped $name from [[$inst getMaster] getName] to $master_name"
  $inst swapMaster $master
  $inst setDoNotTouch $kept
}
# Reroute the named nets at three times the minimum spacing on M6 and M7
# The trunk's rule asks for 64 nm of spacing, but the kit's spacing table asks 72 nm beside any wire wider than
# 33 nm, and the detailed router keeps only the rule's 64 nm from a trunk wire. Sign-off's routing check found
# three tap nets of round eco4 64 nm from the trunk's root wire on M6 (run 032), so they are routed again under a
# rule of 96 nm.
set reroute_nets [expr {[info exists ::env(TOP_ECO_REROUTE_NETS)] ? $::env(TOP_ECO_REROUTE_NETS) : ""}]
if {[llength $reroute_nets]} {
  if {[$block findNonDefaultRule TOP_TAP_3S] eq "NULL"} {
    set spacings {}
    foreach layer_name {M6 M7} {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      lappend spacings $layer_name [expr {3.0 * [$layer getSpacing] / [$block getDbUnitsPerMicron]}]
    }
    create_ndr -name TOP_TAP_3S -spacing $spacings
  }
  set rule [$block findNonDefaultRule TOP_TAP_3S]
  foreach name $reroute_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      utl::error FLW 1127 "TOP_ECO_REROUTE_NETS: no routed net $name"
    }
    $net setNonDefaultRule $rule
    odb::dbWire_destroy [$net getWire]
    utl::info FLW 1128 "Net $name: wires removed, rerouted under TOP_TAP_3S"
  }
}
set removed [concat [expr {[info exists ::env(TOP_ECO_REMOVE)] ? $::env(TOP_ECO_REMOVE) : ""}] $port_unhold]
if {[llength $removed]} {
  foreach name $removed {
    if {[$block findInst $name] eq "NULL"} {
      utl::error FLW 1118 "TOP_ECO_REMOVE: no instance $name"
    }
  }
  # remove_buffers with no names, or with names that it does not match, removes every buffer, the clock tree among
  # them, so the names go as separate arguments and the count is checked
  foreach name $removed {
    top_eco_unwire [$block findInst $name]
  }
  set count [llength [$block getInsts]]
  remove_buffers {*}$removed
  if {[llength [$block getInsts]] != $count - [llength $removed]} {
    utl::error FLW 1120 "remove_buffers removed [expr {$count - [llength [$block getInsts]]}] cells, not the [llength $removed] named"
  }
  utl::info FLW 1119 "Removed buffers: $removed"
}

# Read the constraints against the routed tree
# The port budgets count from the registers' mean clock arrival, so the SDC is sourced afresh on the extracted
# layout rather than taken from the stage before, whose reference pins were picked on placement estimates. The
# SPEF is read again after it, because the SDC's loads leave the reduced net models stale. The constraints are read
# once, after the named edits: an input delay with a reference pin can't be replaced in a session, and a second read
# would give every port a second reference register.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
top_eco_read_parasitics
set_propagated_clock [all_clocks]

# Balance the trunk on the routed parasitics
# The estimate that the tree step balances on can't see how the router lays the trunk: in run 023 it laid the east
# half as a staircase of jogs, and column 2 reached its pins 20.7 ps after column 0 at SS (doc/plan.rst, Clock
# trunk balance). With TOP_ECO_TRUNK_BALANCE = 1 the round times the eight partition clock pins on the extraction
# and picks the drive of the two half nodes and the four column nodes, one node at a time over three passes, that
# gives the smallest sum of the pins' spread at SS (late) and at FF (early), with twice the latest pin's excess over
# TOP_ECO_TRUNK_MAX_PS at SS added. The wires keep their extracted parasitics meanwhile, and the nets of a node whose
# drive changed are routed again under the trunk's rule.
proc top_eco_trunk_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  return $pins
}
proc top_eco_trunk_figures {pins} {
  set late [lmap pin $pins {get_property $pin arrival_max_rise}]
  set early [lmap pin $pins {get_property $pin arrival_min_rise}]
  set late_spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  set early_spread [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
  # Each ps of the latest pin over the limit counts twice, so that a late column is sped up rather than the others
  # slowed down to meet it
  set over [expr {max(0.0, [tcl::mathfunc::max {*}$late] - $::top_eco_trunk_max)}]
  return [list [expr {$late_spread + $early_spread + 2.0 * $over}] $late_spread $early_spread \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}
proc top_eco_trunk_log {label figures} {
  lassign $figures cost late_spread early_spread late_min late_max early_min early_max
  utl::info FLW 1130 [format "%s: partition clock pins %.1f to %.1f ps at SS late (spread %.1f), %.1f to %.1f ps at FF early (spread %.1f)" \
    $label $late_min $late_max $late_spread $early_min $early_max $early_spread]
}
if {[info exists ::env(TOP_ECO_TRUNK_BALANCE)] && $::env(TOP_ECO_TRUNK_BALANCE)} {
  set trunk_pins [top_eco_trunk_pins $block]
  if {[llength $trunk_pins] != 8} {
    utl::error FLW 1131 "Trunk balance: [llength $trunk_pins] partition clock pins, not 8"
  }
  # Arrivals are in the Liberty's unit, ps; a sanity bound catches a unit change
  set ::top_eco_trunk_max [expr {[info exists ::env(TOP_ECO_TRUNK_MAX_PS)] ? $::env(TOP_ECO_TRUNK_MAX_PS) : 270}]
  set figures [top_eco_trunk_figures $trunk_pins]
  if {[lindex $figures 4] < 50 || [lindex $figures 4] > 2000} {
    utl::error FLW 1132 "Trunk balance: partition clock pins at [lindex $figures 4] ps, not a clock arrival"
  }
  top_eco_trunk_log "Trunk before the balance" $figures
  set trunk_sizes {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set trunk_nodes {clktrunk_west clktrunk_east clktrunk_col0 clktrunk_col1 clktrunk_col2 clktrunk_col3}
  set start_masters {}
  foreach name $trunk_nodes {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 1133 "Trunk balance: no trunk node $name"
    }
    dict set start_masters $name [[$inst getMaster] getName]
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set moved 0
    foreach name $trunk_nodes {
      set inst [$block findInst $name]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set current [[$inst getMaster] getName]
      set best [list [lindex [top_eco_trunk_figures $trunk_pins] 0] $current]
      foreach size $trunk_sizes {
        if {$size eq $current} {
          continue
        }
        replace_cell [get_cells $name] $size
        set trial [top_eco_trunk_figures $trunk_pins]
        if {[lindex $trial 0] < [lindex $best 0] - 0.05} {
          set best [list [lindex $trial 0] $size]
        }
      }
      replace_cell [get_cells $name] [lindex $best 1]
      $inst setDoNotTouch $kept
      if {[lindex $best 1] ne $current} {
        incr moved
      }
    }
    top_eco_trunk_log "Trunk balance pass $pass" [top_eco_trunk_figures $trunk_pins]
    if {!$moved} {
      break
    }
  }
  foreach name $trunk_nodes {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $start_masters $name]} {
      utl::info FLW 1134 "Trunk balance: $name from [dict get $start_masters $name] to $master"
      top_eco_unwire $inst
    }
  }
}

top_eco_report "Before the repair"
report_check_types -max_slew -violators -scenes slow -digits 1 -max_count 20
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1

# Repair slew, then hold
# The routed nets keep their extracted parasitics, and the new nets are timed without wire until they are routed
# and extracted. Placement estimates can't fill in for them, since the resizer refuses estimates mixed with a SPEF
# (EST-0104), so the margins must cover their wire.
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -verbose
if {[top_eco_worst max slow] < 0} {
  repair_timing -setup -setup_margin 0 -verbose
}

# Find the new and resized cells
set changed {}
set changed_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    dict set changed_names $name 1
  }
}
utl::info FLW 1112 "ECO cells added or resized: [llength $changed]"

# Legalize them with room around their pins
# A new cell abutting an untouched one can take its pin's access points, and the router then stops on that pin
# (DRT-1231), so the new and resized cells keep TOP_ECO_PADDING sites free on each side. Every other placed cell
# is locked meanwhile. The padding is set on the database instances, since get_cells misses names with escaped
# brackets.
set padding $::env(TOP_ECO_PADDING)
foreach inst $changed {
  dpl::set_padding_inst $inst $padding $padding
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $changed {
  dpl::set_padding_inst $inst 0 0
}
check_placement -verbose

# Judge the repair before routing
top_eco_report "Legalized"
report_check_types -max_slew -violators -scenes slow -digits 1 -max_count 20
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1
if {[info exists ::env(TOP_ECO_JUDGE_ONLY)] && $::env(TOP_ECO_JUDGE_ONLY)} {
  utl::info FLW 1113 "TOP_ECO_JUDGE_ONLY is set: stopping before routing, nothing written"
  exit
}

# Destroy the wires of nets whose pins changed or moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    dict set moved $name 1
  }
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set stale [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [top_eco_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$stale} {
      break
    }
    set owner [[$iterm getInst] getName]
    if {[dict exists $changed_names $owner] || [dict exists $moved $owner]} {
      set stale 1
    }
  }
  if {$stale} {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted $name
  }
}
# Reroute every signal net when asked
# A routed top's detailed router can stop on a pin of an untouched cell that has no access point (DRT-1231), 40
# minutes into the round, as the second round of run 022 did on a scan-enable pin in the arbiter. With every
# signal wire destroyed, every pin's access is computed afresh; the router then takes about as long as for the
# changed nets alone, since it visits the whole die either way.
# The clock trunk's wires are kept unless their pins changed, so that the trunk keeps the delays it was balanced on.
if {$::env(TOP_ECO_REROUTE_ALL)} {
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [string match TOP_TRUNK_* [$rule getName]]} {
      continue
    }
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend rerouted [$net getName]
    }
  }
  set rerouted [lsort -unique $rerouted]
}
utl::info FLW 1114 "Cells moved: [dict size $moved], wires destroyed for rerouting: [llength $rerouted]"

# Route the tree builder's rule nets again at triple spacing on M6 and M7
# The tree builder gives the nets at its roots, the tap nets among them, a rule of double spacing (CTS_NDR_*), 64 nm
# on M6 and M7, and the trunk's rule asks 64 nm as well. Between two such nets the detailed router keeps only the
# rules' 64 nm, while the kit's spacing table asks 72 nm beside a wire over 33 nm wide, as the trunk's 96 nm wires
# are. Run 040's post-route stage routed clknet_0_clktap_1_net (CTS_NDR_8) again 64 nm from the trunk's root wire on
# M6, and sign-off's routing check failed on it; in that run's layouts every other M6 or M7 wire within 200 nm of
# the trunk belonged to a net without a rule, and kept at least 72 nm. So each such net that is to be routed again
# takes a copy of its rule with triple spacing (96 nm) on M6 and M7.
set tree_rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  set rule_name [$rule getName]
  if {![string match CTS_NDR_* $rule_name]} {
    continue
  }
  set wide_name TOP_${rule_name}_3S
  if {[$block findNonDefaultRule $wide_name] eq "NULL"} {
    set widths {}
    set spacings {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        continue
      }
      set layer_name [$layer getName]
      set spacing [$layer_rule getSpacing]
      if {$layer_name in {M6 M7}} {
        set spacing [expr {max($spacing, 3 * [$layer getSpacing])}]
      }
      lappend widths $layer_name [expr {double([$layer_rule getWidth]) / [$block getDbUnitsPerMicron]}]
      if {$spacing > 0} {
        lappend spacings $layer_name [expr {double($spacing) / [$block getDbUnitsPerMicron]}]
      }
    }
    create_ndr -name $wide_name -width $widths -spacing $spacings
    utl::info FLW 1129 "Rule $wide_name: widths $widths, spacings $spacings"
  }
  $net setNonDefaultRule [$block findNonDefaultRule $wide_name]
  lappend tree_rules [$net getName]
}
utl::info FLW 1136 "Tree builder's rule nets routed again at triple spacing on M6 and M7: [llength $tree_rules] ([join $tree_rules {, }])"

# Hold the clock trunk's wires through the router
# The trunk's wires are kept so that the trunk keeps the delays that it was balanced on, but while it repairs a
# neighbour the detailed router may rip up a kept wire and lay it again, and it does not keep the kit's 72 nm from a
# wide wire at a corner. Run 041's round laid the root net's west end again 57.7 nm corner to corner from the entry
# net's stub at the root buffer (101 nm in the base layout), and sign-off's routing check failed on it. A wire made
# FIXED was rerouted the same way (run 042), so the kept trunk nets are held as special nets (net_hold.tcl).
source [file join [file dirname [file normalize [info script]]] net_hold.tcl]
set trunk_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match TOP_TRUNK_* [$rule getName]] && [$net getWire] ne "NULL"} {
    lappend trunk_nets $net
  }
}
set trunk_names [lmap net $trunk_nets {$net getName}]
set trunk_before [net_hold_texts $trunk_nets $::env(RESULTS_DIR)]
set trunk_held {}
set trunk_captured {}
if {$::env(TOP_ECO_TRUNK_HOLD)} {
  lassign [net_hold_begin $trunk_nets $trunk_before] trunk_held trunk_captured
}
utl::info FLW 1171 "Trunk nets held through the router: [llength $trunk_held] of [llength $trunk_nets]\
  ([join [lmap net $trunk_held {$net getName}] {, }])"

# Route the changed nets
# The global router still writes guides for the held nets, and the detailed router stops on a special net's guides
# that reach none of its pins (DRT-0218 on clk), so they are removed.
global_route -end_incremental
foreach net $trunk_held {
  $net clearGuides
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -or_seed $::env(OR_SEED) -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

# Release the trunk nets and check that their wires are unchanged
net_hold_end $trunk_held $trunk_captured
set trunk_after [net_hold_texts $trunk_nets $::env(RESULTS_DIR)]
set trunk_changed [lmap name $trunk_names {
  expr {[dict get $trunk_after $name] eq [dict get $trunk_before $name] ? [continue] : $name}
}]
if {$trunk_changed ne {}} {
  utl::warn FLW 1172 "Trunk nets changed through the router: [join $trunk_changed {, }]"
}
utl::info FLW 1173 "Trunk nets unchanged through the router:\
  [expr {[llength $trunk_names] - [llength $trunk_changed]}] of [llength $trunk_names]"
if {![design_is_routed]} {
  utl::error FLW 1115 "The ECO left unrouted nets"
}

# Fill
filler_placement $::env(FILL_CELLS)

# Connect the supplies
# global_connect skips dont_touch cells (ODB-0383), which the trunk and tap buffers are, so the flag is lifted
# around it.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

# Write the filled database and the constraints for the final report
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
