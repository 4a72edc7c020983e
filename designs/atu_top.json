{
  "top": "atu_top",
  "files": [
    "rtl/atu_pkg.sv",
    "rtl/atu_async_fifo.sv",
    "rtl/atu_axi.sv",
    "rtl/atu_clock_gate.sv",
    "rtl/atu_clock_mux2.sv",
    "rtl/atu_cmd_cdc.sv",
    "rtl/atu_cpl.sv",
    "rtl/atu_fifo.sv",
    "rtl/atu_lclk_mux.sv",
    "rtl/atu_match.sv",
    "rtl/atu_noc.sv",
    "rtl/atu_order.sv",
    "rtl/atu_port.sv",
    "rtl/atu_ram_64x256.sv",
    "rtl/atu_reg_port.sv",
    "rtl/atu_regfile_128x64.sv",
    "rtl/atu_regfile_64x64.sv",
    "rtl/atu_regs.sv",
    "rtl/atu_reset_sync.sv",
    "rtl/atu_rob.sv",
    "rtl/atu_rx.sv",
    "rtl/atu_split.sv",
    "rtl/atu_sync.sv",
    "rtl/atu_top.sv",
    "rtl/atu_tracker.sv",
    "rtl/atu_wbuf.sv",
    "rtl/atu_xlate.sv",
    "rtl/atu_xreset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "p0_lclk5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p1_lclk5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p2_lclk5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p3_lclk5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p4_lclk5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p5_lclk5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p6_lclk5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p7_lclk5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p0_lclk4",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p1_lclk4",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p2_lclk4",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p3_lclk4",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p4_lclk4",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p5_lclk4",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p6_lclk4",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "p7_lclk4",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "fclk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "sclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "frst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "crst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p0_lrst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p1_lrst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p2_lrst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p3_lrst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p4_lrst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p5_lrst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p6_lrst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "p7_lrst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "atu_tb",
    "files": [
      "tb/atu_ref.sv",
      "tb/atu_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=traffic",
      "+test=workload",
      "+test=round_trip",
      "+test=read512",
      "+test=windows",
      "+test=strobes",
      "+test=link_reset",
      "+test=fabric_reset",
      "+test=reg_reset",
      "+test=regs",
      "+test=rate_switch",
      "+test=ordering"
    ]
  },
  "macros": [
    "fakeram7_64x256",
    "atu_port",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/settings/atu_top.tcl",
    "sdc": [
      "constraints/atu_top_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read512_cycles",
    "claimed": null
  },
  "spec": "doc/specification.rst",
  "model": "tb/atu_ref.sv",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": [
      "PCI Express Base Specification, Revision 5.0",
      "AMBA AXI and ACE Protocol Specification"
    ]
  }
}
