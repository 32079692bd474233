# Engineering change on the routed design

source $::env(FLOW_DIR)/common.tcl

open_stage 5_route
set ::clock_tree_built 1
read_constraints func
set_dont_use $dont_use_cells

step "extract parasitics"
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_eco_before.spef
read_spef $build/6_eco_before.spef

proc worst_slack {delay corner} {
  set path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack -scenes $corner]
  return [expr {[llength $path] ? [get_property [lindex $path 0] slack] : 1e9}]
}
set setup [worst_slack max slow]
set hold [expr {min([worst_slack min slow], [worst_slack min fast])}]
note [format "extracted: setup WNS %.3f ns at slow, hold WNS %.3f ns at slow and fast" $setup $hold]

# Repair only what the extracted wires break; a clean design passes through unchanged
if {$setup < 0 || $hold < 0} {
  step "repair on extracted wires"
  unset_case_analysis [get_ports scan_en]
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 0.02
    detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/6_eco_drc.rpt -verbose 1
  filler_placement $fill_cells
  global_connect
  set_case_analysis 0 [get_ports scan_en]
  note "repaired on extracted wires"
} else {
  note "no change needed"
}

step "checks"
check_macros
check_supplies
check_constrained
if {![design_is_routed]} {
  error "unrouted nets remain"
}

save_stage 6_eco
