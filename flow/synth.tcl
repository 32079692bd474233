# Synthesis

yosys -import
source $::env(FLOW_DIR)/kit.tcl

set top whimbrel_fcc
set build $::env(BUILD_DIR)
set slow_lib [lindex [corner_libs slow] 0]
set dont_use {}
foreach cell $synth_dont_use_cells {
  lappend dont_use -dont_use $cell
}

# Read cells and memories as black boxes
foreach lib [corner_libs slow] {
  read_liberty -lib $lib
}

# Read the RTL, one module for every instance
read_slang --top $top --keep-hierarchy --ignore-assertions -D SYNTHESIS \
  --blackboxed-module wfcc_clock_gate {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Map the FFT's flip-flop delay lines to registers word by word. Left to synth, the words are merged
# into one wide memory and every bit is named line[0][N], so sign-off cannot pair them with the RTL.
yosys proc
memory_collect wfcc_fft_delay_reg*
memory_map wfcc_fft_delay_reg*
opt_clean

# Map clock gates onto the gate with test enable
log -stdout "synth: mapping [llength [tee -q -s result.string select -list t:wfcc_clock_gate]] clock gates"
techmap -map $::env(FLOW_DIR)/clock_gate_map.v
if {[llength [tee -q -s result.string select -list t:wfcc_clock_gate]]} {
  error "clock gates left unmapped"
}

# Generic synthesis, hierarchy kept; carries map to Kogge-Stone trees, because ABC's area recovery
# turns Yosys's own Brent-Kung trees into ripple chains that miss the period once placed
synth -top $top -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Name every register after the bit it drives, so that flat names stay stable
splitnets
yosys rename -wire t:\$_*DFF*

# Map registers and logic
dfflibmap -liberty $slow_lib {*}$dont_use
opt
set constraints [open $build/1_synth.abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $slow_lib {*}$dont_use \
  -constr $build/1_synth.abc.constr
setundef -zero
splitnets
opt_clean -purge

# Remove the buffers that ABC added; placement buffers the nets again where needed
proc count_cells {pattern} {
  return [llength [tee -q -s result.string select -list t:$pattern]]
}
set buffers_mapped [count_cells sg13g2_buf_*]
techmap -map $::env(FLOW_DIR)/buffer_map.v
opt_clean -purge

# Tie constants, with a cell of its own for each top-level bit so that no two ports share a net
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO $top
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# Buffer the remaining feedthroughs
insbuf -buf sg13g2_buf_1 A X
set feedthroughs [count_cells sg13g2_buf_*]
log -stdout "synth: removed $buffers_mapped buffers, added $feedthroughs for feedthroughs"

# Check and write
tee -o $build/1_synth_check.rpt check -mapped
check -assert -mapped
tee -q -o $build/1_synth_stat.rpt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
write_table $build/1_synth.table

# Read the cell areas from Liberty
set area [dict create]
set handle [open $slow_lib]
set cell ""
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
    set cell $name
  } elseif {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> value]} {
    dict set area $cell $value
    set cell ""
  }
}
close $handle

# Collect the cells of each module from the connectivity table
set cells [dict create]
set handle [open $build/1_synth.table]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] module name type
  if {$type ne "-"} {
    dict set cells $module $name $type
  }
}
close $handle

proc lookup {dictionary key default} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}]
}

# Walk the hierarchy as placement will see it (instance names joined by /)
proc walk {module path unit} {
  global cells area memory_masters buffer_cells tie_cells count sync_flops modules
  set base [lindex [split $module \$] 0]
  dict incr modules $base,instances
  foreach {name type} [dict get $cells $module] {
    set full [expr {$path eq "" ? $name : "$path/$name"}]
    if {[dict exists $cells $type]} {
      walk $type $full [expr {$unit eq "" ? $name : $unit}]
      continue
    }
    set owner [expr {$unit eq "" ? "(top)" : $unit}]
    if {$type in $memory_masters} {
      set kind memories
    } elseif {$type in $buffer_cells} {
      set kind buffers
    } elseif {$type in $tie_cells} {
      set kind ties
    } else {
      set kind logic
    }
    dict incr count $owner,$kind
    if {$kind eq "logic"} {
      dict incr modules $base,logic
      dict set count $owner,area [expr {[lookup $count $owner,area 0.0] + [dict get $area $type]}]
      if {[string match sg13g2_df* $type]} {
        dict incr count $owner,flops
        if {$base in {wfcc_sync wfcc_reset_sync}} {
          lappend sync_flops "$full $base"
        }
      } elseif {$type eq "sg13g2_slgcp_1"} {
        dict incr count $owner,gates
      }
    }
  }
}
set count [dict create]
set modules [dict create]
set sync_flops {}
walk $top "" ""

# Write the count per unit
set units [lsort -unique [lmap key [dict keys $count] {lindex [split $key ,] 0}]]
set report [open $build/1_synth_cells.txt w]
puts $report [format "%-16s %8s %8s %8s %8s %8s %12s" unit logic flops gates buffers ties "area_um2"]
set totals [dict create]
foreach unit $units {
  set row {}
  foreach kind {logic flops gates buffers ties} {
    set value [lookup $count $unit,$kind 0]
    lappend row $value
    dict incr totals $kind $value
  }
  puts $report [format "%-16s %8d %8d %8d %8d %8d %12.1f" $unit {*}$row [lookup $count $unit,area 0.0]]
}
puts $report [format "%-16s %8d %8d %8d %8d %8d %12.1f" total {*}[lmap kind {logic flops gates buffers ties} {dict get $totals $kind}] \
  [tcl::mathop::+ 0.0 {*}[lmap unit $units {lookup $count $unit,area 0.0}]]]
puts $report ""
puts $report [format "%-24s %9s %8s" module instances logic]
foreach name [lsort -unique [lmap key [dict keys $modules] {lindex [split $key ,] 0}]] {
  puts $report [format "%-24s %9d %8d" $name [lookup $modules $name,instances 0] [lookup $modules $name,logic 0]]
}
puts $report ""
puts $report "logic_cells [dict get $totals logic]"
puts $report "memories [tcl::mathop::+ 0 {*}[lmap unit $units {lookup $count $unit,memories 0}]]"
puts $report "buffers_removed $buffers_mapped"
puts $report "feedthrough_buffers $feedthroughs"
close $report
log -stdout [exec cat $build/1_synth_cells.txt]

# List synchronizer registers, which no scan chain may end on
set handle [open $build/1_synth_sync.txt w]
puts $handle [join $sync_flops \n]
close $handle
log -stdout "synth: [llength $sync_flops] synchronizer registers"
