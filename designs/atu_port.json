{
  "top": "atu_port",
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
    "rtl/atu_order.sv",
    "rtl/atu_port.sv",
    "rtl/atu_regfile_128x64.sv",
    "rtl/atu_regfile_64x64.sv",
    "rtl/atu_regs.sv",
    "rtl/atu_reset_sync.sv",
    "rtl/atu_rob.sv",
    "rtl/atu_rx.sv",
    "rtl/atu_split.sv",
    "rtl/atu_sync.sv",
    "rtl/atu_tracker.sv",
    "rtl/atu_wbuf.sv",
    "rtl/atu_xlate.sv",
    "rtl/atu_xreset.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk5",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lclk4",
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
    "port": "lrst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "frst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "crst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "atu_tb",
    "files": [
      "rtl/atu_noc.sv",
      "rtl/atu_ram_64x256.sv",
      "rtl/atu_reg_port.sv",
      "rtl/atu_top.sv",
      "tb/atu_ref.sv",
      "tb/atu_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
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
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/settings/atu_port.tcl",
    "sdc": [
      "constraints/atu_port_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_beats_pct",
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
