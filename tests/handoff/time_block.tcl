# Hand-off Liberty in a plain sta session: the block alone inside a wrapper, with the clocks and zero port delays
# that tests/handoff/check_views.py writes

read_liberty $::env(VIEW_LIB)
read_verilog $::env(VIEW_WRAPPER)
link_design $::env(VIEW_DESIGN)_wrapper
read_sdc $::env(VIEW_SDC)
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_checks -path_delay min -format end -group_path_count 3 -digits 1
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1]
puts [format "time_block: setup %.1f hold %.1f endpoints %d" [worst_slack -max] [worst_slack -min] [llength $paths]]
