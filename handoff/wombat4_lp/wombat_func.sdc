# Board environment and derates

# Board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# Wombat-DSA functional mode

# Core clock
create_clock -name clk -period 8.333 [get_ports clk]

# Sample clock, forwarded by the converter
create_clock -name adc_clk -period 81.38 [get_ports adc_clk]

# SPI clock
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]

# Forwarded output clock, clk divided by two
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 2 [get_ports out_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls are held low in normal operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The scan inputs are held low too. They reach only scan data pins, which
# this mode never selects, and scan mode times them.
set_case_analysis 0 [get_ports {scan_in[*]}]


# Every port has a pad, so port delays count from the clock's edge at
# the pin (pin timing) and name the clock alone.

# Sample input
set adc_inputs [get_ports {adc_data[*] adc_strobe}]
set_input_delay -clock adc_clk -min 0.0 $adc_inputs
set_input_delay -clock adc_clk -max 32.0 $adc_inputs

# Output stream
set stream_outputs [get_ports {out_data[*] out_strobe}]
set_output_delay -clock out_clk -min 0.0 $stream_outputs
set_output_delay -clock out_clk -max 7.5 $stream_outputs

# The output registers load only on the clk edge at which out_clk rises,
# and the testbench asserts it, so the stream has two clk cycles for
# setup and keeps its hold check on that same edge.
set_multicycle_path 2 -setup -start -from [get_clocks clk] -to [get_clocks out_clk]
# Hold stays on the launching edge, to match the two-cycle setup above.
set_multicycle_path 1 -hold -start -from [get_clocks clk] -to [get_clocks out_clk]

# SPI, 45% of the spi_sck period each way
set_input_delay -clock spi_sck -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -max 45.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -max 45.0 [get_ports spi_miso]

# Status outputs, 12 ns from the clk pin
set status_outputs [get_ports {irq lock ovf_in ovf_out}]
set_output_delay -clock clk -min 0.0 $status_outputs
set_output_delay -clock clk -max -3.667 $status_outputs

# Scan data pins are never selected while scan_en is held low, and the
# chains cross between the clocks, so their checks stay off in this
# mode. Shift mode times them.
set_disable_timing -from CLK -to SCD [get_lib_cells {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}]

# The chip reset asserts asynchronously and is released through
# synchronizers, so it gets a bound on its wire instead of a clock.
set_max_delay -ignore_clock_latency 8.333 -from [get_ports rst_n]
# Its release is timed by the synchronizers, not at the pin.
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and the sample clock go through the Gray-coded
# capture FIFO and the capture reset handshake. Bound them to one clk
# period so that the Gray bits arrive within one destination cycle.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks adc_clk] -to [get_clocks clk]
# The synchronizers absorb any arrival, so there is no hold check.
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
# The read pointer and the reset request travel back the same way.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk] -to [get_clocks adc_clk]
# The synchronizers absorb any arrival, so there is no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]

# SPI words and request toggles are held until the core has seen the
# synchronized toggle, so one clk period bounds the skew between bits.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks spi_sck] -to [get_clocks clk]
# The synchronizers absorb any arrival, so there is no hold check.
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
# Read words and the acknowledge toggle are held until the SPI side has
# synchronized the acknowledge.
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks clk] -to [get_clocks spi_sck]
# The synchronizers absorb any arrival, so there is no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# spi_cs_n also reaches a clk synchronizer. Its 45 ns input delay counts
# inside this bound, which leaves one clk period for the wire.
set_max_delay -ignore_clock_latency 53.333 -from [get_ports spi_cs_n] -to [get_clocks clk]
# The synchronizer absorbs any arrival, so there is no hold check.
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk]
