{
  "top": "hwp",
  "files": [
    "rtl/hwp_pkg.sv",
    "rtl/hwp_sync.sv",
    "rtl/hwp_reset_bypass.sv",
    "rtl/hwp_reset_sync.sv",
    "rtl/hwp_clock_gate.sv",
    "rtl/hwp_regfile_128x64.sv",
    "rtl/hwp_sram_64x256.sv",
    "rtl/hwp_bist_stage.sv",
    "rtl/hwp_intake.sv",
    "rtl/hwp_address.sv",
    "rtl/hwp_binner.sv",
    "rtl/hwp_staging_port.sv",
    "rtl/hwp_staging.sv",
    "rtl/hwp_record_first.sv",
    "rtl/hwp_record_slot.sv",
    "rtl/hwp_record.sv",
    "rtl/hwp_former_order.sv",
    "rtl/hwp_former_group.sv",
    "rtl/hwp_former.sv",
    "rtl/hwp_bridge.sv",
    "rtl/hwp_regs.sv",
    "rtl/hwp_bist.sv",
    "rtl/hwp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hwp_tb",
    "files": [
      "model/hwp_ref.sv",
      "tb/hwp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=sustained",
      "+test=virus",
      "+test=resets",
      "+test=flush_timeout",
      "+test=backpressure",
      "+test=registers",
      "+test=bist",
      "+test=bist +fault_macro=all",
      "+test=eviction,latency",
      "+test=strides",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hwp_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hwp.sdc"
    ]
  },
  "goal": {
    "figure": "sustained_hits_per_cycle_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
