# CLOCKS
# The tester runs both clocks at 25 MHz during shift.
set shift_period 40.0

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# MODE
# Shift mode: scan_en selects every scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# test_mode takes each reset straight from its pin past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# DERATES AND LIMITS
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_max_transition 1.0 [current_design]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# Every port gets 40% of the shift period, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_reg_clk [at_mean_arrival reg_clk]
set port_budget [expr {0.4 * $shift_period}]

# clk PORTS
set clk_inputs [get_ports {frm_data[*] frm_valid frm_sof frm_sync sym_strobe
                           scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_outputs [get_ports {frm_ready smp_data[*] smp_valid
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$at_clk -max $port_budget $clk_inputs
set_input_delay {*}$at_clk -min 0.0 $clk_inputs
set_output_delay {*}$at_clk -max $port_budget $clk_outputs
set_output_delay {*}$at_clk -min 0.0 $clk_outputs

# reg_clk PORTS
set reg_clk_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[8]}]
set reg_clk_outputs [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay {*}$at_reg_clk -max $port_budget $reg_clk_inputs
set_input_delay {*}$at_reg_clk -min 0.0 $reg_clk_inputs
set_output_delay {*}$at_reg_clk -max $port_budget $reg_clk_outputs
set_output_delay {*}$at_reg_clk -min 0.0 $reg_clk_outputs

# CROSSINGS BETWEEN clk AND reg_clk
# Each chain stays on one clock, but the two shift clocks are not aligned on the tester, so paths
# between them keep the functional bound of one clk period.
set_max_delay 9.435 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 9.435 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# Hold between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# RESETS
# A zero input delay only names each reset's clock. The one-period bound below times them.
set_input_delay {*}$at_clk 0.0 [get_ports rst_n]
set_input_delay {*}$at_reg_clk 0.0 [get_ports reg_rst_n]

# In test mode each reset drives its registers straight from the pin. One clk period bounds it.
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay 9.435 -ignore_clock_latency -from $reset_inputs

# A reset from the pin has no clock, so removal against it is not defined.
set_false_path -hold -from $reset_inputs
