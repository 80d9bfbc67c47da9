{
  "top": "eis_warp",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/mul_pipe.sv",
    "rtl/recip_seed.sv",
    "rtl/recip_norm.sv",
    "rtl/ring_node.sv",
    "rtl/cfg_regs.sv",
    "rtl/matrix_table.sv",
    "rtl/frame_ctrl.sv",
    "rtl/row_setup.sv",
    "rtl/coord_gen.sv",
    "rtl/window_addr.sv",
    "rtl/bank_grant.sv",
    "rtl/replay_buffer.sv",
    "rtl/line_cache.sv",
    "rtl/fill_schedule.sv",
    "rtl/fill_repack.sv",
    "rtl/fill_queues.sv",
    "rtl/fill_unit.sv",
    "rtl/weight_gen.sv",
    "rtl/resampler.sv",
    "rtl/out_pack.sv",
    "rtl/eis_warp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "eis_warp_tb",
    "files": [
      "build/bench_copy/tb/axi_mem.sv",
      "build/bench_copy/tb/port_monitor.sv",
      "build/bench_copy/tb/ring_host.sv",
      "build/bench_copy/tb/eis_warp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=strips +seed=2",
      "+test=chroma +seed=3",
      "+test=edges +seed=4",
      "+test=envelope +seed=5",
      "+test=fill +seed=6",
      "+test=axi +seed=7",
      "+test=registers +seed=8",
      "+test=core_reset +seed=9",
      "+test=ring_reset +seed=10",
      "+test=both_resets +seed=11 +verilator+rand+reset+2",
      "+test=row_queue +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eis_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
