{
  "top": "rfseq",
  "files": [
    "rtl/rfseq_reset_sync.sv",
    "rtl/rfseq_core_reset_sync.sv",
    "rtl/rfseq_clock_gate.sv",
    "rtl/rfseq_sram.sv",
    "rtl/rfseq_decompressor.sv",
    "rtl/rfseq_interpolator.sv",
    "rtl/rfseq_complex_multiplier.sv",
    "rtl/rfseq_host_interface.sv",
    "rtl/rfseq_memory_port.sv",
    "rtl/rfseq_timebase.sv",
    "rtl/rfseq_event_engine.sv",
    "rtl/rfseq_channel_fetcher.sv",
    "rtl/rfseq_bank_crossbar.sv",
    "rtl/rfseq_output_stage.sv",
    "rtl/rfseq_channel_mux.sv",
    "rtl/rfseq.sv"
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
      "period_ns": 25.0,
      "target_ns": 25.0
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
    "top": "rfseq_tb",
    "files": [
      "tb/rfseq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=first_start",
      "+test=swap_chain",
      "+test=offsets",
      "+test=core_reset",
      "+test=host_reset",
      "+test=saturation",
      "+test=overlap",
      "+test=contention",
      "+test=axi",
      "+test=late",
      "+test=memory"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfseq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rfseq_func.sdc"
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
