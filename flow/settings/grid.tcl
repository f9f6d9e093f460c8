# Power grid settings

# Core ring and straps. The rings' sides on TopMetal2 run side by side
# around the core, wider than 5 um, so the kit's rules ask for 5 um between
# them (TM2.bR).
set core_ring_width 10.0
set core_ring_spacing 5.0
set core_ring_offset 2.0
set strap_width 6.0
set strap_pitch 60.0
set rail_width 0.44

# SRAM straps on Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# Stubs from the supply pads into the core ring. VDD pads carry a
# TopMetal2 landing over their rail. The VSS rail lies nearer the core, so
# its stubs run on TopMetal1 under the VDD ring and reach the VSS ring
# through TopVia2.
set pad_stub_layers {VDD TopMetal2 VSS TopMetal1}
set pad_stub_clearance 3.0
set pad_stub_min_width 10.0
# TopMetal1 and TopMetal2 wider than 30 um need slits (Slt.c)
set pad_stub_max_width 28.0
set pad_stub_via_enclosure 1.0
