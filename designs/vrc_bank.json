{
  "top": "vrc_bank",
  "files": [
    "rtl/vrc_pkg.sv",
    "rtl/vrc_clock_gate.sv",
    "rtl/vrc_tag_ram.sv",
    "rtl/vrc_data_ram.sv",
    "rtl/vrc_bank_sweep.sv",
    "rtl/vrc_bank_refcount.sv",
    "rtl/vrc_bank_tracker.sv",
    "rtl/vrc_bank_lookup.sv",
    "rtl/vrc_bank_data.sv",
    "rtl/vrc_bank.sv"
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
    "top": "batna_vrc_tb",
    "files": [
      "rtl/batna_vrc.sv",
      "rtl/vrc_collect.sv",
      "rtl/vrc_dispatch.sv",
      "rtl/vrc_fetch.sv",
      "rtl/vrc_hash.sv",
      "rtl/vrc_ingress.sv",
      "rtl/vrc_merge.sv",
      "rtl/vrc_missq.sv",
      "rtl/vrc_missq_ram.sv",
      "rtl/vrc_order.sv",
      "rtl/vrc_order_ram.sv",
      "rtl/vrc_release.sv",
      "rtl/vrc_reset.sv",
      "rtl/vrc_wb.sv",
      "rtl/vrc_xbar.sv",
      "model/vrc_model_pkg.sv",
      "tb/vrc_shader_model.sv",
      "tb/vrc_assembly_model.sv",
      "tb/batna_vrc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset",
      "+test=flush",
      "+test=miss_storm",
      "+test=retry",
      "+test=reuse",
      "+test=wb_spread",
      "+test=backlog",
      "+test=retry_order",
      "+test=every_slot"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/vrc_model_pkg.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/vrc_bank.sdc"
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