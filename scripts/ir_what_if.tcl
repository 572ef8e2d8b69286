# What-if static drop of the top's grid with the partitions' power only
#
# Usage: EXP_ODB=<top floorplan or later database> EXP_NET=VDD|VSS EXP_BUMPS=flow/scripts/top_bumps.tcl
#        EXP_BUMP_PITCH=50 EXP_NAME=<stem> [EXP_PIECES=<um>] openroad -no_init -threads 1 -exit scripts/ir_what_if.tcl
#
# A fast look at the top's grid before sign-off's ir check, which needs the routed layout and the workload's
# power: each partition draws the 70.8 mW of its sign-off (run 017) and nothing else draws current. The bumps are
# placed by the flow's own bump script and fed as M9 points, and the layers get the resistances that sign-off's ir
# check gives them. With EXP_PIECES, every supply pin rectangle of the partition gets abutting copies of that
# length on top of it, which shows how far the result depends on where the solver joins a block's current to its
# pins (the middle of each pin rectangle). It writes <stem>.<net>.voltage.csv and reports the worst drop.
set block ""
read_db $::env(EXP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(EXP_PIECES)] && $::env(EXP_PIECES) > 0} {
  set step [expr {round($::env(EXP_PIECES) * $dbu)}]
  set master [[ord::get_db] findMaster iotlb_partition]
  foreach term {VDD VSS} {
    foreach mpin [[$master findMTerm $term] getMPins] {
      set boxes [lmap geometry [$mpin getGeometry] {
        list [$geometry getTechLayer] [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
      }]
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        for {set x $x0} {$x < $x1} {incr x $step} {
          odb::dbBox_create $mpin $layer $x $y0 [expr {min($x + $step, $x1)}] $y1
        }
      }
    }
  }
  puts "Supply pins of the partition given pieces of $::env(EXP_PIECES) um"
}

# Bumps, from the flow's own script
set ::env(TOP_BUMP_PITCH_UM) $::env(EXP_BUMP_PITCH)
set ::env(TOP_POWER_SOURCES) [file normalize $::env(EXP_NAME).$::env(EXP_NET).sources.toml]
source $::env(EXP_BUMPS)

# Resistances of sign-off's ir check (ohm a square, ohm a cut)
set ohms {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38
          V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0.7 }
  if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "iotlb_partition"} {
    psm::set_inst_power $inst [sta::cmd_scene] 0.0708
    incr partitions
  }
}
if {$partitions != 8} {
  utl::error FLW 990 "Found $partitions partitions, not 8"
}

# Feed the net at the bump points only
set net_name $::env(EXP_NET)
set net [$block findNet $net_name]
set handle [open $::env(TOP_POWER_SOURCES)]
set text [read $handle]
close $handle
set points {}
set inside 0
foreach line [split $text \n] {
  if {[string match "sources.$net_name =*" $line]} {
    set inside 1
  } elseif {$inside && [string match "\]*" $line]} {
    set inside 0
  } elseif {$inside && [regexp {"M9", ([0-9.]+), ([0-9.]+)} $line -> x y]} {
    lappend points [list $x $y]
  }
}
if {![llength $points]} {
  utl::error FLW 991 "No feed points for $net_name in $::env(TOP_POWER_SOURCES)"
}
set port [odb::dbBTerm_create $net what_if_source]
set pin [odb::dbBPin_create $port]
foreach point $points {
  lassign $point x y
  odb::dbBox_create $pin [$tech findLayer M9] [expr {round(($x - 0.8) * $dbu)}] [expr {round(($y - 0.8) * $dbu)}] \
    [expr {round(($x + 0.8) * $dbu)}] [expr {round(($y + 0.8) * $dbu)}]
}
$pin setPlacementStatus FIRM
puts "$net_name fed at [llength $points] points"
analyze_power_grid -net $net_name -voltage_file $::env(EXP_NAME).$net_name.voltage.csv
