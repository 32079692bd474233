# Hold repair in shift mode

source $::env(FLOW_DIR)/common.tcl

# Shift mode times paths that the functional constraints cut, such as rst_n's removal at its
# synchronizer and the crossings between clk, pclk and tck on the tester's common clock
set from $::env(SHIFT_FROM)
set to $::env(SHIFT_TO)
open_stage $from
set_dont_use $dont_use_cells
set ::clock_tree_built 1
read_constraints shift
estimate_parasitics -placement

step "repair hold in shift mode"
report_worst_slack -min
repair_hold $hold_margin
detailed_placement
estimate_parasitics -placement

step "checks"
global_connect
check_placement -verbose
check_macros
check_supplies
check_constrained
report_worst_slack -max
report_worst_slack -min

save_stage $to
