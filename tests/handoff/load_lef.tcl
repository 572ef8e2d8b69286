# Hand-off LEF abstract in a plain OpenROAD session: the kit's technology LEF, then the abstract

read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_LEF)
set db [ord::get_db]
set master [$db findMaster $::env(VIEW_DESIGN)]
if {$master eq "NULL" || $master eq ""} {
  puts "load_lef: ERROR: no master $::env(VIEW_DESIGN) after reading $::env(VIEW_LEF)"
  exit 1
}
set dbu [[$db getTech] getDbUnitsPerMicron]
puts [format "load_lef: master %s class %s size %.3f %.3f pins %d" [$master getName] [$master getType] \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] [llength [$master getMTerms]]]
