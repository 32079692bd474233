# Whimbrel-FCC memory BIST mode

# Clocks
create_clock -name clk -period 7.272 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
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

# Hold scan off, since the tester alone drives these pins
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Select every memory's BIST port; these inner pins are driven by the BIST collars, which only this mode holds at 1
set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set_case_analysis 1 [get_pins -of_objects $memories -filter "lib_pin_name =~ ?_BIST_EN"]

# Neighbors' drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# ADC input
set outside [at_mean_arrival clk]
set adc_inputs [get_ports {adc_valid adc_i[*] adc_q[*]}]
set_input_delay {*}$outside -max 2.9 $adc_inputs
set_input_delay {*}$outside -min 0.0 $adc_inputs

# Output stream
set_input_delay {*}$outside -max 3.3 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tdest[*]}]
set_output_delay {*}$outside -max 3.3 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# Scan chains 0 to 6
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

# Scan chain 7
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# TAP; tdo changes on the falling edge of tck, so its path has half a period
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 10.0 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 10.0 [get_ports {tdo tdo_en}]
set_output_delay {*}$outside -min 0.0 [get_ports {tdo tdo_en}]

# Scan inputs carry test data only in shift mode, where their setup is checked; hold stays checked here.
# scan_out is gated by scan_en and so constant in this mode.
set_false_path -setup -from [get_ports {scan_in[*]}]

# Asynchronous resets: bound the path to each reset synchronizer and skip hold, since the synchronizer releases the reset
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 7.272
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] 7.272
set_false_path -hold -from [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 7.272
set_false_path -hold -from [get_ports trst_n]

# pclk to clk: configuration and weight-table handshakes, data held until acknowledged
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 7.272
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# clk to pclk: status and read-data handshakes, data held until acknowledged
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 7.272
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# tck to clk: BIST start and select, synchronized levels
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] 7.272
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# clk to tck: BIST done and results, synchronized levels stable once done is set
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] 7.272
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# pclk and tck share no path, so that pair needs no bound
