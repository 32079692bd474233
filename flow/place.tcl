# Placement

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stitch.tcl

open_stage 3_grid
read_constraints func
set_dont_use $dont_use_cells

# Free scan_en for repair; held at 0, its net would never be buffered
unset_case_analysis [get_ports scan_en]

step "buffer ports"
buffer_ports

step "global placement"
global_placement -density $place_density -timing_driven -routability_driven
estimate_parasitics -placement
report_worst_slack -max

# Stitch by location now that the flops have places, before repair buffers the scan enable
step "stitch scan chains"
stitch_scan_chains $build/1_synth_sync.txt $build/3_place_chains.txt

step "repair design"
estimate_parasitics -placement
repair_design

step "detailed placement"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

step "checks"
global_connect
set_case_analysis 0 [get_ports scan_en]
check_macros
check_supplies
check_constrained
report_design_area
report_worst_slack -max
report_tns

save_stage 3_place
