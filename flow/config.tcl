# Flow settings

set design whimbrel_fcc

# Floorplan
set core_utilization 0.52
set core_aspect_ratio 4.5
set core_margin 20.16
set macro_halo 40.0
set pin_gap_min 80.0

# Memory rows from west to east, with the gaps that hold pins
set south_row {u_ovl_mem0 adc u_ovl_mem1 - u_fdl_mem0 clock u_fdl_mem1 - u_wgt_mem}
set north_row {u_out_mem0 - u_out_mem1 stream u_out_mem2 - u_out_mem3 - u_bin_mem0 - u_bin_mem1}
set south_orient MX
set north_orient R0

# Ports by side
set clock_ports {clk rst_n}
set adc_ports {adc_valid adc_i[*] adc_q[*]}
set stream_ports {m_axis_tvalid m_axis_tready m_axis_tdata[*] m_axis_tlast m_axis_tdest[*]}
set west_ports {
  pclk presetn psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr
  tck trst_n tms tdi tdo tdo_en scan_en scan_mode scan_in[*] scan_out[*]
}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Routing
set signal_layer_min Metal2
set signal_layer_max Metal5
set grid_layer_max TopMetal1

# Power grid
set rail_width 0.44
set strap_width(Metal5) 2.0
set strap_pitch(Metal5) 30.24
set strap_width(TopMetal1) 4.0
set strap_pitch(TopMetal1) 75.6
set tap_fractions {0.1 0.3 0.5 0.7 0.9}
set tap_width 20.0
set strap_spacing 2.0
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5

# Scan
set scan_chains_per_clock {clk 7 pclk 1}
set scan_unscanned_clocks {tck}
set scan_masters {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Placement
set place_density 0.60
set east_units {u_bin_path u_bin_buffer}
set east_memories {u_bin_mem0 u_bin_mem1 u_wgt_mem}

# Spare cells
set spare_types {
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  inv sg13g2_inv_1
  mux2 sg13g2_mux2_1
  xor2 sg13g2_xor2_1
  aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1
  buf4 sg13g2_buf_4
  flop sg13g2_sdfrbpq_1
}
set spare_tie sg13g2_tielo
set spare_reset_tie sg13g2_tiehi
set spare_tie_loads 8
set spare_clock clk
set spare_units {
  u_bin_path/u_scheduler u_bin_path/u_phase_loop u_output/u_arbiter u_apb u_clk_ctrl u_bist u_tap
}
# Staggered lattice of clusters; its pitches are fitted to the core, no larger than these
set spare_row_pitch 140.0
set spare_column_pitch 300.0
# Manhattan distance from any point of the rows to the nearest spare of each type. Clusters are laid out
# for the reach less the margin, which legalization and the cluster's own width use up.
set spare_reach 150.0
set spare_margin 15.0
set spare_sample_step 10.0

# Clock tree
set clock_gate_cell sg13g2_slgcp_1
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_cluster_size 8
set clock_cluster_diameter 50
set clock_buffer_distance 100
set setup_margin 0.05
set hold_margin 0.10

# Global route; the cells' grid tracks are set at the floorplan
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# A margin of 10% left 9 nets for repair after detailed routing, and each round reroutes the whole block
set antenna_iterations 5
set antenna_margin 30
# A memory address pin missed its 0.595 ns slew limit by 3 ps on extracted wires (run 13)
set electrical_margin 10

# Detailed route and finishing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# Upper bound on the router's iterations; it stops earlier once no marker is left
set route_iterations 40
