{
  "top": "dpp",
  "files": [
    "build/r22/src/rtl/dpp_sync.sv",
    "build/r22/src/rtl/dpp_clock_gate.sv",
    "build/r22/src/rtl/dpp_mul.sv",
    "build/r22/src/rtl/dpp_sram_clock_gate.sv",
    "build/r22/src/rtl/dpp_sram_256x256.sv",
    "build/r22/src/rtl/dpp_sram_256x128.sv",
    "build/r22/src/rtl/dpp_tile_in.sv",
    "build/r22/src/rtl/dpp_config.sv",
    "build/r22/src/rtl/dpp_transpose.sv",
    "build/r22/src/rtl/dpp_rotbuf.sv",
    "build/r22/src/rtl/dpp_sequencer.sv",
    "build/r22/src/rtl/dpp_vfilter.sv",
    "build/r22/src/rtl/dpp_hfilter.sv",
    "build/r22/src/rtl/dpp_layer_fifo.sv",
    "build/r22/src/rtl/dpp_blend.sv",
    "build/r22/src/rtl/dpp_out.sv",
    "build/r22/src/rtl/dpp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.723,
      "target_ns": 0.723
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dpp_tb",
    "files": [
      "build/r22/src/tb/dpp_tb_pkg.sv",
      "build/r22/src/tb/dpp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=panel +seed=2",
      "+test=rotation +seed=3",
      "+test=steps +seed=4",
      "+test=config +seed=5",
      "+test=window +seed=6",
      "+test=stalls +seed=7",
      "+test=reset +seed=8",
      "+test=registers +seed=9",
      "+test=edges +seed=10",
      "+test=frames +seed=11",
      "+test=hidden +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/r22/src/model/dpp_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dpp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_source_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}