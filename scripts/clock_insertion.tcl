# Clock insertion delay at one corner

source $::env(FLOW_DIR)/kit.tcl
set corner $::env(CORNER)
set spef $::env(PARASITICS)/$stdcell_corner($corner).spef
set report_file $::env(REPORT)

# Load one corner, with sign-off's parasitics of that corner
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef [memory_lefs] {
  read_lef $lef
}
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $::env(ODB)

# Read the SPEF with its own divider, since the flat instance names hold "/"
if {![file readable $spef]} {
  error "cannot read $spef"
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
# A name that the timer cannot find loses its wires with only a warning
utl::teeStringBegin
read_spef $spef
if {[regexp -line {^\[WARNING STA-[0-9]+\].*} [utl::teeStringEnd] warning]} {
  error "reading $spef: $warning"
}
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Report nominal delays: the constraints' 5% derates would widen the spread on both sides
unset_timing_derate

# Shortest and longest latency from each clock port's rising edge to a register or memory clock pin
set report [open $report_file w]
foreach clock {clk pclk tck} {
  set sinks [llength [all_registers -clock $clock -clock_pins]]
  utl::teeStringBegin
  report_clock_latency -clock $clock -digits 3
  set text [utl::teeStringEnd]
  if {![regexp {rise -> rise\n(.*?)\n-+\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> section low high]} {
    error "no rising-edge latency for $clock in:\n$text"
  }
  set ends [regexp -all -inline -line {^\s*[-0-9.]+\s+network latency (\S+)$} $section]
  if {[llength $ends] != 4 || $sinks == 0} {
    error "cannot read the sinks of $clock in:\n$section"
  }
  # The port budgets count from this mean, over the registers without the memories
  set mean [mean_clock_arrival $clock]
  set line [format "%-5s %-4s %5d sinks  latency %6.3f to %6.3f ns, register mean %6.3f ns  %s  %s" $corner $clock \
    $sinks $low $high $mean [lindex $ends 1] [lindex $ends 3]]
  puts $report $line
  puts $line
}
close $report
puts "wrote $report_file"
