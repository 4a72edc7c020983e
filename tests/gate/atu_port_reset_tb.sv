// Four-state reset run of the partition netlist, in which no control output may be unknown after reset.
`timescale 1ns/1ps
module atu_port_reset_tb;

  // CLOCKS
  // lclk4 comes from the same PLL as lclk5, so their edges line up.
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

  // DESIGN
  `include "atu_port_signals.svh"

  gate_link link (
    .clk         (lclk5),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_np_ready (rx_np_ready),
    .rx_sop      (rx_sop),
    .rx_eop      (rx_eop),
    .rx_data     (rx_data),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .tx_sop      (tx_sop),
    .tx_eop      (tx_eop),
    .tx_data     (tx_data)
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 13;
  wire [CONTROLS-1:0] control = {rate_ack, rx_ready, rx_np_ready, tx_valid, tx_sop, tx_eop, axi_awvalid,
                                 axi_wvalid, axi_wlast, axi_bready, axi_arvalid, axi_rready, reg_ack};
  string control_name [CONTROLS] = '{"rate_ack", "rx_ready", "rx_np_ready", "tx_valid", "tx_sop", "tx_eop",
                                     "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready", "axi_arvalid",
                                     "axi_rready", "reg_ack"};

  function automatic int link_misses();
    return link.misses;
  endfunction

  `include "gate_check.svh"

  gate_axi axi (
    .clk     (fclk),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awaddr  (axi_awaddr),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .arlen   (axi_arlen),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  // REGISTER PORT
  task automatic register_access(input logic write, input logic [11:0] address, input logic [31:0] data,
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
      miss($sformatf("register access to 0x%03h got no acknowledge", address));
    value = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    register_access(1'b1, address, data, value);
  endtask

  // One BAR of 1 MB at 0x1000_0000 and one window over its first 4 KB, with no offset
  task automatic program_window();
    register_write(12'h044, 32'h1000_0000);
    register_write(12'h040, 32'h0000_1401);
    register_write(12'h104, 32'h1000_0000);
    register_write(12'h10C, 32'h1000_0F00);
    register_write(12'h100, 32'h0000_0001);
  endtask

  // A write, a read of it and a read outside every window, answered by SC
  // and UR completions. After the register reset every request misses.
  task automatic traffic(input string after);
    bit ok;
    int expected;
    expected = link.completions + 2;
    link.await_ready(200, ok);
    if (!ok) begin
      miss({"rx_ready stays low after ", after});
      return;
    end
    link.write(32'h1000_0040, 8, 8'h01);
    link.read(32'h1000_0040, 8, 8'h02);
    link.read(32'h3000_0000, 4, 8'h03);
    link.await_completions(expected, 200, ok);
    if (!ok)
      miss($sformatf("%0d of 2 completions after %s", link.completions - expected + 2, after));
    $display("NOTE %0.3f ns: traffic after %s done", $realtime, after);
  endtask

  // SEQUENCE
  // Every reset is held for more than the specification's 8 cycles of its
  // clock, and lrst_n is low while the link clocks start.
  initial begin
    #150;
    lrst_n = 1'b1;
    frst_n = 1'b1;
    crst_n = 1'b1;
    armed = 1'b1;
    program_window();
    traffic("power-on reset");

    @(negedge lclk5);
    lrst_n = 1'b0;
    #20;
    lrst_n = 1'b1;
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
