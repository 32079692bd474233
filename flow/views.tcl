# Hand-off abstract, netlists and parasitics

source $::env(FLOW_DIR)/common.tcl

set views $::env(VIEWS_DIR)
open_stage 6_final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

step "abstract"

# The tap pairs are drawn by a grid without pins, so they get pins here, in this session only, to give the
# chip's TopMetal2 its landing places in the abstract
set tap_layer [[ord::get_db_tech] findLayer $grid_layer_max]
set tap_dbu [expr {round($tap_width * $dbu)}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [lindex [$net getBTerms] 0]
  set taps 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $grid_layer_max} continue
      if {min([$wire getDX], [$wire getDY]) != $tap_dbu} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $tap_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      $pin setPlacementStatus FIRM
      incr taps
    }
  }
  if {$taps != [llength $tap_fractions]} {
    error "$name has $taps tap straps on $grid_layer_max, not [llength $tap_fractions]"
  }
  puts "$name: $taps tap pins on $grid_layer_max"
}
write_abstract_lef -bloat_occupied_layers $views/whimbrel_fcc.lef

step "netlists"
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
puts "physical-only cells: $physical_cells"
write_verilog -remove_cells $physical_cells $views/whimbrel_fcc.v
write_verilog $views/whimbrel_fcc_physical.v

step "spare cells"

# Read the spares that the ECO took, by finding
set used [dict create]
if {[info exists ::env(SPARES_USED)]} {
  set handle [open $::env(SPARES_USED)]
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq "" || [string index [string trimleft $line] 0] eq "#"} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\(\s*(-?[0-9.]+),\s*(-?[0-9.]+)\)\s+(\S+ [0-9.]+(, \S+ [0-9.]+)*)\s*$} \
            $line -> finding name] || [$block findInst $name] eq "NULL" || [dict exists $used $name]} {
      error "$::env(SPARES_USED): unreadable line, unknown or repeated spare: $line"
    }
    dict set used $name $finding
  }
  close $handle
  puts "[dict size $used] spares used by [lsort -unique [dict values $used]], from $::env(SPARES_USED)"
}

# Write each spare and tie with its state
set orient_names {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FW MYR90 FE}
set lines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {[regexp {^spare_.+_tie[0-9]+$} $name]} {
    set state tie
    set finding ""
  } elseif {[dict exists $used $name]} {
    set state used
    set finding [dict get $used $name]
  } else {
    set state free
    set finding ""
  }
  lassign [$inst getLocation] x y
  lappend lines [format "%s,%s,%.3f,%.3f,%s,%s,%s" $name [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dict get $orient_names [$inst getOrient]] $state $finding]
}
set table [open $views/whimbrel_fcc_spares.csv w]
puts $table "instance,master,x_um,y_um,orientation,state,finding"
puts $table [join [lsort $lines] \n]
close $table
puts "wrote $views/whimbrel_fcc_spares.csv, [llength $lines] spare cells and their ties, [dict size $used] used"

# Extract after the abstract, since extraction drops the router's patches from the database in memory
step "parasitics"
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/work/whimbrel_fcc_nominal.spef

# Sign-off extracts each corner with the same rules and scales the capacitance alone, so each corner's
# SPEF is the nominal one with that factor in its C_UNIT header
foreach corner {slow typ fast} {
  set scale $corner_cap_scale($corner)
  set source [open $views/work/whimbrel_fcc_nominal.spef r]
  set target [open $views/whimbrel_fcc_$corner.spef w]
  set found 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      puts $target "*C_UNIT $scale PF"
      set found 1
      break
    }
    puts $target $line
  }
  if {!$found} {
    error "no *C_UNIT 1 PF line in the nominal SPEF"
  }
  fcopy $source $target
  close $source
  close $target
  puts "wrote $views/whimbrel_fcc_$corner.spef, capacitance x $scale"
}
