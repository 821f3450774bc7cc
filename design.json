{
  "top": "khella_du",
  "files": [
    "rtl/kdu_pkg.sv",
    "rtl/kdu_ram_64x64.sv",
    "rtl/kdu_clock_gate.sv",
    "rtl/kdu_sync.sv",
    "rtl/kdu_reset_sync.sv",
    "rtl/kdu_free_list.sv",
    "rtl/kdu_rob.sv",
    "rtl/kdu_retire.sv",
    "rtl/kdu_uop_queue.sv",
    "rtl/kdu_share.sv",
    "rtl/kdu_thread_select.sv",
    "rtl/kdu_dispatch.sv",
    "rtl/kdu_cfg_regs.sv",
    "rtl/kdu_cfg_port.sv",
    "rtl/khella_du.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kdu_tb",
    "files": [
      "tb/models/fakeregfile_64x64.sv",
      "tb/kdu_ref_model.sv",
      "tb/kdu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +cfg_period_ns=0.9",
      "+test=random +seed=3",
      "+test=flush",
      "+test=branch",
      "+test=rob",
      "+test=shares",
      "+test=reset",
      "+test=reset +seed=2 +cfg_period_ns=0.9",
      "+test=regs +cfg_period_ns=0.9",
      "+test=regs +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/kdu_ref_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dispatch_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
