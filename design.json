{
  "top": "cpa_slice",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/async_fifo.sv",
    "rtl/host_link_state.sv",
    "rtl/host_port.sv",
    "rtl/host_parser.sv",
    "rtl/host_executor.sv",
    "rtl/host_registers.sv",
    "rtl/host_response.sv",
    "rtl/host_telemetry.sv",
    "rtl/host_if.sv",
    "rtl/cnv_if.sv",
    "rtl/tu_if.sv",
    "rtl/frame_seq.sv",
    "rtl/lane_registers.sv",
    "rtl/lane_products.sv",
    "rtl/lane_queue.sv",
    "rtl/lane_carrier_file.sv",
    "rtl/lane.sv",
    "rtl/cordic_stage.sv",
    "rtl/cordic_gain.sv",
    "rtl/cordic.sv",
    "rtl/engine_multiplier.sv",
    "rtl/engine_hold.sv",
    "rtl/engine_arbiter.sv",
    "rtl/engine_carriers.sv",
    "rtl/engine_loops.sv",
    "rtl/engine.sv",
    "rtl/cpa_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "host_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpa_slice_tb",
    "files": [
      "tb/cpa_slice_tb.sv",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=core_reset",
      "+test=d16_all",
      "+test=delay_step",
      "+test=host_reset",
      "+test=loop_writes",
      "+test=packets",
      "+test=phase_decim",
      "+test=reset_overlap",
      "+test=stream_stress",
      "+test=strobes",
      "+test=table_freq",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cpa_model",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
