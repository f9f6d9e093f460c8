rtl/wombat_sync.sv
rtl/wombat_clock_gate.sv
rtl/wombat_clock_mux.sv
rtl/wombat_reset_mux.sv
rtl/wombat_scan_out_gate.sv
rtl/wombat_pad_in.sv
rtl/wombat_pad_out.sv
rtl/wombat_pad_out_fast.sv
rtl/wombat_pad_supply_vdd.sv
rtl/wombat_pad_supply_vss.sv
rtl/wombat_pad_supply_iovdd.sv
rtl/wombat_pad_supply_iovss.sv
rtl/wombat_pool_bank.sv
rtl/wombat_reference_bank.sv
rtl/wombat_test.sv
rtl/wombat_reset.sv
rtl/wombat_capture.sv
rtl/wombat_capture_fifo.sv
rtl/wombat_pool.sv
rtl/wombat_crossbar.sv
rtl/wombat_spi.sv
rtl/wombat_regs.sv
rtl/wombat_resampler.sv
rtl/wombat_reference.sv
rtl/wombat_correlator.sv
rtl/wombat_peak.sv
rtl/wombat_sequencer.sv
rtl/wombat_output.sv
rtl/wombat_core.sv
rtl/wombat.sv
