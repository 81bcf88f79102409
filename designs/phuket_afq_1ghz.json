{
  "top": "phuket_afq",
  "files": [
    "build/eco1/source/rtl/afq_clock_gate.sv",
    "build/eco1/source/rtl/afq_sram_1r1w_128x64.sv",
    "build/eco1/source/rtl/afq_sync.sv",
    "build/eco1/source/rtl/afq_enq_hop.sv",
    "build/eco1/source/rtl/afq_flow_state.sv",
    "build/eco1/source/rtl/afq_fifo_queue.sv",
    "build/eco1/source/rtl/afq_fifo_mgr.sv",
    "build/eco1/source/rtl/afq_merge_skid.sv",
    "build/eco1/source/rtl/afq_merge.sv",
    "build/eco1/source/rtl/afq_slice.sv",
    "build/eco1/source/rtl/afq_ingress.sv",
    "build/eco1/source/rtl/afq_round_ctrl.sv",
    "build/eco1/source/rtl/afq_final_merge.sv",
    "build/eco1/source/rtl/afq_revision.sv",
    "build/eco1/source/rtl/afq_reg_port.sv",
    "build/eco1/source/rtl/phuket_afq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "phuket_afq_tb",
    "files": [
      "build/eco1/source/tb/afq_ref_model.sv",
      "build/eco1/source/tb/phuket_afq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=same_flow",
      "+test=advance",
      "+test=ring",
      "+test=sparse",
      "+test=reset",
      "+test=idle",
      "+test=registers",
      "+test=fairness",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/source/tb/afq_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "afq_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/phuket_afq_1ghz.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
