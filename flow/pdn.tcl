# Power grid

source flow/settings.tcl
source flow/common.tcl
set_thread_count $flow_threads
read_lef_views
read_def $build_dir/2_scan.def

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: ring and straps on the top metals, rails on Metal1
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2} -connect_to_pads
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $core_ring_width \
  -spacings $core_ring_spacing -core_offsets $core_ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 straps across the Metal4 supply pins up to TopMetal1
define_pdn_grid -name sram -macro -cells [list $pool_macro $reference_macro] \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check that every supply is joined
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt
}

write_def $build_dir/3_pdn.def
