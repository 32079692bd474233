# Cell boxes for the layout picture

read_db $::env(ODB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

# Write the die and the core
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"

# Write every placed instance with the unit it belongs to
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] getType] eq "BLOCK" ? "macro" : "cell"}]
  set unit [lindex [split [$inst getName] "/."] 0]
  puts $out "$kind $unit [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}
close $out
