# Parasitics of a routed stage

source $::env(FLOW_DIR)/common.tcl

# A session of its own, because extract_parasitics drops the router's patches from the database in memory
set stage $::env(STAGE)
open_stage $stage
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$stage.spef
write_corner_spefs $build/$stage.spef
