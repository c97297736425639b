{
  "top": "edremit_pb",
  "files": [
    "rtl/pkg/pb_pkg.sv",
    "rtl/wrap/pb_sram_256x64.sv",
    "rtl/wrap/pb_regfile_64x64.sv",
    "rtl/wrap/pb_regfile_128x64.sv",
    "rtl/wrap/pb_clock_gate.sv",
    "rtl/wrap/pb_sync.sv",
    "rtl/wrap/pb_reset_sync.sv",
    "rtl/part/pb_rs_encoder.sv",
    "rtl/part/pb_syndrome.sv",
    "rtl/part/pb_erasure_decoder.sv",
    "rtl/part/pb_desc_stage.sv",
    "rtl/part/pb_partition.sv",
    "rtl/top/pb_late_select.sv",
    "rtl/top/pb_free_list.sv",
    "rtl/top/pb_write_steer.sv",
    "rtl/top/pb_queue_mgr.sv",
    "rtl/top/pb_write_ingress.sv",
    "rtl/top/pb_response_merge.sv",
    "rtl/top/pb_read_return.sv",
    "rtl/top/pb_apb_regs.sv",
    "rtl/top/edremit_pb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "edremit_pb_tb",
    "files": [
      "tb/edremit_pb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=errors",
      "+test=same_queue",
      "+test=heads",
      "+test=empty",
      "+test=full",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_reset",
      "+test=mask_change",
      "+test=regs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pb_model.py",
  "macros": [
    "pb_partition",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/edremit_pb/config.mk",
    "sdc": [
      "constraints/edremit_pb.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
