# Whimbrel-FCC scan shift mode

# Clocks, all from the tester
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold test mode on; scan_en stays free so that both shift and capture paths are timed
set_case_analysis 1 [get_ports scan_mode]

# Neighbors' drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Resets, which scan_mode takes straight from their pins into registers of both clk and pclk
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 10.0 [get_ports {rst_n presetn}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n presetn}]

# ADC input
set adc_inputs [get_ports {adc_valid adc_i[*] adc_q[*]}]
set_input_delay {*}$outside -max 2.9 $adc_inputs
set_input_delay {*}$outside -min 0.0 $adc_inputs

# Output stream
set_input_delay {*}$outside -max 3.3 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tdest[*]}]
set_output_delay {*}$outside -max 3.3 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# Scan chains 0 to 6 and their enable
set_input_delay {*}$outside -max 10.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# APB3
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$outside -max 9.0 $apb_inputs
set_input_delay {*}$outside -min 0.0 $apb_inputs
set_output_delay {*}$outside -max 9.0 $apb_outputs
set_output_delay {*}$outside -min 0.0 $apb_outputs

# Scan chain 7, its enable and the resets against pclk
set_input_delay {*}$outside -max 10.0 -add_delay [get_ports {scan_en rst_n presetn}]
set_input_delay {*}$outside -min 0.0 -add_delay [get_ports {scan_en rst_n presetn}]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# TAP and its reset; tdo changes on the falling edge of tck, so its path has half a period
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 10.0 [get_ports trst_n]
set_input_delay {*}$outside -min 0.0 [get_ports trst_n]
set_input_delay {*}$outside -max 10.0 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 10.0 [get_ports {tdo tdo_en}]
set_output_delay {*}$outside -min 0.0 [get_ports {tdo tdo_en}]

# The three clocks are one 40 ns waveform from the tester, so the paths between clk, pclk and tck are
# timed as synchronous paths, setup and hold, with their propagated latencies: a capture cycle that pulses
# them on one edge must leave each register with its old value.
