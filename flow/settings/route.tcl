# Routing settings

# Routing layers
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5

# Router
set grt_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Slew and load margins, in percent, of the routed ECO
set eco_slew_margin 15
set eco_cap_margin 15

# Hold margin of the scan-mode ECO on the extracted routed wires, which
# the sign-off's fast corner reads with 12% less capacitance
set scan_eco_hold_margin 0.05
