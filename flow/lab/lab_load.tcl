# Lab: one corner of the top on its views, as sign-off loads it
set C $::env(LAB_CORNER)
set odb $::env(LAB_ODB)
set spef $::env(LAB_SPEF)
set mode [expr {[info exists ::env(LAB_MODE)] ? $::env(LAB_MODE) : "func"}]
set libs [lindex [regexp -inline {set ::so::libs (\[list [^\]]*\])} [exec cat $::env(LAB_STA_DIR)/func/$C/sta.tcl]] 1]
suppress_message STA 1212
foreach l [subst $libs] { read_liberty $l }
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(SIGNOFF_CORNER) $C
set ::env(SIGNOFF_MODE) $mode
set ::block [ord::get_db_block]
proc lab_sdc {} { read_sdc $::env(LAB_ROOT)/constraints/timmins_iotlb_$::mode.sdc }
lab_sdc
