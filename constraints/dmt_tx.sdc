# The layout flow reads this file alone, with scan_en and test_mode free, so that shift and reset
# bypass paths are timed and repaired with the functional ones. func.sdc holds them at 0.

# CLOCKS
set clk_period 9.435
set reg_clk_period 20.0

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# DERATES AND LIMITS
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_max_transition 1.0 [current_design]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_reg_clk [at_mean_arrival reg_clk]

# FRAMER (clk)
set framer_inputs [get_ports {frm_data[*] frm_valid frm_sof frm_sync}]
set_input_delay {*}$at_clk -max 4.2 $framer_inputs
set_input_delay {*}$at_clk -min 0.0 $framer_inputs
set_output_delay {*}$at_clk -max 4.2 [get_ports frm_ready]
set_output_delay {*}$at_clk -min 0.0 [get_ports frm_ready]

# SAMPLES (clk)
set sample_outputs [get_ports {smp_data[*] smp_valid}]
set_output_delay {*}$at_clk -max 3.8 $sample_outputs
set_output_delay {*}$at_clk -min 0.0 $sample_outputs

# SYMBOL STROBE (clk)
set_input_delay {*}$at_clk -max 5.0 [get_ports sym_strobe]
set_input_delay {*}$at_clk -min 0.0 [get_ports sym_strobe]

# REGISTER PORT (reg_clk)
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$at_reg_clk -max 8.0 $register_inputs
set_input_delay {*}$at_reg_clk -min 0.0 $register_inputs
set_output_delay {*}$at_reg_clk -max 8.0 $register_outputs
set_output_delay {*}$at_reg_clk -min 0.0 $register_outputs

# SCAN (40% of the period)
# Chains 0 to 7 shift on clk and chain 8 on reg_clk.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$at_clk -max [expr {0.4 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$at_clk -min 0.0 $clk_scan_inputs
set_output_delay {*}$at_clk -max [expr {0.4 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$at_clk -min 0.0 $clk_scan_outputs
set_input_delay {*}$at_reg_clk -max [expr {0.4 * $reg_clk_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$at_reg_clk -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$at_reg_clk -max [expr {0.4 * $reg_clk_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$at_reg_clk -min 0.0 [get_ports {scan_out[8]}]

# scan_en and test_mode count from clk and get the shift mode's 40% port budget. They change only
# between tester cycles of the 25 MHz shift clock, and func.sdc and shift.sdc hold them constant,
# so no sign-off mode times their paths. Here they are bounded by the shift period less that
# budget, so that setup repair does not trade functional paths for them at the 9.435 ns period;
# their minimum delay stays 0, so shift-path hold is repaired as before.
set shift_period 40.0
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$at_clk -max [expr {0.4 * $shift_period}] $test_inputs
set_input_delay {*}$at_clk -min 0.0 $test_inputs

# CROSSINGS BETWEEN clk AND reg_clk
# The register port hands request and acknowledge through two-flop synchronizers and holds address
# and data stable while the other side samples them. One clk period bounds every crossing path, so
# the held word is settled before the synchronized request can select it.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# Hold between unrelated clocks has no meaning, and the synchronizers take any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The bound for scan_en and test_mode, above, in the layout flow alone. It takes precedence over
# the clock bounds that follow, for their paths into both clocks' registers, clock gates and
# reset bypasses. func.sdc sets scan_held before it reads this file, because the sign-off modes
# hold both ports constant and the bound would then match no path.
if { ![info exists scan_held] } {
  set_max_delay $shift_period -from $test_inputs
}

# RESETS
# A zero input delay only names each reset's clock. The one-period bound below times them, and a
# port budget on top would leave a test-mode reset 1.4 ns to cross the block.
set_input_delay {*}$at_clk 0.0 [get_ports rst_n]
set_input_delay {*}$at_reg_clk 0.0 [get_ports reg_rst_n]

# Both resets reach every domain through a reset synchronizer, or straight from the pin in test
# mode. One clk period bounds every path from them, whatever clock captures it.
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay $clk_period -ignore_clock_latency -from $reset_inputs

# A reset from the pin has no clock, so removal against it is not defined. The synchronizers
# release every register on its own clock.
set_false_path -hold -from $reset_inputs
