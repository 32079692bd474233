# Final views

source $::env(FLOW_DIR)/common.tcl

open_stage 6_spare

# Rename instances and nets whose names begin with a digit, which write_verilog leaves unescaped and
# Verilog readers reject: the ECO stage names its collar buffers after its round (6_eco_1_collar_delay_0)
step "names"
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regexp {^[0-9]} [$object getName]]} {
    $object rename eco_[$object getName]
    incr renamed
  }
}
note "$renamed instances and nets renamed from a leading digit"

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
