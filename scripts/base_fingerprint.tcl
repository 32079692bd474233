# Base-layer fingerprint

package require sha256

foreach name {BASE_ODB FINGERPRINT MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "base_fingerprint: $name is not set"
  }
}
set odb_file $::env(BASE_ODB)
set fingerprint_file $::env(FINGERPRINT)
set mode $::env(MODE)
if {$mode ni {write check}} {
  error "base_fingerprint: MODE must be write or check, not '$mode'"
}
set report_file [expr {[info exists ::env(OUT)] ? $::env(OUT) : ""}]
if {$mode eq "check" && $report_file eq ""} {
  error "base_fingerprint: OUT is not set"
}
if {$report_file ne ""} {
  file delete -force $report_file
}

proc sha_of {lines} {
  return [sha2::sha256 -hex -- [join $lines ""]]
}

# Print the verdict and differences, write them to OUT if given, and exit with the code
proc finish {verdict differences code} {
  global report_file
  puts $verdict
  foreach line $differences {
    puts "  $line"
  }
  if {$report_file ne ""} {
    set out [open $report_file w]
    puts $out $verdict
    foreach line $differences {
      puts $out $line
    }
    close $out
  }
  exit $code
}

# Read the fingerprint, failing on any line of another form
if {$mode eq "check"} {
  if {![file readable $fingerprint_file]} {
    finish "base fingerprint: ERROR, cannot read $fingerprint_file" {} 2
  }
  set expected [dict create]
  set unreadable {}
  set number 0
  set sha {[0-9a-f]{64}}
  set box {-?[0-9]+ -?[0-9]+ -?[0-9]+ -?[0-9]+}
  set in [open $fingerprint_file r]
  while {[gets $in line] >= 0} {
    incr number
    if {[string match "#*" $line]} {
      continue
    }
    if {[regexp {^(total|rows|dbu) ([0-9]+)$} $line -> key value]
        || [regexp "^(die|core) ($box)\$" $line -> key value]
        || [regexp "^(all) ($sha)\$" $line -> key value]
        || [regexp "^(master \[^ \]+) (\[0-9\]+ $sha)\$" $line -> key value]} {
      if {[dict exists $expected $key]} {
        lappend unreadable "line $number repeats '$key'"
      }
      dict set expected $key $value
    } else {
      lappend unreadable "line $number cannot be read: '$line'"
    }
  }
  close $in
  foreach key {dbu total die core rows all} {
    if {![dict exists $expected $key]} {
      lappend unreadable "no '$key' line"
    }
  }
  if {[llength $unreadable]} {
    finish "base fingerprint: ERROR, $fingerprint_file is not a valid fingerprint" $unreadable 2
  }
}

# Read the database
puts "base_fingerprint: reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  finish "base fingerprint: ERROR, cannot read $odb_file" [list $message] 2
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  finish "base fingerprint: ERROR, $odb_file holds no block" {} 2
}

# List every instance, sorted by name
set listing [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set master [[$inst getMaster] getName]
  dict set listing [$inst getName] [list $master "[$inst getName] $master $x $y [$inst getOrient] [$inst getPlacementStatus]\n"]
}
set all_lines {}
set master_lines [dict create]
foreach name [lsort [dict keys $listing]] {
  lassign [dict get $listing $name] master line
  lappend all_lines $line
  dict lappend master_lines $master $line
}
puts "base_fingerprint: [llength $all_lines] instances of [dict size $master_lines] masters in [$block getName]"

# Reduce the listing to counts and digests
set die [$block getDieArea]
set core [$block getCoreArea]
set items [dict create]
dict set items dbu [$block getDbUnitsPerMicron]
dict set items total [llength $all_lines]
dict set items die "[$die xMin] [$die yMin] [$die xMax] [$die yMax]"
dict set items core "[$core xMin] [$core yMin] [$core xMax] [$core yMax]"
dict set items rows [llength [$block getRows]]
foreach master [lsort [dict keys $master_lines]] {
  set lines [dict get $master_lines $master]
  dict set items "master $master" "[llength $lines] [sha_of $lines]"
}
dict set items all [sha_of $all_lines]
puts "base_fingerprint: listing digest [dict get $items all]"

# Write the fingerprint
if {$mode eq "write"} {
  set out [open $fingerprint_file w]
  puts $out "# Base-layer fingerprint of [$block getName]"
  puts $out "# Generated file, written by scripts/base_fingerprint.tcl with MODE=write."
  puts $out "# Regenerate it from the released database instead of editing it."
  dict for {key value} $items {
    puts $out "$key $value"
  }
  close $out
  finish "base fingerprint: wrote $fingerprint_file, [dict get $items total] instances" {} 0
}

# Compare item by item, masters from both sides
set differences {}
set changed_masters {}
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $items]]] {
  set want [expr {[dict exists $expected $key] ? "$key [dict get $expected $key]" : "$key (absent)"}]
  set have [expr {[dict exists $items $key] ? "$key [dict get $items $key]" : "$key (absent)"}]
  if {$want ne $have} {
    lappend differences "fingerprint: $want" "database:    $have"
    if {[string match "master *" $key]} {
      lappend changed_masters [lindex $key 1]
    }
  }
}
if {[llength $differences]} {
  set count [expr {[llength $differences] / 2}]
  set masters [expr {[llength $changed_masters] ? [join $changed_masters ", "] : "none"}]
  finish "base fingerprint: FAIL, $count items differ from $fingerprint_file (masters: $masters)" $differences 1
}
finish "base fingerprint: PASS, [dict get $items total] instances match $fingerprint_file" {} 0
