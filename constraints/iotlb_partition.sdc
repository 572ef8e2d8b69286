# iotlb_partition constraints

set sdc_version 2.1
set_units -time ps -capacitance fF

# Mode
# The flow reads this file alone and leaves scan_en free. The sign-off mode files set
# ::iotlb_mode to func or shift and then source it.
if {![info exists ::iotlb_mode]} {
  set ::iotlb_mode flow
}
set func_period 1111.0
set shift_period 10000.0
if {$::iotlb_mode eq "shift"} {
  set period $shift_period
} else {
  set period $func_period
}

# Main clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
if {$::iotlb_mode eq "func"} {
  # Hold scan_en low in the functional mode, so that every scan flop captures D and every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$::iotlb_mode eq "shift"} {
  # Hold only the scan flops' SE pins high in the shift mode and leave scan_en and the clock-gate test enables
  # free. OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so a case value on scan_en
  # would leave every gated flop without a clock and its shift paths untimed.
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# Drivers and loads
# The top drives and loads every pin through a BUFx4 port buffer within a few um.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 1.5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Macros with a typical view only
# The SRAM and register-file models have only a typical view, which is used at every
# corner, so they get 10% each way in place of 5%.
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  set views [get_lib_cells -quiet */$macro]
  if {[llength $views]} {
    set_timing_derate -early 0.90 -cell_delay $views
    set_timing_derate -late 1.10 -cell_delay $views
  }
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Root-port interface
# The top gives the root port 722 ps each way and adds a BUFx4 port buffer and 3 um of
# band wire between its pin and ours. At SS into 5 fF the buffer takes 37.6 ps, or 39.5 ps
# with the 5% late derate, and the wire under 1 ps, so the partition budget is 722 + 40 ps.
# For hold the root port's own minimum is 0, and the buffer adds at least 17.7 ps at FF,
# or 16.8 ps with the early derate, so the first pass used 16 ps both ways.
# Rebudget: flat timing of the first pass (run 019) read hold on rp_req_header 0.5 to 2.0 ps short in three
# instances, whose registers are clocked up to 66 ps after the top's reference register at FF, while the setup
# limit of the group is rp_cpl_ready's logic, not the header bits. The input hold budget moves 10 ps into the
# partition, which pads the header bits itself; the setup budget and the outputs stay.
set rp_inputs [get_ports {rp_req_valid rp_req_header[*] rp_cpl_ready}]
set rp_outputs [get_ports {rp_req_ready rp_cpl_valid rp_cpl_data[*]}]
set_input_delay {*}$outside -max [expr {722 + 40}] $rp_inputs
set_input_delay {*}$outside -min 6 $rp_inputs
set_output_delay {*}$outside -max [expr {722 + 40}] $rp_outputs
set_output_delay {*}$outside -min 16 $rp_outputs

# Spine interface
# Both sides register these pins, so the partition takes 30% of the main period from pin
# to register and the top the rest, sized for the end instances.
# Hold is sized for the centre instances, whose arbiter registers sit about 30 um from
# the pins. Input: clock to QN of DFFHQNx1 at FF, 24 ps, or 23 ps with the early derate,
# plus about 2 ps of wire, 25 ps. Output: the same 2 ps of wire less the register's hold
# time, 9 ps at SS, so -7 ps.
set spine_delay [expr {round(0.7 * $func_period)}]
set spine_inputs [get_ports -filter "direction == input" {walk_* prq_* inv_* cfg_* rst_n}]
set spine_outputs [get_ports -filter "direction == output" {walk_* prq_* inv_* cfg_*}]
set_input_delay {*}$outside -max $spine_delay $spine_inputs
set_input_delay {*}$outside -min 25 $spine_inputs
set_output_delay {*}$outside -max $spine_delay $spine_outputs
set_output_delay {*}$outside -min -7 $spine_outputs

# Scan ports
# The scan pins are not registered. The partition takes 30% of the period of the mode,
# which is 3,000 ps in shift, and the hold budgets are those of the spine.
set scan_delay [expr {round(0.7 * $period)}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $scan_delay $scan_inputs
set_input_delay {*}$outside -min 25 $scan_inputs
set_output_delay {*}$outside -max $scan_delay $scan_outputs
set_output_delay {*}$outside -min -7 $scan_outputs

# Scan enable
# In the flow, scan_en gets the time that it has in the shift mode, where it is timed against the
# 10 ns clock with 7,000 ps outside. A negative delay does this without an exception.
if {$::iotlb_mode eq "flow"} {
  set scan_enable_delay [expr {$func_period - ($shift_period - round(0.7 * $shift_period))}]
} else {
  set scan_enable_delay $scan_delay
}
set_input_delay {*}$outside -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$outside -min 25 [get_ports scan_en]
