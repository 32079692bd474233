# Cells of the clock networks

source $::env(FLOW_DIR)/kit.tcl
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef [memory_lefs] {
  read_lef $lef
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Walk from each clock port through buffers, inverters and clock gates
set out [open $::env(LIST) w]
set count 0
foreach port {clk pclk tck} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  set queue [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} continue
      if {[dict exists $seen [$inst getName]]} continue
      if {[regexp {gcp} $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      dict set seen [$inst getName] 1
      puts $out "$port [$inst getName] $master"
      incr count
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
close $out
puts "$count clock-tree cells written to $::env(LIST)"
if {$count == 0} {
  error "no clock-tree cell found"
}
