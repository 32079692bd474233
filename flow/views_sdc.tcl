# Hand-off constraints of a mode

source $::env(FLOW_DIR)/common.tcl

set views $::env(VIEWS_DIR)
set mode $::env(MODE)

# Resolve the port budgets on extracted wires at every corner, so the chosen reference pin is the one
# nearest the mean clock arrival at all three
set corner_names {slow typ fast}
open_stage 6_final
foreach corner $corner_names {
  read_spef_checked -corner $corner $views/whimbrel_fcc_$corner.spef
}
set ::clock_tree_built 1
read_constraints $mode
write_sdc -no_timestamp $views/whimbrel_fcc_$mode.sdc

# Leave out the drivers for the timing models, since write_timing_model adds the clock port's driver to every arc
if {$mode eq "func"} {
  set source [open $views/whimbrel_fcc_$mode.sdc r]
  set target [open $views/work/whimbrel_fcc_${mode}_model.sdc w]
  set dropped 0
  while {[gets $source line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
      incr dropped
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  puts "model constraints without $dropped driving cells"
}
