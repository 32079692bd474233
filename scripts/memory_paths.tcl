# Memory path timing

source $::env(FLOW_DIR)/common.tcl

# Paths into and out of every memory at slow and fast, on the given SPEFs, for scripts/memory_paths.py
read_views
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_case_analysis 0 [get_ports {scan_en scan_mode}]
read_signoff_spefs $::env(SPEF) {slow fast}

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
