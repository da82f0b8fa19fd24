{
  "top": "avs2_inverse_transform",
  "files": [
    "rtl/transform_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_pipeline.sv",
    "rtl/coefficient_intake.sv",
    "rtl/line_buffer.sv",
    "rtl/secondary_transform.sv",
    "rtl/butterfly_8.sv",
    "rtl/mac_adder.sv",
    "rtl/mac_lane.sv",
    "rtl/pass_engine.sv",
    "rtl/sram_1r1w.sv",
    "rtl/transpose_memory.sv",
    "rtl/wavelet_synthesis.sv",
    "rtl/transform_4x4.sv",
    "rtl/residual_output.sv",
    "rtl/avs2_inverse_transform.sv"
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
      "tb/avs2_inverse_transform_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=shapes +vectors=tb/vectors",
      "+test=secondary +vectors=tb/vectors",
      "+test=config +vectors=tb/vectors",
      "+test=errors +vectors=tb/vectors",
      "+test=backpressure +vectors=tb/vectors",
      "+test=reset +vectors=tb/vectors",
      "+test=dr1 +vectors=tb/vectors",
      "+test=dr2,stall_latency +vectors=tb/vectors",
      "+test=workload +vectors=tb/vectors",
      "+test=recovery,recovery_clear,recovery_again +vectors=tb/vectors",
      "+test=recovery_edge,recovery_dr16,recovery_dr17 +vectors=tb/vectors",
      "+test=recovery_flight,recovery_reset,recovery_latency +vectors=tb/vectors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/avs2_itx.py",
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
