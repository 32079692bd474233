# Global route

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/diodes.tcl

open_stage 4_cts
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use_cells
free_test_inputs

# The memories' clock pins take their diodes now that the tree has given each memory its own clock net
step "antenna diodes at the memories"
connect_edge_diodes groute
detailed_placement
global_connect

# Hold back part of Metal2 and Metal3, where the cells' pins crowd; detailed routing then converges faster
step "routing resources"
set_routing_resources

step "global route"
global_route -congestion_iterations 50 -congestion_report_file $build/5_groute_congestion.rpt -verbose

step "timing on global routes"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_memory_lags slow

# Keep a margin on slew and capacitance, since extraction after routing finds more than the estimate
step "repair timing"
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
global_route -start_incremental
connect_edge_diodes groute_repair
detailed_placement

# Legalization can push a gate on a memory output away from its diode (run 48: two flip-flops 31.7 and
# 32.8 um from theirs, against 30): such a gate gets a diode of its own, legalized once more
if {[connect_edge_diodes groute_legal]} {
  detailed_placement
}
global_route -end_incremental -congestion_report_file $build/5_groute_congestion_repair.rpt

step "repair antennas"
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $build/5_groute_antennas.rpt

step "checks"
global_connect
check_edge_diodes
estimate_parasitics -global_routing
hold_test_inputs
check_macros
check_supplies
check_constrained
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $build/5_groute.guide

save_stage 5_groute
