{
  "top": "plb_chip",
  "files": [
    "rtl/plb_pkg.sv",
    "rtl/plb_sync.sv",
    "rtl/plb_bist.sv",
    "rtl/plb_bist_collar.sv",
    "rtl/plb_clock_gate.sv",
    "rtl/plb_lms_tap.sv",
    "rtl/plb_sram_delay.sv",
    "rtl/plb_canceller.sv",
    "rtl/plb_carrier_nco.sv",
    "rtl/plb_code_fetch.sv",
    "rtl/plb_code_nco.sv",
    "rtl/plb_encoder.sv",
    "rtl/plb_gold_code.sv",
    "rtl/plb_interleaver.sv",
    "rtl/plb_pulse_gate.sv",
    "rtl/plb_sram_code.sv",
    "rtl/plb_sram_msg.sv",
    "rtl/plb_channel.sv",
    "rtl/plb_clock_mux.sv",
    "rtl/plb_clock_out.sv",
    "rtl/plb_reset_sync.sv",
    "rtl/plb_clocks.sv",
    "rtl/plb_sram_ramp.sv",
    "rtl/plb_combiner.sv",
    "rtl/plb_delta_multiplier.sv",
    "rtl/plb_pps_qualifier.sv",
    "rtl/plb_discipline.sv",
    "rtl/plb_regs.sv",
    "rtl/plb_rx_if.sv",
    "rtl/plb_spi.sv",
    "rtl/plb_tap.sv",
    "rtl/plb_core.sv",
    "rtl/plb_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10},
    {"port": "rx_clk", "period_ns": 10, "target_ns": 10},
    {"port": "jtag_tck", "period_ns": 100, "target_ns": 100}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "jtag_trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "plb_tb",
    "files": ["tb/plb_spi_host.sv", "tb/plb_jtag_host.sv", "tb/plb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 16,
    "plusargs": ["+test=workload", "+test=resets", "+test=bist", "+test=spi", "+test=slips",
                 "+test=delays", "+test=cancel_step", "+test=pps", "+test=scaling", "+test=channels", "+test=lengths",
                 "+test=field_timing"]
  },
  "spec": "doc/plan.rst",
  "model": "model/plb_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["constraints/plb_flow.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
