`timescale 1ns/1ps
package atu_tb_pkg;
  import atu_ref_pkg::*;

  // RESET TIMING
  // Control outputs are low from the third edge of their clock after the domain's reset input falls. The link side
  // learns of a fabric reset through a synchronizer, so the bench gives it 16 link cycles. After frst_n rises, the
  // link side can run briefly before the fabric side raises its hold again, so only a low rx_ready seen 22 ns or
  // more after the rise marks the handshake that ends the reset's effect.
  // The link reset held from power-up is checked from the sixth edge instead, because the link clock mux has no
  // reset and must settle first.
  localparam int RESET_EDGES = 3;
  localparam int POWER_UP_EDGES = 6;
  localparam int FABRIC_NOTICE_CYCLES = 17;
  localparam real FABRIC_HANDSHAKE_NS = 22.0;

  // TRAFFIC KINDS
  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_WORKLOAD = 2;

  // REGISTER LAYOUTS
  localparam int LAYOUT_NONE = -1;               // left as reset
  localparam int LAYOUT_BASIC = 0;               // BAR 0 and window 0
  localparam int LAYOUT_TWO = 1;                 // and a 4DW window on BAR 2
  localparam int LAYOUT_STROBES = 2;             // and a window whose offset is 256 bytes off 4 KB
  localparam int LAYOUT_ORDERING = 3;            // window 0 shortened, an error window after it
  localparam int LAYOUT_EDGES = 4;               // window limits and overlaps
  localparam int LAYOUT_EDGES_48 = 5;            // 48-bit edges, a 4DW window, a window outside its BAR
  localparam int LAYOUT_HIGH = 6;                // and a 4 KB BAR 1 with address bits 35 and 15 set, inside a
                                                 // window 1 that reaches up to the top of 48 bits

  // ADDRESS PLAN
  // BAR 0 and window 0 start at 0 and need no base writes, which keeps set-up short. Every port has its own
  // AXI region, so no two ports share an address.
  function automatic bit [63:0] bar0_base(int p);
    return 64'h0;
  endfunction

  function automatic bit [63:0] bar2_base(int p);
    return 64'h0000_0040_0000_0000 + (64'(p) << 32);
  endfunction

  function automatic bit [63:0] bar1_high_base();
    return 64'h0000_0008_0000_8000;
  endfunction

  function automatic bit [63:0] window_base(int p, int w);
    return w == 0 ? bar0_base(p) : bar2_base(p);
  endfunction

  function automatic bit [47:0] window_axi(int p, int w);
    return region_base(p) + (w == 0 ? 48'h10_0000 : 48'h40_0000);
  endfunction

  function automatic bit [15:0] completer_id(int p);
    return 16'hC001 | (16'(p) << 8);
  endfunction

  function automatic bit [48:0] offset_to(bit [47:0] axi, bit [63:0] base);
    return 49'({1'b0, axi}) - 49'(base[47:0]);
  endfunction

  function automatic bit [15:0] port_address(int p, bit [11:0] offset);
    return {1'b0, 3'(p), offset};
  endfunction

  // PINS
  // The steps below see the design only through these copies, which the bench's clocked loops fill and apply.
  class link_pins;
    bit         lrst_n;
    bit         frst_n;
    int         reset_edges;                     // link clock edges since lrst_n fell
    bit         rx_ready;
    bit         rx_np_ready;
    bit         tx_valid;
    bit         tx_sop;
    bit         tx_eop;
    bit [127:0] tx_data;
    bit         rx_valid;
    bit         rx_sop;
    bit         rx_eop;
    bit [127:0] rx_data;
    bit         tx_ready;
  endclass

  class noc_pins;
    bit         frst_n;
    int         reset_edges;                     // fclk edges since frst_n fell
    bit         awvalid;
    bit [5:0]   awid;
    bit [47:0]  awaddr;
    bit [7:0]   awlen;
    bit         wvalid;
    bit [511:0] wdata;
    bit [63:0]  wstrb;
    bit         wlast;
    bit         bready;
    bit         arvalid;
    bit [5:0]   arid;
    bit [47:0]  araddr;
    bit         rready;
    bit         awready;
    bit         wready;
    bit         arready;
    bit         bvalid;
    bit [5:0]   bid;
    bit [1:0]   bresp;
    bit         rvalid;
    bit [5:0]   rid;
    bit [511:0] rdata;
    bit [1:0]   rresp;
  endclass

  class register_pins;
    bit         crst_n;
    int         reset_edges;                     // cclk edges since crst_n fell
    bit         ack;
    bit [31:0]  rdata;
    bit         req;
    bit         we;
    bit [15:0]  addr;
    bit [31:0]  wdata;
  endclass

  // TRANSACTION LAYER OF ONE PORT
  class link_state;
    int         port;
    rng         random;
    tlp         pending[$];
    tlp         current;

    // stimulus settings
    int         traffic;
    int         rx_gap_pct;
    int         tx_ready_pct;
    bit         tx_stall;
    bit         hold;
    int         read_pct;
    int         other_pct;
    int         poison_pct;
    int         max_read_dw;
    int         max_write_dw;
    int         windows_used;
    int         span;
    int         workload_index;

    // stream state
    bit         rx_valid_driven;
    bit         rx_sop_driven;
    bit         rx_eop_driven;
    bit [127:0] rx_data_driven;
    bit         tx_ready_driven;
    bit         rx_ready_seen;
    bit         rx_np_ready_seen;
    bit         tx_valid_seen;
    bit         tx_sop_seen;
    bit         tx_eop_seen;
    bit [127:0] tx_data_seen;
    bit [127:0] assembly[$];
    bit         in_reset;
    bit         power_up;                        // link reset held since time 0
    int         fabric_low_cycles;
    bit         fabric_high;
    real        fabric_rise_ns;
    tlp         flush_tlp;                       // the TLP in progress as a fabric reset is noticed
    int         settle_state;
    bit [7:0]   next_tag;

    // counts
    longint     cycle;
    bit         measuring;
    longint     measured_cycles;
    longint     rx_beats;
    longint     tx_beats;
    bit         tx_mark;
    longint     tx_first_cycle;
    longint     tx_last_cycle;
    int         sent;
    int         unsettled_accepts;
    int         aborted;
    int         completions;
    int         np_low_cycles;
    int         writes_while_np_low;
    longint     rx_refused;                      // measured cycles with a beat offered and rx_ready low
    longint     np_waiting;                      // measured cycles with only a read to offer and rx_np_ready low
    longint     tx_empty;                        // measured cycles with tx_ready high and nothing offered
    real        read_latency_ns;                 // header accepted to first completion beat, summed
    int         reads_timed;

    // completer ID change
    bit         id_change;
    bit [15:0]  id_old;
    bit [15:0]  id_new;
    real        id_settled_ns;                   // from then on only the new ID
    int         id_old_count;
    int         id_new_count;

    function new(int p, bit [63:0] seed);
      port = p;
      random = new(seed + 64'(p) * 64'h1000_0001);
      current = null;
      traffic = TRAFFIC_NONE;
      rx_gap_pct = 0;
      tx_ready_pct = 100;
      tx_stall = 0;
      hold = 0;
      read_pct = 50;
      other_pct = 0;
      poison_pct = 0;
      max_read_dw = 256;
      max_write_dw = 128;
      windows_used = 1;
      span = 65536;
      workload_index = 0;
      rx_valid_driven = 0;
      rx_sop_driven = 0;
      rx_eop_driven = 0;
      rx_data_driven = 0;
      tx_ready_driven = 0;
      rx_ready_seen = 0;
      rx_np_ready_seen = 0;
      tx_valid_seen = 0;
      tx_sop_seen = 0;
      tx_eop_seen = 0;
      tx_data_seen = 0;
      in_reset = 0;
      power_up = 1;
      fabric_low_cycles = 0;
      fabric_high = 0;
      fabric_rise_ns = 0.0;
      flush_tlp = null;
      settle_state = 0;
      next_tag = 0;
      cycle = 0;
      measuring = 0;
      measured_cycles = 0;
      rx_beats = 0;
      tx_beats = 0;
      tx_mark = 0;
      tx_first_cycle = -1;
      tx_last_cycle = -1;
      sent = 0;
      unsettled_accepts = 0;
      aborted = 0;
      completions = 0;
      np_low_cycles = 0;
      writes_while_np_low = 0;
      rx_refused = 0;
      np_waiting = 0;
      tx_empty = 0;
      read_latency_ns = 0.0;
      reads_timed = 0;
      id_change = 0;
      id_old = 0;
      id_new = 0;
      id_settled_ns = 0.0;
      id_old_count = 0;
      id_new_count = 0;
    endfunction

    function bit idle();
      return current == null && pending.size() == 0;
    endfunction
  endclass

  // NOC SUBORDINATE OF ONE NOC PORT
  class noc_burst;
    bit [5:0]   id;
    bit [47:0]  address;
    int         beats;
    bit [511:0] data[$];
    bit [63:0]  strobe[$];
    longint     ready_cycle;
    bit         error;
  endclass

  class noc_read;
    bit [5:0]   id;
    bit [47:0]  address;
    bit [511:0] data;
    bit [1:0]   resp;
    longint     ready_cycle;
  endclass

  class noc_state;
    rng         random;
    int         aw_ready_pct;
    int         w_ready_pct;
    int         ar_ready_pct;
    int         read_latency;
    int         read_jitter;
    int         write_latency;
    int         write_jitter;
    bit         out_of_order;
    bit         when_due;                        // responses in the order they fall due, whatever the AR order
    bit         aw_after_w;                      // awready low from an AW until its last W beat
    bit         b_hold;                          // B responses held back
    bit         r_hold;                          // R beats held back
    int         line_extra [bit [41:0]];         // per line, read jitter in place of a random one
    bit [47:0]  slow_page [4];                   // per partition, a 4 KB target that answers writes late
    int         slow_extra;
    int         open_bursts[4];                  // per partition, NoC bursts without B
    int         w_idle_cycles;                   // cycles with an AW waiting for W and no W beat taken
    bit         measuring;
    longint     r_offered;
    longint     r_refused;

    noc_burst   addresses[$];
    bit [511:0] w_data[$];
    bit [63:0]  w_strobe[$];
    bit         w_last[$];
    noc_burst   responses[$];
    noc_read    reads[$];
    noc_burst   b_current;
    noc_read    r_current;

    noc_pins    seen;                            // manager outputs sampled for the next edge
    bit         aw_ready_driven;
    bit         w_ready_driven;
    bit         ar_ready_driven;
    bit         b_valid_driven;
    bit         r_valid_driven;

    bit         in_reset;
    longint     cycle;
    int         bursts;
    int         write_beats;
    int         read_beats;

    function new(bit [63:0] seed);
      random = new(seed);
      aw_ready_pct = 100;
      w_ready_pct = 100;
      ar_ready_pct = 100;
      read_latency = 50;
      read_jitter = 8;
      write_latency = 50;
      write_jitter = 8;
      out_of_order = 1;
      when_due = $test$plusargs("noc_when_due");
      aw_after_w = $test$plusargs("noc_aw_after_w");
      b_hold = 0;
      r_hold = 0;
      foreach (slow_page[i]) slow_page[i] = 0;
      slow_extra = 0;
      in_reset = 0;
      cycle = 0;
      bursts = 0;
      write_beats = 0;
      read_beats = 0;
      measuring = 0;
      r_offered = 0;
      r_refused = 0;
      clear();
    endfunction

    function void clear();
      addresses.delete();
      w_data.delete();
      w_strobe.delete();
      w_last.delete();
      responses.delete();
      reads.delete();
      b_current = null;
      r_current = null;
      seen = new();
      aw_ready_driven = 0;
      w_ready_driven = 0;
      ar_ready_driven = 0;
      b_valid_driven = 0;
      r_valid_driven = 0;
      foreach (open_bursts[i]) open_bursts[i] = 0;
      w_idle_cycles = 0;
      line_extra.delete();
    endfunction

    function bit idle();
      return addresses.size() == 0 && w_data.size() == 0 && responses.size() == 0 && reads.size() == 0
             && b_current == null && r_current == null;
    endfunction
  endclass

  // REGISTER PORT ACCESS
  class register_item;
    bit         write;
    bit [15:0]  address;
    bit [31:0]  wdata;
    bit [31:0]  rdata;
    bit         done;
    real        done_ns;                         // the requester saw the acknowledge
  endclass

  // BENCH
  // Everything without a delay lives here, so that the simulator compiles it once instead of at every call.
  class bench_env;
    atu_ref       model;
    link_state    link [PORTS];
    noc_state     noc [2];
    bit [511:0]   noc_memory [bit [41:0]];
    bit           noc_written [bit [41:0]];
    register_item register_queue[$];
    register_item register_current;
    bit           register_ack_before;
    int           register_wait;
    int           register_accesses;
    string        test_name;
    int           errors;
    bit           verbose;
    int           port_layout [PORTS];
    int           port_traffic [PORTS];
    int           ports_ready;

    function new(bit [63:0] seed, string name, bit chatty);
      model = new();
      for (int p = 0; p < PORTS; p++) begin
        link[p] = new(p, seed);
        port_layout[p] = LAYOUT_BASIC;
        port_traffic[p] = TRAFFIC_NONE;
      end
      for (int k = 0; k < 2; k++) noc[k] = new(seed * 64'd7 + 64'(k) + 64'd11);
      register_current = null;
      register_ack_before = 0;
      register_wait = 0;
      register_accesses = 0;
      test_name = name;
      errors = 0;
      verbose = chatty;
      ports_ready = 0;
    endfunction

    function void note(string message);
      if (verbose) $display("%0.3f %s", $realtime, message);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40) $display("ERROR %0.3f ns test=%s: %s", $realtime, test_name, message);
      if (errors == 41) $display("ERROR further errors not shown");
    endfunction

    // REQUESTS
    function tlp make_tlp(int p, tlp_kind_e kind, bit [63:0] address, int length_dw, bit [3:0] first_be, bit [3:0] last_be);
      link_state s;
      tlp t;
      s = link[p];
      t = new();
      t.port = p;
      t.kind = kind;
      t.address = {address[63:2], 2'b00};
      t.length_dw = length_dw;
      t.first_be = first_be;
      t.last_be = length_dw == 1 ? 4'h0 : last_be;
      t.requester_id = {8'(p + 1), 8'(s.random.below(256))};
      t.tc = 3'(s.random.below(8));
      t.attr = 3'(s.random.below(8));
      t.kind_type = TYPE_MEMORY;
      if (kind == TLP_READ) begin
        t.fmt = address[63:32] != 0 ? FMT_4DW : FMT_3DW;
        t.tag = s.next_tag;
        s.next_tag++;
      end else begin
        t.fmt = address[63:32] != 0 ? FMT_4DW_DATA : FMT_3DW_DATA;
        t.tag = 8'(s.random.below(256));
        for (int i = 0; i < 4 * length_dw; i++) t.payload.push_back(8'(s.random.below(256)));
      end
      t.encode(s.random);
      return t;
    endfunction

    // TLPs that the transaction layer would keep for itself; the design must drop them whole.
    function tlp make_other(int p);
      link_state s;
      tlp t;
      s = link[p];
      t = new();
      t.port = p;
      t.kind = TLP_OTHER;
      t.address = bar0_base(p) + 64'(s.random.below(1024) * 4);
      t.length_dw = 1 + s.random.below(8);
      t.first_be = 4'hF;
      t.last_be = t.length_dw == 1 ? 4'h0 : 4'hF;
      t.requester_id = {8'(p + 1), 8'(s.random.below(256))};
      t.tag = 8'(s.random.below(256));
      case (s.random.below(6))
        0: {t.fmt, t.kind_type} = {FMT_3DW, 5'b00001};            // MRdLk
        1: {t.fmt, t.kind_type} = {FMT_3DW, 5'b00100};            // CfgRd0
        2: {t.fmt, t.kind_type} = {FMT_3DW_DATA, 5'b00010};       // IOWr
        3: {t.fmt, t.kind_type} = {FMT_4DW_DATA, 5'b10000};       // MsgD
        4: {t.fmt, t.kind_type} = {FMT_3DW, TYPE_COMPLETION};     // Cpl
        default: {t.fmt, t.kind_type} = {FMT_3DW_DATA, TYPE_COMPLETION};
      endcase
      if (t.fmt[1]) for (int i = 0; i < 4 * t.length_dw; i++) t.payload.push_back(8'(s.random.below(256)));
      t.encode(s.random);
      return t;
    endfunction

    function bit non_posted(tlp t);
      if (t.kind == TLP_READ) return 1;
      if (t.kind == TLP_WRITE) return 0;
      return t.kind_type != TYPE_COMPLETION && t.kind_type[4:3] != 2'b10;
    endfunction

    function void random_enables(link_state s, int length_dw, output bit [3:0] first_be, output bit [3:0] last_be);
      bit [3:0] leading[4];
      bit [3:0] trailing[4];
      leading = '{4'hF, 4'hE, 4'hC, 4'h8};
      trailing = '{4'hF, 4'h7, 4'h3, 4'h1};
      if (length_dw == 1) begin
        first_be = 4'(s.random.between(1, 15));
        last_be = 0;
      end else begin
        first_be = s.random.chance(60) ? 4'hF : leading[s.random.below(4)];
        last_be = s.random.chance(60) ? 4'hF : trailing[s.random.below(4)];
      end
    endfunction

    function int random_length(link_state s, int limit);
      int length;
      case (s.random.below(10))
        0, 1, 2, 3: length = s.random.between(1, 4);
        4, 5, 6:    length = s.random.between(5, 32);
        7, 8:       length = s.random.between(33, 128);
        default:    length = s.random.between(1, limit);
      endcase
      return length > limit ? limit : length;
    endfunction

    function tlp random_request(link_state s);
      int p;
      int w;
      int offset;
      int room;
      int length;
      bit [3:0] first_be;
      bit [3:0] last_be;
      tlp t;
      p = s.port;
      if (s.random.chance(s.other_pct)) return make_other(p);
      w = s.random.below(s.windows_used);
      offset = 4 * s.random.below(s.span / 4);
      room = (4096 - offset % 4096) / 4;
      if (s.random.chance(s.read_pct)) begin
        length = random_length(s, s.max_read_dw);
        if (length > room) length = room;
        random_enables(s, length, first_be, last_be);
        return make_tlp(p, TLP_READ, window_base(p, w) + 64'(offset), length, first_be, last_be);
      end
      length = random_length(s, s.max_write_dw);
      if (length > room) length = room;
      random_enables(s, length, first_be, last_be);
      t = make_tlp(p, TLP_WRITE, window_base(p, w) + 64'(offset), length, first_be, last_be);
      if (s.random.chance(s.poison_pct)) begin
        t.poisoned = 1;
        t.encode(s.random);
      end
      return t;
    endfunction

    // Aligned 512-byte writes and reads in turn; each read fetches what was written eight pairs earlier.
    function tlp workload_request(link_state s);
      int index;
      bit [63:0] base;
      index = s.workload_index / 2;
      base = window_base(s.port, 0);
      s.workload_index++;
      if (s.workload_index % 2 == 1) return make_tlp(s.port, TLP_WRITE, base + 64'((index % 64) * 512), 128, 4'hF, 4'hF);
      return make_tlp(s.port, TLP_READ, base + 64'(((index + 56) % 64) * 512), 128, 4'hF, 4'hF);
    endfunction

    // A posted TLP may pass a non-posted one that rx_np_ready holds back, never the other way round.
    function tlp next_request(link_state s);
      tlp t;
      if (s.pending.size() == 0) begin
        if (s.traffic == TRAFFIC_RANDOM) s.pending.push_back(random_request(s));
        if (s.traffic == TRAFFIC_WORKLOAD) s.pending.push_back(workload_request(s));
      end
      if (s.pending.size() == 0) return null;
      if (!non_posted(s.pending[0]) || s.rx_np_ready_seen) begin
        t = s.pending[0];
        void'(s.pending.pop_front());
        return t;
      end
      foreach (s.pending[i]) begin
        if (!non_posted(s.pending[i])) begin
          t = s.pending[i];
          s.pending.delete(i);
          return t;
        end
      end
      return null;
    endfunction

    function void send(tlp t);
      link[t.port].pending.push_back(t);
    endfunction

    function tlp read_at(int p, bit [63:0] address, int length_dw, bit [3:0] first_be = 4'hF, bit [3:0] last_be = 4'hF);
      tlp t;
      t = make_tlp(p, TLP_READ, address, length_dw, first_be, last_be);
      send(t);
      return t;
    endfunction

    function tlp write_at(int p, bit [63:0] address, int length_dw, bit [3:0] first_be = 4'hF, bit [3:0] last_be = 4'hF);
      tlp t;
      t = make_tlp(p, TLP_WRITE, address, length_dw, first_be, last_be);
      send(t);
      return t;
    endfunction

    // Random requests inside 4 KB pages of a range.
    function void random_mix(int p, bit [63:0] base, int bytes, int count, int read_pct, int max_dw);
      for (int i = 0; i < count; i++) begin
        bit [63:0] address;
        int length;
        bit [3:0] first_be;
        bit [3:0] last_be;
        address = base + 64'(4 * link[p].random.below(bytes / 4));
        length = random_length(link[p], max_dw);
        if (length > (4096 - int'(address[11:0])) / 4) length = (4096 - int'(address[11:0])) / 4;
        random_enables(link[p], length, first_be, last_be);
        if (link[p].random.chance(read_pct)) void'(read_at(p, address, length, first_be, last_be));
        else void'(write_at(p, address, length, first_be, last_be));
      end
    endfunction

    // NoC reads of a port that the bench's NoC has taken and not yet answered.
    function int noc_reads_open(int p);
      noc_state n;
      int count;
      n = noc[p / 4];
      count = 0;
      foreach (n.reads[i]) if (n.reads[i].id[5:4] == 2'(p % 4)) count++;
      if (n.r_current != null && n.r_current.id[5:4] == 2'(p % 4)) count++;
      return count;
    endfunction

    function void pace(int p, int gap_pct, int ready_pct);
      link[p].rx_gap_pct = gap_pct;
      link[p].tx_ready_pct = ready_pct;
    endfunction

    function void traffic_off();
      for (int p = 0; p < PORTS; p++) link[p].traffic = TRAFFIC_NONE;
    endfunction

    // TRANSACTION LAYER STEP
    // Every step runs at the falling edge of the link clock: the transfers of the rising edge before are taken
    // from what was driven and seen in the step before, then the outputs are sampled and the inputs driven for
    // the next rising edge. Stepping on falling edges adds no time steps to the simulation.
    function void link_step(int p, link_pins pins);
      link_state s;
      real now;
      bit rx_fire;
      bit tx_fire;
      s = link[p];
      now = $realtime;
      s.cycle++;
      rx_fire = s.rx_valid_driven && s.rx_ready_seen;
      tx_fire = s.tx_ready_driven && s.tx_valid_seen;

      // receive transfer
      if (rx_fire) begin
        tlp t;
        t = s.current;
        if (model.unsettled[p]) t.uncertain = 1;
        if (t.beats_accepted == 0) begin
          t.accept_ns = now;
          if (model.unsettled[p]) s.unsettled_accepts++;
          if (t.kind == TLP_READ) model.accept_read(t, now);
          if (!s.rx_np_ready_seen && t.kind == TLP_WRITE) s.writes_while_np_low++;
        end
        t.beats_accepted++;
        if (s.measuring) s.rx_beats++;
        if (verbose) $display("%0.3f port %0d rx beat %0d of %s", now, p, t.beats_accepted, t.describe());
        if (t.beats_accepted == t.beats.size()) begin
          if (t.kind == TLP_WRITE) model.accept_write(t, now);
          s.current = null;
          s.sent++;
        end
      end

      // transmit transfer
      if (tx_fire) begin
        if (s.measuring) s.tx_beats++;
        if (verbose) $display("%0.3f port %0d tx sop %b eop %b %h", now, p, s.tx_sop_seen, s.tx_eop_seen, s.tx_data_seen);
        if (s.tx_mark) begin
          if (s.tx_first_cycle < 0) s.tx_first_cycle = s.cycle;
          s.tx_last_cycle = s.cycle;
        end
        if (s.assembly.size() == 0 && !s.tx_sop_seen) fail($sformatf("port %0d transmit beat without start: %h", p, s.tx_data_seen));
        else if (s.assembly.size() > 0 && s.tx_sop_seen) begin
          fail($sformatf("port %0d completion restarted after %0d beats: %h", p, s.assembly.size(), s.tx_data_seen));
          s.assembly.delete();
        end
        if (s.assembly.size() > 0 || s.tx_sop_seen) begin
          int beats;
          s.assembly.push_back(s.tx_data_seen);
          beats = s.assembly[0][30] ? 1 + (int'(s.assembly[0][9:0]) + 3) / 4 : 1;
          if (s.assembly[0][30] && s.assembly[0][9:0] == 0) beats = 257;
          if (s.id_change && s.assembly.size() == 1) begin
            bit [15:0] id;
            id = s.assembly[0][63:48];
            if (id == s.id_new) s.id_new_count++;
            else if (id == s.id_old) s.id_old_count++;
            else fail($sformatf("port %0d completer ID %h, neither the old %h nor the new %h", p, id, s.id_old, s.id_new));
            if (id != s.id_new && now > s.id_settled_ns)
              fail($sformatf("port %0d completer ID %h %0.1f ns after CPL_ID %h was acknowledged", p, id,
                             now - s.id_settled_ns + 120.0, s.id_new));
          end
          if (s.measuring && s.assembly.size() == 1 && model.outstanding(p) > 0 && model.expected[p][0].next_piece == 0) begin
            s.read_latency_ns += now - model.expected[p][0].request.accept_ns;
            s.reads_timed++;
          end
          if (s.assembly.size() == beats || s.tx_eop_seen) begin
            string problem;
            if (s.assembly.size() != beats || !s.tx_eop_seen)
              fail($sformatf("port %0d completion %h ended after %0d beats, its length gives %0d", p, s.assembly[0][95:0],
                             s.assembly.size(), beats));
            problem = model.check_completion(p, s.assembly, now);
            if (problem != "") fail(problem);
            s.completions++;
            s.assembly.delete();
          end
        end
      end

      // fabric reset as the link side sees it
      if (!pins.frst_n) s.fabric_low_cycles++;
      else s.fabric_low_cycles = 0;
      if (pins.frst_n && !s.fabric_high) s.fabric_rise_ns = now;
      s.fabric_high = pins.frst_n;

      // link reset
      if (!pins.lrst_n) begin
        if (!s.in_reset) begin
          s.in_reset = 1;
          if (s.current != null && s.current.kind == TLP_WRITE) model.partial_write(s.current, now);
          if (s.current != null) s.aborted++;
          s.current = null;
          s.flush_tlp = null;
          s.assembly.delete();
          model.link_reset(p, now);
        end
        if (pins.reset_edges >= (s.power_up ? POWER_UP_EDGES : RESET_EDGES) &&
            (pins.rx_ready || pins.rx_np_ready || pins.tx_valid))
          fail($sformatf("port %0d in link reset, edge %0d: rx_ready %b rx_np_ready %b tx_valid %b", p, pins.reset_edges,
                         pins.rx_ready, pins.rx_np_ready, pins.tx_valid));
        s.rx_valid_driven = 0;
        s.rx_sop_driven = 0;
        s.rx_eop_driven = 0;
        s.tx_ready_driven = 0;
        s.rx_ready_seen = 0;
        s.tx_valid_seen = 0;
        pins.rx_valid = 0;
        pins.rx_sop = 0;
        pins.rx_eop = 0;
        pins.rx_data = s.rx_data_driven;
        pins.tx_ready = 0;
        return;
      end
      s.in_reset = 0;
      s.power_up = 0;

      // a completion beat stays until it is taken, and a started completion runs to its end
      if (s.assembly.size() > 0 && !pins.tx_valid) fail($sformatf("port %0d tx_valid fell inside a completion", p));
      if (s.tx_valid_seen && !s.tx_ready_driven) begin
        if (!pins.tx_valid || pins.tx_sop != s.tx_sop_seen || pins.tx_eop != s.tx_eop_seen || pins.tx_data != s.tx_data_seen)
          fail($sformatf("port %0d transmit beat withdrawn or changed before tx_ready: was %h", p, s.tx_data_seen));
      end

      // in a fabric reset only a TLP already in progress may go on, and rx_ready is low after its last beat
      if (s.fabric_low_cycles == FABRIC_NOTICE_CYCLES)
        s.flush_tlp = s.current != null && s.current.beats_accepted > 0 ? s.current : null;
      if (s.fabric_low_cycles >= FABRIC_NOTICE_CYCLES) begin
        if (pins.rx_np_ready) fail($sformatf("port %0d rx_np_ready high during fabric reset", p));
        if (pins.rx_ready && (s.flush_tlp == null || s.current != s.flush_tlp))
          fail($sformatf("port %0d rx_ready high during fabric reset with no TLP in progress", p));
      end
      if (s.flush_tlp != null && s.current == s.flush_tlp && !pins.rx_ready)
        fail($sformatf("port %0d rx_ready fell after beat %0d of %0d of the TLP in progress at a fabric reset", p,
                       s.current.beats_accepted, s.current.beats.size()));
      if (s.settle_state == 1 && pins.frst_n && !pins.rx_ready && now - s.fabric_rise_ns >= FABRIC_HANDSHAKE_NS) s.settle_state = 2;
      if (s.settle_state == 2 && pins.frst_n && pins.rx_ready) begin
        s.settle_state = 0;
        model.unsettled[p] = 0;
      end

      // sample the outputs for the next edge
      s.rx_ready_seen = pins.rx_ready;
      s.rx_np_ready_seen = pins.rx_np_ready;
      s.tx_valid_seen = pins.tx_valid;
      s.tx_sop_seen = pins.tx_sop;
      s.tx_eop_seen = pins.tx_eop;
      s.tx_data_seen = pins.tx_data;
      if (!s.rx_np_ready_seen) s.np_low_cycles++;
      if (s.measuring) begin
        s.measured_cycles++;
        if (s.rx_valid_driven && !rx_fire && !pins.rx_ready) s.rx_refused++;
        if (s.tx_ready_driven && !pins.tx_valid) s.tx_empty++;
        if (s.current == null && s.pending.size() > 0 && !pins.rx_np_ready && non_posted(s.pending[0])) s.np_waiting++;
      end

      // receive stream: an offered beat stays until it is taken
      if (!(s.rx_valid_driven && !rx_fire)) begin
        bit present;
        present = 0;
        if (s.current == null) begin
          if (!s.hold && !s.random.chance(s.rx_gap_pct)) begin
            s.current = next_request(s);
            present = s.current != null;
          end
        end else present = !s.random.chance(s.rx_gap_pct);
        if (present) begin
          s.rx_sop_driven = s.current.beats_accepted == 0;
          s.rx_eop_driven = s.current.beats_accepted == s.current.beats.size() - 1;
          s.rx_data_driven = s.current.beats[s.current.beats_accepted];
        end else begin
          s.rx_sop_driven = 0;
          s.rx_eop_driven = 0;
          s.rx_data_driven = {s.random.next(), s.random.next()};
        end
        s.rx_valid_driven = present;
      end
      s.tx_ready_driven = !s.hold && !s.tx_stall && s.random.chance(s.tx_ready_pct);
      pins.rx_valid = s.rx_valid_driven;
      pins.rx_sop = s.rx_sop_driven;
      pins.rx_eop = s.rx_eop_driven;
      pins.rx_data = s.rx_data_driven;
      pins.tx_ready = s.tx_ready_driven;
    endfunction

    // NOC SUBORDINATE STEP
    // The simulator evaluates both arms of a conditional, and reading a missing key would add it, so the key is
    // tested first in a statement of its own.
    function bit [511:0] noc_line(bit [41:0] line);
      if (noc_memory.exists(line)) return noc_memory[line];
      return initial_line(line);
    endfunction

    // Writes take effect when their B is first offered and reads take their data when the AR is accepted, so
    // a read that passes a write whose B has not returned sees old data.
    function void noc_apply(noc_burst b);
      if (b.error) return;
      for (int i = 0; i < b.beats; i++) begin
        bit [41:0] line;
        bit [511:0] value;
        line = b.address[47:6] + 42'(i);
        value = noc_line(line);
        for (int j = 0; j < 64; j++) if (b.strobe[i][j]) value[8*j +: 8] = b.data[i][8*j +: 8];
        noc_memory[line] = value;
        noc_written[line] = 1;
      end
    endfunction

    function void noc_check_owner(int k, bit [5:0] id, bit [47:0] address, string channel);
      int owner;
      owner = region_port(address);
      if (owner < 0) return;
      if (owner / 4 != k || id[5:4] != 2'(owner % 4))
        fail($sformatf("noc%0d %s ID %h for address %h of port %0d", k, channel, id, address, owner));
    endfunction

    // An ID's responses stay in order; among IDs any ready one may go first, or the one due first.
    function int noc_pick(noc_state n, bit [5:0] ids[$], longint ready[$]);
      int eligible[$];
      foreach (ids[i]) begin
        bit older;
        older = 0;
        for (int j = 0; j < i; j++) if (ids[j] == ids[i]) older = 1;
        if (!older && ready[i] <= n.cycle) eligible.push_back(i);
      end
      if (eligible.size() == 0) return -1;
      if (n.when_due) begin
        int first;
        first = eligible[0];
        foreach (eligible[e]) if (ready[eligible[e]] < ready[first]) first = eligible[e];
        return first;
      end
      return n.out_of_order ? eligible[n.random.below(eligible.size())] : eligible[0];
    endfunction

    function void noc_step(int k, noc_pins pins);
      noc_state n;
      noc_pins seen;
      bit w_fire;
      n = noc[k];
      seen = n.seen;
      n.cycle++;
      w_fire = seen.wvalid && n.w_ready_driven;

      // transfers at the edge just passed
      if (seen.awvalid && n.aw_ready_driven) begin
        noc_burst b;
        int owner;
        owner = int'(seen.awid[5:4]);
        n.open_bursts[owner]++;
        if (n.open_bursts[owner] > 16)
          fail($sformatf("noc%0d partition %0d has %0d NoC bursts without B", k, owner, n.open_bursts[owner]));
        b = new();
        b.id = seen.awid;
        b.address = seen.awaddr;
        b.beats = int'(seen.awlen) + 1;
        b.error = axi_error(seen.awaddr);
        if (seen.awid[3:0] != 0) fail($sformatf("noc%0d write ID %h, low bits must be zero", k, seen.awid));
        if (seen.awlen > 3 || seen.awaddr[5:0] != 0 || seen.awaddr[47:12] != 36'((seen.awaddr + 48'(64 * int'(seen.awlen))) >> 12))
          fail($sformatf("noc%0d write burst at %h with AWLEN %0d", k, seen.awaddr, seen.awlen));
        noc_check_owner(k, seen.awid, seen.awaddr, "write");
        if (verbose) $display("%0.3f noc%0d AW id %h addr %h len %0d", $realtime, k, seen.awid, seen.awaddr, seen.awlen);
        n.addresses.push_back(b);
        n.bursts++;
      end
      if (w_fire) begin
        n.w_data.push_back(seen.wdata);
        n.w_strobe.push_back(seen.wstrb);
        n.w_last.push_back(seen.wlast);
        n.write_beats++;
        if (verbose) $display("%0.3f noc%0d W strb %h last %b", $realtime, k, seen.wstrb, seen.wlast);
      end
      if (seen.arvalid && n.ar_ready_driven) begin
        noc_read r;
        bit [41:0] line;
        int jitter;
        r = new();
        r.id = seen.arid;
        r.address = seen.araddr;
        line = seen.araddr[47:6];
        r.data = noc_line(line);
        r.resp = axi_error(seen.araddr) ? 2'b10 : 2'b00;
        if (r.resp != 0) r.data = {8{n.random.next()}};
        jitter = n.random.below(n.read_jitter + 1);
        if (n.line_extra.exists(line)) begin
          jitter = n.line_extra[line];
          n.line_extra.delete(line);
        end
        r.ready_cycle = n.cycle + n.read_latency + jitter;
        noc_check_owner(k, seen.arid, seen.araddr, "read");
        if (seen.araddr[5:0] != 0) fail($sformatf("noc%0d read address %h not line aligned", k, seen.araddr));
        if (verbose) $display("%0.3f noc%0d AR id %h addr %h", $realtime, k, seen.arid, seen.araddr);
        n.reads.push_back(r);
        n.read_beats++;
      end
      if (n.b_valid_driven && seen.bready) begin
        if (verbose) $display("%0.3f noc%0d B id %h", $realtime, k, n.b_current.id);
        n.open_bursts[int'(n.b_current.id[5:4])]--;
        n.b_current = null;
      end
      if (n.measuring && n.r_valid_driven) begin
        n.r_offered++;
        if (!seen.rready) n.r_refused++;
      end
      if (n.r_valid_driven && seen.rready) begin
        if (verbose) $display("%0.3f noc%0d R id %h addr %h data %h", $realtime, k, n.r_current.id, n.r_current.address,
                              n.r_current.data[127:0]);
        n.r_current = null;
      end

      // the fabric reset takes the NoC ports down too
      if (!pins.frst_n) begin
        if (!n.in_reset) begin
          n.in_reset = 1;
          n.clear();
        end
        if (pins.reset_edges >= RESET_EDGES && (pins.awvalid || pins.wvalid || pins.arvalid || pins.bready || pins.rready))
          fail($sformatf("noc%0d control output high in fabric reset, edge %0d: awvalid %b wvalid %b arvalid %b bready %b rready %b",
                         k, pins.reset_edges, pins.awvalid, pins.wvalid, pins.arvalid, pins.bready, pins.rready));
        pins.awready = 0;
        pins.wready = 0;
        pins.arready = 0;
        pins.bvalid = 0;
        pins.bid = 0;
        pins.bresp = 0;
        pins.rvalid = 0;
        pins.rid = 0;
        pins.rdata = 0;
        pins.rresp = 0;
        return;
      end
      n.in_reset = 0;

      // a manager holds every request until it is accepted
      if (seen.awvalid && !n.aw_ready_driven &&
          (!pins.awvalid || pins.awid != seen.awid || pins.awaddr != seen.awaddr || pins.awlen != seen.awlen))
        fail($sformatf("noc%0d AW withdrawn or changed before awready: was %h", k, seen.awaddr));
      if (seen.wvalid && !n.w_ready_driven &&
          (!pins.wvalid || pins.wdata != seen.wdata || pins.wstrb != seen.wstrb || pins.wlast != seen.wlast))
        fail($sformatf("noc%0d W withdrawn or changed before wready", k));
      if (seen.arvalid && !n.ar_ready_driven && (!pins.arvalid || pins.arid != seen.arid || pins.araddr != seen.araddr))
        fail($sformatf("noc%0d AR withdrawn or changed before arready: was %h", k, seen.araddr));

      // sample the outputs for the next edge
      seen.awvalid = pins.awvalid;
      seen.awid = pins.awid;
      seen.awaddr = pins.awaddr;
      seen.awlen = pins.awlen;
      seen.wvalid = pins.wvalid;
      seen.wdata = pins.wdata;
      seen.wstrb = pins.wstrb;
      seen.wlast = pins.wlast;
      seen.arvalid = pins.arvalid;
      seen.arid = pins.arid;
      seen.araddr = pins.araddr;
      seen.bready = pins.bready;
      seen.rready = pins.rready;

      // W data of an accepted AW, whatever awready does
      if (n.addresses.size() > 0 && !w_fire) n.w_idle_cycles++;
      else n.w_idle_cycles = 0;
      if (n.w_idle_cycles == 1000)
        fail($sformatf("noc%0d: no W beat for 1000 cycles while the AW at %h waits for its data (%0d AW accepted without their W)",
                       k, n.addresses[0].address, n.addresses.size()));

      // write data joins its burst
      while (n.addresses.size() > 0 && n.w_data.size() > 0) begin
        noc_burst b;
        bit last;
        b = n.addresses[0];
        last = n.w_last.pop_front();
        b.data.push_back(n.w_data.pop_front());
        b.strobe.push_back(n.w_strobe.pop_front());
        if (last != (b.data.size() == b.beats))
          fail($sformatf("noc%0d WLAST %b on beat %0d of a %0d-beat burst at %h", k, last, b.data.size(), b.beats, b.address));
        if (b.data.size() == b.beats) begin
          b.ready_cycle = n.cycle + n.write_latency + n.random.below(n.write_jitter + 1);
          if (b.address[47:12] == n.slow_page[b.id[5:4]][47:12]) b.ready_cycle += n.slow_extra;
          n.responses.push_back(b);
          void'(n.addresses.pop_front());
        end
      end

      // responses
      if (n.b_current == null && !n.b_hold) begin
        bit [5:0] ids[$];
        longint ready[$];
        int i;
        foreach (n.responses[j]) begin
          ids.push_back(n.responses[j].id);
          ready.push_back(n.responses[j].ready_cycle);
        end
        i = noc_pick(n, ids, ready);
        if (i >= 0) begin
          n.b_current = n.responses[i];
          n.responses.delete(i);
          noc_apply(n.b_current);
        end
      end
      if (n.r_current == null && !n.r_hold) begin
        bit [5:0] ids[$];
        longint ready[$];
        int i;
        foreach (n.reads[j]) begin
          ids.push_back(n.reads[j].id);
          ready.push_back(n.reads[j].ready_cycle);
        end
        i = noc_pick(n, ids, ready);
        if (i >= 0) begin
          n.r_current = n.reads[i];
          n.reads.delete(i);
        end
      end

      // drive
      pins.awready = n.random.chance(n.aw_ready_pct);
      if (n.aw_after_w && n.addresses.size() > 0) pins.awready = 0;
      pins.wready = n.random.chance(n.w_ready_pct);
      pins.arready = n.random.chance(n.ar_ready_pct);
      pins.bvalid = n.b_current != null;
      pins.bid = n.b_current != null ? n.b_current.id : 6'h0;
      pins.bresp = n.b_current != null && n.b_current.error ? 2'b10 : 2'b00;
      pins.rvalid = n.r_current != null;
      pins.rid = n.r_current != null ? n.r_current.id : 6'h0;
      pins.rdata = n.r_current != null ? n.r_current.data : 512'h0;
      pins.rresp = n.r_current != null ? n.r_current.resp : 2'b00;
      n.aw_ready_driven = pins.awready;
      n.w_ready_driven = pins.wready;
      n.ar_ready_driven = pins.arready;
      n.b_valid_driven = pins.bvalid;
      n.r_valid_driven = pins.rvalid;
    endfunction

    // REGISTER PORT STEP
    // The requester keeps reg_req high from one access to the next when another is queued.
    // An acknowledge in the first two cycles of a register reset still ends the access in progress.
    function void register_step(register_pins pins);
      if (!pins.crst_n) begin
        if (pins.reset_edges >= RESET_EDGES && pins.ack) fail($sformatf("reg_ack in register reset, edge %0d", pins.reset_edges));
        if (pins.ack && register_current != null && !register_ack_before) begin
          register_current.rdata = pins.rdata;
          register_current.done = 1;
          register_current = null;
          register_accesses++;
        end
        register_ack_before = pins.ack;
        register_wait = 0;
        pins.req = 0;
        return;
      end
      if (pins.ack) begin
        if (register_current == null) fail($sformatf("reg_ack without a request (address %h)", pins.addr));
        else if (register_ack_before) fail($sformatf("reg_ack high for two cycles (address %h)", pins.addr));
        else begin
          register_current.rdata = pins.rdata;
          if (verbose) $display("%0.3f register %s %h data %h", $realtime, register_current.write ? "write" : "read",
                                register_current.address, register_current.write ? register_current.wdata : pins.rdata);
          if (register_current.write && pins.rdata != 0)
            fail($sformatf("reg_rdata %h on a write acknowledge (address %h)", pins.rdata, register_current.address));
          register_current.done = 1;
          register_current.done_ns = $realtime;
          register_current = null;
          register_accesses++;
        end
      end
      register_ack_before = pins.ack;
      if (register_current != null) begin
        register_wait++;
        if (register_wait == 17) fail($sformatf("register access to %h not acknowledged within 16 cycles", register_current.address));
        if (register_wait > 200) begin
          register_current.rdata = 32'hDEAD_DEAD;
          register_current.done = 1;
          register_current = null;
        end
      end
      if (register_current == null && register_queue.size() > 0) begin
        register_current = register_queue.pop_front();
        register_wait = 0;
      end
      pins.req = register_current != null;
      if (register_current != null) begin
        pins.we = register_current.write;
        pins.addr = register_current.address;
        pins.wdata = register_current.wdata;
      end
    endfunction

    // REGISTER ACCESSES
    function register_item queue_access(bit write, bit [15:0] address, bit [31:0] data);
      register_item item;
      item = new();
      item.write = write;
      item.address = address;
      item.wdata = data;
      item.rdata = 0;
      item.done = 0;
      register_queue.push_back(item);
      return item;
    endfunction

    // The model takes a write when it is queued, ahead of the access itself.
    function register_item queue_port_write(int p, bit [11:0] offset, bit [31:0] data);
      model.register_write(p, offset, data, $realtime);
      return queue_access(1, port_address(p, offset), data);
    endfunction

    // Fields go first and the enable last; writes that would not change a register are left out.
    function register_item queue_if_changed(int p, bit [11:0] offset, bit [31:0] data, register_item last);
      if (model.config_view[p].read(offset) != data) return queue_port_write(p, offset, data);
      return last;
    endfunction

    function register_item queue_bar(int p, int b, bit [63:0] base, int size_log2, register_item last);
      bit [11:0] at;
      at = REG_BAR + 12'(16 * b);
      last = queue_if_changed(p, at + BAR_BASE_LO, {base[31:12], 12'h0}, last);
      last = queue_if_changed(p, at + BAR_BASE_HI, {16'h0, base[47:32]}, last);
      return queue_port_write(p, at + BAR_CTRL, {18'h0, 6'(size_log2), 7'h0, 1'b1});
    endfunction

    function register_item queue_window(int p, int w, int b, bit [63:0] base, bit [63:0] limit, bit [48:0] offset,
                                        register_item last);
      bit [11:0] at;
      at = REG_WINDOW + 12'(32 * w);
      last = queue_if_changed(p, at + WIN_BASE_LO, {base[31:8], 8'h0}, last);
      last = queue_if_changed(p, at + WIN_BASE_HI, {16'h0, base[47:32]}, last);
      last = queue_if_changed(p, at + WIN_LIMIT_LO, {limit[31:8], 8'h0}, last);
      last = queue_if_changed(p, at + WIN_LIMIT_HI, {16'h0, limit[47:32]}, last);
      last = queue_if_changed(p, at + WIN_OFFSET_LO, {offset[31:8], 8'h0}, last);
      last = queue_if_changed(p, at + WIN_OFFSET_HI, {15'h0, offset[48:32]}, last);
      return queue_port_write(p, at + WIN_CTRL, {21'h0, 3'(b), 7'h0, 1'b1});
    endfunction

    function register_item queue_layout(int p, int layout);
      register_item last;
      bit [63:0] b;
      bit [47:0] r;
      last = null;
      r = region_base(p);
      if (layout == LAYOUT_NONE) return last;
      last = queue_if_changed(p, REG_CPL_ID, {16'h0, completer_id(p)}, last);
      // The edge layouts use windows 0 to 3, which every partition has.
      if (layout == LAYOUT_EDGES || layout == LAYOUT_EDGES_48) begin
        b = 64'h4000_0000;
        last = queue_bar(p, 0, b, 30, last);
        last = queue_bar(p, 1, 64'h1_0000_0000, 24, last);
      end
      if (layout == LAYOUT_EDGES) begin
        last = queue_window(p, 0, 0, b, b + 64'h1000, offset_to(r + 48'h10_0000, b), last);
        last = queue_window(p, 1, 0, b + 64'h1100, b + 64'h2100, offset_to(r + 48'h20_0000, b + 64'h1100), last);
        last = queue_window(p, 2, 0, b + 64'h4000, b + 64'h5F00, offset_to(r + 48'h30_0000, b + 64'h4000), last);
        last = queue_window(p, 3, 0, b + 64'h5000, b + 64'h6F00, offset_to(r + 48'h40_0000, b + 64'h5000), last);
        return last;
      end
      if (layout == LAYOUT_EDGES_48) begin
        last = queue_window(p, 0, 0, b + 64'h8000, b + 64'h8F00, 49'h1_0000_0000_0000 - 49'h4000_8800, last);
        last = queue_window(p, 1, 0, b + 64'h9000, b + 64'h9F00, 49'h0 - 49'h4000_9800 + 49'(p) * 49'h1000, last);
        last = queue_window(p, 2, 1, b + 64'hA000, b + 64'hAF00, offset_to(r + 48'h60_0000, b + 64'hA000), last);
        last = queue_window(p, 3, 1, 64'h1_0000_0000, 64'h1_0000_FF00, offset_to(r + 48'h50_0000, 64'h1_0000_0000), last);
        return last;
      end
      last = queue_bar(p, 0, bar0_base(p), 28, last);
      b = window_base(p, 0);
      if (layout == LAYOUT_ORDERING) begin
        last = queue_window(p, 0, 0, b, b + 64'h7_F700, offset_to(window_axi(p, 0), b), last);
        last = queue_window(p, 2, 0, b + 64'h7_F800, b + 64'h7_FF00, offset_to(r + 48'h0E00_0000, b + 64'h7_F800), last);
        return last;
      end
      last = queue_window(p, 0, 0, b, b + 64'hF_FF00, offset_to(window_axi(p, 0), b), last);
      if (layout == LAYOUT_HIGH) begin
        b = bar1_high_base();
        last = queue_bar(p, 1, b, 12, last);
        last = queue_window(p, 1, 1, b - 64'h1000, 64'hFFFF_FFFF_FF00, offset_to(r + 48'h70_0000, b - 64'h1000), last);
      end
      if (layout == LAYOUT_STROBES)
        last = queue_window(p, 2, 0, b + 64'h20_0000, b + 64'h2F_FF00, offset_to(r + 48'h60_0100, b + 64'h20_0000), last);
      if (layout == LAYOUT_TWO) begin
        last = queue_bar(p, 2, bar2_base(p), 32, last);
        b = window_base(p, 1);
        last = queue_window(p, 1, 2, b, b + 64'hF_FF00, offset_to(window_axi(p, 1), b), last);
      end
      return last;
    endfunction

    // A register map check: the registers of one BAR and one window written with random data, then read back.
    function register_item queue_map_writes(int p, int b, int w, ref bit [11:0] offsets[$]);
      register_item last;
      offsets.delete();
      offsets.push_back(REG_CPL_ID);
      offsets.push_back(REG_BAR + 12'(16 * b) + BAR_BASE_LO);
      offsets.push_back(REG_BAR + 12'(16 * b) + BAR_BASE_HI);
      offsets.push_back(REG_BAR + 12'(16 * b) + BAR_CTRL);
      for (int r = 0; r <= 6; r++) offsets.push_back(REG_WINDOW + 12'(32 * w) + 12'(4 * r));
      last = queue_access(1, port_address(p, REG_ID), 32'hFFFF_FFFF);
      foreach (offsets[i]) begin
        bit [31:0] value;
        bit [63:0] wide;
        wide = link[p].random.next();
        value = wide[31:0];
        if (offsets[i] >= REG_BAR && offsets[i] < REG_WINDOW && offsets[i][3:0] == 4'h0) value[0] = 0;
        if (offsets[i] >= REG_WINDOW && offsets[i][4:0] == 5'h0) value[0] = 0;
        last = queue_port_write(p, offsets[i], value);
      end
      return last;
    endfunction

    // CLOSING CHECKS
    function void check_line(bit [41:0] line);
      bit [511:0] actual;
      actual = noc_line(line);
      for (int i = 0; i < 64; i++) begin
        bit [7:0] example;
        bit [47:0] address;
        address = {line, 6'(i)};
        if (!model.byte_allowed(address, model.seq + 1, actual[8*i +: 8], example)) begin
          fail($sformatf("memory byte %h is %h, expected %h", address, actual[8*i +: 8], example));
          return;
        end
      end
    endfunction

    // Every line that a write was expected to touch, its neighbours, and every line the design wrote.
    function void check_memory();
      bit checked [bit [41:0]];
      int count;
      count = 0;
      foreach (model.lines[line]) begin
        for (int d = -1; d <= 1; d++) begin
          bit [41:0] near;
          near = line + 42'(d);
          if (checked.exists(near)) continue;
          checked[near] = 1;
          check_line(near);
          count++;
        end
      end
      foreach (noc_written[line]) begin
        if (checked.exists(line)) continue;
        checked[line] = 1;
        check_line(line);
        count++;
      end
      $display("memory: %0d lines of 64 bytes compared, %0d written by the design", count, noc_written.num());
    endfunction

    function void report();
      for (int k = 0; k < 2; k++) begin
        if (!noc[k].idle())
          fail($sformatf("noc%0d still busy at the end: %0d AW, %0d W, %0d B, %0d R waiting", k, noc[k].addresses.size(),
                         noc[k].w_data.size(), noc[k].responses.size(), noc[k].reads.size()));
      end
      if (model.usage_error != "") fail(model.usage_error);
      for (int p = 0; p < PORTS; p++)
        $display("port %0d: %0d TLPs sent, %0d completions checked, %0d TLPs taken in a fabric reset or its handshake", p,
                 link[p].sent, model.completions_checked[p], link[p].unsettled_accepts);
      $display("completions: %0d successful, %0d unsupported request, %0d completer abort; %0d writes; %0d register accesses",
               model.completions_by_status[0], model.completions_by_status[1], model.completions_by_status[2],
               model.writes_applied, register_accesses);
      $display("uncertain writes: %0d completions returned data from before a write that a reset or a register change may have lost",
               model.older_than_uncertain);
      for (int k = 0; k < 2; k++)
        $display("noc%0d: %0d write bursts, %0d write beats, %0d reads", k, noc[k].bursts, noc[k].write_beats, noc[k].read_beats);
    endfunction
  endclass

endpackage

module atu_tb;
  import atu_ref_pkg::*;
  import atu_tb_pkg::*;

  // CLOCKS AND RESETS
  logic         lclk5 [PORTS];
  logic         lclk4 [PORTS];
  logic         link_run [PORTS];              // a stopped port's PHY clocks stay low
  logic         link_gen5 [PORTS];             // the transaction layer's own clock
  logic         fclk;
  logic         cclk;
  logic         sclk;
  logic         lrst_n [PORTS];
  logic         frst_n;
  logic         crst_n;
  logic         rate_sel [PORTS];
  logic         rate_ack [PORTS];

  // LINK STREAMS
  logic         rx_valid [PORTS];
  logic         rx_ready [PORTS];
  logic         rx_np_ready [PORTS];
  logic         rx_sop [PORTS];
  logic         rx_eop [PORTS];
  logic [127:0] rx_data [PORTS];
  logic         tx_valid [PORTS];
  logic         tx_ready [PORTS];
  logic         tx_sop [PORTS];
  logic         tx_eop [PORTS];
  logic [127:0] tx_data [PORTS];

  // REGISTER PORT
  logic         reg_req;
  logic         reg_ack;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;

  // NOC PORTS
  logic         noc_awvalid [2];
  logic         noc_awready [2];
  logic [5:0]   noc_awid [2];
  logic [47:0]  noc_awaddr [2];
  logic [7:0]   noc_awlen [2];
  logic         noc_wvalid [2];
  logic         noc_wready [2];
  logic [511:0] noc_wdata [2];
  logic [63:0]  noc_wstrb [2];
  logic         noc_wlast [2];
  logic         noc_bvalid [2];
  logic         noc_bready [2];
  logic [5:0]   noc_bid [2];
  logic [1:0]   noc_bresp [2];
  logic         noc_arvalid [2];
  logic         noc_arready [2];
  logic [5:0]   noc_arid [2];
  logic [47:0]  noc_araddr [2];
  logic         noc_rvalid [2];
  logic         noc_rready [2];
  logic [5:0]   noc_rid [2];
  logic [511:0] noc_rdata [2];
  logic [1:0]   noc_rresp [2];

  // TEST
  logic         test_mode;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  atu_top dut (
    .p0_lclk5(lclk5[0]), .p0_lclk4(lclk4[0]), .p0_lrst_n(lrst_n[0]), .p0_rate_sel(rate_sel[0]), .p0_rate_ack(rate_ack[0]),
    .p0_rx_valid(rx_valid[0]), .p0_rx_ready(rx_ready[0]), .p0_rx_np_ready(rx_np_ready[0]), .p0_rx_sop(rx_sop[0]), .p0_rx_eop(rx_eop[0]), .p0_rx_data(rx_data[0]),
    .p0_tx_valid(tx_valid[0]), .p0_tx_ready(tx_ready[0]), .p0_tx_sop(tx_sop[0]), .p0_tx_eop(tx_eop[0]), .p0_tx_data(tx_data[0]),
    .p1_lclk5(lclk5[1]), .p1_lclk4(lclk4[1]), .p1_lrst_n(lrst_n[1]), .p1_rate_sel(rate_sel[1]), .p1_rate_ack(rate_ack[1]),
    .p1_rx_valid(rx_valid[1]), .p1_rx_ready(rx_ready[1]), .p1_rx_np_ready(rx_np_ready[1]), .p1_rx_sop(rx_sop[1]), .p1_rx_eop(rx_eop[1]), .p1_rx_data(rx_data[1]),
    .p1_tx_valid(tx_valid[1]), .p1_tx_ready(tx_ready[1]), .p1_tx_sop(tx_sop[1]), .p1_tx_eop(tx_eop[1]), .p1_tx_data(tx_data[1]),
    .p2_lclk5(lclk5[2]), .p2_lclk4(lclk4[2]), .p2_lrst_n(lrst_n[2]), .p2_rate_sel(rate_sel[2]), .p2_rate_ack(rate_ack[2]),
    .p2_rx_valid(rx_valid[2]), .p2_rx_ready(rx_ready[2]), .p2_rx_np_ready(rx_np_ready[2]), .p2_rx_sop(rx_sop[2]), .p2_rx_eop(rx_eop[2]), .p2_rx_data(rx_data[2]),
    .p2_tx_valid(tx_valid[2]), .p2_tx_ready(tx_ready[2]), .p2_tx_sop(tx_sop[2]), .p2_tx_eop(tx_eop[2]), .p2_tx_data(tx_data[2]),
    .p3_lclk5(lclk5[3]), .p3_lclk4(lclk4[3]), .p3_lrst_n(lrst_n[3]), .p3_rate_sel(rate_sel[3]), .p3_rate_ack(rate_ack[3]),
    .p3_rx_valid(rx_valid[3]), .p3_rx_ready(rx_ready[3]), .p3_rx_np_ready(rx_np_ready[3]), .p3_rx_sop(rx_sop[3]), .p3_rx_eop(rx_eop[3]), .p3_rx_data(rx_data[3]),
    .p3_tx_valid(tx_valid[3]), .p3_tx_ready(tx_ready[3]), .p3_tx_sop(tx_sop[3]), .p3_tx_eop(tx_eop[3]), .p3_tx_data(tx_data[3]),
    .p4_lclk5(lclk5[4]), .p4_lclk4(lclk4[4]), .p4_lrst_n(lrst_n[4]), .p4_rate_sel(rate_sel[4]), .p4_rate_ack(rate_ack[4]),
    .p4_rx_valid(rx_valid[4]), .p4_rx_ready(rx_ready[4]), .p4_rx_np_ready(rx_np_ready[4]), .p4_rx_sop(rx_sop[4]), .p4_rx_eop(rx_eop[4]), .p4_rx_data(rx_data[4]),
    .p4_tx_valid(tx_valid[4]), .p4_tx_ready(tx_ready[4]), .p4_tx_sop(tx_sop[4]), .p4_tx_eop(tx_eop[4]), .p4_tx_data(tx_data[4]),
    .p5_lclk5(lclk5[5]), .p5_lclk4(lclk4[5]), .p5_lrst_n(lrst_n[5]), .p5_rate_sel(rate_sel[5]), .p5_rate_ack(rate_ack[5]),
    .p5_rx_valid(rx_valid[5]), .p5_rx_ready(rx_ready[5]), .p5_rx_np_ready(rx_np_ready[5]), .p5_rx_sop(rx_sop[5]), .p5_rx_eop(rx_eop[5]), .p5_rx_data(rx_data[5]),
    .p5_tx_valid(tx_valid[5]), .p5_tx_ready(tx_ready[5]), .p5_tx_sop(tx_sop[5]), .p5_tx_eop(tx_eop[5]), .p5_tx_data(tx_data[5]),
    .p6_lclk5(lclk5[6]), .p6_lclk4(lclk4[6]), .p6_lrst_n(lrst_n[6]), .p6_rate_sel(rate_sel[6]), .p6_rate_ack(rate_ack[6]),
    .p6_rx_valid(rx_valid[6]), .p6_rx_ready(rx_ready[6]), .p6_rx_np_ready(rx_np_ready[6]), .p6_rx_sop(rx_sop[6]), .p6_rx_eop(rx_eop[6]), .p6_rx_data(rx_data[6]),
    .p6_tx_valid(tx_valid[6]), .p6_tx_ready(tx_ready[6]), .p6_tx_sop(tx_sop[6]), .p6_tx_eop(tx_eop[6]), .p6_tx_data(tx_data[6]),
    .p7_lclk5(lclk5[7]), .p7_lclk4(lclk4[7]), .p7_lrst_n(lrst_n[7]), .p7_rate_sel(rate_sel[7]), .p7_rate_ack(rate_ack[7]),
    .p7_rx_valid(rx_valid[7]), .p7_rx_ready(rx_ready[7]), .p7_rx_np_ready(rx_np_ready[7]), .p7_rx_sop(rx_sop[7]), .p7_rx_eop(rx_eop[7]), .p7_rx_data(rx_data[7]),
    .p7_tx_valid(tx_valid[7]), .p7_tx_ready(tx_ready[7]), .p7_tx_sop(tx_sop[7]), .p7_tx_eop(tx_eop[7]), .p7_tx_data(tx_data[7]),
    .fclk(fclk), .frst_n(frst_n),
    .cclk(cclk), .crst_n(crst_n), .reg_req(reg_req), .reg_ack(reg_ack), .reg_we(reg_we), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_rdata(reg_rdata),
    .noc0_awvalid(noc_awvalid[0]), .noc0_awready(noc_awready[0]), .noc0_awid(noc_awid[0]), .noc0_awaddr(noc_awaddr[0]), .noc0_awlen(noc_awlen[0]),
    .noc0_wvalid(noc_wvalid[0]), .noc0_wready(noc_wready[0]), .noc0_wdata(noc_wdata[0]), .noc0_wstrb(noc_wstrb[0]), .noc0_wlast(noc_wlast[0]),
    .noc0_bvalid(noc_bvalid[0]), .noc0_bready(noc_bready[0]), .noc0_bid(noc_bid[0]), .noc0_bresp(noc_bresp[0]),
    .noc0_arvalid(noc_arvalid[0]), .noc0_arready(noc_arready[0]), .noc0_arid(noc_arid[0]), .noc0_araddr(noc_araddr[0]),
    .noc0_rvalid(noc_rvalid[0]), .noc0_rready(noc_rready[0]), .noc0_rid(noc_rid[0]), .noc0_rdata(noc_rdata[0]), .noc0_rresp(noc_rresp[0]),
    .noc1_awvalid(noc_awvalid[1]), .noc1_awready(noc_awready[1]), .noc1_awid(noc_awid[1]), .noc1_awaddr(noc_awaddr[1]), .noc1_awlen(noc_awlen[1]),
    .noc1_wvalid(noc_wvalid[1]), .noc1_wready(noc_wready[1]), .noc1_wdata(noc_wdata[1]), .noc1_wstrb(noc_wstrb[1]), .noc1_wlast(noc_wlast[1]),
    .noc1_bvalid(noc_bvalid[1]), .noc1_bready(noc_bready[1]), .noc1_bid(noc_bid[1]), .noc1_bresp(noc_bresp[1]),
    .noc1_arvalid(noc_arvalid[1]), .noc1_arready(noc_arready[1]), .noc1_arid(noc_arid[1]), .noc1_araddr(noc_araddr[1]),
    .noc1_rvalid(noc_rvalid[1]), .noc1_rready(noc_rready[1]), .noc1_rid(noc_rid[1]), .noc1_rdata(noc_rdata[1]), .noc1_rresp(noc_rresp[1]),
    .sclk(sclk), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // BENCH STATE
  bench_env     env;
  bit [63:0]    seed = 64'd1;
  string        test_name = "";
  real          watchdog_ns = 40000.0;
  bit           test_mode_at_end = 0;           // register checks in test mode after the closing checks

  // CLOCK GENERATION
  // Both link clocks of a port come from one PLL, so every lclk4 edge falls on an lclk5 rising edge.
  bit           phase5 = 0;
  bit           phase4 = 0;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      lclk5[p] = 0;
      lclk4[p] = 0;
    end
    forever begin
      #0.5;
      phase5 = ~phase5;
      if (phase5) phase4 = ~phase4;
      for (int p = 0; p < PORTS; p++) begin
        lclk5[p] = phase5 & link_run[p];
        lclk4[p] = phase4 & link_run[p];
      end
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

  // RESET EDGE COUNTS
  // Rising edges of each domain's clock since its reset input fell. The bench moves a reset input only between
  // edges of its clock.
  int           link_reset_edges [PORTS];
  int           fabric_reset_edges = 0;
  int           register_reset_edges = 0;

  for (genvar p = 0; p < PORTS; p++) begin : g_link_edges
    initial begin
      link_reset_edges[p] = 0;
      forever begin
        if (link_gen5[p] !== 1'b0) @(posedge lclk5[p]);
        else @(posedge lclk4[p]);
        link_reset_edges[p] = lrst_n[p] ? 0 : link_reset_edges[p] + 1;
      end
    end
  end

  always @(posedge fclk) fabric_reset_edges <= frst_n ? 0 : fabric_reset_edges + 1;
  always @(posedge cclk) register_reset_edges <= crst_n ? 0 : register_reset_edges + 1;

  // TRANSACTION LAYERS
  for (genvar p = 0; p < PORTS; p++) begin : g_link
    initial begin
      link_pins pins;
      pins = new();
      rx_valid[p] = 0;
      rx_sop[p] = 0;
      rx_eop[p] = 0;
      rx_data[p] = 0;
      tx_ready[p] = 0;
      forever begin
        if (link_gen5[p]) @(negedge lclk5[p]);
        else @(negedge lclk4[p]);
        pins.lrst_n = lrst_n[p];
        pins.reset_edges = link_reset_edges[p];
        pins.frst_n = frst_n;
        pins.rx_ready = rx_ready[p];
        pins.rx_np_ready = rx_np_ready[p];
        pins.tx_valid = tx_valid[p];
        pins.tx_sop = tx_sop[p];
        pins.tx_eop = tx_eop[p];
        pins.tx_data = tx_data[p];
        env.link_step(p, pins);
        rx_valid[p] = pins.rx_valid;
        rx_sop[p] = pins.rx_sop;
        rx_eop[p] = pins.rx_eop;
        rx_data[p] = pins.rx_data;
        tx_ready[p] = pins.tx_ready;
      end
    end
  end

  // NOC SUBORDINATES
  for (genvar k = 0; k < 2; k++) begin : g_noc
    initial begin
      noc_pins pins;
      pins = new();
      noc_awready[k] = 0;
      noc_wready[k] = 0;
      noc_arready[k] = 0;
      noc_bvalid[k] = 0;
      noc_bid[k] = 0;
      noc_bresp[k] = 0;
      noc_rvalid[k] = 0;
      noc_rid[k] = 0;
      noc_rdata[k] = 0;
      noc_rresp[k] = 0;
      forever begin
        @(negedge fclk);
        pins.frst_n = frst_n;
        pins.reset_edges = fabric_reset_edges;
        pins.awvalid = noc_awvalid[k];
        pins.awid = noc_awid[k];
        pins.awaddr = noc_awaddr[k];
        pins.awlen = noc_awlen[k];
        pins.wvalid = noc_wvalid[k];
        pins.wdata = noc_wdata[k];
        pins.wstrb = noc_wstrb[k];
        pins.wlast = noc_wlast[k];
        pins.bready = noc_bready[k];
        pins.arvalid = noc_arvalid[k];
        pins.arid = noc_arid[k];
        pins.araddr = noc_araddr[k];
        pins.rready = noc_rready[k];
        env.noc_step(k, pins);
        noc_awready[k] = pins.awready;
        noc_wready[k] = pins.wready;
        noc_arready[k] = pins.arready;
        noc_bvalid[k] = pins.bvalid;
        noc_bid[k] = pins.bid;
        noc_bresp[k] = pins.bresp;
        noc_rvalid[k] = pins.rvalid;
        noc_rid[k] = pins.rid;
        noc_rdata[k] = pins.rdata;
        noc_rresp[k] = pins.rresp;
      end
    end
  end

  // REGISTER REQUESTER
  initial begin
    register_pins pins;
    pins = new();
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    forever begin
      @(negedge cclk);
      pins.crst_n = crst_n;
      pins.reset_edges = register_reset_edges;
      pins.ack = reg_ack;
      pins.rdata = reg_rdata;
      env.register_step(pins);
      reg_req = pins.req;
      reg_we = pins.we;
      reg_addr = pins.addr;
      reg_wdata = pins.wdata;
    end
  end

  // REGISTER ACCESS TASKS
  task automatic wait_access(register_item item);
    while (!item.done) @(posedge cclk);
  endtask

  task automatic top_read(bit [15:0] address, output bit [31:0] data);
    register_item item;
    item = env.queue_access(0, address, 0);
    wait_access(item);
    data = item.rdata;
  endtask

  task automatic port_write(int p, bit [11:0] offset, bit [31:0] data);
    wait_access(env.queue_port_write(p, offset, data));
  endtask

  task automatic port_expect(int p, bit [11:0] offset, bit [31:0] expected, string what);
    bit [31:0] data;
    top_read(port_address(p, offset), data);
    if (data != expected) env.fail($sformatf("port %0d register %h (%s) reads %h, expected %h", p, offset, what, data, expected));
  endtask

  // Enables cross by two-flop synchronizers both ways, so eight cclk cycles after the acknowledge are ample.
  task automatic settle_port(int p);
    repeat (8) @(posedge cclk);
    env.model.settle(p);
    if (env.model.usage_error != "") begin
      env.fail(env.model.usage_error);
      env.model.usage_error = "";
    end
  endtask

  // The partition's parameter sets the window count, which the ID register gives.
  task automatic read_window_counts();
    register_item reads [PORTS];
    for (int p = 0; p < PORTS; p++) reads[p] = env.queue_access(0, port_address(p, REG_ID), 0);
    wait_access(reads[PORTS - 1]);
    for (int p = 0; p < PORTS; p++) begin
      int count;
      count = int'(reads[p].rdata[7:0]);
      if (reads[p].rdata[31:8] != ID_BASE[31:8] || count < 4 || count > WINDOW_SLOTS) begin
        env.fail($sformatf("port %0d ID reads %h, expected %h with 4 to %0d windows", p, reads[p].rdata, ID_BASE[31:8],
                           WINDOW_SLOTS));
        count = count < 4 ? 4 : count > WINDOW_SLOTS ? WINDOW_SLOTS : count;
      end
      env.model.set_windows(p, count);
    end
  endtask

  // Every port is held until its own set-up has settled and then starts, while later ports are still being set up.
  // The first access after the resets is a write, and the window counts are read before any window is set.
  task automatic start_ports();
    register_item last [PORTS];
    env.ports_ready = 0;
    for (int p = 0; p < PORTS; p++) env.link[p].hold = 1;
    if (env.port_layout[0] != LAYOUT_NONE) void'(env.queue_port_write(0, REG_CPL_ID, {16'h0, completer_id(0)}));
    read_window_counts();
    for (int p = 0; p < PORTS; p++) begin
      last[p] = env.queue_layout(p, env.port_layout[p]);
      if (env.port_layout[p] == LAYOUT_TWO) env.link[p].windows_used = 2;
    end
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int q = p;
        automatic register_item item = last[q];
        begin
          if (item != null) wait_access(item);
          settle_port(q);
          env.link[q].traffic = env.port_traffic[q];
          env.link[q].hold = 0;
          env.ports_ready++;
        end
      join_none
    end
  endtask

  task automatic wait_ports_ready();
    while (env.ports_ready < PORTS) #10;
  endtask

  task automatic configure_ports(int layout);
    register_item last;
    last = null;
    for (int p = 0; p < PORTS; p++) begin
      register_item item;
      item = env.queue_layout(p, layout);
      if (item != null) last = item;
    end
    if (last != null) wait_access(last);
    repeat (8) @(posedge cclk);
    for (int p = 0; p < PORTS; p++) env.model.settle(p);
  endtask

  // RESETS
  // A port whose link_gen5 a test has cleared starts at Gen4.
  task automatic reset_all();
    for (int p = 0; p < PORTS; p++) begin
      lrst_n[p] = 0;
      rate_sel[p] = link_gen5[p];
      link_run[p] = 1;
    end
    frst_n = 0;
    crst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    repeat (12) @(posedge cclk);
    #0.2;
    crst_n = 1;
    frst_n = 1;
    for (int p = 0; p < PORTS; p++) lrst_n[p] = 1;
  endtask

  // Every port set up with one layout and started with one kind of traffic.
  task automatic start_up(int layout, int traffic);
    reset_all();
    for (int p = 0; p < PORTS; p++) begin
      env.port_layout[p] = layout;
      env.port_traffic[p] = traffic;
    end
    start_ports();
  endtask

  // WAITING
  task automatic wait_link_idle(int p, real limit_ns);
    real start;
    start = $realtime;
    while (!env.link[p].idle() && $realtime - start < limit_ns) #1;
    if (!env.link[p].idle())
      env.fail($sformatf("port %0d still has %0d requests to send after %0.0f ns", p, env.link[p].pending.size(), limit_ns));
  endtask

  task automatic wait_answers(int p, real limit_ns);
    real start;
    start = $realtime;
    while ((!env.link[p].idle() || env.model.outstanding(p) > 0 || env.link[p].assembly.size() > 0) && $realtime - start < limit_ns) #1;
    if (env.model.outstanding(p) > 0)
      env.fail($sformatf("port %0d: %0d reads without their completions after %0.0f ns, first %s piece %0d", p,
                         env.model.outstanding(p), limit_ns, env.model.expected[p][0].request.describe(),
                         env.model.expected[p][0].next_piece));
  endtask

  task automatic wait_all_answers(real limit_ns);
    for (int p = 0; p < PORTS; p++) wait_answers(p, limit_ns);
  endtask

  // A port's writes are taken as done once none of its NoC bursts has been open for 200 ns.
  task automatic wait_writes_done(int p, real limit_ns);
    real start;
    real quiet;
    start = $realtime;
    quiet = 0.0;
    while (quiet < 200.0 && $realtime - start < limit_ns) begin
      #10;
      quiet = env.noc[p / 4].open_bursts[p % 4] > 0 ? 0.0 : quiet + 10.0;
    end
    if (quiet < 200.0) env.fail($sformatf("port %0d writes still open at the NoC after %0.0f ns", p, limit_ns));
  endtask

  task automatic at_link_edge(int p);
    if (link_gen5[p]) @(posedge lclk5[p]);
    else @(posedge lclk4[p]);
    #0.2;
  endtask

  // Each port's last read waits behind every write it sent, so once it is answered memory is final.
  task automatic finish_test();
    env.traffic_off();
    for (int p = 0; p < PORTS; p++) begin
      env.link[p].hold = 0;
      env.link[p].tx_stall = 0;
      if (env.link[p].tx_ready_pct < 50) env.link[p].tx_ready_pct = 50;
    end
    for (int p = 0; p < PORTS; p++) if (link_run[p] && lrst_n[p]) wait_link_idle(p, 10000.0);
    for (int p = 0; p < PORTS; p++) if (link_run[p] && lrst_n[p]) void'(env.read_at(p, window_base(p, 0), 1));
    for (int p = 0; p < PORTS; p++) if (link_run[p] && lrst_n[p]) wait_answers(p, 10000.0);
    #200;
    env.check_memory();
    if (test_mode_at_end) check_test_mode();
    env.report();
    if (env.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", env.errors);
    $finish;
  endtask

  // TESTS

  // Mixed reads, writes and foreign TLPs on every port, with uneven pacing on both sides. NoC port 1 takes no AW
  // while an accepted one still waits for its last W beat, as AXI allows, and NoC port 0 does the same for the
  // second half.
  task automatic test_traffic();
    reset_all();
    for (int p = 0; p < PORTS; p++) begin
      env.port_layout[p] = p < 4 ? LAYOUT_TWO : LAYOUT_BASIC;
      env.port_traffic[p] = TRAFFIC_RANDOM;
      env.pace(p, 5 * (p % 4), p % 3 == 0 ? 100 : 55 + 10 * (p % 4));
      env.link[p].read_pct = 45;
      env.link[p].other_pct = 3;
      env.link[p].poison_pct = 3;
      env.link[p].max_read_dw = 1024;
    end
    env.noc[0].aw_ready_pct = 80;
    env.noc[0].w_ready_pct = 85;
    env.noc[0].ar_ready_pct = 75;
    env.noc[0].read_latency = 30;
    env.noc[0].read_jitter = 60;
    env.noc[1].read_latency = 60;
    env.noc[1].write_latency = 20;
    env.noc[1].write_jitter = 80;
    env.noc[1].aw_after_w = 1;
    start_ports();
    wait_ports_ready();
    #1000;
    env.noc[0].aw_ready_pct = 100;
    env.noc[0].w_ready_pct = 100;
    env.noc[0].aw_after_w = 1;
    #1000;
  endtask

  // Aligned 512-byte writes and reads in turn on all eight ports, which start together once every port is set up.
  // The NoC answers each read 50 ns (55 fclk cycles) plus 0 to read_jitter cycles after its AR, each when it falls
  // due, so answers to different IDs change order. Writes are answered after 50 ns with up to 4 cycles of jitter.
  task automatic start_workload(int read_jitter);
    for (int p = 0; p < PORTS; p++) env.pace(p, 0, 100);
    for (int k = 0; k < 2; k++) begin
      env.noc[k].read_latency = 55;
      env.noc[k].read_jitter = read_jitter;
      env.noc[k].write_latency = 55;
      env.noc[k].write_jitter = 4;
      env.noc[k].when_due = 1;
    end
    start_up(LAYOUT_BASIC, TRAFFIC_NONE);
    wait_ports_ready();
    for (int p = 0; p < PORTS; p++) env.link[p].traffic = TRAFFIC_WORKLOAD;
  endtask

  // The lowest of the sixteen beat rates over the next 2,000 ns, in percent rounded down.
  task automatic measure_link_beats(output int figure);
    real lowest;

    // counts from zero
    for (int p = 0; p < PORTS; p++) begin
      env.link[p].measured_cycles = 0;
      env.link[p].rx_beats = 0;
      env.link[p].tx_beats = 0;
      env.link[p].rx_refused = 0;
      env.link[p].np_waiting = 0;
      env.link[p].tx_empty = 0;
      env.link[p].read_latency_ns = 0.0;
      env.link[p].reads_timed = 0;
    end
    for (int k = 0; k < 2; k++) begin
      env.noc[k].r_offered = 0;
      env.noc[k].r_refused = 0;
    end

    // window
    for (int p = 0; p < PORTS; p++) env.link[p].measuring = 1;
    for (int k = 0; k < 2; k++) env.noc[k].measuring = 1;
    #2000;
    for (int p = 0; p < PORTS; p++) env.link[p].measuring = 0;
    for (int k = 0; k < 2; k++) env.noc[k].measuring = 0;

    // rates
    lowest = 1000.0;
    for (int p = 0; p < PORTS; p++) begin
      real rx_pct;
      real tx_pct;
      rx_pct = 100.0 * real'(env.link[p].rx_beats) / real'(env.link[p].measured_cycles);
      tx_pct = 100.0 * real'(env.link[p].tx_beats) / real'(env.link[p].measured_cycles);
      $display("port %0d: %0d cycles, receive %0d beats (%0.1f%%), transmit %0d beats (%0.1f%%)", p,
               env.link[p].measured_cycles, env.link[p].rx_beats, rx_pct, env.link[p].tx_beats, tx_pct);
      $display("port %0d: rx_ready low under a beat %0d cycles, a read held by rx_np_ready %0d cycles, transmit idle %0d cycles, read latency %0.1f ns",
               p, env.link[p].rx_refused, env.link[p].np_waiting, env.link[p].tx_empty,
               env.link[p].read_latency_ns / (env.link[p].reads_timed > 0 ? real'(env.link[p].reads_timed) : 1.0));
      if (rx_pct < lowest) lowest = rx_pct;
      if (tx_pct < lowest) lowest = tx_pct;
    end
    for (int k = 0; k < 2; k++)
      $display("noc%0d: R offered %0d cycles, rready low in %0d of them", k, env.noc[k].r_offered, env.noc[k].r_refused);
    figure = int'($floor(lowest));
  endtask

  // Measured from 1,000 ns after the start. The run fails below 99, the figure measured with the NoC answering
  // each read when due. Sign-off's goal holds the figure to the specification's 100, which stays open for the
  // cycle or so still lost to fence waits.
  task automatic test_workload();
    int figure;
    start_workload(4);
    #1000;
    measure_link_beats(figure);
    $display("FIGURE link_beats_pct %0d", figure);
    if (figure < 99) env.fail($sformatf("link_beats_pct %0d, below 99", figure));
  endtask

  // Two windows, each judged alone. The first has the read round trip spread over 50 to 100 ns. The second has
  // reads answered as in the workload and each write's B 50 to 100 ns after its last W beat, and since all writes
  // of a partition share one NoC ID, a B also waits for the one before it. The second window opens 1,000 ns after
  // the timing changes, as the first does after the start, so the reads at the fence have settled to it.
  task automatic test_round_trip();
    int read_figure;
    int write_figure;

    // read round trip
    start_workload(55);
    #1000;
    measure_link_beats(read_figure);
    $display("FIGURE link_beats_pct %0d", read_figure);
    if (read_figure < 99)
      env.fail($sformatf("read round trip spread: link_beats_pct %0d, below 99", read_figure));

    // write round trip
    for (int k = 0; k < 2; k++) begin
      env.noc[k].read_jitter = 4;
      env.noc[k].write_jitter = 55;
    end
    #1000;
    measure_link_beats(write_figure);
    $display("FIGURE write_round_trip_beats_pct %0d", write_figure);
    if (write_figure < 99)
      env.fail($sformatf("write round trip spread: write_round_trip_beats_pct %0d, below 99", write_figure));
  endtask

  // One aligned 512-byte read on an idle port, counted from the first beat of its first completion to the last beat
  // of its second. Line j of the read takes late[j] cycles of jitter in place of a random draw.
  task automatic time_read512(int p, bit [63:0] offset, int late[$], ref int worst, ref int slow);
    tlp t;
    int cycles;
    bit [47:0] axi;
    axi = window_axi(p, 0) + 48'(offset);
    foreach (late[j]) env.noc[p / 4].line_extra[axi[47:6] + 42'(j)] = late[j];
    env.link[p].tx_mark = 1;
    env.link[p].tx_first_cycle = -1;
    t = env.read_at(p, window_base(p, 0) + offset, 128);
    wait_answers(p, 3000.0);
    env.link[p].tx_mark = 0;
    cycles = int'(env.link[p].tx_last_cycle - env.link[p].tx_first_cycle + 1);
    if (env.link[p].tx_first_cycle < 0) cycles = 9999;
    env.note($sformatf("port %0d read512 at %h: %0d cycles from first to last beat", p, t.address, cycles));
    if (cycles > 34) begin
      env.fail($sformatf("port %0d read512 at %h took %0d link cycles from first to last beat, at most 34", p, t.address, cycles));
      slow++;
    end
    if (cycles > worst) worst = cycles;
  endtask

  // Aligned 512-byte reads, one at a time on each port, over all ports and many addresses; ports p and p + 4 read
  // together, since they share no NoC port. The NoC answers each line 50 ns (55 fclk cycles) plus 0 to 4 cycles
  // after its AR, when due. A quarter of the reads have their first piece answered at once and the first line of
  // their second piece, or the whole second piece, 4 cycles late; the others draw their jitter at random.
  task automatic test_read512();
    int worst;
    int slow;
    int late [8][$];
    late[3] = '{0, 0, 0, 0, 4, 0, 0, 0};
    late[7] = '{0, 0, 0, 0, 4, 4, 4, 4};
    for (int k = 0; k < 2; k++) begin
      env.noc[k].read_latency = 55;
      env.noc[k].read_jitter = 4;
      env.noc[k].when_due = 1;
    end
    start_up(LAYOUT_BASIC, TRAFFIC_NONE);
    wait_ports_ready();
    worst = 0;
    slow = 0;
    for (int i = 0; i < 160; i++) begin
      fork
        automatic int q = i % 4;
        automatic bit [63:0] offset = 64'h4000 + 64'(512 * (i * 37 % 1024));
        automatic int pattern = i / 4 % 8;
        time_read512(q, offset, late[pattern], worst, slow);
        time_read512(q + 4, offset, late[pattern], worst, slow);
      join
    end
    $display("read512: 320 reads, %0d over 34 link cycles", slow);
    $display("FIGURE read512_cycles %0d", worst);
  endtask

  // Every enabled window of a port is disabled and the lock left to open before another layout is written.
  task automatic relayout(int p, int layout);
    register_item last;
    last = null;
    for (int w = 0; w < env.model.config_view[p].windows; w++)
      if (env.model.config_view[p].window_enable[w])
        last = env.queue_port_write(p, REG_WINDOW + 12'(32 * w) + WIN_CTRL, {21'h0, env.model.config_view[p].window_bar[w], 8'h00});
    if (last != null) wait_access(last);
    settle_port(p);
    last = env.queue_layout(p, layout);
    if (last != null) wait_access(last);
    settle_port(p);
  endtask

  // Edges of windows and BARs on port 1 in windows 0 to 3, and on the other ports a small BAR 1 high in the
  // address space under ordinary traffic.
  task automatic test_windows();
    bit [63:0] b;
    bit [63:0] h;
    reset_all();
    for (int p = 0; p < PORTS; p++) begin
      env.port_layout[p] = p == 1 ? LAYOUT_EDGES : LAYOUT_HIGH;
      env.port_traffic[p] = p == 1 ? TRAFFIC_NONE : TRAFFIC_RANDOM;
      env.pace(p, 20, 80);
      env.link[p].max_read_dw = 64;
    end
    start_ports();
    b = 64'h4000_0000;

    // limits and overlaps
    void'(env.read_at(1, b + 64'h1000, 256));                    // window 0 into window 1
    void'(env.read_at(1, b + 64'h2000, 256));                    // window 1 into no window, rest discarded
    void'(env.read_at(1, b + 64'h2200, 64));                     // no window
    void'(env.read_at(1, b + 64'h5000, 64));                     // overlap, window 2 wins
    void'(env.read_at(1, b + 64'h6000, 64));                     // window 3 alone
    void'(env.read_at(1, b + 64'h5F00, 128));                    // window 2 into window 3
    void'(env.read_at(1, 64'h2000_0000, 8));                     // outside every BAR
    void'(env.read_at(1, b, 1024));                              // 4 KB, sixteen pieces
    void'(env.read_at(1, b + 64'h0F80, 64));                     // crosses 4 KB, cut anyway
    void'(env.read_at(1, b + 64'h0FFC, 1, 4'h0));                // no byte enabled, served as one byte
    void'(env.write_at(1, b + 64'h1080, 128));                   // window 0 into window 1
    void'(env.write_at(1, b + 64'h2180, 64, 4'hC, 4'h3));        // window 1 into no window
    void'(env.write_at(1, b + 64'h5F80, 64));                    // window 2 into window 3
    void'(env.read_at(1, b + 64'h1000, 256));
    void'(env.read_at(1, b + 64'h2100, 64));
    void'(env.read_at(1, b + 64'h5F00, 128));
    env.random_mix(1, b, 28 * 1024, 30, 50, 256);
    void'(env.read_at(1, b + 64'h6F00, 64));

    // BAR 1 is 4 KB at a base with address bits 35 and 15 set, and window 1 reaches past it on both sides; every
    // address bit above the BAR's size that differs from its base takes a request out of the BAR
    h = bar1_high_base();
    for (int p = 0; p < PORTS; p++) begin
      if (p == 1) continue;
      void'(env.read_at(p, h, 1024));                            // sixteen pieces
      void'(env.write_at(p, h + 64'h180, 128));
      void'(env.read_at(p, h + 64'h100, 256));
      void'(env.read_at(p, h - 64'h100, 128));                   // window 1 below the BAR, then the BAR
      void'(env.read_at(p, h + 64'hF00, 128));                   // the BAR, then window 1 past it
      void'(env.read_at(p, h - 64'h8000, 16));                   // bit 15 clear
      void'(env.read_at(p, h & ~64'h8_0000_0000, 16));           // bit 35 clear, window 0
      for (int k = 12; k < 48; k++) if (!h[k]) void'(env.read_at(p, h + (64'h1 << k), 1));
    end
    wait_ports_ready();
    wait_answers(1, 10000.0);

    // 48-bit edges, a 4DW window and a window outside its BAR
    relayout(1, LAYOUT_EDGES_48);
    void'(env.read_at(1, b + 64'h8700, 128));                    // top of 48 bits, then overflow
    void'(env.read_at(1, b + 64'h9700, 128));                    // below zero first, rest discarded
    void'(env.read_at(1, b + 64'h9800, 16, 4'hE, 4'h7));         // offset down to zero
    void'(env.read_at(1, 64'h1_0000_0100, 32));                  // 4DW into window 3
    void'(env.read_at(1, 64'h0001_0001_0000_0100, 32));          // address bits 63:48 set
    void'(env.read_at(1, b + 64'hA000, 8));                      // window 2 outside its BAR
    void'(env.write_at(1, b + 64'h87C0, 32));                    // top of 48 bits, then overflow
    void'(env.write_at(1, b + 64'h97C0, 32));                    // below zero, then offset down to zero
    void'(env.write_at(1, 64'h1_0000_0040, 20, 4'h8, 4'h1));
    void'(env.write_at(1, 64'h0001_0001_0000_0200, 4));
    void'(env.read_at(1, b + 64'h8700, 64));
    void'(env.read_at(1, b + 64'h9800, 32));
    void'(env.read_at(1, 64'h1_0000_0000, 64));
    env.random_mix(1, b + 64'h8000, 12 * 1024, 20, 50, 256);
    env.random_mix(1, 64'h1_0000_0000, 8 * 1024, 10, 50, 256);
    void'(env.read_at(1, b + 64'h8000, 64));
    wait_answers(1, 10000.0);

    // a disabled window, a disabled BAR and a BAR number above 5 take effect once settled
    port_write(1, REG_WINDOW + 12'h20 + WIN_CTRL, 32'h0000_0000);
    port_write(1, REG_WINDOW + 12'h40 + WIN_CTRL, 32'h0000_0100);
    port_write(1, REG_BAR + 12'h10 + BAR_CTRL, {18'h0, 6'd24, 8'h00});
    settle_port(1);
    port_write(1, REG_WINDOW + 12'h40 + WIN_CTRL, 32'h0000_0601);   // inside BAR 0, but names BAR 6
    settle_port(1);
    void'(env.read_at(1, b + 64'h9800, 64));
    void'(env.read_at(1, b + 64'hA000, 64));
    void'(env.read_at(1, 64'h1_0000_0000, 16));
    void'(env.write_at(1, 64'h1_0000_0400, 16));
    void'(env.write_at(1, b + 64'hA100, 16));
    void'(env.read_at(1, b + 64'h8800, 16));
    void'(env.read_at(1, b + 64'hA100, 16));
    wait_answers(1, 5000.0);
  endtask

  // Byte enables and strobes; the closing memory check covers the bytes around every write.
  task automatic test_strobes();
    reset_all();
    for (int p = 0; p < PORTS; p++) begin
      env.port_layout[p] = p < 4 ? LAYOUT_STROBES : LAYOUT_BASIC;
      env.port_traffic[p] = TRAFFIC_NONE;
    end
    start_ports();
    for (int p = 0; p < PORTS; p++) begin
      bit [63:0] b;
      b = window_base(p, 0) + 64'h1000;
      for (int e = 0; e < 16; e++) void'(env.write_at(p, b + 64'(4 * e), 1, 4'(e)));
      void'(env.read_at(p, b, 16));
      void'(env.write_at(p, b + 64'h40, 2, 4'hE, 4'h3));
      void'(env.write_at(p, b + 64'h48, 2, 4'h8, 4'h1));
      void'(env.write_at(p, b + 64'h54, 3, 4'hC, 4'h7));
      void'(env.read_at(p, b + 64'h40, 8, 4'hC, 4'h3));
      void'(env.write_at(p, b + 64'h0B8, 2));                     // two short writes to adjacent lines
      void'(env.write_at(p, b + 64'h0C0, 2));
      void'(env.read_at(p, b + 64'h0B0, 8));
      void'(env.write_at(p, window_base(p, 0) + 64'h8FC0, 16));  // lines on both sides of a 4 KB boundary
      void'(env.write_at(p, window_base(p, 0) + 64'h9000, 16));
      void'(env.read_at(p, window_base(p, 0) + 64'h8FC0, 32));
      if (p < 4) begin
        void'(env.write_at(p, bar0_base(p) + 64'h20_0E00, 128));  // crosses 4 KB on the AXI side
        void'(env.write_at(p, bar0_base(p) + 64'h20_1F04, 60, 4'h8, 4'h1));
        void'(env.read_at(p, bar0_base(p) + 64'h20_0E00, 256));
      end
      env.random_mix(p, window_base(p, 0) + 64'hA000, 2048, 40, 25, 12);
    end
    wait_ports_ready();
    wait_all_answers(10000.0);

    // a lone short write, then a read of it with nothing else in flight
    #300;
    void'(env.write_at(0, window_base(0, 0) + 64'hC004, 1, 4'h6));
    wait_link_idle(0, 1000.0);
    void'(env.read_at(0, window_base(0, 0) + 64'hC000, 4));
    wait_answers(0, 5000.0);
    void'(env.write_at(5, window_base(5, 0) + 64'hC010, 1, 4'h1));
    void'(env.read_at(5, window_base(5, 0) + 64'hC010, 1));
    wait_answers(5, 5000.0);
  endtask

  // Posted writes ahead of reads to the same bytes over a slow B path, rx_np_ready with the transmit side
  // stopped, AXI error responses, full write paths behind a NoC that holds awready low, more than 16 short
  // writes waiting for their B, reads cut while the write before them waits for room, and reads that wait while
  // 200 later write pieces are done.
  task automatic test_ordering();
    reset_all();
    for (int p = 0; p < PORTS; p++) begin
      env.port_layout[p] = p < 4 ? LAYOUT_ORDERING : LAYOUT_BASIC;
      env.port_traffic[p] = TRAFFIC_NONE;
    end
    for (int k = 0; k < 2; k++) begin
      env.noc[k].write_latency = 150;
      env.noc[k].write_jitter = 40;
      env.noc[k].read_latency = 10;
      env.noc[k].read_jitter = 4;
    end
    start_ports();

    // read after write
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < 12; i++) begin
        bit [63:0] address;
        int length;
        bit [3:0] first_be;
        bit [3:0] last_be;
        address = window_base(p, 0) + 64'(4 * env.link[p].random.below(1024));
        length = env.link[p].random.between(1, 64);
        if (length > (4096 - int'(address[11:0])) / 4) length = (4096 - int'(address[11:0])) / 4;
        env.random_enables(env.link[p], length, first_be, last_be);
        void'(env.write_at(p, address, length, first_be, last_be));
        void'(env.read_at(p, address, length, first_be, last_be));
      end
    end
    wait_ports_ready();
    wait_all_answers(10000.0);

    // transmit stopped: reads back up until rx_np_ready falls, and writes keep flowing
    for (int p = 2; p < 6; p++) begin
      env.link[p].tx_stall = 1;
      env.link[p].np_low_cycles = 0;
      env.link[p].writes_while_np_low = 0;
      for (int i = 0; i < 48; i++) void'(env.read_at(p, window_base(p, 0) + 64'h2_0000 + 64'(i * 256), 64));
      for (int i = 0; i < 30; i++) void'(env.write_at(p, window_base(p, 0) + 64'h3_0000 + 64'(i * 128), 32));
    end
    #1000;
    for (int p = 2; p < 6; p++) begin
      int posted;
      posted = 0;
      foreach (env.link[p].pending[i]) if (env.link[p].pending[i].kind == TLP_WRITE) posted++;
      if (env.link[p].np_low_cycles < 100) env.fail($sformatf("port %0d rx_np_ready hardly fell with transmit stopped", p));
      if (posted > 0 || env.link[p].writes_while_np_low == 0)
        env.fail($sformatf("port %0d: %0d writes accepted while rx_np_ready was low, %0d still waiting", p,
                           env.link[p].writes_while_np_low, posted));
      $display("port %0d: rx_np_ready low for %0d cycles, %0d writes accepted meanwhile", p, env.link[p].np_low_cycles,
               env.link[p].writes_while_np_low);
      env.link[p].tx_stall = 0;
    end
    wait_all_answers(10000.0);

    // AXI error responses end a read with CA and discard the rest
    for (int k = 0; k < 2; k++) begin
      env.noc[k].write_latency = 40;
      env.noc[k].read_latency = 40;
    end
    for (int p = 0; p < 4; p++) begin
      bit [63:0] base;
      base = window_base(p, 0);
      void'(env.read_at(p, base + 64'h7_F700, 192));
      void'(env.read_at(p, base + 64'h7_F800, 64));
      void'(env.write_at(p, base + 64'h7_F900, 32));
      void'(env.read_at(p, base + 64'h7_F000, 64));
      void'(env.write_at(p, base + 64'h7_F780, 64));
      void'(env.read_at(p, base + 64'h7_F700, 64));
    end
    wait_all_answers(5000.0);

    // awready held low until the write paths fill, then a write and a read of one address; each port sends a
    // different number of short writes first, so some read header arrives while a write waits at the cutter
    for (int k = 0; k < 2; k++) env.noc[k].aw_ready_pct = 0;
    for (int p = 0; p < PORTS; p++) begin
      bit [63:0] base;
      base = window_base(p, 0) + 64'h4_0000;
      for (int i = 0; i < 10 + 2 * p; i++) void'(env.write_at(p, base + 64'(64 * i), 1 + env.link[p].random.below(4)));
      void'(env.write_at(p, base + 64'h8000, 8));
      void'(env.read_at(p, base + 64'h8000, 8));
    end
    #1500;
    for (int p = 0; p < PORTS; p++) $display("port %0d: %0d TLPs still to send with awready low", p, env.link[p].pending.size());
    for (int k = 0; k < 2; k++) env.noc[k].aw_ready_pct = 100;
    wait_all_answers(5000.0);

    // B held back over more than 16 short writes, then a read of one of them
    for (int k = 0; k < 2; k++) env.noc[k].b_hold = 1;
    for (int p = 0; p < PORTS; p++) begin
      bit [63:0] base;
      base = window_base(p, 0) + 64'h5_0000;
      for (int i = 0; i < 24; i++) void'(env.write_at(p, base + 64'(64 * i), 1, 4'(1 + env.link[p].random.below(15))));
      void'(env.read_at(p, base + 64'(64 * 19), 1));
    end
    #800;
    for (int k = 0; k < 2; k++) begin
      if (env.noc[k].responses.size() < 16) env.fail($sformatf("noc%0d holds only %0d B responses back", k, env.noc[k].responses.size()));
      env.noc[k].b_hold = 0;
    end
    wait_all_answers(5000.0);

    // every port, three rounds: 26 short writes fill its write path behind held B responses, then a 256-byte
    // write and a read of its last bytes, so that the read is cut while its write still waits to be issued. The
    // write's target answers 200 cycles late. Each round's read is the port's next read, so the three rounds
    // pass through every place of the queue that holds reads behind writes.
    for (int p = 0; p < PORTS; p++) env.noc[p / 4].slow_page[p % 4] = window_axi(p, 0) + 48'h6_1000;
    for (int k = 0; k < 2; k++) env.noc[k].slow_extra = 200;
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 2; k++) env.noc[k].b_hold = 1;
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 26; i++) void'(env.write_at(p, window_base(p, 0) + 64'h6_0000 + 64'(64 * i), 1));
        void'(env.write_at(p, window_base(p, 0) + 64'h6_1000 + 64'(256 * round), 64));
        void'(env.read_at(p, window_base(p, 0) + 64'h6_10C0 + 64'(256 * round), 16));
      end
      for (int p = 0; p < PORTS; p++) wait_link_idle(p, 2000.0);
      #100;
      for (int k = 0; k < 2; k++) env.noc[k].b_hold = 0;
      wait_all_answers(3000.0);
    end
    for (int k = 0; k < 2; k++) env.noc[k].slow_extra = 0;

    // reads that wait at the fence while 200 later write pieces are done, more than the 8-bit counts tell apart.
    // Port 1, tx_ready low: 24 one-DW reads take all 16 tracker entries and fill the read queue, then 200 one-DW
    // writes. Port 6, R held at the NoC: the second piece of a read waits at the cutter behind 100 writes of two DW
    // across 256-byte blocks, one piece a cycle.
    env.link[1].tx_stall = 1;
    for (int i = 0; i < 24; i++) void'(env.read_at(1, window_base(1, 0) + 64'h6_8000 + 64'(4 * i), 1));
    for (int i = 0; i < 200; i++) void'(env.write_at(1, window_base(1, 0) + 64'h6_C000 + 64'(4 * i), 1));
    env.noc[1].r_hold = 1;
    void'(env.read_at(6, window_base(6, 0) + 64'h7_0080, 64));
    for (int i = 0; i < 100; i++)
      void'(env.write_at(6, window_base(6, 0) + 64'h7_8000 + 64'(4096 * (i / 15) + 256 * (1 + i % 15) - 4), 2));
    wait_link_idle(1, 3000.0);
    wait_link_idle(6, 3000.0);
    wait_writes_done(1, 3000.0);
    wait_writes_done(6, 3000.0);
    env.link[1].tx_stall = 0;
    env.noc[1].r_hold = 0;
    wait_answers(1, 3000.0);
    wait_answers(6, 3000.0);
  endtask

  // RESET STEPS
  // One read on each port whose data lands while the transmit side is stopped, so that its completion waits.
  task automatic stall_with_reads(int ports[$]);
    foreach (ports[i]) env.link[ports[i]].traffic = TRAFFIC_NONE;
    foreach (ports[i]) wait_answers(ports[i], 3000.0);
    foreach (ports[i]) begin
      env.link[ports[i]].tx_stall = 1;
      void'(env.read_at(ports[i], window_base(ports[i], 0) + 64'h6_0000 + 64'(ports[i] * 256), 64));
    end
    #300;
    foreach (ports[i]) if (env.model.outstanding(ports[i]) == 0) env.fail($sformatf("port %0d has no read outstanding", ports[i]));
  endtask

  // The write and the read of one address queued in the reset are offered from the first cycle after it.
  task automatic link_reset_pulse(int p, int cycles);
    bit [63:0] address;
    at_link_edge(p);
    lrst_n[p] = 0;
    env.note($sformatf("port %0d lrst_n low", p));
    env.link[p].tx_stall = 0;
    address = window_base(p, 0) + 64'h7_0000 + 64'(64 * env.link[p].random.below(64));
    void'(env.write_at(p, address, 4));
    void'(env.read_at(p, address, 4));
    repeat (cycles) at_link_edge(p);
    lrst_n[p] = 1;
    env.note($sformatf("port %0d lrst_n high", p));
  endtask

  task automatic fabric_reset_pulse(int cycles);
    @(posedge fclk);
    #0.2;
    frst_n = 0;
    env.note("frst_n low");
    env.model.fabric_reset($realtime);
    for (int p = 0; p < PORTS; p++) env.link[p].settle_state = 1;
    repeat (cycles) @(posedge fclk);
    #0.2;
    frst_n = 1;
    env.note("frst_n high");
  endtask

  task automatic check_fabric_recovery();
    for (int p = 0; p < PORTS; p++)
      if (env.link[p].settle_state != 0) env.fail($sformatf("port %0d: rx_ready did not return after the fabric reset's handshake", p));
  endtask

  // Link reset of port 2 in a write payload, of port 5 with reads outstanding, of ports 0 and 1 with reads still
  // at the NoC and of ports 4 to 7 with writes waiting for B, then link resets overlapping a fabric reset, each
  // followed by a request in the first cycle after the reset.
  task automatic test_link_reset();
    int overlapped [$];
    int drained [$];
    tlp slow;
    overlapped = '{1, 3, 6};
    drained = '{0, 1};
    for (int p = 0; p < PORTS; p++) env.pace(p, 10, 90);
    start_up(LAYOUT_BASIC, TRAFFIC_RANDOM);
    wait_ports_ready();
    #500;

    env.link[2].traffic = TRAFFIC_NONE;
    wait_link_idle(2, 3000.0);
    void'(env.write_at(2, window_base(2, 0) + 64'h400, 128));
    while (env.link[2].current == null || env.link[2].current.beats_accepted < 12) #1;
    at_link_edge(2);
    lrst_n[2] = 0;
    void'(env.read_at(2, window_base(2, 0) + 64'h800, 16));
    void'(env.write_at(2, window_base(2, 0) + 64'hC00, 16));
    repeat (12) at_link_edge(2);
    lrst_n[2] = 1;
    env.link[2].traffic = TRAFFIC_RANDOM;
    #500;

    env.link[5].traffic = TRAFFIC_NONE;
    wait_link_idle(5, 3000.0);
    env.link[5].tx_stall = 1;
    for (int i = 0; i < 10; i++) void'(env.read_at(5, window_base(5, 0) + 64'h2_0000 + 64'(i * 1024), 256));
    for (int i = 0; i < 100 && env.model.outstanding(5) < 5; i++) #10;
    #200;
    if (env.model.outstanding(5) < 5)
      env.fail($sformatf("port 5 has only %0d reads outstanding before its reset", env.model.outstanding(5)));
    at_link_edge(5);
    lrst_n[5] = 0;
    env.link[5].tx_stall = 0;
    void'(env.read_at(5, window_base(5, 0) + 64'h100, 64));
    repeat (12) at_link_edge(5);
    lrst_n[5] = 1;
    env.link[5].traffic = TRAFFIC_RANDOM;
    #600;

    // link resets of ports 0 and 1 while every tracker entry waits for its NoC reads; the reads after them, which
    // reuse the AXI IDs, must return their own data once the dropped reads' data has been taken and discarded
    foreach (drained[i]) env.link[drained[i]].traffic = TRAFFIC_NONE;
    foreach (drained[i]) wait_answers(drained[i], 3000.0);
    env.noc[0].read_latency = 400;
    foreach (drained[i])
      for (int r = 0; r < 16; r++) void'(env.read_at(drained[i], window_base(drained[i], 0) + 64'h3_0000 + 64'(r * 256), 64));
    for (int i = 0; i < 200 && (env.noc_reads_open(drained[0]) < 64 || env.noc_reads_open(drained[1]) < 64); i++) #2;
    foreach (drained[i])
      if (env.noc_reads_open(drained[i]) < 64)
        env.fail($sformatf("port %0d has only %0d NoC reads open before its reset", drained[i], env.noc_reads_open(drained[i])));
    at_link_edge(0);
    foreach (drained[i]) lrst_n[drained[i]] = 0;
    foreach (drained[i])
      for (int r = 0; r < 8; r++) void'(env.read_at(drained[i], window_base(drained[i], 0) + 64'h3_8000 + 64'(r * 256), 64));
    repeat (12) at_link_edge(0);
    foreach (drained[i]) lrst_n[drained[i]] = 1;
    foreach (drained[i]) wait_link_idle(drained[i], 3000.0);
    foreach (drained[i]) wait_answers(drained[i], 5000.0);
    env.noc[0].read_latency = 50;
    foreach (drained[i]) env.link[drained[i]].traffic = TRAFFIC_RANDOM;

    // link resets of the ports of NoC port 1 while their write paths are full behind held B responses, so that
    // each fabric side holds a fetched write piece it may no longer issue; the write and read offered in the first
    // cycle after each reset must meet their own data
    for (int p = 4; p < PORTS; p++) env.link[p].traffic = TRAFFIC_NONE;
    for (int p = 4; p < PORTS; p++) wait_answers(p, 3000.0);
    env.noc[1].b_hold = 1;
    for (int p = 4; p < PORTS; p++)
      for (int i = 0; i < 24; i++) void'(env.write_at(p, window_base(p, 0) + 64'h5_0000 + 64'(64 * i), 1));
    for (int p = 4; p < PORTS; p++) wait_link_idle(p, 2000.0);
    #100;
    for (int p = 4; p < PORTS; p++) begin
      fork
        automatic int q = p;
        link_reset_pulse(q, 12);
      join_none
    end
    #100;
    for (int p = 4; p < PORTS; p++)
      if (env.noc[1].open_bursts[p % 4] < 16)
        env.fail($sformatf("port %0d has only %0d NoC writes without B at its link reset", p, env.noc[1].open_bursts[p % 4]));
    env.noc[1].b_hold = 0;
    for (int p = 4; p < PORTS; p++) wait_link_idle(p, 3000.0);
    for (int p = 4; p < PORTS; p++) wait_answers(p, 3000.0);
    for (int p = 4; p < PORTS; p++) env.link[p].traffic = TRAFFIC_RANDOM;

    // link resets overlapping a fabric reset: port 1 released inside it, port 6 asserted inside it, port 3 around it;
    // port 0 is in the payload of a slow write, which must be taken to its end
    stall_with_reads(overlapped);
    env.link[0].traffic = TRAFFIC_NONE;
    wait_answers(0, 3000.0);
    env.pace(0, 75, 90);
    slow = env.write_at(0, window_base(0, 0) + 64'h4_0000, 128);
    while (env.link[0].current == null || env.link[0].current.beats_accepted < 3) #1;
    fork
      begin
        link_reset_pulse(3, 70);
      end
      begin
        #8;
        link_reset_pulse(1, 12);
      end
      begin
        #15;
        fabric_reset_pulse(30);
      end
      begin
        #35;
        link_reset_pulse(6, 30);
      end
    join
    if (env.link[0].flush_tlp != slow) env.fail("port 0 write not in progress when the fabric reset was noticed");
    env.pace(0, 10, 90);
    for (int p = 0; p < PORTS; p++) env.link[p].traffic = TRAFFIC_RANDOM;
    #1200;
    check_fabric_recovery();
  endtask

  // Fabric resets under traffic, with ports 4 to 7 at Gen4. The first finds reads queued behind a stopped
  // transmit side on ports 0 and 4, a slow 512-byte write on port 2 and a read on port 1 that is still being cut
  // while the rest of its port is idle. The second comes while every port is in the handshake of a link reset of
  // its own, released at a different time before it.
  task automatic test_fabric_reset();
    int queued [2];
    real lead_ns [2][PORTS];                      // link reset release ahead of the fabric reset
    tlp cut_read;
    int cut_pieces;
    queued = '{0, 4};
    lead_ns = '{'{4.0, 10.0, 16.0, 22.0, 10.0, 20.0, 30.0, 40.0}, '{7.0, 13.0, 19.0, 28.0, 15.0, 25.0, 35.0, 48.0}};
    for (int p = 0; p < PORTS; p++) begin
      env.pace(p, 5, 100);
      env.link[p].read_pct = 60;
      if (p >= 4) link_gen5[p] = 0;
    end
    for (int k = 0; k < 2; k++) begin
      env.noc[k].read_latency = 60;
      env.noc[k].write_latency = 60;
    end
    start_up(LAYOUT_BASIC, TRAFFIC_RANDOM);
    wait_ports_ready();
    for (int p = 0; p < PORTS; p++)
      if (rate_ack[p] !== link_gen5[p]) env.fail($sformatf("port %0d rate_ack %b, started at Gen%0d", p, rate_ack[p], link_gen5[p] ? 5 : 4));
    #300;

    // read header queues filled behind a stopped transmit side; the request sizes differ so that one read is being
    // cut on at least one of the two ports whatever the depth of the queues behind the cutter
    foreach (queued[i]) begin
      int q;
      bit [63:0] base;
      q = queued[i];
      base = window_base(q, 0) + 64'h2_0000;
      env.link[q].traffic = TRAFFIC_NONE;
      wait_answers(q, 3000.0);
      env.link[q].tx_stall = 1;
      void'(env.read_at(q, base, i == 0 ? 768 : 896));
      for (int r = 1; r <= 3; r++) void'(env.read_at(q, base + 64'(4096 * r), 1024));
      for (int r = 0; r < 10; r++) void'(env.read_at(q, base + 64'h4000 + 64'(256 * r), 64));
    end

    // a 4 KB read on port 1 followed back to back by writes of two DW across 256-byte blocks, one piece a cycle,
    // whose B responses come late; a write header then always waits at the cutter, which holds the rest of the
    // read while its first piece completes
    env.link[1].traffic = TRAFFIC_NONE;
    wait_answers(1, 3000.0);
    env.pace(1, 0, 100);
    env.noc[0].slow_page[1] = window_axi(1, 0) + 48'h8_0000;
    env.noc[0].slow_extra = 3000;
    cut_read = env.read_at(1, window_base(1, 0) + 64'h9_0000, 1024);
    for (int i = 0; i < 32; i++) void'(env.write_at(1, window_base(1, 0) + 64'h8_0000 + 64'(256 * (1 + i % 15) - 4), 2));
    #600;

    // a 512-byte write whose payload is still arriving when the fabric side comes back
    env.link[2].traffic = TRAFFIC_NONE;
    wait_link_idle(2, 3000.0);
    env.pace(2, 75, 100);
    void'(env.write_at(2, window_base(2, 0) + 64'h400, 128));
    while (env.link[2].current == null || env.link[2].current.beats_accepted < 8) #1;

    // reads still in the read header queue are kept; with rx_np_ready low at least five headers wait there and only
    // the oldest can have been started, so the four newest must complete normally
    @(posedge fclk);
    #0.2;
    frst_n = 0;
    env.note("frst_n low");
    env.model.fabric_reset($realtime);
    for (int p = 0; p < PORTS; p++) env.link[p].settle_state = 1;
    foreach (queued[i]) begin
      int q;
      int n;
      q = queued[i];
      n = env.model.outstanding(q);
      if (env.link[q].rx_np_ready_seen || n < 4) env.fail($sformatf("port %0d: read header queue not full at the fabric reset", q));
      else for (int r = n - 4; r < n; r++) env.model.expected[q][r].abort_allowed = 0;
    end

    // the cutter has started port 1's read and cannot finish it before the flush, which must cut the rest and
    // end the read with CA
    cut_pieces = 0;
    if (env.model.outstanding(1) == 1) begin
      if (env.model.expected[1][0].request == cut_read) cut_pieces = env.model.expected[1][0].next_piece;
    end
    $display("port 1: %0d of 16 pieces of the read behind the writes completed before the fabric reset, %0d writes still to send",
             cut_pieces, env.link[1].pending.size());
    if (cut_pieces == 0 || env.link[1].pending.size() == 0) env.fail("port 1: read not held at the cutter at the fabric reset");
    else env.model.expected[1][0].abort_required = 1;
    repeat (40) @(posedge fclk);
    #0.2;
    frst_n = 1;
    env.note("frst_n high");
    env.noc[0].slow_extra = 0;
    env.pace(1, 5, 100);
    void'(env.write_at(2, window_base(2, 0) + 64'h400, 16));
    void'(env.read_at(2, window_base(2, 0) + 64'h400, 16));
    #100;
    env.pace(2, 5, 100);
    foreach (queued[i]) env.link[queued[i]].tx_stall = 0;
    foreach (queued[i]) wait_answers(queued[i], 5000.0);
    wait_answers(2, 3000.0);
    wait_answers(1, 3000.0);
    check_fabric_recovery();
    if (env.model.completions_by_status[2] == 0) env.fail("no completer abort after a fabric reset with reads outstanding");
    for (int p = 0; p < PORTS; p++) env.link[p].traffic = TRAFFIC_RANDOM;
    #300;

    // link resets released at staggered times, so that the fabric reset meets each port in another step of its
    // handshake; no completion may come for the read each port had outstanding before its link reset
    for (int round = 0; round < 2; round++) begin
      stall_with_reads('{0, 1, 2, 3, 4, 5, 6, 7});
      for (int p = 0; p < PORTS; p++) begin
        fork
          automatic int q = p;
          automatic real lead = lead_ns[round][p];
          begin
            #(150.0 - lead - (link_gen5[q] ? 12.0 : 24.0) - 3.0);
            link_reset_pulse(q, 12);
          end
        join_none
      end
      #150;
      fabric_reset_pulse(30);
      for (int p = 0; p < PORTS; p++) env.link[p].traffic = TRAFFIC_RANDOM;
      #800;
      check_fabric_recovery();
    end
  endtask

  // Register reset alone under traffic: requests miss until the ports are set up again, then window 0 of
  // port 1 moves to another AXI area under traffic.
  task automatic test_reg_reset();
    register_item first;
    bit [48:0] moved;
    for (int p = 0; p < PORTS; p++) env.pace(p, 10, 90);
    start_up(LAYOUT_BASIC, TRAFFIC_RANDOM);
    wait_ports_ready();
    #300;
    @(posedge cclk);
    #0.2;
    crst_n = 0;
    env.model.register_reset($realtime);
    repeat (10) @(posedge cclk);
    #0.2;
    crst_n = 1;
    for (int p = 0; p < PORTS; p++) env.model.settle(p);

    // a field write in the first cycle after the reset is taken
    first = env.queue_port_write(3, REG_CPL_ID, {16'h0, completer_id(3)});
    wait_access(first);
    port_expect(3, REG_CPL_ID, {16'h0, completer_id(3)}, "completer ID written first after reset");
    port_expect(3, REG_ID, ID_BASE | 32'(env.model.config_view[3].windows), "ID after reset");
    port_expect(3, REG_WINDOW + WIN_CTRL, 32'h0, "window enable after reset");
    port_expect(5, REG_WINDOW + WIN_LIMIT_LO, 32'h0, "window limit after reset");
    #200;
    configure_ports(LAYOUT_BASIC);
    #300;
    if (env.model.completions_by_status[1] == 0) env.fail("no unsupported request while the windows were disabled");

    moved = offset_to(region_base(1) + 48'h0080_0000, window_base(1, 0));
    port_write(1, REG_WINDOW + WIN_CTRL, 32'h0);
    settle_port(1);
    port_write(1, REG_WINDOW + WIN_OFFSET_LO, {moved[31:8], 8'h0});
    port_expect(1, REG_WINDOW + WIN_OFFSET_LO, {moved[31:8], 8'h0}, "moved window offset");
    port_write(1, REG_WINDOW + WIN_CTRL, 32'h0000_0001);
    settle_port(1);
    #500;
  endtask

  // Reads are queued back to back and compared once all have returned.
  task automatic expect_registers(int p, bit [11:0] offsets[$], bit [31:0] values[$], string what);
    register_item reads[$];
    foreach (offsets[i]) reads.push_back(env.queue_access(0, port_address(p, offsets[i]), 0));
    wait_access(reads[reads.size() - 1]);
    foreach (reads[i])
      if (reads[i].rdata != values[i])
        env.fail($sformatf("port %0d register %h (%s) reads %h, expected %h", p, offsets[i], what, reads[i].rdata, values[i]));
  endtask

  task automatic check_register_map(int p, int b, int w, bit fewer);
    bit [11:0] offsets[$];
    bit [11:0] unmapped[$];
    bit [31:0] values[$];
    bit [31:0] zeros[$];
    register_item last;
    bit [11:0] absent;
    absent = REG_WINDOW + 12'(32 * env.model.config_view[p].windows);
    if (env.model.config_view[p].windows >= WINDOW_SLOTS) absent = 12'h3F0;
    unmapped = fewer ? '{absent, 12'hFFC} : '{12'h00C, 12'h03C, 12'h04C, 12'h0A0, 12'h11C, absent, absent + 12'h18, 12'h3FC, 12'hFFC};
    last = env.queue_map_writes(p, b, w, offsets);
    foreach (unmapped[i]) last = env.queue_access(1, port_address(p, unmapped[i]), 32'hFFFF_FFFF);
    wait_access(last);
    offsets.push_front(REG_ID);
    foreach (offsets[i]) values.push_back(env.model.config_view[p].read(offsets[i]));
    expect_registers(p, offsets, values, "as written");
    foreach (unmapped[i]) zeros.push_back(0);
    expect_registers(p, unmapped, zeros, "unmapped");
  endtask

  // Base and control of every BAR, each written with its own random value while disabled, then read back.
  task automatic check_bars(int p);
    bit [11:0] offsets[$];
    bit [31:0] values[$];
    register_item last;
    for (int b = 0; b < BARS; b++) begin
      for (int r = 2; r >= 0; r--) begin
        bit [63:0] wide;
        bit [31:0] value;
        wide = env.link[p].random.next();
        value = r == 0 ? {wide[31:1], 1'b0} : wide[31:0];
        offsets.push_back(REG_BAR + 12'(16 * b) + 12'(4 * r));
        last = env.queue_port_write(p, offsets[offsets.size() - 1], value);
      end
    end
    wait_access(last);
    foreach (offsets[i]) values.push_back(env.model.config_view[p].read(offsets[i]));
    expect_registers(p, offsets, values, "BAR field");
  endtask

  // The control and fields of one window written with random values while disabled and read back, then the same
  // with every bit inverted.
  task automatic check_window_fields(int p, int w);
    bit [31:0] random_values[7];
    foreach (random_values[r]) begin
      bit [63:0] wide;
      wide = env.link[p].random.next();
      random_values[r] = wide[31:0];
    end
    for (int pass = 0; pass < 2; pass++) begin
      bit [11:0] offsets[$];
      bit [31:0] values[$];
      register_item last;
      for (int r = 6; r >= 0; r--) begin
        bit [31:0] value;
        value = pass == 0 ? random_values[r] : ~random_values[r];
        if (r == 0) value[0] = 0;
        offsets.push_back(REG_WINDOW + 12'(32 * w) + 12'(4 * r));
        last = env.queue_port_write(p, offsets[offsets.size() - 1], value);
      end
      wait_access(last);
      foreach (offsets[i]) values.push_back(env.model.config_view[p].read(offsets[i]));
      expect_registers(p, offsets, values, "window field");
    end
  endtask

  task automatic check_locks(int p);
    bit [11:0] window;
    window = REG_WINDOW + 12'(32 * (env.model.config_view[p].windows - 1));
    port_write(p, REG_CPL_ID, 32'h0000_1234);
    port_write(p, REG_BAR + 12'h20 + BAR_BASE_LO, 32'h0070_0000);
    port_write(p, REG_BAR + 12'h20 + BAR_CTRL, 32'h0000_1401);
    port_write(p, window + WIN_BASE_LO, 32'h0070_0000);
    port_write(p, window + WIN_CTRL, 32'h0000_0201);
    settle_port(p);
    port_write(p, window + WIN_BASE_LO, 32'h0071_0000);
    port_write(p, window + WIN_CTRL, 32'h0000_0501);
    port_write(p, REG_BAR + 12'h20 + BAR_BASE_LO, 32'h0080_0000);
    port_write(p, REG_CPL_ID, 32'h0000_5678);
    port_expect(p, window + WIN_BASE_LO, 32'h0070_0000, "locked window base");
    port_expect(p, window + WIN_CTRL, 32'h0000_0201, "locked window BAR number");
    port_expect(p, REG_BAR + 12'h20 + BAR_BASE_LO, 32'h0070_0000, "locked BAR base");
    port_expect(p, REG_CPL_ID, 32'h0000_1234, "completer ID with a BAR enabled");
    port_write(p, window + WIN_CTRL, 32'h0000_0500);
    port_write(p, REG_BAR + 12'h20 + BAR_CTRL, 32'h0000_1800);
    settle_port(p);
    port_write(p, window + WIN_BASE_LO, 32'h0072_0000);
    port_write(p, window + WIN_CTRL, 32'h0000_0400);
    port_write(p, REG_CPL_ID, 32'h0000_9ABC);
    port_expect(p, window + WIN_BASE_LO, 32'h0072_0000, "window base once disabled");
    port_expect(p, window + WIN_CTRL, 32'h0000_0400, "window BAR number once disabled");
    port_expect(p, REG_CPL_ID, 32'h0000_9ABC, "completer ID once disabled");
  endtask

  // Registers of windows the partition was not built with read 0 and ignore writes, so traffic through the windows
  // that exist is unchanged.
  task automatic check_absent_windows(int p);
    bit [11:0] offsets[$];
    bit [31:0] zeros[$];
    bit [11:0] present[$];
    bit [31:0] values[$];
    bit [31:0] data[7];
    register_item last;
    int count;
    count = env.model.config_view[p].windows;
    data = '{32'h0000_0001, 32'h0000_0000, 32'h0000_0000, 32'hFFFF_FF00, 32'h0000_FFFF, 32'h0200_0000, 32'h0001_FFFF};
    for (int w = count; w < WINDOW_SLOTS; w++) begin
      for (int r = 6; r >= 0; r--) begin
        if (w > count && r != 0 && !(w == WINDOW_SLOTS - 1 && r == 6)) continue;
        offsets.push_back(REG_WINDOW + 12'(32 * w) + 12'(4 * r));
        last = env.queue_port_write(p, offsets[offsets.size() - 1], data[r]);
      end
    end
    if (offsets.size() == 0) return;
    wait_access(last);
    foreach (offsets[i]) zeros.push_back(0);
    expect_registers(p, offsets, zeros, "window beyond the partition's count");
    for (int w = 0; w < count; w++) present.push_back(REG_WINDOW + 12'(32 * w) + WIN_CTRL);
    for (int r = 1; r <= 6; r++) present.push_back(REG_WINDOW + 12'(4 * r));
    foreach (present[i]) values.push_back(env.model.config_view[p].read(present[i]));
    expect_registers(p, present, values, "window after writes beyond the count");
  endtask

  // With test_mode high every clock root runs on sclk and the reset synchronizers hold their outputs inactive.
  // The register port then answers on sclk, and a register reset leaves every register as it was. The requester
  // keeps stepping on cclk, whose period is that of sclk. test_mode rises while sclk is low, so that no clock
  // root sees an extra rising edge on the way in.
  task automatic check_test_mode();
    bit [11:0] offsets[$];
    bit [31:0] values[$];
    bit [31:0] data;
    @(negedge sclk);
    #0.5;
    test_mode = 1;
    env.note("test_mode high");
    for (int pass = 0; pass < 2; pass++) begin
      string what;
      what = pass == 0 ? "in test mode" : "in test mode after crst_n";
      offsets = pass == 0 ? '{REG_ID, REG_CPL_ID, REG_BAR + BAR_CTRL} : '{REG_CPL_ID, REG_BAR + BAR_CTRL};
      top_read(TOP_ID_ADDRESS, data);
      if (data != TOP_ID_VALUE) env.fail($sformatf("TOP_ID reads %h %s, expected %h", data, what, TOP_ID_VALUE));
      for (int p = 0; p < PORTS; p++) begin
        values.delete();
        foreach (offsets[i]) values.push_back(env.model.config_view[p].read(offsets[i]));
        expect_registers(p, offsets, values, what);
      end

      // crst_n held for longer than the minimum reset
      if (pass == 0) begin
        @(posedge sclk);
        #0.5;
        crst_n = 0;
        repeat (10) @(posedge sclk);
        #0.5;
        crst_n = 1;
      end
    end
    @(negedge sclk);
    #0.5;
    test_mode = 0;
    env.note("test_mode low");
  endtask

  task automatic restore_port(int p);
    wait_access(env.queue_layout(p, LAYOUT_BASIC));
    settle_port(p);
  endtask

  // Register map, locks, the top's registers, and a port whose link clock is stopped in reset.
  task automatic test_regs();
    bit [31:0] data;
    register_item burst[$];
    reset_all();

    // port 3 held in reset with its link clock stopped
    at_link_edge(3);
    lrst_n[3] = 0;
    repeat (10) at_link_edge(3);
    link_run[3] = 0;

    // traffic on the ports not under test
    for (int p = 0; p < PORTS; p++) begin
      env.port_layout[p] = p == 0 || p == 3 ? LAYOUT_NONE : LAYOUT_BASIC;
      env.port_traffic[p] = p == 0 || p == 3 ? TRAFFIC_NONE : TRAFFIC_RANDOM;
      env.pace(p, 20, 80);
    end
    start_ports();

    // top registers, back to back with reg_req held high
    burst.push_back(env.queue_access(0, TOP_ID_ADDRESS, 0));
    burst.push_back(env.queue_access(1, TOP_ID_ADDRESS, 32'h0));
    burst.push_back(env.queue_access(0, TOP_ID_ADDRESS, 0));
    burst.push_back(env.queue_access(1, 16'h8004, 32'hFFFF_FFFF));
    burst.push_back(env.queue_access(0, 16'h8004, 0));
    burst.push_back(env.queue_access(1, 16'hFFFC, 32'h1234_5678));
    burst.push_back(env.queue_access(0, 16'hFFFC, 0));
    wait_access(burst[burst.size() - 1]);
    if (burst[0].rdata != TOP_ID_VALUE) env.fail($sformatf("TOP_ID reads %h, expected %h", burst[0].rdata, TOP_ID_VALUE));
    if (burst[2].rdata != TOP_ID_VALUE) env.fail($sformatf("TOP_ID after a write reads %h", burst[2].rdata));
    if (burst[4].rdata != 0 || burst[6].rdata != 0)
      env.fail($sformatf("unmapped top registers read %h %h, expected 0", burst[4].rdata, burst[6].rdata));
    wait_ports_ready();

    // port 0 with its link running, port 3 stopped in reset
    check_register_map(0, BARS - 1, env.model.config_view[0].windows - 1, 0);
    check_bars(0);
    check_window_fields(0, 0);
    port_expect(0, REG_STATUS, 32'h0000_0007, "status");
    top_read(port_address(3, REG_STATUS), data);
    if (data[0] != 0 || data[31:3] != 0) env.fail($sformatf("port 3 status %h with its link in reset", data));
    check_register_map(3, 0, 0, 1);
    check_locks(0);
    check_absent_windows(2);

    // with the link in reset the lock opens as soon as EN clears
    port_write(3, REG_WINDOW + 12'h20 * 3 + WIN_CTRL, 32'h0000_0201);
    env.model.settle(3);
    port_write(3, REG_WINDOW + 12'h20 * 3 + WIN_BASE_LO, 32'h0071_0000);
    port_expect(3, REG_WINDOW + 12'h20 * 3 + WIN_BASE_LO, env.model.config_view[3].read(REG_WINDOW + 12'h20 * 3 + WIN_BASE_LO),
                "locked window base");
    port_write(3, REG_WINDOW + 12'h20 * 3 + WIN_CTRL, 32'h0000_0200);
    env.model.settle(3);
    port_write(3, REG_WINDOW + 12'h20 * 3 + WIN_BASE_LO, 32'h0072_0000);
    port_expect(3, REG_WINDOW + 12'h20 * 3 + WIN_BASE_LO, 32'h0072_0000, "window base written at once in link reset");

    // port 3 comes back and joins the traffic
    link_run[3] = 1;
    repeat (10) at_link_edge(3);
    lrst_n[3] = 1;
    restore_port(0);
    restore_port(3);
    #100;
    port_expect(3, REG_STATUS, 32'h0000_0007, "status after the link reset");
    env.link[0].traffic = TRAFFIC_RANDOM;
    env.link[3].traffic = TRAFFIC_RANDOM;
    #600;

    // a new completer ID under reads: all six BARs disabled, 8 cclk cycles, then CPL_ID. Reads matched before
    // complete, later ones get UR, every completion carries the old or the new ID, and the new one once the
    // header leaves 120 ns (12 cclk cycles) after the acknowledge
    change_completer_id(5, 16'hA55A);
    test_mode_at_end = 1;
  endtask

  task automatic change_completer_id(int p, bit [15:0] id);
    register_item last;
    env.link[p].read_pct = 100;
    env.link[p].tx_ready_pct = 25;
    env.link[p].id_old = env.model.config_view[p].cpl_id;
    env.link[p].id_new = id;
    env.link[p].id_settled_ns = 1.0e12;
    env.link[p].id_change = 1;
    #300;
    for (int b = 0; b < BARS; b++) begin
      bit [11:0] control;
      control = REG_BAR + 12'(16 * b) + BAR_CTRL;
      last = env.queue_port_write(p, control, env.model.config_view[p].read(control) & ~32'h1);
    end
    wait_access(last);
    settle_port(p);
    last = env.queue_port_write(p, REG_CPL_ID, {16'h0, id});
    wait_access(last);
    env.link[p].id_settled_ns = last.done_ns + 120.0;
    #600;
    env.link[p].traffic = TRAFFIC_NONE;
    wait_answers(p, 5000.0);
    env.link[p].id_change = 0;
    $display("port %0d: completer ID %h to %h under reads, %0d completions with the old ID, %0d with the new", p,
             env.link[p].id_old, id, env.link[p].id_old_count, env.link[p].id_new_count);
    if (env.link[p].id_old_count == 0 || env.link[p].id_new_count == 0)
      env.fail($sformatf("port %0d: the completer ID change needs completions with the old ID and with the new", p));
    env.link[p].read_pct = 50;
    env.pace(p, 20, 80);
    restore_port(p);
    env.link[p].traffic = TRAFFIC_RANDOM;
  endtask

  // Gen5 to Gen4 and back on every port under traffic; the transaction layer stops both streams around it.
  task automatic switch_rate(int p, bit gen5);
    int waited;
    env.link[p].hold = 1;
    while (env.link[p].current != null || env.link[p].rx_valid_driven || env.link[p].tx_ready_driven) #1;
    #0.37;
    rate_sel[p] = gen5;
    waited = 0;
    while (rate_ack[p] !== gen5 && waited < 200) begin
      @(negedge lclk5[p]);
      waited++;
    end
    if (rate_ack[p] !== gen5) env.fail($sformatf("port %0d rate_ack did not follow rate_sel %b", p, gen5));
    link_gen5[p] = gen5;
    repeat (2) @(posedge lclk4[p]);
    env.link[p].hold = 0;
  endtask

  task automatic test_rate_switch();
    bit [31:0] data;
    int switched;
    for (int p = 0; p < PORTS; p++) env.pace(p, 10, 85);
    start_up(LAYOUT_BASIC, TRAFFIC_RANDOM);
    wait_ports_ready();
    #300;
    switched = 0;
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int q = p;
        begin
          #(100.0 * q);
          switch_rate(q, 0);
          #1000;
          switch_rate(q, 1);
          switched++;
        end
      join_none
    end
    #1000;
    top_read(port_address(4, REG_STATUS), data);
    if (data[1] !== 1'b0) env.fail($sformatf("port 4 status %h at Gen4", data));
    while (switched < PORTS) #10;
    #500;
    top_read(port_address(4, REG_STATUS), data);
    if (data != 32'h7) env.fail($sformatf("port 4 status %h after returning to Gen5", data));
    for (int p = 0; p < PORTS; p++)
      if (rate_ack[p] !== 1'b1) env.fail($sformatf("port %0d rate_ack %b at the end", p, rate_ack[p]));
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    env = new(seed, test_name, $test$plusargs("verbose"));
    for (int p = 0; p < PORTS; p++) begin
      link_run[p] = 1;
      link_gen5[p] = 1;
      lrst_n[p] = 0;
      rate_sel[p] = 1;
    end
    frst_n = 0;
    crst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    fork
      begin
        #(watchdog_ns);
        env.fail($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
      forever begin
        #1000;
        env.model.tidy($realtime);
      end
    join_none
    case (test_name)
      "traffic":      test_traffic();
      "workload":     test_workload();
      "round_trip":   test_round_trip();
      "read512":      test_read512();
      "windows":      test_windows();
      "strobes":      test_strobes();
      "ordering":     test_ordering();
      "link_reset":   test_link_reset();
      "fabric_reset": test_fabric_reset();
      "reg_reset":    test_reg_reset();
      "regs":         test_regs();
      "rate_switch":  test_rate_switch();
      default: begin
        env.fail($sformatf("unknown test '%s'", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_test();
  end

endmodule
