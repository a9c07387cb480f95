{
  "top": "peacock",
  "files": [
    "rtl/peacock_pkg.sv",
    "rtl/cdc_sync.sv",
    "rtl/cdc_handshake.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_view.sv",
    "rtl/clock_gate.sv",
    "rtl/encoder_8b10b.sv",
    "rtl/decoder_8b10b.sv",
    "rtl/rx_front.sv",
    "rtl/tx_back.sv",
    "rtl/egress_buffer.sv",
    "rtl/jitter_buffer.sv",
    "rtl/egress_stream.sv",
    "rtl/mapper_link.sv",
    "rtl/mapper.sv",
    "rtl/demapper_parser.sv",
    "rtl/demapper_link.sv",
    "rtl/demapper.sv",
    "rtl/jitter_reader.sv",
    "rtl/release_dpll.sv",
    "rtl/release_link.sv",
    "rtl/time_base.sv",
    "rtl/link_control.sv",
    "rtl/reg_port.sv",
    "rtl/core_registers.sv",
    "rtl/eth_registers.sv",
    "rtl/peacock.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 13.02, "target_ns": 13.02},
    {"port": "clk_eth", "period_ns": 12.8, "target_ns": 12.8},
    {"port": "clk_reg", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_eth_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "peacock_tb",
    "files": [
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/line_code.sv",
      "tb/bench_state.sv",
      "tb/cpri_source.sv",
      "tb/cpri_sink.sv",
      "tb/time_model.sv",
      "tb/mac_model.sv",
      "tb/egress_monitor.sv",
      "tb/peacock_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=registers",
      "+test=line_errors",
      "+test=packets",
      "+test=depth",
      "+test=backpressure",
      "+test=link_enable",
      "+test=dpll",
      "+test=comma_offsets",
      "+test=scan_mode",
      "+test=enable_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/peacock_model.py",
  "macros": [
    {"name": "sky130_sram_1kbyte_1rw1r_32x256_8", "model": ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]},
    {"name": "sky130_sram_2kbyte_1rw1r_32x512_8", "model": ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]}
  ],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/peacock.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
