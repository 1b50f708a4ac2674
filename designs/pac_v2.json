{
  "top": "pac",
  "files": [
    "build/pac_v2/rtl/pac_sync.v",
    "build/pac_v2/rtl/pac_reset_sync.v",
    "build/pac_v2/rtl/pac_clock_gate.v",
    "build/pac_v2/rtl/pac_sram.v",
    "build/pac_v2/rtl/pac_capture.v",
    "build/pac_v2/rtl/pac_sched.v",
    "build/pac_v2/rtl/pac_xbar.v",
    "build/pac_v2/rtl/pac_lane.v",
    "build/pac_v2/rtl/pac_peak.v",
    "build/pac_v2/rtl/pac_aperture.v",
    "build/pac_v2/rtl/pac_update.v",
    "build/pac_v2/rtl/pac_ctrl.v",
    "build/pac_v2/rtl/pac_regs.v",
    "build/pac_v2/rtl/pac_regport.v",
    "build/pac_v2/rtl/pac.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "reg_clk",
      "period_ns": 40,
      "target_ns": 40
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
    "top": "pac_tb",
    "files": [
      "build/pac_v2/tb/pac_tb.sv"
    ],
    "inc": [
      "build/pac_v2/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=backpressure",
      "+test=edges",
      "+test=idle",
      "+test=settings",
      "+test=clear",
      "+test=loop",
      "+test=framing",
      "+test=resets",
      "+test=regport"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/pac_v2/model/pac_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pac_lp_func.sdc"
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
