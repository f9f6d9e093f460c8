# Power grid settings

# Core ring and straps
set core_ring_width 10.0
set core_ring_spacing 2.0
set core_ring_offset 2.0
set strap_width 6.0
set strap_pitch 60.0
set rail_width 0.44

# SRAM straps on Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0
