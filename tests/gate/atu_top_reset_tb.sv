// Four-state reset run of the top netlist and its partitions, in which no control output may be unknown after reset.
`timescale 1ns/1ps
module atu_top_reset_tb;

  localparam int PORTS = 8;

  // CLOCKS
  // Every port's lclk4 comes from the same PLL as its lclk5.
  logic lclk5 = 1'b0;
  logic lclk4 = 1'b0;
  logic fclk = 1'b0;
  logic cclk = 1'b0;
  logic sclk = 1'b0;

  always #0.5 lclk5 = ~lclk5;
  always #1.0 lclk4 = ~lclk4;
  always #0.4545 fclk = ~fclk;
  always #5.0 cclk = ~cclk;
  always #5.0 sclk = ~sclk;

  // LINK PORTS
  logic [PORTS-1:0] lrst_n = '0;
  logic [PORTS-1:0] rate_ack;
  logic [PORTS-1:0] rx_valid;
  logic [PORTS-1:0] rx_ready;
  logic [PORTS-1:0] rx_np_ready;
  logic [PORTS-1:0] rx_sop;
  logic [PORTS-1:0] rx_eop;
  logic [127:0]     rx_data [PORTS];
  logic [PORTS-1:0] tx_valid;
  logic [PORTS-1:0] tx_ready;
  logic [PORTS-1:0] tx_sop;
  logic [PORTS-1:0] tx_eop;
  logic [127:0]     tx_data [PORTS];

  // NOC PORTS
  logic [1:0]       noc_awvalid;
  logic [1:0]       noc_awready;
  logic [5:0]       noc_awid [2];
  logic [47:0]      noc_awaddr [2];
  logic [7:0]       noc_awlen [2];
  logic [1:0]       noc_wvalid;
  logic [1:0]       noc_wready;
  logic [511:0]     noc_wdata [2];
  logic [63:0]      noc_wstrb [2];
  logic [1:0]       noc_wlast;
  logic [1:0]       noc_bvalid;
  logic [1:0]       noc_bready;
  logic [5:0]       noc_bid [2];
  logic [1:0]       noc_bresp [2];
  logic [1:0]       noc_arvalid;
  logic [1:0]       noc_arready;
  logic [5:0]       noc_arid [2];
  logic [47:0]      noc_araddr [2];
  logic [1:0]       noc_rvalid;
  logic [1:0]       noc_rready;
  logic [5:0]       noc_rid [2];
  logic [511:0]     noc_rdata [2];
  logic [1:0]       noc_rresp [2];

  // SHARED PORTS
  logic         frst_n = 1'b0;
  logic         crst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic [35:0]  scan_out;

  // DESIGN
  `define LINK(n) \
    .p``n``_lclk5 (lclk5), .p``n``_lclk4 (lclk4), .p``n``_lrst_n (lrst_n[n]), .p``n``_rate_sel (1'b1), \
    .p``n``_rate_ack (rate_ack[n]), .p``n``_rx_valid (rx_valid[n]), .p``n``_rx_ready (rx_ready[n]), \
    .p``n``_rx_np_ready (rx_np_ready[n]), .p``n``_rx_sop (rx_sop[n]), .p``n``_rx_eop (rx_eop[n]), \
    .p``n``_rx_data (rx_data[n]), .p``n``_tx_valid (tx_valid[n]), .p``n``_tx_ready (tx_ready[n]), \
    .p``n``_tx_sop (tx_sop[n]), .p``n``_tx_eop (tx_eop[n]), .p``n``_tx_data (tx_data[n])

  `define NOC(k) \
    .noc``k``_awvalid (noc_awvalid[k]), .noc``k``_awready (noc_awready[k]), .noc``k``_awid (noc_awid[k]), \
    .noc``k``_awaddr (noc_awaddr[k]), .noc``k``_awlen (noc_awlen[k]), .noc``k``_wvalid (noc_wvalid[k]), \
    .noc``k``_wready (noc_wready[k]), .noc``k``_wdata (noc_wdata[k]), .noc``k``_wstrb (noc_wstrb[k]), \
    .noc``k``_wlast (noc_wlast[k]), .noc``k``_bvalid (noc_bvalid[k]), .noc``k``_bready (noc_bready[k]), \
    .noc``k``_bid (noc_bid[k]), .noc``k``_bresp (noc_bresp[k]), .noc``k``_arvalid (noc_arvalid[k]), \
    .noc``k``_arready (noc_arready[k]), .noc``k``_arid (noc_arid[k]), .noc``k``_araddr (noc_araddr[k]), \
    .noc``k``_rvalid (noc_rvalid[k]), .noc``k``_rready (noc_rready[k]), .noc``k``_rid (noc_rid[k]), \
    .noc``k``_rdata (noc_rdata[k]), .noc``k``_rresp (noc_rresp[k])

  atu_top dut (
    `LINK(0), `LINK(1), `LINK(2), `LINK(3), `LINK(4), `LINK(5), `LINK(6), `LINK(7),
    `NOC(0), `NOC(1),
    .fclk      (fclk),
    .frst_n    (frst_n),
    .cclk      (cclk),
    .crst_n    (crst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .sclk      (sclk),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (36'd0),
    .scan_out  (scan_out)
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_link
    gate_link link (
      .clk         (lclk5),
      .rx_valid    (rx_valid[port]),
      .rx_ready    (rx_ready[port]),
      .rx_np_ready (rx_np_ready[port]),
      .rx_sop      (rx_sop[port]),
      .rx_eop      (rx_eop[port]),
      .rx_data     (rx_data[port]),
      .tx_valid    (tx_valid[port]),
      .tx_ready    (tx_ready[port]),
      .tx_sop      (tx_sop[port]),
      .tx_eop      (tx_eop[port]),
      .tx_data     (tx_data[port])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_noc
    gate_noc noc (
      .clk     (fclk),
      .awvalid (noc_awvalid[k]),
      .awready (noc_awready[k]),
      .awid    (noc_awid[k]),
      .wvalid  (noc_wvalid[k]),
      .wready  (noc_wready[k]),
      .wlast   (noc_wlast[k]),
      .bvalid  (noc_bvalid[k]),
      .bready  (noc_bready[k]),
      .bid     (noc_bid[k]),
      .bresp   (noc_bresp[k]),
      .arvalid (noc_arvalid[k]),
      .arready (noc_arready[k]),
      .arid    (noc_arid[k]),
      .rvalid  (noc_rvalid[k]),
      .rready  (noc_rready[k]),
      .rid     (noc_rid[k]),
      .rdata   (noc_rdata[k]),
      .rresp   (noc_rresp[k])
    );
  end

  // CONTROL OUTPUTS
  localparam int CONTROLS = 6 * PORTS + 12 + 1;
  wire [CONTROLS-1:0] control = {rate_ack, rx_ready, rx_np_ready, tx_valid, tx_sop, tx_eop,
                                 noc_awvalid, noc_wvalid, noc_wlast, noc_bready, noc_arvalid, noc_rready, reg_ack};
  string control_name [CONTROLS];

  initial begin
    string groups [12];
    int index;
    groups = '{"rate_ack", "rx_ready", "rx_np_ready", "tx_valid", "tx_sop", "tx_eop",
               "awvalid", "wvalid", "wlast", "bready", "arvalid", "rready"};
    index = 0;
    for (int group = 0; group < 6; group++)
      for (int port = PORTS - 1; port >= 0; port--)
        control_name[index++] = $sformatf("p%0d_%s", port, groups[group]);
    for (int group = 6; group < 12; group++)
      for (int k = 1; k >= 0; k--)
        control_name[index++] = $sformatf("noc%0d_%s", k, groups[group]);
    control_name[index] = "reg_ack";
  end

  function automatic int link_misses();
    return g_link[0].link.misses + g_link[1].link.misses + g_link[2].link.misses + g_link[3].link.misses +
           g_link[4].link.misses + g_link[5].link.misses + g_link[6].link.misses + g_link[7].link.misses;
  endfunction

  `include "gate_check.svh"

  // REGISTER PORT
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    @(negedge cclk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    for (int cycle = 0; cycle < 50; cycle++) begin
      @(negedge cclk);
      if (reg_ack === 1'b1)
        break;
    end
    if (reg_ack !== 1'b1)
      miss($sformatf("register access to 0x%04h got no acknowledge", address));
    value = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    register_access(1'b1, address, data, value);
  endtask

  // One BAR of 1 MB at 0x1000_0000 and one window over its first 4 KB, with no offset
  task automatic program_window(input int port);
    logic [15:0] base;
    base = 16'(port) << 12;
    register_write(base | 16'h044, 32'h1000_0000);
    register_write(base | 16'h040, 32'h0000_1401);
    register_write(base | 16'h104, 32'h1000_0000);
    register_write(base | 16'h10C, 32'h1000_0F00);
    register_write(base | 16'h100, 32'h0000_0001);
  endtask

  // A write, a read of it and a read outside every window, answered by SC
  // and UR completions. After the register reset every request misses.
  // Ports 0 and 5 carry traffic, one on each NoC port.
  task automatic traffic(input string after);
    bit ok;
    int expected [2];
    expected[0] = g_link[0].link.completions + 2;
    expected[1] = g_link[5].link.completions + 2;
    fork
      begin
        g_link[0].link.await_ready(200, ok);
        if (!ok)
          miss({"p0_rx_ready stays low after ", after});
        g_link[0].link.write(32'h1000_0040, 8, 8'h01);
        g_link[0].link.read(32'h1000_0040, 8, 8'h02);
        g_link[0].link.read(32'h3000_0000, 4, 8'h03);
        g_link[0].link.await_completions(expected[0], 200, ok);
        if (!ok)
          miss({"port 0 lacks completions after ", after});
      end
      begin
        g_link[5].link.await_ready(200, ok);
        if (!ok)
          miss({"p5_rx_ready stays low after ", after});
        g_link[5].link.write(32'h1000_0080, 8, 8'h11);
        g_link[5].link.read(32'h1000_0080, 8, 8'h12);
        g_link[5].link.read(32'h3000_0000, 4, 8'h13);
        g_link[5].link.await_completions(expected[1], 200, ok);
        if (!ok)
          miss({"port 5 lacks completions after ", after});
      end
    join
    $display("NOTE %0.3f ns: traffic after %s done", $realtime, after);
  endtask

  // SEQUENCE
  // Every reset is held for more than the specification's 8 cycles of its
  // clock, and each lrst_n is low while the link clocks start.
  initial begin
    logic [31:0] value;
    #150;
    lrst_n = '1;
    frst_n = 1'b1;
    crst_n = 1'b1;
    armed = 1'b1;
    register_access(1'b0, 16'h8000, '0, value);
    if (value !== 32'h4154_5508)
      miss($sformatf("TOP_ID reads %h", value));
    program_window(0);
    program_window(5);
    traffic("power-on reset");

    @(negedge lclk5);
    lrst_n[0] = 1'b0;
    lrst_n[5] = 1'b0;
    #20;
    lrst_n[0] = 1'b1;
    lrst_n[5] = 1'b1;
    traffic("link reset");

    @(negedge fclk);
    frst_n = 1'b0;
    #20;
    frst_n = 1'b1;
    traffic("fabric reset");

    @(negedge cclk);
    crst_n = 1'b0;
    #120;
    crst_n = 1'b1;
    traffic("register reset");

    finish();
  end

endmodule
