# Clock tree settings

set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
# The tree builder spaces its buffers by load. A fixed spacing of 120 um
# gave up to 25 levels on clk, most of them to balance the far branches.
set cts_buffer_distance ""
set cts_max_skew 0.15

# SRAM clock pins must lie within this window of their registers' mean,
# and those earlier than the next value are delayed by one cell
set sram_clock_window 0.15
set sram_clock_early 0.1
set sram_clock_delay sg13g2_buf_2
