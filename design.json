{
  "top": "dlp",
  "files": [
    "rtl/dlp_pkg.sv",
    "rtl/dlp.sv",
    "rtl/dlp_array.sv",
    "rtl/dlp_array_control.sv",
    "rtl/dlp_array_csa.sv",
    "rtl/dlp_beam_rows.sv",
    "rtl/dlp_clock_gate.sv",
    "rtl/dlp_config_cdc.sv",
    "rtl/dlp_egress.sv",
    "rtl/dlp_error_counters.sv",
    "rtl/dlp_expander.sv",
    "rtl/dlp_join_half.sv",
    "rtl/dlp_join_lane.sv",
    "rtl/dlp_join_reader.sv",
    "rtl/dlp_join_unpack.sv",
    "rtl/dlp_join_writer.sv",
    "rtl/dlp_mac.sv",
    "rtl/dlp_output_window.sv",
    "rtl/dlp_parser.sv",
    "rtl/dlp_reset_sync.sv",
    "rtl/dlp_ring_node.sv",
    "rtl/dlp_section_rows.sv",
    "rtl/dlp_slot_config.sv",
    "rtl/dlp_sram_128x64.sv",
    "rtl/dlp_sram_256x128.sv",
    "rtl/dlp_sram_64x256.sv",
    "rtl/dlp_sync.sv",
    "rtl/dlp_weight_expander.sv",
    "rtl/dlp_weight_loader.sv",
    "rtl/dlp_weight_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dlp_tb",
    "files": [
      "tb/dlp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full",
      "+test=partial",
      "+test=idle",
      "+test=sections",
      "+test=slots",
      "+test=ahead",
      "+test=resets",
      "+test=swap",
      "+test=backpressure",
      "+test=errors",
      "+test=extremes",
      "+test=tables"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dlp_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/dlp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_re",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}