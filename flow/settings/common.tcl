# Common settings

# Run
set flow_threads 8
set build_dir build/flow
set design_top wombat
if {[info exists ::env(FLOW_NETLIST)]} {
  set synth_netlist $::env(FLOW_NETLIST)
} else {
  set synth_netlist $build_dir/synth/wombat.v
}

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set pad_lefs [list $platform_dir/lef/sg13g2_io.lef $platform_dir/lef/bondpad_70x70.lef]
set pool_macro RM_IHPSG13_1P_512x32_c2_bm_bist
set reference_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set layer_rc $platform_dir/setRC.tcl

# Liberty name endings of cells, pads and SRAMs at each corner
set corner_views {
  slow {cells slow_1p08V_125C pads slow_1p08V_3p0V_125C macros slow_1p08V_125C}
  typ  {cells typ_1p20V_25C   pads typ_1p2V_3p3V_25C    macros typ_1p20V_25C}
  fast {cells fast_1p32V_m40C pads fast_1p32V_3p6V_m40C macros fast_1p32V_m55C}
}
set timing_corners {slow fast}
set setup_corner slow
set hold_corner fast

# Constraints by mode
set mode_sdc {
  func  constraints/wombat_func.sdc
  shift constraints/wombat_shift.sdc
}

# Cells kept out of synthesis and repair
set dont_use_cells {
  sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner bondpad_*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Scan twins
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Repair
set setup_margin 0.05
set hold_margin 0.1
