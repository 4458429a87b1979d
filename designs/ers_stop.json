{
  "top": "ers_stop",
  "files": [
    "rtl/ers_pkg.sv",
    "rtl/ers_clock_gate.sv",
    "rtl/ers_fifo.sv",
    "rtl/ers_link_buffer.sv",
    "rtl/ers_credit_counter.sv",
    "rtl/ers_inject_arbiter.sv",
    "rtl/ers_combine_table.sv",
    "rtl/ers_park_buffer.sv",
    "rtl/ers_merge_stage.sv",
    "rtl/ers_cluster_port.sv",
    "rtl/ers_stop_regs.sv",
    "rtl/ers_stop.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ring_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "ring_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ers_top_tb",
    "files": [
      "rtl/ers_sync.sv",
      "rtl/ers_reset_sync.sv",
      "rtl/ers_reset_pipe.sv",
      "rtl/ers_link_stage.sv",
      "rtl/ers_mesh_port.sv",
      "rtl/ers_bridge_merge.sv",
      "rtl/ers_bridge.sv",
      "rtl/ers_cfg_injector.sv",
      "rtl/ers_fabric_pipe.sv",
      "rtl/ers_top.sv",
      "tb/ers_tb_pkg.sv",
      "tb/ers_cluster_model.sv",
      "tb/ers_mesh_model.sv",
      "tb/ers_cfg_model.sv",
      "tb/ers_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/combine.hex",
      "tests/cases/config.hex",
      "tests/cases/virus.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=starve",
      "+test=late_reply",
      "+test=mesh",
      "+test=cluster",
      "+test=ring_reset",
      "+test=fabric_reset",
      "+test=config",
      "+test=errors",
      "+test=combine",
      "+test=ids"
    ],
    "instance": "dut.u_stop0"
  },
  "spec": "doc/plan.rst",
  "model": "ref/ers_ring.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile",
    "sdc": [
      "constraints/ers_stop.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
