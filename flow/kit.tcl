# IHP SG13G2 views

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
set stdcell_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set memory_masters {
  RM_IHPSG13_1P_256x16_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}

# Liberty by corner (the memories are characterized at -55 C for the fast corner)
set corner_names {slow fast}
set stdcell_corner(slow) slow_1p08V_125C
set stdcell_corner(fast) fast_1p32V_m40C
set memory_corner(slow) slow_1p08V_125C
set memory_corner(fast) fast_1p32V_m55C
set stdcell_corner(typ) typ_1p20V_25C
set memory_corner(typ) typ_1p20V_25C

proc corner_libs {corner} {
  global kit_dir memory_masters stdcell_corner memory_corner
  set libs [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell_corner($corner).lib]
  foreach master $memory_masters {
    lappend libs $kit_dir/sg13g2_sram/lib/${master}_$memory_corner($corner).lib
  }
  return $libs
}

proc memory_lefs {} {
  global kit_dir memory_masters
  set lefs {}
  foreach master $memory_masters {
    lappend lefs $kit_dir/sg13g2_sram/lef/$master.lef
  }
  return $lefs
}

# Cells that repair never adds
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
}

# Delay cells serve hold repair only; scan flops come in at scan replacement
set synth_dont_use_cells [concat $dont_use_cells {
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1
}]

# Wire capacitance of each corner against the extraction rules, as sign-off scales its SPEF (C_UNIT)
set corner_cap_scale(slow) 1.12
set corner_cap_scale(fast) 0.88
set corner_cap_scale(typ) 1.0

# Cells that count as neither logic nor registers
set buffer_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tie_cells {sg13g2_tiehi sg13g2_tielo}
