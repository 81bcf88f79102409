{
  "top": "phuket_afq6",
  "files": [
    "rtl/afq_clock_gate.sv",
    "rtl/afq_sram_1r1w_128x64.sv",
    "rtl/afq_sync.sv",
    "rtl/afq_enq_hop.sv",
    "rtl/afq_flow_state.sv",
    "rtl/afq_fifo_queue.sv",
    "rtl/afq_fifo_mgr.sv",
    "rtl/afq_merge_skid.sv",
    "rtl/afq_merge.sv",
    "rtl/afq_slice.sv",
    "rtl/afq_ingress.sv",
    "rtl/afq_round_ctrl.sv",
    "rtl/afq_final_merge.sv",
    "rtl/afq_revision.sv",
    "rtl/afq_reg_port.sv",
    "rtl/phuket_afq.sv",
    "rtl/phuket_afq6.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "tb/afq_ref_model.sv",
      "tb/phuket_afq_tb.sv"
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
    ],
    "defines": [
      "AFQ_NUM_SLICES=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/afq_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "afq_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/phuket_afq.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
