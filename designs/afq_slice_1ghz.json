{
  "top": "afq_slice",
  "files": [
    "rtl/afq_clock_gate.sv",
    "rtl/afq_sram_1r1w_128x64.sv",
    "rtl/afq_enq_hop.sv",
    "rtl/afq_flow_state.sv",
    "rtl/afq_fifo_queue.sv",
    "rtl/afq_fifo_mgr.sv",
    "rtl/afq_merge_skid.sv",
    "rtl/afq_merge.sv",
    "rtl/afq_slice.sv"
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
    "sync": true
  },
  "bench": {
    "top": "phuket_afq_tb",
    "files": [
      "rtl/afq_sync.sv",
      "rtl/afq_ingress.sv",
      "rtl/afq_round_ctrl.sv",
      "rtl/afq_final_merge.sv",
      "rtl/afq_revision.sv",
      "rtl/afq_reg_port.sv",
      "rtl/phuket_afq.sv",
      "tb/afq_ref_model.sv",
      "tb/phuket_afq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "instance": "dut.u_slice_0",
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
  "model": "tb/afq_ref_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/afq_slice_1ghz.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
