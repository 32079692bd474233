# Detailed route

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/diodes.tcl

open_stage 5_groute
set ::clock_tree_built 1
read_constraints func
if {![grt::have_routes]} {
  error "5_groute.odb holds no global routes"
}

# Fill before routing; decap cells break M1.b beside some wires, so the rows get plain fill only
step "fill cells"
filler_placement $fill_cells
check_placement -verbose
global_connect

step "detailed route"
file delete -force $build/5_route_drc.rpt
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $signal_layer_min-$signal_layer_max
detailed_route -output_drc $build/5_route_drc.rpt -output_maze $build/5_route_maze.log \
  -droute_end_iter $route_iterations -verbose 1

# Diodes move cells and nets, so each round is followed by another detailed route
step "antennas"
set rounds 0
while {[check_antennas -report_file $build/5_route_antennas.rpt] && $rounds < 2} {
  remove_fillers
  repair_antennas -iterations 1
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $build/5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
  incr rounds
}

step "checks"
check_edge_diodes
check_macros
check_supplies
if {![design_is_routed]} {
  error "unrouted nets remain"
}
set violations 0
if {[file exists $build/5_route_drc.rpt]} {
  set report [open $build/5_route_drc.rpt]
  set violations [regexp -all {violation type} [read $report]]
  close $report
}
note "router violations: $violations"
note "antenna repair rounds: $rounds"

save_stage 5_route
