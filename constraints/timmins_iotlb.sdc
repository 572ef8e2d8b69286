# Timmins-IOTLB top constraints

set_units -time ps -capacitance fF

# Mode
# The flow reads this file alone and gets the functional clocks with scan_en left free. The sign-off modes set
# ::timmins_mode before sourcing it.
if {![info exists ::timmins_mode]} {
  set ::timmins_mode flow
}
set clk_period 1111
if {$::timmins_mode eq "shift"} {
  set clk_period 10000
}
set pclk_period 10000

# Main clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable
# Hold scan_en only in the sign-off modes. With it held at 1, OpenSTA passes no clock edge through an ICG, so the
# flow would leave the gated shift paths without hold repair.
if {$::timmins_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$::timmins_mode eq "shift"} {
  # Hold only the scan flops' SE pins high and leave scan_en and the clock-gate test enables free, so that every
  # gated flop keeps its clock in OpenSTA and its shift paths are timed. A netlist from before the scan swap has
  # no scan flop and nothing to hold.
  set scan_flops [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"]
  if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  }
}

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# Budget reference
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Root ports rp0 to rp7
set rp_inputs [get_ports {rp*_req_valid rp*_req_header[*] rp*_cpl_ready}]
set rp_outputs [get_ports {rp*_req_ready rp*_cpl_valid rp*_cpl_data[*]}]
set_input_delay {*}$clk_outside -max 722 $rp_inputs
set_input_delay {*}$clk_outside -min 0 $rp_inputs
set_output_delay {*}$clk_outside -max 722 $rp_outputs
set_output_delay {*}$clk_outside -min 0 $rp_outputs

# IOMMU interface
set iommu_inputs [get_ports {iommu_req_ready iommu_rsp_valid iommu_rsp_data[*]}]
set iommu_outputs [get_ports {iommu_req_valid iommu_req_data[*] iommu_rsp_ready}]
set_input_delay {*}$clk_outside -max 445 $iommu_inputs
set_input_delay {*}$clk_outside -min 0 $iommu_inputs
set_output_delay {*}$clk_outside -max 445 $iommu_outputs
set_output_delay {*}$clk_outside -min 0 $iommu_outputs

# APB4 interface
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 5000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 5000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Scan ports
# The tester owns a tenth of the clock period on each side. Chain 66 is the top's pclk chain.
set scan_budget [expr {0.1 * $clk_period}]
set pclk_scan_inputs [get_ports {scan_in[66]}]
set pclk_scan_outputs [get_ports {scan_out[66]}]
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 66} {incr chain} {
  lappend clk_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max $scan_budget $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $scan_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$pclk_outside -max $scan_budget $pclk_scan_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_scan_inputs
set_output_delay {*}$pclk_outside -max $scan_budget $pclk_scan_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_scan_outputs
if {$::timmins_mode eq "flow"} {
  # Give scan_en in the flow the time that it has in the shift mode, where it is timed against the 10 ns clock
  # with a tenth of that period outside. A negative delay does this without an exception.
  set_input_delay {*}$clk_outside -max [expr {$clk_period - 0.9 * 10000}] [get_ports scan_en]
  set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
} else {
  set_input_delay {*}$clk_outside -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
}

# Crossings
# Every crossing is bounded by one functional clk period in all modes, measured without clock latency.
set crossing_bound 1111

# Bound the raw resets to their first synchronizer stage. Both are asynchronous to every clock, so a hold check on
# them means nothing. The input delays only name each reset's clock, so that the synchronizer is not left
# unconstrained, and the bound replaces their setup check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $crossing_bound
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] $crossing_bound
set_false_path -hold -from [get_ports presetn]

# Bound the APB handshake both ways. The request and acknowledge pass two-stage synchronizers, and the held address,
# write data, read data and error are stable before the synchronized strobe that qualifies them, so one clk period
# keeps them ahead of it. Hold between the asynchronous clocks means nothing.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $crossing_bound
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Bound scan_en into the pclk clock gates in the shift mode
# The shift mode times scan_en against clk with a tenth of the 10 ns shift period outside, and holds the scan flops'
# SE pins. scan_en also reaches the test enables of the APB slave's clock gates, which pclk clocks, so the path is a
# clk to pclk crossing, and the bound above would hold it to one functional period from the port's input delay,
# which with the reference register's clock latency exceeds it alone. scan_en is held through the shift, so it keeps
# the rest of the shift period, as in the flow's own constraint above. A netlist from before the scan swap has those
# test enables tied low and no such path.
if {$::timmins_mode eq "shift" && [llength $scan_flops]} {
  set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk] [expr {0.9 * 10000}]
}
