`timescale 1ns/1ps
module atu_port_tb;
  import atu_ref_pkg::*;

  // ADDRESS PLAN
  // BAR 0 covers the first 256 MB from 0, and window 0 its first MB, moved up by the window offset.
  localparam bit [47:0] WINDOW_OFFSET = 48'h1000_0000;
  localparam int MAX_OPEN_BURSTS = 16;
  localparam real WATCHDOG_NS = 20000.0;

  // CLOCKS AND RESETS
  logic         lclk5;
  logic         lclk4;
  logic         fclk;
  logic         cclk;
  logic         sclk;
  logic         lrst_n;
  logic         frst_n;
  logic         crst_n;
  logic         rate_sel;
  logic         rate_ack;

  // LINK STREAMS
  logic         rx_valid;
  logic         rx_ready;
  logic         rx_np_ready;
  logic         rx_sop;
  logic         rx_eop;
  logic [127:0] rx_data;
  logic         tx_valid;
  logic         tx_ready;
  logic         tx_sop;
  logic         tx_eop;
  logic [127:0] tx_data;

  // AXI PORT
  logic         axi_awvalid;
  logic         axi_awready;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // REGISTER PORT
  logic         reg_req;
  logic         reg_ack;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;

  // TEST
  logic         test_mode;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  atu_port dut (
    .lclk5(lclk5), .lclk4(lclk4), .lrst_n(lrst_n), .rate_sel(rate_sel), .rate_ack(rate_ack),
    .rx_valid(rx_valid), .rx_ready(rx_ready), .rx_np_ready(rx_np_ready), .rx_sop(rx_sop), .rx_eop(rx_eop), .rx_data(rx_data),
    .tx_valid(tx_valid), .tx_ready(tx_ready), .tx_sop(tx_sop), .tx_eop(tx_eop), .tx_data(tx_data),
    .axi_awvalid(axi_awvalid), .axi_awready(axi_awready), .axi_awaddr(axi_awaddr), .axi_awlen(axi_awlen),
    .axi_wvalid(axi_wvalid), .axi_wready(axi_wready), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb), .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid), .axi_bready(axi_bready), .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_arid(axi_arid), .axi_araddr(axi_araddr), .axi_arlen(axi_arlen),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rid(axi_rid), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .fclk(fclk), .frst_n(frst_n),
    .cclk(cclk), .crst_n(crst_n), .reg_req(reg_req), .reg_ack(reg_ack), .reg_we(reg_we), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_rdata(reg_rdata),
    .sclk(sclk), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // EXPECTED BURSTS
  // One per 256-byte piece of every write, in the order the pieces are cut.
  class burst;
    bit [47:0]  address;
    int         beats;
    bit [127:0] data[$];
    bit [15:0]  strobe[$];
  endclass

  rng           random;
  bit           checking = 0;                    // outputs are judged once every reset has acted
  int           errors = 0;
  tlp           sending[$];
  burst         expected[$];
  bit [127:0]   w_data[$];
  bit [15:0]    w_strobe[$];
  bit           w_last[$];
  burst         addresses[$];
  int           bursts_checked = 0;
  int           open_bursts = 0;
  int           most_open = 0;
  real          b_due[$];
  bit           b_hold = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR %0.3f ns test=axi_port: %s", $realtime, message);
  endfunction

  // A write's bytes land at the translated address piece by piece, and bytes it does not enable carry no strobe.
  function automatic void expect_write(tlp t);
    bit [63:0] stop;
    stop = t.address + 64'(4 * t.length_dw);
    for (bit [63:0] piece = t.address; piece < stop; piece = {piece[63:8] + 56'h1, 8'h00}) begin
      bit [63:0] piece_end;
      bit [47:0] first;
      burst b;
      piece_end = {piece[63:8] + 56'h1, 8'h00};
      if (piece_end > stop) piece_end = stop;
      first = piece[47:0] + WINDOW_OFFSET;
      b = new();
      b.address = {first[47:4], 4'h0};
      b.beats = int'((piece_end - 64'h1) >> 4) - int'(piece >> 4) + 1;
      for (int i = 0; i < b.beats; i++) begin
        b.data.push_back(0);
        b.strobe.push_back(0);
      end
      for (bit [63:0] byte_address = piece; byte_address < piece_end; byte_address++) begin
        int k;
        int beat;
        int lane;
        k = int'(byte_address - t.address);
        beat = int'(byte_address >> 4) - int'(piece >> 4);
        lane = int'(byte_address[3:0]);
        if (!t.byte_enabled(k)) continue;
        b.data[beat][8*lane +: 8] = t.payload[k];
        b.strobe[beat][lane] = 1;
      end
      expected.push_back(b);
    end
  endfunction

  function automatic tlp make_write(bit [63:0] address, int length_dw, bit [3:0] first_be, bit [3:0] last_be);
    tlp t;
    t = new();
    t.kind = TLP_WRITE;
    t.fmt = FMT_3DW_DATA;
    t.kind_type = TYPE_MEMORY;
    t.address = {address[63:2], 2'b00};
    t.length_dw = length_dw;
    t.first_be = first_be;
    t.last_be = length_dw == 1 ? 4'h0 : last_be;
    t.requester_id = 16'h0100;
    t.tag = 8'(random.below(256));
    for (int i = 0; i < 4 * length_dw; i++) t.payload.push_back(8'(random.below(256)));
    t.encode(random);
    return t;
  endfunction

  function automatic void send_write(bit [63:0] address, int length_dw, bit [3:0] first_be, bit [3:0] last_be);
    tlp t;
    t = make_write(address, length_dw, first_be, last_be);
    sending.push_back(t);
    expect_write(t);
  endfunction

  // CLOCK GENERATION
  // Both link clocks come from one PLL, so every lclk4 edge falls on an lclk5 rising edge.
  initial begin
    lclk5 = 0;
    lclk4 = 0;
    forever begin
      #0.5 lclk5 = ~lclk5;
      if (lclk5) lclk4 = ~lclk4;
    end
  end

  initial begin
    fclk = 0;
    forever begin
      #0.455 fclk = 1;
      #0.454 fclk = 0;
    end
  end

  initial begin
    cclk = 0;
    #2.3;
    forever #5 cclk = ~cclk;
  end

  initial begin
    sclk = 0;
    #3.7;
    forever #5 sclk = ~sclk;
  end

  // TRANSACTION LAYER
  // Steps on the falling edge. The beat offered in the step before was taken if rx_ready was high then.
  tlp           current = null;
  int           beat_index = 0;
  bit           ready_seen = 0;

  initial begin
    rx_valid = 0;
    rx_sop = 0;
    rx_eop = 0;
    rx_data = 0;
    tx_ready = 1;
    forever begin
      @(negedge lclk5);
      if (rx_valid && ready_seen) begin
        beat_index++;
        if (beat_index == current.beats.size()) current = null;
      end
      if (current == null && sending.size() > 0) begin
        current = sending.pop_front();
        beat_index = 0;
      end
      rx_valid = current != null;
      rx_sop = 0;
      rx_eop = 0;
      rx_data = 0;
      if (current != null) begin
        rx_sop = beat_index == 0;
        rx_eop = beat_index == current.beats.size() - 1;
        rx_data = current.beats[beat_index];
      end
      ready_seen = rx_ready;
      if (checking && tx_valid) fail($sformatf("completion %h without a read", tx_data));
    end
  end

  // AXI SUBORDINATE
  // Steps on the falling edge of fclk in the same way, and W beats join their AW in order.
  bit           aw_seen = 0;
  bit [47:0]    awaddr_seen;
  bit [7:0]     awlen_seen;
  bit           w_seen = 0;
  bit [127:0]   wdata_seen;
  bit [15:0]    wstrb_seen;
  bit           wlast_seen;
  bit           b_seen = 0;

  initial begin
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bresp = 0;
    axi_arready = 1;
    axi_rvalid = 0;
    axi_rid = 0;
    axi_rdata = 0;
    axi_rresp = 0;
    axi_rlast = 0;
    forever begin
      @(negedge fclk);
      if (!checking) continue;

      // transfers at the edge just passed
      if (aw_seen && axi_awready) begin
        burst b;
        b = new();
        b.address = awaddr_seen;
        b.beats = int'(awlen_seen) + 1;
        if (awlen_seen > 8'd15 || awaddr_seen[3:0] != 0 || awaddr_seen[47:8] != 40'((awaddr_seen + 48'(16 * int'(awlen_seen))) >> 8))
          fail($sformatf("AW at %h with AWLEN %0d leaves its 256-byte block", awaddr_seen, awlen_seen));
        addresses.push_back(b);
        open_bursts++;
        if (open_bursts > most_open) most_open = open_bursts;
        if (open_bursts > MAX_OPEN_BURSTS) fail($sformatf("%0d write bursts wait for their B", open_bursts));
      end
      if (w_seen && axi_wready) begin
        w_data.push_back(wdata_seen);
        w_strobe.push_back(wstrb_seen);
        w_last.push_back(wlast_seen);
      end
      if (b_seen && axi_bready) begin
        open_bursts--;
        void'(b_due.pop_front());
      end
      if (axi_arvalid) fail($sformatf("AR at %h without a read", axi_araddr));

      // a manager holds every request until it is accepted
      if (aw_seen && !axi_awready && (!axi_awvalid || axi_awaddr != awaddr_seen || axi_awlen != awlen_seen))
        fail($sformatf("AW withdrawn or changed before awready: was %h", awaddr_seen));
      if (w_seen && !axi_wready && (!axi_wvalid || axi_wdata != wdata_seen || axi_wstrb != wstrb_seen || axi_wlast != wlast_seen))
        fail("W withdrawn or changed before wready");

      // sample the outputs for the next edge
      aw_seen = axi_awvalid;
      awaddr_seen = axi_awaddr;
      awlen_seen = axi_awlen;
      w_seen = axi_wvalid;
      wdata_seen = axi_wdata;
      wstrb_seen = axi_wstrb;
      wlast_seen = axi_wlast;

      // W beats against the burst of the oldest AW, and that burst against the pieces in order
      forever begin
        burst b;
        burst want;
        if (addresses.size() == 0) break;
        if (w_data.size() < addresses[0].beats) break;
        b = addresses.pop_front();
        for (int i = 0; i < b.beats; i++) begin
          bit last;
          b.data.push_back(w_data.pop_front());
          b.strobe.push_back(w_strobe.pop_front());
          last = w_last.pop_front();
          if (last != (i == b.beats - 1))
            fail($sformatf("WLAST %b on beat %0d of a %0d-beat burst at %h", last, i + 1, b.beats, b.address));
        end
        b_due.push_back($realtime + 20.0 + real'(random.below(40)));
        bursts_checked++;
        if (expected.size() == 0) begin
          fail($sformatf("burst at %h that no write asked for", b.address));
          continue;
        end
        want = expected.pop_front();
        if (b.address != want.address || b.beats != want.beats) begin
          fail($sformatf("burst at %h of %0d beats, expected %h of %0d", b.address, b.beats, want.address, want.beats));
          continue;
        end
        for (int i = 0; i < b.beats; i++) begin
          if (b.strobe[i] != want.strobe[i])
            fail($sformatf("burst at %h beat %0d strobes %h, expected %h", b.address, i + 1, b.strobe[i], want.strobe[i]));
          for (int j = 0; j < 16; j++)
            if (want.strobe[i][j] && b.data[i][8*j +: 8] != want.data[i][8*j +: 8])
              fail($sformatf("burst at %h beat %0d byte %0d is %h, expected %h", b.address, i + 1, j, b.data[i][8*j +: 8],
                             want.data[i][8*j +: 8]));
        end
      end

      // drive
      b_seen = 0;
      if (!b_hold && b_due.size() > 0) b_seen = b_due[0] <= $realtime;
      axi_bvalid = b_seen;
      axi_awready = random.chance(70);
      axi_wready = random.chance(70);
    end
  end

  // REGISTER ACCESS
  task automatic register_write(bit [11:0] offset, bit [31:0] data);
    int waited;
    @(negedge cclk);
    reg_req = 1;
    reg_we = 1;
    reg_addr = offset;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge cclk);
      waited++;
    end while (!reg_ack && waited < 16);
    if (!reg_ack) fail($sformatf("register write to %h not acknowledged", offset));
    reg_req = 0;
  endtask

  // TESTS

  // Writes of one to sixteen beats across 16-byte and 256-byte boundaries. B responses are held at first, so that
  // the partition stops at its limit of bursts waiting for B.
  task automatic test_axi_port();
    send_write(64'h1000, 1, 4'h6, 4'h0);
    send_write(64'h1104, 2, 4'hE, 4'h3);
    send_write(64'h120C, 3, 4'h8, 4'h1);
    send_write(64'h1300, 64, 4'hF, 4'hF);
    send_write(64'h1480, 128, 4'hC, 4'h7);
    send_write(64'h17F8, 4, 4'hF, 4'hF);
    for (int i = 0; i < 24; i++) send_write(64'h4000 + 64'(64 * i), 1, 4'hF, 4'h0);
    b_hold = 1;
    #400;
    if (most_open != MAX_OPEN_BURSTS) fail($sformatf("%0d write bursts waited for B, expected %0d", most_open, MAX_OPEN_BURSTS));
    b_hold = 0;
    for (int i = 0; i < 60; i++) begin
      bit [63:0] address;
      int length;
      address = 64'h8000 + 64'(4 * random.below(1024));
      length = random.between(1, 128);
      if (length > (4096 - int'(address[11:0])) / 4) length = (4096 - int'(address[11:0])) / 4;
      send_write(address, length, 4'(random.between(1, 15)), 4'(random.between(1, 15)));
    end
  endtask

  // MAIN
  initial begin
    string test_name;
    random = new(64'd5);
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    lrst_n = 0;
    frst_n = 0;
    crst_n = 0;
    rate_sel = 1;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    fork
      begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: no verdict after %0.0f ns", WATCHDOG_NS));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none
    repeat (12) @(posedge cclk);
    #0.2;
    lrst_n = 1;
    frst_n = 1;
    crst_n = 1;
    checking = 1;

    // BAR 0 of 256 MB at 0 and window 0 over its first MB
    register_write(REG_BAR + BAR_CTRL, {18'h0, 6'd28, 8'h01});
    register_write(REG_WINDOW + WIN_LIMIT_LO, 32'h000F_FF00);
    register_write(REG_WINDOW + WIN_OFFSET_LO, WINDOW_OFFSET[31:0]);
    register_write(REG_WINDOW + WIN_CTRL, 32'h0000_0001);
    repeat (8) @(posedge cclk);

    if (test_name == "axi_port") test_axi_port();
    else fail($sformatf("unknown test '%s'", test_name));

    while ((sending.size() > 0 || current != null || expected.size() > 0 || open_bursts > 0) && $realtime < WATCHDOG_NS - 1000.0) #10;
    if (expected.size() > 0) fail($sformatf("%0d bursts never came, first at %h", expected.size(), expected[0].address));
    if (addresses.size() > 0 || w_data.size() > 0) fail($sformatf("%0d AW and %0d W beats left over", addresses.size(), w_data.size()));
    $display("%0d write bursts checked, at most %0d waiting for B", bursts_checked, most_open);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
