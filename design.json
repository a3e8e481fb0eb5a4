{
  "top": "torus_router",
  "files": [
    "rtl/rtr_pkg.sv",
    "rtl/rtr_sync.sv",
    "rtl/rtr_reset_sync.sv",
    "rtl/rtr_clock_gate.sv",
    "rtl/rtr_bank.sv",
    "rtl/rtr_route.sv",
    "rtl/rtr_input_unit.sv",
    "rtl/rtr_output_unit.sv",
    "rtl/rtr_stage_line.sv",
    "rtl/rtr_write_xbar.sv",
    "rtl/rtr_read_xbar.sv",
    "rtl/rtr_read_sched.sv",
    "rtl/rtr_switch_alloc.sv",
    "rtl/rtr_buffer_ctrl.sv",
    "rtl/rtr_apb_regs.sv",
    "rtl/rtr_config_sync.sv",
    "rtl/rtr_counter_sync.sv",
    "rtl/torus_router.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "top": "torus_router_tb",
    "files": [
      "tb/rtr_ref_pkg.sv",
      "tb/torus_router_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=routing",
      "+test=routing +seed=2",
      "+test=routing +seed=3",
      "+test=lockstep",
      "+test=escape",
      "+test=errors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=config",
      "+test=shuffle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rtr_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Nordbotten, Fault-Tolerant Routing in Interconnection Networks, Chapter 4, Section 4.1"
    ]
  }
}
