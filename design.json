{
  "top": "wombat",
  "files": [
    "rtl/wombat_sync.sv",
    "rtl/wombat_clock_gate.sv",
    "rtl/wombat_clock_mux.sv",
    "rtl/wombat_reset_mux.sv",
    "rtl/wombat_scan_out_gate.sv",
    "rtl/wombat_pad_in.sv",
    "rtl/wombat_pad_out.sv",
    "rtl/wombat_pad_out_fast.sv",
    "rtl/wombat_pad_supply_vdd.sv",
    "rtl/wombat_pad_supply_vss.sv",
    "rtl/wombat_pad_supply_iovdd.sv",
    "rtl/wombat_pad_supply_iovss.sv",
    "rtl/wombat_pool_bank.sv",
    "rtl/wombat_reference_bank.sv",
    "rtl/wombat_test.sv",
    "rtl/wombat_reset.sv",
    "rtl/wombat_capture.sv",
    "rtl/wombat_capture_fifo.sv",
    "rtl/wombat_pool.sv",
    "rtl/wombat_crossbar.sv",
    "rtl/wombat_spi.sv",
    "rtl/wombat_regs.sv",
    "rtl/wombat_resampler.sv",
    "rtl/wombat_reference.sv",
    "rtl/wombat_correlator.sv",
    "rtl/wombat_peak.sv",
    "rtl/wombat_sequencer.sv",
    "rtl/wombat_output.sv",
    "rtl/wombat_core.sv",
    "rtl/wombat.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "adc_clk",
      "period_ns": 81.38,
      "target_ns": 81.38
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "wombat_tb",
    "files": [
      "tb/wombat_tb_pkg.sv",
      "tb/wombat_spi_master.sv",
      "tb/wombat_adc_source.sv",
      "tb/wombat_out_monitor.sv",
      "tb/wombat_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=resets",
      "+test=spi",
      "+test=refinement",
      "+test=streams",
      "+test=case +case=not_settled_steady_input",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wombat_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/wombat_func.sdc",
      "constraints/wombat_shift.sdc"
    ]
  },
  "goal": {
    "figure": "pass_cycles_at_4_taps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
