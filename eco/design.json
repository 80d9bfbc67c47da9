{
  "top": "eis_warp",
  "files": [
    "build/eco/rtl/sync_bit.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sram_64x256.sv",
    "build/eco/rtl/sram_256x64.sv",
    "build/eco/rtl/mul_pipe.sv",
    "build/eco/rtl/recip_seed.sv",
    "build/eco/rtl/recip_norm.sv",
    "build/eco/rtl/ring_node.sv",
    "build/eco/rtl/cfg_regs.sv",
    "build/eco/rtl/matrix_table.sv",
    "build/eco/rtl/frame_ctrl.sv",
    "build/eco/rtl/row_setup.sv",
    "build/eco/rtl/coord_gen.sv",
    "build/eco/rtl/window_addr.sv",
    "build/eco/rtl/bank_grant.sv",
    "build/eco/rtl/replay_buffer.sv",
    "build/eco/rtl/line_cache.sv",
    "build/eco/rtl/fill_schedule.sv",
    "build/eco/rtl/fill_repack.sv",
    "build/eco/rtl/fill_queues.sv",
    "build/eco/rtl/fill_unit.sv",
    "build/eco/rtl/weight_gen.sv",
    "build/eco/rtl/resampler.sv",
    "build/eco/rtl/out_pack.sv",
    "build/eco/rtl/eis_warp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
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
      "build/eco/tb/axi_mem.sv",
      "build/eco/tb/port_monitor.sv",
      "build/eco/tb/ring_host.sv",
      "build/eco/tb/eis_warp_tb.sv"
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
