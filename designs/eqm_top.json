{
  "top": "eqm_top",
  "files": [
    "rtl/eqm_pkg.sv",
    "rtl/eqm_slice.sv",
    "rtl/eqm_intake.sv",
    "rtl/eqm_cq_step.sv",
    "rtl/eqm_cq_pipe.sv",
    "rtl/eqm_timer_wheel.sv",
    "rtl/eqm_evq.sv",
    "rtl/eqm_slice_ring.sv",
    "rtl/eqm_slice_clock.sv",
    "rtl/eqm_rf128x64_ram.sv",
    "rtl/eqm_sp256x64_ram.sv",
    "rtl/eqm_clock_gate.sv",
    "rtl/eqm_top.sv",
    "rtl/eqm_reset.sv",
    "rtl/eqm_tick.sv",
    "rtl/eqm_collect.sv",
    "rtl/eqm_arb.sv",
    "rtl/eqm_arm_dist.sv",
    "rtl/eqm_queue.sv",
    "rtl/eqm_eq_producer.sv",
    "rtl/eqm_eqe_fifo.sv",
    "rtl/eqm_eqe_out.sv",
    "rtl/eqm_msix.sv",
    "rtl/eqm_ring_node.sv",
    "rtl/eqm_sp128x64_ram.sv",
    "rtl/eqm_rf64x64_ram.sv",
    "rtl/eqm_sync.sv",
    "macros/models/fakeregfile_128x64.v",
    "macros/models/fakeram_256x64.v",
    "macros/models/fakeram7_128x64.v",
    "macros/models/fakeregfile_64x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_dma",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_dma_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eqm_tb",
    "files": [
      "model/eqm_model_pkg.sv",
      "tb/eqm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=bank",
      "+test=timer",
      "+test=eq_credit",
      "+test=msix",
      "+test=arm_ring",
      "+test=reset_core",
      "+test=reset_dma",
      "+test=reset_ring"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/eqm_model_pkg.sv",
  "macros": [
    "eqm_slice",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eqm_top/config.mk",
    "sdc": [
      "constraints/eqm_top.func.sdc",
      "constraints/eqm_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dma_cycles_per_eqe",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
