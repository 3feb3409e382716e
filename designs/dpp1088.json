{
  "top": "dpp1088",
  "files": [
    "rtl/dpp_sync.sv",
    "rtl/dpp_clock_gate.sv",
    "rtl/dpp_mul.sv",
    "rtl/dpp_sram_clock_gate.sv",
    "rtl/dpp_sram_256x256.sv",
    "rtl/dpp_sram_256x128.sv",
    "rtl/dpp_sram_64x256.sv",
    "rtl/dpp_sram_128x64.sv",
    "rtl/dpp_line_store.sv",
    "rtl/dpp_tile_in.sv",
    "rtl/dpp_config.sv",
    "rtl/dpp_transpose.sv",
    "rtl/dpp_rotbuf.sv",
    "rtl/dpp_sequencer.sv",
    "rtl/dpp_vfilter.sv",
    "rtl/dpp_hfilter.sv",
    "rtl/dpp_layer_fifo.sv",
    "rtl/dpp_blend.sv",
    "rtl/dpp_out.sv",
    "rtl/dpp.sv",
    "rtl/dpp1088.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.868,
      "target_ns": 0.868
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
      "tb/dpp_tb_pkg.sv",
      "tb/dpp_tb.sv"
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
    ],
    "defines": [
      "DPP1088"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpp_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpp1088/config.mk",
    "sdc": [
      "constraints/dpp1088.sdc"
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