# Board environment and derates

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# Wombat-DSA scan mode

# Test clock. The clock muxes give every domain clk while test_mode is 1.
create_clock -name clk -period 40.0 [get_ports clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Scan mode selects clk for every domain and bypasses the reset
# synchronizers. scan_en stays free, so that shift paths and the capture
# paths between the merged domains are both timed.
set_case_analysis 1 [get_ports test_mode]


# Every timed port, 40% of the 40 ns period each way
set test_inputs [get_ports {scan_en scan_in[*] adc_data[*] adc_strobe spi_mosi}]
set_input_delay -clock clk -min 0.0 $test_inputs
set_input_delay -clock clk -max 16.0 $test_inputs

set test_outputs [get_ports {scan_out[*] out_clk out_data[*] out_strobe spi_miso irq lock ovf_in ovf_out}]
set_output_delay -clock clk -min 0.0 $test_outputs
set_output_delay -clock clk -max 16.0 $test_outputs

# The chip reset and the SPI chip select clear registers asynchronously
# in this mode too, and the tester holds them still around the clock
# edges, so they get a bound on their wire instead of a clock.
set_max_delay -ignore_clock_latency 16.0 -from [get_ports {rst_n spi_cs_n}]
# Their release is not timed at the pins in this mode either.
set_false_path -hold -from [get_ports {rst_n spi_cs_n}]
