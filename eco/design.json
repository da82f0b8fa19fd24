{
  "top": "avs2_inverse_transform",
  "files": [
    "build/eco1/source/rtl/transform_pkg.sv",
    "build/eco1/source/rtl/clock_gate.sv",
    "build/eco1/source/rtl/reset_pipeline.sv",
    "build/eco1/source/rtl/coefficient_intake.sv",
    "build/eco1/source/rtl/line_buffer.sv",
    "build/eco1/source/rtl/secondary_transform.sv",
    "build/eco1/source/rtl/butterfly_8.sv",
    "build/eco1/source/rtl/mac_adder.sv",
    "build/eco1/source/rtl/mac_lane.sv",
    "build/eco1/source/rtl/pass_engine.sv",
    "build/eco1/source/rtl/sram_1r1w.sv",
    "build/eco1/source/rtl/transpose_memory.sv",
    "build/eco1/source/rtl/wavelet_synthesis.sv",
    "build/eco1/source/rtl/transform_4x4.sv",
    "build/eco1/source/rtl/residual_output.sv",
    "build/eco1/source/rtl/avs2_inverse_transform.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "avs2_inverse_transform_tb",
    "files": [
      "build/eco1/source/tb/avs2_inverse_transform_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/source/tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=shapes",
      "+test=secondary",
      "+test=config",
      "+test=errors",
      "+test=backpressure",
      "+test=reset",
      "+test=dr1",
      "+test=dr2",
      "+test=workload",
      "+test=recovery,recovery_clear,recovery_again",
      "+test=recovery_edge,recovery_dr16,recovery_dr17",
      "+test=recovery_flight,recovery_reset,recovery_latency"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/source/model/avs2_itx.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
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
    "documents": [
      "GB/T 33475.2 Information technology, Advanced coding of audio and video, Part 2: Video",
      "Design of Unified Inverse Transformer for HEVC and VP9"
    ]
  }
}
