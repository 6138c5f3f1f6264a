{
  "top": "pembroke_dsc",
  "files": [
    "rtl/dsc_pkg.sv",
    "rtl/dsc_clock_gate.sv",
    "rtl/dsc_clock_mux.sv",
    "rtl/dsc_reset.sv",
    "rtl/dsc_sram_512x32.sv",
    "rtl/dsc_input.sv",
    "rtl/dsc_lane_feed.sv",
    "rtl/dsc_hist_bank.sv",
    "rtl/dsc_column_merge.sv",
    "rtl/dsc_marginal.sv",
    "rtl/dsc_sweep.sv",
    "rtl/dsc_divider.sv",
    "rtl/dsc_sqrt.sv",
    "rtl/dsc_thresh.sv",
    "rtl/dsc_classify.sv",
    "rtl/dsc_crc16.sv",
    "rtl/dsc_config.sv",
    "rtl/dsc_output.sv",
    "rtl/pembroke_dsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pembroke_dsc_tb",
    "files": [
      "tb/pembroke_dsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=saturation",
      "+test=packets",
      "+test=order",
      "+test=segments",
      "+test=worstcase",
      "+test=reset",
      "+test=random_reset",
      "+test=splits",
      "+test=scan_clock"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dsc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SDLC and HDLC frames, section 7.2, SDLC Frame"
    ]
  }
}
