// Rate switch of the partition netlist under traffic, Gen5 to Gen4 and back, with the link clock pulses measured.
`timescale 1ns/1ps
module atu_port_rate_tb;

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

  // The transaction layer runs on the clock that it has selected. It moves
  // over only while its traffic is held.
  logic gen5 = 1'b1;
  wire  link_clock = gen5 ? lclk5 : lclk4;

  // DESIGN
  `include "atu_port_signals.svh"

  initial begin
    string delays;
    if ($value$plusargs("sdf=%s", delays))
      $sdf_annotate(delays, dut);
  end

  gate_link link (
    .clk         (link_clock),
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
    .rdata   (),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  int misses = 0;

  function automatic void miss(input string message);
    misses++;
    $display("MISS %0.3f ns: %s", $realtime, message);
  endfunction

  // AXI MEMORY
  // gate_axi answers reads with a fill pattern, so this run keeps the
  // window's 4 KB of AXI space itself and drives axi_rdata from it. It takes
  // AW, W and AR and advances R at the same points as gate_axi, beat for beat.
  localparam logic [47:0] MEMORY_BASE = 48'h2000_0000;
  logic [127:0] memory [256];
  logic [47:0] write_bursts [$];
  logic [127:0] write_data [$];
  logic [15:0] write_strobes [$];
  logic write_lasts [$];
  int write_beat = 0;
  logic [47:0] read_bursts [$];
  logic [7:0] read_lengths [$];
  int read_beat = 0;
  logic read_taken = 1'b0;

  initial
    foreach (memory[line])
      memory[line] = '0;

  function automatic int memory_line(input logic [47:0] address);
    logic [47:0] offset;
    offset = address - MEMORY_BASE;
    if (offset >= 48'h1000)
      return -1;
    return int'(offset[11:4]);
  endfunction

  always @(negedge fclk) begin
    logic [47:0] address;
    int line;
    if (read_taken) begin
      if (read_beat == read_lengths[0]) begin
        void'(read_bursts.pop_front());
        void'(read_lengths.pop_front());
        read_beat = 0;
      end else begin
        read_beat++;
      end
    end
    axi_rdata = '0;
    if (read_bursts.size() > 0) begin
      address = read_bursts[0];
      address = {address[47:4], 4'h0} + 16 * read_beat;
      line = memory_line(address);
      if (line >= 0)
        axi_rdata = memory[line];
    end

    #0.1;
    if (axi_arvalid === 1'b1) begin
      if (memory_line(axi_araddr) < 0)
        miss($sformatf("AXI read of %h outside the window", axi_araddr));
      read_bursts.push_back(axi_araddr);
      read_lengths.push_back(axi_arlen);
    end
    read_taken = axi_rvalid === 1'b1 && axi_rready === 1'b1;
    if (axi_awvalid === 1'b1)
      write_bursts.push_back(axi_awaddr);
    if (axi_wvalid === 1'b1) begin
      write_data.push_back(axi_wdata);
      write_strobes.push_back(axi_wstrb);
      write_lasts.push_back(axi_wlast);
    end

    // W beats may come ahead of their AW
    while (write_bursts.size() > 0 && write_data.size() > 0) begin
      logic [127:0] data;
      logic [127:0] beat;
      logic [15:0] strobes;
      address = write_bursts[0];
      address = {address[47:4], 4'h0} + 16 * write_beat;
      line = memory_line(address);
      data = line < 0 ? '0 : memory[line];
      beat = write_data[0];
      strobes = write_strobes[0];
      for (int lane = 0; lane < 16; lane++)
        if (strobes[lane])
          data[8 * lane +: 8] = beat[8 * lane +: 8];
      if (line < 0)
        miss($sformatf("AXI write beat to %h outside the window", address));
      else
        memory[line] = data;
      write_beat++;
      if (write_lasts[0] === 1'b1) begin
        void'(write_bursts.pop_front());
        write_beat = 0;
      end
      void'(write_data.pop_front());
      void'(write_strobes.pop_front());
      void'(write_lasts.pop_front());
    end
  end

  // MUX OUTPUT PULSES
  // Every high and low phase of the link clock after the mux is timed from
  // the end of the reset. An edge to 1 ends a low phase.
  localparam realtime MIN_PULSE = 0.45;
  logic measuring = 1'b0;
  realtime last_edge = 0.0;
  realtime shortest [2] = '{1.0e9, 1.0e9};      // high, low

  always @(dut.link_clk) begin
    if (measuring) begin
      if (dut.link_clk !== 1'b0 && dut.link_clk !== 1'b1) begin
        miss($sformatf("the link clock is %b", dut.link_clk));
      end else begin
        if ($realtime - last_edge < shortest[dut.link_clk])
          shortest[dut.link_clk] = $realtime - last_edge;
        if ($realtime - last_edge < MIN_PULSE)
          miss($sformatf("%s pulse of %0.3f ns on the link clock", dut.link_clk ? "low" : "high",
                         $realtime - last_edge));
      end
    end
    last_edge = $realtime;
  end

  // Delay from lclk5 through the mux at Gen5, which shows whether delays are annotated
  realtime lclk5_rise = 0.0;
  realtime mux_delay = 0.0;

  always @(posedge lclk5)
    lclk5_rise = $realtime;

  always @(posedge dut.link_clk)
    if (measuring && gen5)
      mux_delay = $realtime - lclk5_rise;

  // REGISTER PORT
  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge cclk);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    for (int cycle = 0; cycle < 50; cycle++) begin
      @(negedge cclk);
      if (reg_ack === 1'b1)
        break;
    end
    if (reg_ack !== 1'b1)
      miss($sformatf("register write to 0x%03h got no acknowledge", address));
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  // RATE SWITCH
  // As the specification has it: traffic held, rate_sel changed, then the
  // clock moved once rate_ack has followed.
  task automatic switch_rate(input logic to_gen5);
    link.tx_ready = 1'b0;
    repeat (4)
      @(negedge link_clock);
    rate_sel = to_gen5;
    for (int cycle = 0; cycle < 50 && rate_ack !== to_gen5; cycle++)
      @(negedge lclk4);
    if (rate_ack !== to_gen5)
      miss($sformatf("rate_ack does not follow rate_sel = %b", to_gen5));
    repeat (2)
      @(negedge lclk4);
    gen5 = to_gen5;
    $display("NOTE %0.3f ns: link at Gen%0d", $realtime, to_gen5 ? 5 : 4);
    @(negedge link_clock);
    link.tx_ready = 1'b1;
  endtask

  // TRAFFIC
  // Writes and reads of 8 DW to the window, each write to its own 32 bytes.
  // The switches fall while reads are on AXI and completions are queued.
  localparam int REQUESTS = 36;
  localparam int REQUEST_DW = 8;
  logic [7:0] read_tags [$];
  logic [31:0] read_addresses [$];
  logic [47:0] write_targets [$];
  logic [31:0] written [1024];          // last DW written at each DW of the window

  initial begin
    bit ok;
    #150;
    lrst_n = 1'b1;
    frst_n = 1'b1;
    crst_n = 1'b1;

    // A second register reset starts the field clear from a known state,
    // which the power-on reset alone does not give in four-state simulation.
    #20;
    @(negedge cclk);
    crst_n = 1'b0;
    #120;
    crst_n = 1'b1;
    measuring = 1'b1;

    register_write(12'h044, 32'h1000_0000);
    register_write(12'h040, 32'h0000_1401);
    register_write(12'h104, 32'h1000_0000);
    register_write(12'h10C, 32'h1000_0F00);
    register_write(12'h114, 32'h1000_0000);
    register_write(12'h100, 32'h0000_0001);
    link.await_ready(400, ok);
    if (!ok)
      miss("rx_ready stays low after reset");

    for (int request = 0; request < REQUESTS; request++) begin
      logic [31:0] address;
      address = 32'h1000_0000 + 32 * (request / 2);
      if (request % 2 == 0) begin
        link.write(address, REQUEST_DW, 8'(request));
        write_targets.push_back(48'h2000_0000 + 32 * (request / 2));
        for (int dw = 0; dw < REQUEST_DW; dw++)
          written[address[11:2] + dw] = link.payload_dw(8'(request), dw);
      end else begin
        link.read(address, REQUEST_DW, 8'(request));
        read_tags.push_back(8'(request));
        read_addresses.push_back(address);
      end
      if (request == 11)
        switch_rate(1'b0);
      if (request == 25)
        switch_rate(1'b1);
    end
    link.await_completions(read_tags.size(), 2000, ok);
    repeat (200)
      @(negedge fclk);

    // ORDER AND COUNT
    if (link.tags.size() != read_tags.size())
      miss($sformatf("%0d completions for %0d reads", link.tags.size(), read_tags.size()));
    for (int index = 0; index < link.tags.size() && index < read_tags.size(); index++) begin
      if (link.tags[index] !== read_tags[index])
        miss($sformatf("completion %0d has tag %0d, expected %0d", index, link.tags[index], read_tags[index]));
      if (link.statuses[index] !== 3'b000)
        miss($sformatf("completion %0d has status %b", index, link.statuses[index]));
    end
    if (axi.write_addresses.size() != write_targets.size())
      miss($sformatf("%0d AXI writes for %0d posted writes", axi.write_addresses.size(), write_targets.size()));
    for (int index = 0; index < axi.write_addresses.size() && index < write_targets.size(); index++) begin
      if (axi.write_addresses[index] !== write_targets[index])
        miss($sformatf("AXI write %0d to %h, expected %h", index, axi.write_addresses[index], write_targets[index]));
    end

    // READ DATA
    // Each read returns what the write before it put at its address
    for (int index = 0; index < link.lengths.size() && index < read_addresses.size(); index++) begin
      logic [31:0] address;
      address = read_addresses[index];
      if (link.lengths[index] != REQUEST_DW)
        miss($sformatf("completion %0d has %0d DW, expected %0d", index, link.lengths[index], REQUEST_DW));
      for (int dw = 0; dw < REQUEST_DW; dw++) begin
        if (link.completion_dw(index, dw) !== written[address[11:2] + dw]) begin
          miss($sformatf("completion %0d DW %0d is %h, expected %h from %h", index, dw, link.completion_dw(index, dw),
                         written[address[11:2] + dw], address + 4 * dw));
          break;
        end
      end
    end
    misses += link.misses;

    $display("FIGURE mux_delay_ps %0d", int'(mux_delay * 1000));
    $display("FIGURE mux_min_high_ps %0d", int'(shortest[0] * 1000));
    $display("FIGURE mux_min_low_ps %0d", int'(shortest[1] * 1000));
    if (misses == 0)
      $display("GATE PASS rate: %0d reads and %0d writes across Gen5 to Gen4 and back", read_tags.size(),
               write_targets.size());
    else
      $display("GATE FAIL rate: %0d misses", misses);
    $finish;
  end

  initial begin
    #30000;
    miss("time-out at 30 us");
    $display("GATE FAIL rate: %0d misses", misses + link.misses);
    $finish;
  end

endmodule
