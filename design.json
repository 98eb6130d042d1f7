{
  "top": "stoat_amo",
  "files": [
    "rtl/stoat_pkg.sv",
    "rtl/amo_bank.sv",
    "rtl/amo_bank_arbiter.sv",
    "rtl/amo_bank_config.sv",
    "rtl/amo_bank_dispatch.sv",
    "rtl/amo_bank_head.sv",
    "rtl/amo_bank_input.sv",
    "rtl/amo_bank_lock.sv",
    "rtl/amo_bank_lookup.sv",
    "rtl/amo_bank_queue.sv",
    "rtl/amo_bank_release.sv",
    "rtl/amo_bank_sched.sv",
    "rtl/amo_bank_watchdog.sv",
    "rtl/amo_fop.sv",
    "rtl/amo_fop_alu.sv",
    "rtl/amo_fop_barrier.sv",
    "rtl/amo_fop_fifo.sv",
    "rtl/amo_fop_inflight.sv",
    "rtl/amo_fop_lane.sv",
    "rtl/amo_fop_llc_queue.sv",
    "rtl/amo_fop_port_buffer.sv",
    "rtl/amo_fop_response.sv",
    "rtl/amo_fop_swap_arbiter.sv",
    "rtl/stoat_amo.sv",
    "rtl/stoat_icg.sv",
    "rtl/stoat_ing.sv",
    "rtl/stoat_ing_answer.sv",
    "rtl/stoat_ing_config.sv",
    "rtl/stoat_ing_port.sv",
    "rtl/stoat_ing_stage.sv",
    "rtl/stoat_rf128x64.sv",
    "rtl/stoat_rf64x64.sv",
    "rtl/stoat_rsp.sv",
    "rtl/stoat_rsp_lane.sv",
    "rtl/stoat_rst.sv",
    "rtl/stoat_rst_sync.sv",
    "rtl/stoat_sp256x34.sv",
    "rtl/stoat_sync.sv",
    "rtl/stoat_tick.sv",
    "rtl/stoat_xbar.sv",
    "rtl/stoat_xbar_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0718,
      "target_ns": 1.0718
    },
    {
      "port": "ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "stoat_tb",
    "files": [
      "model/stoat_model.sv",
      "tb/stoat_llc_model.sv",
      "tb/stoat_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=isolation",
      "+test=opcodes",
      "+test=ordering",
      "+test=limits",
      "+test=release",
      "+test=watchdog",
      "+test=barrier",
      "+test=credits",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+7",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/stoat_amo.rst",
  "model": "model/stoat_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "amo_bank",
    "amo_fop"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stoat_amo/config.mk",
    "sdc": [
      "constraints/stoat_amo.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
