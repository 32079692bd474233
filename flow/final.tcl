# Final views

source $::env(FLOW_DIR)/common.tcl

open_stage 6_spare
set ::clock_tree_built 1
read_constraints func

step "write views"
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_power.v
write_sdc -no_timestamp $build/6_final.sdc

step "parasitics"
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef

puts "saved $build/6_final.odb"
