{
  "top": "amo_fop",
  "files": [
    "rtl/stoat_pkg.sv",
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
    "rtl/stoat_icg.sv",
    "rtl/stoat_rf64x64.sv",
    "rtl/stoat_sp256x34.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0718,
      "target_ns": 1.0718
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "amo_fop_tb",
    "files": [
      "model/stoat_model.sv",
      "tb/amo_fop_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset +seed=11",
      "+test=reset +seed=12 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5",
      "+test=random +seed=6",
      "+test=random +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=random +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=swap +seed=21"
    ]
  },
  "spec": "doc/stoat_amo.rst",
  "model": "model/stoat_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/amo_fop/config.mk",
    "sdc": [
      "constraints/amo_fop.sdc"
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
