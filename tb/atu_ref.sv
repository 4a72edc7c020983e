`timescale 1ns/1ps
package atu_ref_pkg;

  // SIZES
  localparam int PORTS = 8;
  localparam int BARS = 6;
  localparam int WINDOW_SLOTS = 16;             // most windows a partition may be built with

  // COMPLETION STATUS
  localparam bit [2:0] STATUS_SC = 3'b000;
  localparam bit [2:0] STATUS_UR = 3'b001;
  localparam bit [2:0] STATUS_CA = 3'b100;

  // TLP FORMATS AND TYPES
  localparam bit [2:0] FMT_3DW = 3'b000;
  localparam bit [2:0] FMT_4DW = 3'b001;
  localparam bit [2:0] FMT_3DW_DATA = 3'b010;
  localparam bit [2:0] FMT_4DW_DATA = 3'b011;
  localparam bit [4:0] TYPE_MEMORY = 5'b00000;
  localparam bit [4:0] TYPE_COMPLETION = 5'b01010;

  // PARTITION REGISTERS
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CPL_ID = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_BAR = 12'h040;
  localparam bit [11:0] REG_WINDOW = 12'h100;
  localparam bit [11:0] BAR_CTRL = 12'h0;
  localparam bit [11:0] BAR_BASE_LO = 12'h4;
  localparam bit [11:0] BAR_BASE_HI = 12'h8;
  localparam bit [11:0] WIN_CTRL = 12'h00;
  localparam bit [11:0] WIN_BASE_LO = 12'h04;
  localparam bit [11:0] WIN_BASE_HI = 12'h08;
  localparam bit [11:0] WIN_LIMIT_LO = 12'h0C;
  localparam bit [11:0] WIN_LIMIT_HI = 12'h10;
  localparam bit [11:0] WIN_OFFSET_LO = 12'h14;
  localparam bit [11:0] WIN_OFFSET_HI = 12'h18;
  localparam bit [31:0] ID_BASE = 32'h4154_5500;
  localparam bit [15:0] TOP_ID_ADDRESS = 16'h8000;
  localparam bit [31:0] TOP_ID_VALUE = 32'h4154_5508;

  // TIME ALLOWANCES
  // A posted write can sit inside the design this long before its B returns, and a write header can wait
  // this long between acceptance and its match. Both only widen what a reset or a register change may leave.
  localparam real DRAIN_NS = 1500.0;
  localparam real MATCH_NS = 500.0;

  // MEMORY CONTENT
  // Memory that no write has touched reads as a fixed function of its address, so every byte can be checked.
  function automatic bit [7:0] initial_byte(bit [47:0] address);
    return address[7:0] ^ (address[15:8] * 8'd37) ^ (address[23:16] * 8'd101) ^ (address[31:24] * 8'd59)
           ^ (address[39:32] * 8'd13) ^ (address[47:40] * 8'd7) ^ 8'h5A;
  endfunction

  function automatic bit [511:0] initial_line(bit [41:0] line);
    bit [511:0] data;
    for (int i = 0; i < 64; i++) data[8*i +: 8] = initial_byte({line, 6'(i)});
    return data;
  endfunction

  // Each port owns 256 MB of AXI space below 4 GB, and the NoC answers SLVERR in the 16 MB at +0xE00_0000.
  function automatic bit [47:0] region_base(int port);
    return 48'(port + 1) << 28;
  endfunction

  function automatic int region_port(bit [47:0] address);
    if (address[47:32] == 0 && address[31:28] >= 1 && address[31:28] <= PORTS) return int'(address[31:28]) - 1;
    return -1;
  endfunction

  function automatic bit axi_error(bit [47:0] address);
    return region_port(address) >= 0 && address[27:24] == 4'hE;
  endfunction

  // RANDOM NUMBERS
  // A generator of our own keeps every run repeatable whatever seeds the simulator's own generator.
  class rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // TRANSACTION LAYER PACKETS
  typedef enum int {TLP_READ, TLP_WRITE, TLP_OTHER} tlp_kind_e;

  class tlp;
    tlp_kind_e  kind;
    bit [2:0]   fmt;
    bit [4:0]   kind_type;
    bit [63:0]  address;
    int         length_dw;
    bit [3:0]   first_be;
    bit [3:0]   last_be;
    bit [15:0]  requester_id;
    bit [7:0]   tag;
    bit [2:0]   tc;
    bit [2:0]   attr;                           // {IDO, relaxed ordering, no snoop}
    bit         poisoned;
    bit [7:0]   payload[$];
    bit [127:0] beats[$];
    int         port;
    real        accept_ns;
    int         beats_accepted;
    bit         uncertain;                      // some beat was taken while a reset was settling

    function new();
      kind = TLP_OTHER;
      fmt = 0;
      kind_type = 0;
      address = 0;
      length_dw = 1;
      first_be = 0;
      last_be = 0;
      requester_id = 0;
      tag = 0;
      tc = 0;
      attr = 0;
      poisoned = 0;
      port = 0;
      accept_ns = 0.0;
      beats_accepted = 0;
      uncertain = 0;
    endfunction

    function bit has_data();
      return fmt[1];
    endfunction

    function int length_field();
      return length_dw == 1024 ? 0 : length_dw;
    endfunction

    // Unused header and lane bits carry junk, since the design must ignore them.
    function void encode(rng junk);
      bit [31:0] dw[4];
      int payload_beats;
      dw[0] = {fmt, kind_type, 1'b0, tc, 1'b0, attr[2], 2'b00, 1'b0, poisoned, attr[1:0], 2'b00, 10'(length_field())};
      dw[1] = {requester_id, tag, last_be, first_be};
      if (fmt[0]) begin
        dw[2] = address[63:32];
        dw[3] = {address[31:2], 2'b00};
      end else begin
        dw[2] = {address[31:2], 2'b00};
        dw[3] = 32'(junk.next());
      end
      beats.delete();
      beats.push_back({dw[3], dw[2], dw[1], dw[0]});
      if (!has_data()) return;
      payload_beats = (length_dw + 3) / 4;
      for (int b = 0; b < payload_beats; b++) begin
        bit [127:0] beat;
        beat = {junk.next(), junk.next()};
        for (int lane = 0; lane < 4; lane++) begin
          int k;
          k = 4 * b + lane;
          if (k < length_dw) beat[32*lane +: 32] = {payload[4*k+3], payload[4*k+2], payload[4*k+1], payload[4*k]};
        end
        beats.push_back(beat);
      end
    endfunction

    function bit byte_enabled(int k);
      int dw;
      dw = k / 4;
      if (dw == 0) return first_be[k % 4];
      if (dw == length_dw - 1) return last_be[k % 4];
      return 1;
    endfunction

    function string describe();
      string name;
      case (kind)
        TLP_READ:  name = "MRd";
        TLP_WRITE: name = poisoned ? "MWr(poisoned)" : "MWr";
        default:   name = $sformatf("fmt %03b type %05b", fmt, kind_type);
      endcase
      return $sformatf("port %0d %s addr %h len %0d be %h/%h rid %h tag %h", port, name, address, length_dw,
                       first_be, last_be, requester_id, tag);
    endfunction
  endclass

  // PORT CONFIGURATION
  class port_config;
    bit        bar_enable[BARS];
    bit [5:0]  bar_size[BARS];
    bit [47:0] bar_base[BARS];
    bit        window_enable[WINDOW_SLOTS];
    bit [2:0]  window_bar[WINDOW_SLOTS];
    bit [47:0] window_base[WINDOW_SLOTS];
    bit [47:0] window_limit[WINDOW_SLOTS];
    bit [48:0] window_offset[WINDOW_SLOTS];
    bit [15:0] cpl_id;
    int        windows;                         // as read from the ID register

    function new(int count = WINDOW_SLOTS);
      windows = count;
      clear_fields();
    endfunction

    function void clear_fields();
      for (int b = 0; b < BARS; b++) begin
        bar_enable[b] = 0;
        bar_size[b] = 0;
        bar_base[b] = 0;
      end
      for (int w = 0; w < WINDOW_SLOTS; w++) begin
        window_enable[w] = 0;
        window_bar[w] = 0;
        window_base[w] = 0;
        window_limit[w] = 0;
        window_offset[w] = 0;
      end
      cpl_id = 0;
    endfunction

    function port_config copy();
      port_config other;
      other = new(windows);
      other.bar_enable = bar_enable;
      other.bar_size = bar_size;
      other.bar_base = bar_base;
      other.window_enable = window_enable;
      other.window_bar = window_bar;
      other.window_base = window_base;
      other.window_limit = window_limit;
      other.window_offset = window_offset;
      other.cpl_id = cpl_id;
      return other;
    endfunction

    function void disable_all();
      for (int b = 0; b < BARS; b++) bar_enable[b] = 0;
      for (int w = 0; w < WINDOW_SLOTS; w++) window_enable[w] = 0;
    endfunction

    function bit any_bar_enabled();
      for (int b = 0; b < BARS; b++) if (bar_enable[b]) return 1;
      return 0;
    endfunction

    function bit bar_hit(int b, bit [47:0] address);
      bit [47:0] mask;
      mask = bar_size[b] >= 48 ? 48'h0 : ~((48'h1 << bar_size[b]) - 48'h1);
      return bar_enable[b] && ((address & mask) == (bar_base[b] & mask));
    endfunction

    // Matching uses the 256-byte block, the lowest hit window wins, and a sum outside 48 bits is a miss.
    function bit translate(bit [63:0] address, output bit [47:0] axi);
      axi = 0;
      if (address[63:48] != 0) return 0;
      for (int w = 0; w < windows; w++) begin
        logic signed [50:0] sum;
        if (!window_enable[w]) continue;
        if (window_bar[w] >= BARS) continue;
        if (!bar_hit(int'(window_bar[w]), address[47:0])) continue;
        if (address[47:8] < window_base[w][47:8] || address[47:8] > window_limit[w][47:8]) continue;
        sum = $signed({3'b000, address[47:0]}) + $signed({{2{window_offset[w][48]}}, window_offset[w]});
        if (sum < 0 || sum >= 51'sh1_0000_0000_0000) return 0;
        axi = sum[47:0];
        return 1;
      end
      return 0;
    endfunction

    // Register read as software sees it in cclk; STATUS is left to the bench.
    function bit [31:0] read(bit [11:0] offset);
      bit [11:0] o;
      o = {offset[11:2], 2'b00};
      if (o == REG_ID) return ID_BASE | 32'(windows);
      if (o == REG_CPL_ID) return {16'h0, cpl_id};
      if (o >= REG_BAR && o < REG_BAR + 12'h10 * BARS) begin
        int b;
        b = int'((o - REG_BAR) >> 4);
        case (o[3:0])
          BAR_CTRL:    return {18'h0, bar_size[b], 7'h0, bar_enable[b]};
          BAR_BASE_LO: return {bar_base[b][31:12], 12'h0};
          BAR_BASE_HI: return {16'h0, bar_base[b][47:32]};
          default:     return 0;
        endcase
      end
      if (o >= REG_WINDOW && o < REG_WINDOW + 12'(32 * windows)) begin
        int w;
        w = int'((o - REG_WINDOW) >> 5);
        case (o[4:0])
          5'(WIN_CTRL):      return {21'h0, window_bar[w], 7'h0, window_enable[w]};
          5'(WIN_BASE_LO):   return {window_base[w][31:8], 8'h0};
          5'(WIN_BASE_HI):   return {16'h0, window_base[w][47:32]};
          5'(WIN_LIMIT_LO):  return {window_limit[w][31:8], 8'h0};
          5'(WIN_LIMIT_HI):  return {16'h0, window_limit[w][47:32]};
          5'(WIN_OFFSET_LO): return {window_offset[w][31:8], 8'h0};
          5'(WIN_OFFSET_HI): return {15'h0, window_offset[w][48:32]};
          default:           return 0;
        endcase
      end
      return 0;
    endfunction
  endclass

  // MEMORY VERSIONS
  // Each write leaves a version per line; a read may see every version from before its acceptance and any
  // one after it, and an uncertain version (lost in a reset, or matched under an old setting) may be absent.
  class memory_version;
    longint unsigned seq;
    real             time_ns;
    bit [511:0]      data;
    bit [63:0]       mask;
    bit              uncertain;
  endclass

  class memory_line;
    bit [511:0]     value;
    bit [511:0]     alternate;
    bit [63:0]      has_alternate;
    bit [63:0]      unknown;
    memory_version  versions[$];

    function new(bit [41:0] line);
      value = initial_line(line);
      alternate = 0;
      has_alternate = 0;
      unknown = 0;
    endfunction

    function void insert(memory_version v);
      int i;
      i = versions.size();
      while (i > 0 && versions[i-1].seq > v.seq) i--;
      versions.insert(i, v);
    endfunction

    function void fold(memory_version v);
      for (int i = 0; i < 64; i++) begin
        bit [7:0] b;
        if (!v.mask[i]) continue;
        b = v.data[8*i +: 8];
        if (!v.uncertain) begin
          value[8*i +: 8] = b;
          has_alternate[i] = 0;
          unknown[i] = 0;
        end else if (unknown[i] || value[8*i +: 8] == b || (has_alternate[i] && alternate[8*i +: 8] == b)) begin
        end else if (!has_alternate[i]) begin
          alternate[8*i +: 8] = b;
          has_alternate[i] = 1;
        end else begin
          unknown[i] = 1;
        end
      end
    endfunction
  endclass

  // READ REQUESTS AWAITING COMPLETIONS
  class read_request;
    tlp              request;
    longint unsigned seq;
    bit [63:0]       first_byte;
    bit [63:0]       last_byte;
    bit [63:0]       piece_start[$];           // byte address of each piece's first DW
    int              piece_dw[$];
    int              next_piece;
    port_config      candidates[$];
    bit              abort_allowed;            // a fabric flush may end it with CA
    bit              abort_required;           // still being cut at a fabric reset, so it must end with CA

    function int byte_count(int piece);
      bit [63:0] from;
      from = piece == 0 ? first_byte : piece_start[piece];
      return int'(last_byte - from + 1);
    endfunction

    function bit [6:0] lower_address(int piece);
      return piece == 0 ? first_byte[6:0] : piece_start[piece][6:0];
    endfunction
  endclass

  class write_record;
    tlp              request;
    longint unsigned seq;
    real             time_ns;
    bit [41:0]       lines[$];
    port_config      settings[$];
  endclass

  // REFERENCE MODEL
  class atu_ref;
    port_config      config_view[PORTS];        // registers as software sees them
    port_config      live[PORTS][$];            // settings the link side may be using now
    read_request     expected[PORTS][$];
    write_record     recent[$];
    memory_line      lines[bit [41:0]];
    bit              busy_lines[bit [41:0]];   // lines that still hold versions
    longint unsigned seq;
    bit              unsettled[PORTS];
    string           usage_error;
    int              completions_checked[PORTS];
    int              completions_by_status[3];
    int              writes_applied;
    int              older_than_uncertain;     // successful completions with data from before an uncertain write

    function new();
      for (int p = 0; p < PORTS; p++) begin
        config_view[p] = new();
        live[p].push_back(config_view[p].copy());
        unsettled[p] = 0;
        completions_checked[p] = 0;
      end
      foreach (completions_by_status[i]) completions_by_status[i] = 0;
      seq = 0;
      usage_error = "";
      writes_applied = 0;
      older_than_uncertain = 0;
    endfunction

    // REGISTER WRITES
    // The model takes the new setting before the access starts, so the setting counts from before the
    // link side can see it. A field write while the lock is undecided is the bench's own mistake.
    function bit lock_open_bar(int port, int b);
      if (config_view[port].bar_enable[b]) return 0;
      foreach (live[port][i]) if (live[port][i].bar_enable[b]) return 0;
      return 1;
    endfunction

    function bit lock_open_window(int port, int w);
      if (config_view[port].window_enable[w]) return 0;
      foreach (live[port][i]) if (live[port][i].window_enable[w]) return 0;
      return 1;
    endfunction

    function bit lock_closed_bar(int port, int b);
      if (config_view[port].bar_enable[b]) return 1;
      foreach (live[port][i]) if (!live[port][i].bar_enable[b]) return 0;
      return 1;
    endfunction

    function bit lock_closed_window(int port, int w);
      if (config_view[port].window_enable[w]) return 1;
      foreach (live[port][i]) if (!live[port][i].window_enable[w]) return 0;
      return 1;
    endfunction

    function void note_undecided(int port, bit [11:0] offset);
      if (usage_error == "") usage_error = $sformatf("port %0d register %h written while its lock is undecided", port, offset);
    endfunction

    function void register_write(int port, bit [11:0] offset, bit [31:0] data, real now);
      port_config c;
      bit [11:0] o;
      bit changed;
      c = config_view[port];
      o = {offset[11:2], 2'b00};
      changed = 0;
      if (o == REG_CPL_ID) begin
        bit open;
        bit closed;
        open = 1;
        closed = 0;
        for (int b = 0; b < BARS; b++) begin
          if (!lock_open_bar(port, b)) open = 0;
          if (lock_closed_bar(port, b)) closed = 1;
        end
        if (open) begin
          changed = c.cpl_id != data[15:0];
          c.cpl_id = data[15:0];
        end else if (!closed) note_undecided(port, o);
      end else if (o >= REG_BAR && o < REG_BAR + 12'h10 * BARS) begin
        int b;
        b = int'((o - REG_BAR) >> 4);
        if (o[3:0] == BAR_CTRL) begin
          changed = c.bar_enable[b] != data[0];
          if (lock_open_bar(port, b)) c.bar_size[b] = data[13:8];
          else if (!lock_closed_bar(port, b)) note_undecided(port, o);
          c.bar_enable[b] = data[0];
        end else if (lock_open_bar(port, b)) begin
          if (o[3:0] == BAR_BASE_LO) c.bar_base[b][31:12] = data[31:12];
          if (o[3:0] == BAR_BASE_HI) c.bar_base[b][47:32] = data[15:0];
        end else if (!lock_closed_bar(port, b) && o[3:0] != 4'hC) note_undecided(port, o);
      end else if (o >= REG_WINDOW && o < REG_WINDOW + 12'(32 * c.windows)) begin
        int w;
        w = int'((o - REG_WINDOW) >> 5);
        if (o[4:0] == 5'(WIN_CTRL)) begin
          changed = c.window_enable[w] != data[0];
          if (lock_open_window(port, w)) c.window_bar[w] = data[10:8];
          else if (!lock_closed_window(port, w)) note_undecided(port, o);
          c.window_enable[w] = data[0];
        end else if (lock_open_window(port, w)) begin
          case (o[4:0])
            5'(WIN_BASE_LO):   c.window_base[w][31:8] = data[31:8];
            5'(WIN_BASE_HI):   c.window_base[w][47:32] = data[15:0];
            5'(WIN_LIMIT_LO):  c.window_limit[w][31:8] = data[31:8];
            5'(WIN_LIMIT_HI):  c.window_limit[w][47:32] = data[15:0];
            5'(WIN_OFFSET_LO): c.window_offset[w][31:8] = data[31:8];
            5'(WIN_OFFSET_HI): c.window_offset[w][48:32] = data[16:0];
            default: ;
          endcase
        end else if (!lock_closed_window(port, w) && o[4:0] != 5'h1C) note_undecided(port, o);
      end
      if (changed) push_config(port, now);
    endfunction

    // Register reset alone: enables clear at once, fields once the link side reports every entry disabled.
    function void register_reset(real now);
      for (int p = 0; p < PORTS; p++) begin
        config_view[p].disable_all();
        push_config(p, now);
        config_view[p].clear_fields();
        push_config(p, now);
      end
    endfunction

    // The window count comes from the partition's ID register and holds for every setting of the port.
    function void set_windows(int port, int count);
      config_view[port].windows = count;
      foreach (live[port][i]) live[port][i].windows = count;
    endfunction

    // The bench calls this once the link side has certainly taken the registers over.
    function void settle(int port);
      live[port].delete();
      live[port].push_back(config_view[port].copy());
    endfunction

    function void push_config(int port, real now);
      port_config c;
      c = config_view[port].copy();
      live[port].push_back(c);
      foreach (expected[port][i]) expected[port][i].candidates.push_back(c);
      foreach (recent[i]) begin
        if (recent[i].request.port == port && recent[i].time_ns >= now - MATCH_NS) rematch_write(recent[i], c);
      end
    endfunction

    // MEMORY
    function memory_line line_of(bit [41:0] key);
      if (!lines.exists(key)) begin
        memory_line l;
        l = new(key);
        lines[key] = l;
      end
      return lines[key];
    endfunction

    // Bytes that a read accepted at seq may return, or 'anything' for a byte that lost track.
    function bit byte_allowed(bit [47:0] address, longint unsigned read_seq, bit [7:0] actual, output bit [7:0] example);
      memory_line l;
      bit [7:0] values[$];
      int i;
      i = int'(address[5:0]);
      if (!lines.exists(address[47:6])) begin
        example = initial_byte(address);
        return actual == example;
      end
      l = lines[address[47:6]];
      values.push_back(l.value[8*i +: 8]);
      if (l.has_alternate[i]) values.push_back(l.alternate[8*i +: 8]);
      foreach (l.versions[k]) begin
        memory_version v;
        v = l.versions[k];
        if (!v.mask[i]) continue;
        if (v.seq < read_seq && !v.uncertain) values.delete();
        values.push_back(v.data[8*i +: 8]);
      end
      example = values[values.size() - 1];
      if (l.unknown[i]) return 1;
      foreach (values[k]) if (values[k] == actual) return 1;
      return 0;
    endfunction

    // Whether a byte is the newest value before the read, or one written after it, with every write counted as done.
    function bit byte_newest(bit [47:0] address, longint unsigned read_seq, bit [7:0] actual);
      memory_line l;
      bit [7:0] values[$];
      int i;
      i = int'(address[5:0]);
      if (!lines.exists(address[47:6])) return 1;
      l = lines[address[47:6]];
      if (l.unknown[i] || l.has_alternate[i]) return 1;
      values.push_back(l.value[8*i +: 8]);
      foreach (l.versions[k]) begin
        memory_version v;
        v = l.versions[k];
        if (!v.mask[i]) continue;
        if (v.seq < read_seq) values.delete();
        values.push_back(v.data[8*i +: 8]);
      end
      foreach (values[k]) if (values[k] == actual) return 1;
      return 0;
    endfunction

    // WRITES
    // Each piece is written under every setting the link side may use; where they differ, or the write
    // may have been lost, its versions are uncertain.
    function void apply_write(write_record r, port_config settings[$], int received_dw, bit uncertain);
      tlp t;
      bit [511:0] data[bit [42:0]];
      bit [63:0]  mask[bit [42:0]];
      bit [63:0] start;
      bit [63:0] stop;
      t = r.request;
      start = t.address;
      stop = t.address + 64'(4 * t.length_dw);
      for (bit [63:0] piece = start; piece < stop; piece = {piece[63:8] + 56'h1, 8'h00}) begin
        bit [63:0] piece_end;
        bit hit[$];
        bit [47:0] axi[$];
        bit differ;
        bit complete;
        piece_end = {piece[63:8] + 56'h1, 8'h00};
        if (piece_end > stop) piece_end = stop;
        complete = received_dw < 0 || int'((piece_end - start) / 4) <= received_dw;
        if (!complete) continue;
        foreach (settings[s]) begin
          bit [47:0] a;
          hit.push_back(settings[s].translate(piece, a));
          axi.push_back(a);
        end
        differ = 0;
        foreach (hit[s]) if (hit[s] != hit[0] || (hit[s] && axi[s] != axi[0])) differ = 1;
        foreach (hit[s]) begin
          if (!hit[s] || axi_error(axi[s])) continue;
          for (bit [63:0] byte_address = piece; byte_address < piece_end; byte_address++) begin
            int k;
            bit [47:0] target;
            bit [42:0] key;
            k = int'(byte_address - start);
            if (!t.byte_enabled(k)) continue;
            target = axi[s] + 48'(byte_address - piece);
            key = {uncertain || differ, target[47:6]};
            if (!data.exists(key)) begin
              data[key] = 0;
              mask[key] = 0;
            end
            data[key][8*target[5:0] +: 8] = t.payload[k];
            mask[key][target[5:0]] = 1;
          end
        end
      end
      foreach (data[key]) begin
        memory_version v;
        v = new();
        v.seq = r.seq;
        v.time_ns = r.time_ns;
        v.data = data[key];
        v.mask = mask[key];
        v.uncertain = key[42];
        line_of(key[41:0]).insert(v);
        busy_lines[key[41:0]] = 1;
        r.lines.push_back(key[41:0]);
      end
    endfunction

    function void accept_write(tlp t, real now);
      write_record r;
      if (t.poisoned) return;
      r = new();
      r.request = t;
      r.seq = ++seq;
      r.time_ns = now;
      foreach (live[t.port][i]) r.settings.push_back(live[t.port][i]);
      apply_write(r, live[t.port], -1, t.uncertain || unsettled[t.port]);
      recent.push_back(r);
      writes_applied++;
    endfunction

    // A write cut short by a link reset: whole pieces may have gone out, the rest never does.
    function void partial_write(tlp t, real now);
      write_record r;
      int received;
      if (t.poisoned || t.beats_accepted < 2) return;
      received = (t.beats_accepted - 1) * 4;
      if (received > t.length_dw) received = t.length_dw;
      r = new();
      r.request = t;
      r.seq = ++seq;
      r.time_ns = now;
      foreach (live[t.port][i]) r.settings.push_back(live[t.port][i]);
      apply_write(r, live[t.port], received, 1);
      recent.push_back(r);
    endfunction

    function void mark_uncertain(write_record r);
      foreach (r.lines[i]) begin
        memory_line l;
        l = lines[r.lines[i]];
        foreach (l.versions[k]) if (l.versions[k].seq == r.seq) l.versions[k].uncertain = 1;
      end
    endfunction

    // A write matched just before a register change may have met the new setting instead.
    function void rematch_write(write_record r, port_config c);
      port_config single[$];
      bit differ;
      tlp t;
      t = r.request;
      differ = 0;
      for (bit [63:0] piece = t.address; piece < t.address + 64'(4 * t.length_dw); piece = {piece[63:8] + 56'h1, 8'h00}) begin
        bit [47:0] a;
        bit hit;
        hit = c.translate(piece, a);
        foreach (r.settings[s]) begin
          bit [47:0] b;
          if (r.settings[s].translate(piece, b) != hit || (hit && a != b)) differ = 1;
        end
      end
      if (!differ) return;
      mark_uncertain(r);
      single.push_back(c);
      r.settings.push_back(c);
      apply_write(r, single, -1, 1);
    endfunction

    // READS
    function void accept_read(tlp t, real now);
      read_request r;
      int lead;
      int top;
      bit [63:0] stop;
      r = new();
      r.request = t;
      r.seq = ++seq;
      r.abort_allowed = unsettled[t.port];
      r.abort_required = 0;
      lead = 0;
      top = 3;
      while (lead < 3 && !t.first_be[lead]) lead++;
      if (t.length_dw == 1) begin
        while (top > 0 && !t.first_be[top]) top--;
        if (t.first_be == 0) lead = 0;
      end else begin
        while (top > 0 && !t.last_be[top]) top--;
      end
      r.first_byte = t.address + 64'(lead);
      r.last_byte = t.address + 64'(4 * (t.length_dw - 1) + top);
      stop = t.address + 64'(4 * t.length_dw);
      for (bit [63:0] piece = t.address; piece < stop; piece = {piece[63:8] + 56'h1, 8'h00}) begin
        bit [63:0] piece_end;
        piece_end = {piece[63:8] + 56'h1, 8'h00};
        if (piece_end > stop) piece_end = stop;
        r.piece_start.push_back(piece);
        r.piece_dw.push_back(int'((piece_end - piece) / 4));
      end
      r.next_piece = 0;
      foreach (live[t.port][i]) r.candidates.push_back(live[t.port][i]);
      expected[t.port].push_back(r);
    endfunction

    // COMPLETIONS
    function string check_completion(int port, bit [127:0] beats[$], real now);
      read_request r;
      tlp t;
      bit [31:0] dw0;
      bit [31:0] dw1;
      bit [31:0] dw2;
      bit [31:0] dw3;
      bit [2:0] status;
      int piece;
      int dws;
      bit [31:0] want0;
      bit [31:0] want2;
      bit [11:0] count;
      bit id_ok;
      bit status_ok;
      string problem;
      string where;
      dw0 = beats[0][31:0];
      dw1 = beats[0][63:32];
      dw2 = beats[0][95:64];
      dw3 = beats[0][127:96];
      status = dw1[15:13];
      if (expected[port].size() == 0)
        return $sformatf("port %0d unexpected completion %h (status %03b tag %h)", port, beats[0], status, dw2[15:8]);
      r = expected[port][0];
      t = r.request;
      piece = r.next_piece;
      dws = r.piece_dw[piece];
      where = $sformatf("%s piece %0d of %0d:", t.describe(), piece, r.piece_start.size());
      completions_checked[port]++;

      // status against every setting the piece may have met
      status_ok = 0;
      foreach (r.candidates[c]) begin
        bit [47:0] a;
        bit hit;
        hit = r.candidates[c].translate(r.piece_start[piece], a);
        if (status == STATUS_SC && hit && !axi_error(a)) status_ok = 1;
        if (status == STATUS_UR && !hit) status_ok = 1;
        if (status == STATUS_CA && hit && axi_error(a)) status_ok = 1;
      end
      if (status == STATUS_CA && r.abort_allowed) status_ok = 1;
      if (!status_ok) problem = $sformatf("status %03b not expected", status);
      if (problem == "" && r.abort_required && status != STATUS_CA)
        problem = $sformatf("status %03b, but the read was still being cut at the fabric reset and must end with CA", status);

      // header fields
      want0 = {status == STATUS_SC ? 3'b010 : 3'b000, TYPE_COMPLETION, 1'b0, t.tc, 1'b0, t.attr[2], 4'b0000, t.attr[1:0],
               2'b00, status == STATUS_SC ? 10'(dws) : 10'd0};
      count = 12'(r.byte_count(piece));
      want2 = {t.requester_id, t.tag, 1'b0, r.lower_address(piece)};
      id_ok = 0;
      foreach (r.candidates[c]) if (r.candidates[c].cpl_id == dw1[31:16]) id_ok = 1;
      if (problem == "" && dw0 != want0) problem = $sformatf("DW0 %h, expected %h", dw0, want0);
      if (problem == "" && !id_ok) problem = $sformatf("completer ID %h, expected %h", dw1[31:16], r.candidates[r.candidates.size()-1].cpl_id);
      if (problem == "" && dw1[12:0] != {1'b0, count}) problem = $sformatf("BCM and byte count %h, expected %h", dw1[12:0], {1'b0, count});
      if (problem == "" && dw2 != want2) problem = $sformatf("DW2 %h, expected %h", dw2, want2);
      if (problem == "" && dw3 != 0) problem = $sformatf("DW3 %h, expected 0", dw3);
      if (problem == "" && status == STATUS_SC && beats.size() != 1 + (dws + 3) / 4)
        problem = $sformatf("%0d beats for %0d DW", beats.size(), dws);
      if (problem == "" && status != STATUS_SC && beats.size() != 1) problem = $sformatf("%0d beats without data", beats.size());

      // data, under any setting that hits
      if (problem == "" && status == STATUS_SC) begin
        string data_problem;
        bit matched;
        bit [127:0] last;
        int lanes;
        matched = 0;
        data_problem = "";
        last = beats[beats.size() - 1];
        lanes = dws % 4;
        if (lanes != 0 && (last & ~((128'h1 << (32 * lanes)) - 128'h1)) != 0) problem = $sformatf("unused lanes of the last beat not zero: %h", last);
        foreach (r.candidates[c]) begin
          bit [47:0] a;
          string mismatch;
          if (matched) break;
          if (!r.candidates[c].translate(r.piece_start[piece], a) || axi_error(a)) continue;
          mismatch = "";
          for (int k = 0; k < 4 * dws && mismatch == ""; k++) begin
            bit [7:0] actual;
            bit [7:0] example;
            bit [47:0] target;
            actual = beats[1 + k / 16][8 * (k % 16) +: 8];
            target = a + 48'(k);
            if (!byte_allowed(target, r.seq, actual, example))
              mismatch = $sformatf("data byte %0d (AXI %h) is %h, expected %h", k, target, actual, example);
          end
          if (mismatch == "") begin
            bit newest;
            matched = 1;
            newest = 1;
            for (int k = 0; k < 4 * dws && newest; k++) newest = byte_newest(a + 48'(k), r.seq, beats[1 + k / 16][8 * (k % 16) +: 8]);
            if (!newest) older_than_uncertain++;
          end else if (data_problem == "") data_problem = mismatch;
        end
        if (problem == "" && !matched) problem = data_problem;
      end

      if (status == STATUS_SC || status == STATUS_UR || status == STATUS_CA)
        completions_by_status[status == STATUS_SC ? 0 : status == STATUS_UR ? 1 : 2]++;
      if (status != STATUS_SC || piece + 1 == r.piece_start.size()) void'(expected[port].pop_front());
      else r.next_piece++;
      if (problem != "") return $sformatf("port %0d completion %s %s", port, where, problem);
      return "";
    endfunction

    // RESETS
    function void mark_writes_since(int port, real since);
      foreach (recent[i]) begin
        if ((port < 0 || recent[i].request.port == port) && recent[i].time_ns >= since) mark_uncertain(recent[i]);
      end
    endfunction

    function void link_reset(int port, real now);
      expected[port].delete();
      mark_writes_since(port, now - DRAIN_NS);
    endfunction

    function void fabric_reset(real now);
      for (int p = 0; p < PORTS; p++) begin
        foreach (expected[p][i]) expected[p][i].abort_allowed = 1;
        unsettled[p] = 1;
      end
      mark_writes_since(-1, now - DRAIN_NS);
    endfunction

    // HOUSEKEEPING
    function int outstanding(int port);
      return expected[port].size();
    endfunction

    // Versions older than every outstanding read and past any reset allowance fold into the line.
    function void tidy(real now);
      bit [41:0] idle_lines[$];
      longint unsigned oldest;
      oldest = seq + 1;
      for (int p = 0; p < PORTS; p++) foreach (expected[p][i]) if (expected[p][i].seq < oldest) oldest = expected[p][i].seq;
      while (recent.size() > 0 && recent[0].time_ns < now - 2.0 * DRAIN_NS) void'(recent.pop_front());
      foreach (busy_lines[key]) begin
        memory_line l;
        l = lines[key];
        while (l.versions.size() > 0 && l.versions[0].seq < oldest && l.versions[0].time_ns < now - 2.0 * DRAIN_NS) begin
          l.fold(l.versions[0]);
          void'(l.versions.pop_front());
        end
        if (l.versions.size() == 0) idle_lines.push_back(key);
      end
      foreach (idle_lines[i]) busy_lines.delete(idle_lines[i]);
    endfunction
  endclass

endpackage
