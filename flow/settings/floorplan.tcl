# Floorplan settings

# Core and pad ring
set core_utilization 0.52
# Frozen core side in um. While empty, the side is derived from the netlist.
set core_side 1674.54
set keepout_size 300.0
set pad_width 80.0
set pad_depth 180.0
set corner_size 180.0
set bond_and_seal 140.0
set core_to_pad 35.0
set pads_per_side 20
set row_grid 3.78
set site_grid 0.48

# Pads in bond order: west from north, south from west, east from
# south, north from west. Supply pads are named by kind.
set pad_sides {
  west {
    iovdd adc_data[15] adc_data[14] adc_data[13] adc_data[12] adc_data[11]
    adc_data[10] adc_data[9] adc_data[8] adc_clk adc_strobe adc_data[7]
    adc_data[6] adc_data[5] adc_data[4] adc_data[3] adc_data[2] adc_data[1]
    adc_data[0] iovss
  }
  south {
    vdd vss spi_sck spi_cs_n spi_mosi spi_miso vdd vss iovdd clk rst_n iovss
    vdd vss irq lock ovf_in ovf_out vdd vss
  }
  east {
    out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5]
    out_data[6] out_data[7] out_clk out_strobe out_data[8] out_data[9]
    out_data[10] out_data[11] out_data[12] out_data[13] out_data[14]
    out_data[15] iovss iovdd
  }
  north {
    vdd vss scan_in[0] scan_in[1] scan_in[2] scan_in[3] vdd vss iovdd
    test_mode scan_en iovss scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    vdd vss vdd vss
  }
}
set supply_pads {
  vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss
  iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss
}
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
set io_corner sg13g2_Corner
set bond_pad bondpad_70x70
set port_layer_name Metal5

# Macros, in um from the core's south-west corner
set pool_origin {100.0 220.0}
set pool_spine 140.0
set pool_channel 90.0
set pool_back_gap 20.0
set reference_x 100.0
set reference_channel 80.0
set macro_halo {6.0 4.0}
