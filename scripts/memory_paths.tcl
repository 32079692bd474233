# Memory path timing

source $::env(FLOW_DIR)/common.tcl

# Paths into and out of every memory at slow and fast, on the given SPEFs, for scripts/memory_paths.py
read_views
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# Read each SPEF with its own divider, since the flat instance names hold "/"
utl::teeStringBegin
foreach corner {slow fast} {
  set spef [string map [list CORNER $stdcell_corner($corner)] $::env(SPEF)]
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
if {[regexp -line {^\[WARNING STA-[0-9]+\].*} [utl::teeStringEnd] warning]} {
  error "reading the SPEFs: $warning"
}

foreach corner {slow fast} {
  dict for {wrapper inst} [find_memories] {
    set name [$inst getName]
    puts "=== $corner $wrapper hold"
    report_checks -path_delay min -corner $corner -to [get_pins $name/*] -group_path_count 1000 \
      -endpoint_path_count 1 -format full
    puts "=== $corner $wrapper setup"
    report_checks -path_delay max -corner $corner -to [get_pins $name/*] -group_path_count 1000 \
      -endpoint_path_count 1 -format full
    puts "=== $corner $wrapper read"
    report_checks -path_delay max -corner $corner -from [get_pins $name/*CLK] -group_path_count 1000 \
      -endpoint_path_count 1 -format full
  }
}
puts "=== end"
