# Clock tree

source $::env(FLOW_DIR)/common.tcl

open_stage 3_place
read_constraints func
set_dont_use $dont_use_cells

free_test_inputs

# Build one tree per clock from its port. Liberty's fanout limit of 8 binds the tree too,
# so leaves are clustered by 8 and the trunk from the mid-south clk pin is buffered every 100 um.
# Memory clock pins get a leaf buffer each; clustered across the strip, they arrived 0.17 ns after the
# latest flip-flop at the slow corner.
step "clock tree"
set memory_cluster_size 2
set memory_cluster_diameter 100
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $memory_cluster_size -macro_clustering_max_diameter $memory_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets
report_cts

step "legalize the tree"
detailed_placement

# Read the constraints again so that the port budgets follow the tree
step "propagated clocks"
set ::clock_tree_built 1
read_constraints func
free_test_inputs
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

step "repair setup"
repair_timing -setup -setup_margin $setup_margin

step "repair hold"
repair_hold $hold_margin

step "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

step "checks"
global_connect
hold_test_inputs
check_macros
check_supplies
check_constrained
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 4_cts
