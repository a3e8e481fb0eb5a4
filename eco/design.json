{
  "top": "torus_router",
  "files": [
    "build/eco1/src/rtl/rtr_pkg.sv",
    "build/eco1/src/rtl/rtr_sync.sv",
    "build/eco1/src/rtl/rtr_reset_sync.sv",
    "build/eco1/src/rtl/rtr_clock_gate.sv",
    "build/eco1/src/rtl/rtr_bank.sv",
    "build/eco1/src/rtl/rtr_route.sv",
    "build/eco1/src/rtl/rtr_input_unit.sv",
    "build/eco1/src/rtl/rtr_output_unit.sv",
    "build/eco1/src/rtl/rtr_stage_line.sv",
    "build/eco1/src/rtl/rtr_write_xbar.sv",
    "build/eco1/src/rtl/rtr_read_xbar.sv",
    "build/eco1/src/rtl/rtr_read_sched.sv",
    "build/eco1/src/rtl/rtr_switch_alloc.sv",
    "build/eco1/src/rtl/rtr_buffer_ctrl.sv",
    "build/eco1/src/rtl/rtr_apb_regs.sv",
    "build/eco1/src/rtl/rtr_config_sync.sv",
    "build/eco1/src/rtl/rtr_counter_sync.sv",
    "build/eco1/src/rtl/torus_router.sv"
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
      "build/eco1/src/tb/rtr_ref_pkg.sv",
      "build/eco1/src/tb/torus_router_tb.sv"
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
