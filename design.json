{
  "top": "mitre_ffe",
  "files": [
    "rtl/ffe_pkg.sv",
    "rtl/ffe_clock_gate.sv",
    "rtl/ffe_collapse.sv",
    "rtl/ffe_collapse_output.sv",
    "rtl/ffe_collapse_point.sv",
    "rtl/ffe_collapse_quad.sv",
    "rtl/ffe_input.sv",
    "rtl/ffe_l0_gauss.sv",
    "rtl/ffe_l0_prefetch.sv",
    "rtl/ffe_l12_control.sv",
    "rtl/ffe_l12_energy.sv",
    "rtl/ffe_l12_expand.sv",
    "rtl/ffe_l12_final_fifo.sv",
    "rtl/ffe_l12_g1_fetch.sv",
    "rtl/ffe_l12_rmw_check.sv",
    "rtl/ffe_l12_vote.sv",
    "rtl/ffe_pyramid.sv",
    "rtl/ffe_pyramid_bank.sv",
    "rtl/ffe_pyramid_g1.sv",
    "rtl/ffe_pyramid_reduce.sv",
    "rtl/ffe_reduce_step.sv",
    "rtl/ffe_reset_sync.sv",
    "rtl/ffe_residual.sv",
    "rtl/ffe_ring_bridge.sv",
    "rtl/ffe_ring_node.sv",
    "rtl/ffe_select_l0.sv",
    "rtl/ffe_select_l12.sv",
    "rtl/ffe_sequencer.sv",
    "rtl/ffe_sram_256x32.sv",
    "rtl/ffe_sram_512x32.sv",
    "rtl/ffe_sync.sv",
    "rtl/mitre_ffe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "mitre_ffe_tb",
    "files": [
      "tb/ffe_ref_pkg.sv",
      "tb/ffe_tb_pkg.sv",
      "tb/mitre_ffe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=ring +seed=1",
      "+test=exact +seed=1",
      "+test=framing +seed=1",
      "+test=framing +seed=2",
      "+test=edges +seed=1",
      "+test=vectors",
      "+test=stalls +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ffe_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mitre_ffe.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
