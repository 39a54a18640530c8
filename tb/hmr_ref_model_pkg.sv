package hmr_ref_model_pkg;

  localparam int FLOWS = 128;
  localparam int PORTS = 8;
  localparam int COPIES = 3;
  localparam int CELLS = 256;
  localparam int SLOTS = 256;
  localparam int ROOT_NODE = 8;

  // slice registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_SLOT_SHIFT = 16'h0002;
  localparam logic [15:0] REG_LEAD = 16'h0003;
  localparam logic [15:0] REG_ADMIT_CELLS = 16'h0004;
  localparam logic [15:0] REG_RESTART_LIMIT = 16'h0005;
  localparam logic [15:0] REG_KEPT = 16'h0008;
  localparam logic [15:0] REG_DUPLICATE = 16'h0009;
  localparam logic [15:0] REG_STANDBY_PLACED = 16'h000A;
  localparam logic [15:0] REG_SLOT_DROPS = 16'h000B;
  localparam logic [15:0] REG_REFUSED = 16'h000C;
  localparam logic [15:0] REG_BAD = 16'h000D;
  localparam logic [15:0] REG_FREE_CELLS = 16'h000E;
  localparam logic [15:0] REG_SENT = 16'h000F;

  // slice tables
  localparam logic [15:0] TABLE_MERGE = 16'h1000;
  localparam logic [15:0] TABLE_REPLICATION = 16'h2000;
  localparam logic [15:0] TABLE_DEPARTURE = 16'h3000;
  localparam logic [15:0] TABLE_HEADER_A = 16'h4000;
  localparam logic [15:0] TABLE_HEADER_B = 16'h5000;

  // top registers
  localparam logic [15:0] REG_TIME_LOAD = 16'h0001;
  localparam logic [15:0] REG_MEDIA_TIME = 16'h0002;
  localparam logic [15:0] REG_TIME_OFFSET = 16'h0003;

  localparam logic [31:0] SLICE_ID_VALUE = 32'h484D0001;
  localparam logic [31:0] TOP_ID_VALUE = 32'h484D4501;

  // ring message fields
  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_RESPONSE = 2;
  localparam int KIND_RESERVED = 3;
  localparam int STATUS_DONE = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_ERROR = 2;
  localparam int STATUS_LOST = 4;

  // counters kept as ranges by the model
  localparam int COUNT_KEPT = 0;
  localparam int COUNT_DUPLICATE = 1;
  localparam int COUNT_STANDBY = 2;
  localparam int COUNT_SLOT_DROPS = 3;
  localparam int COUNT_REFUSED = 4;
  localparam int COUNT_BAD = 5;
  localparam int COUNTERS = 6;

  localparam logic [15:0] COUNTER_ADDRESS [COUNTERS] = '{
    REG_KEPT, REG_DUPLICATE, REG_STANDBY_PLACED, REG_SLOT_DROPS, REG_REFUSED, REG_BAD
  };
  localparam string COUNTER_NAME [COUNTERS] = '{
    "kept_packets", "duplicate_packets", "standby_placed", "slot_drops", "refused_packets",
    "bad_packets"
  };

  // header fields replaced by the egress
  localparam int MAC_END = 6;
  localparam int CHECKSUM_END = 26;
  localparam int ADDRESS_END = 34;
  localparam int PORT_END = 38;
  localparam int UDP_CHECKSUM_END = 42;
  localparam int SSRC_END = 54;

  // header path delay beyond the first word, a full ingress queue included, allowed for the upper bounds
  localparam int HEADER_DELAY = 32;
  // headers of two paths closer than this may be judged in either order
  localparam int TIE_CYCLES = 4;

  typedef enum int {
    DECISION_KEEP,
    DECISION_PROVISIONAL,
    DECISION_RESTART,
    DECISION_STANDBY,
    DECISION_DUPLICATE,
    DECISION_OLD,
    DECISION_REFUSED,
    DECISION_DISCARDED
  } decision_t;

  typedef enum int {
    FATE_PLACED,
    FATE_DROPPED,
    FATE_EITHER
  } fate_t;

  typedef enum int {
    MAYBE_NONE,
    MAYBE_HORIZON,
    MAYBE_ERROR_FLAG,
    MAYBE_LOSSY,
    MAYBE_CANCELLED
  } maybe_t;

  function automatic logic [31:0] ring_head(int kind, int node, int status, int tag,
                                            logic [15:0] address);
    logic [31:0] head;
    head[31:30] = 2'(kind);
    head[29:26] = 4'(node);
    head[25:24] = 2'(status);
    head[23:16] = 8'(tag);
    head[15:0] = address;
    return head;
  endfunction

  function automatic logic [15:0] ones_sum(logic [31:0] sum);
    while (sum[31:16] != 0)
      sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return sum[15:0];
  endfunction

  function automatic logic [15:0] checksum_update(logic [15:0] checksum, logic [31:0] old_address,
                                                  logic [31:0] new_address);
    logic [31:0] sum;
    sum = {16'h0, ~checksum};
    sum = sum + {16'h0, ~old_address[31:16]};
    sum = sum + {16'h0, ~old_address[15:0]};
    sum = sum + {16'h0, new_address[31:16]};
    sum = sum + {16'h0, new_address[15:0]};
    return ~ones_sum(sum);
  endfunction

  // ring request and answer
  class hmr_ring_request;
    int node;
    int kind;
    logic [15:0] address;
    logic [31:0] data;
    int tag;
    bit back_to_back;
    bit sent;
    bit done;
    int status;
    logic [31:0] result;
    longint sent_cycle;
    longint answer_cycle;

    function new(int node, int kind, logic [15:0] address, logic [31:0] data);
      this.node = node;
      this.kind = kind;
      this.address = address;
      this.data = data;
      tag = 0;
      back_to_back = 0;
      sent = 0;
      done = 0;
      status = STATUS_LOST;
      result = '0;
      sent_cycle = 0;
      answer_cycle = 0;
    endfunction

    function string describe();
      return $sformatf("%s of node %0d address %04h (tag %0d)",
                       kind == KIND_WRITE ? "write" : "read", node, address, tag);
    endfunction
  endclass

  class hmr_packet;
    int unsigned id;
    bit [6:0] flow;
    bit [15:0] rtp_sequence;
    bit error;
    byte unsigned data[];
    bit [23:0] noise[];
    int gap;

    function new(int unsigned id, bit [6:0] flow, bit [15:0] rtp_sequence, int length,
                 bit error, bit noisy);
      logic [31:0] sum;
      this.id = id;
      this.flow = flow;
      this.rtp_sequence = rtp_sequence;
      this.error = error;
      this.gap = 0;
      data = new[length];
      foreach (data[b])
        data[b] = 8'($urandom);
      noise = new[(length + 15) / 16];
      foreach (noise[w])
        noise[w] = noisy ? 24'($urandom) : 24'h0;

      // ethernet, ipv4 and rtp header where the packet is long enough
      set_byte(12, 8'h08);
      set_byte(13, 8'h00);
      set_byte(14, 8'h45);
      set_byte(23, 8'd17);
      set_byte(42, 8'h80);
      set_byte(44, rtp_sequence[15:8]);
      set_byte(45, rtp_sequence[7:0]);
      if (length >= 34) begin
        sum = 0;
        for (int b = 14; b < 34; b += 2)
          if (b != 24)
            sum += {data[b], data[b + 1]};
        sum = {16'h0, ~ones_sum(sum)};
        data[24] = sum[15:8];
        data[25] = sum[7:0];
      end
    endfunction

    function void set_byte(int index, byte unsigned value);
      if (index < data.size())
        data[index] = value;
    endfunction

    function int words();
      return (data.size() + 15) / 16;
    endfunction

    function hmr_packet clone();
      hmr_packet twin;
      twin = new(id, flow, rtp_sequence, 0, error, 0);
      twin.data = data;
      twin.noise = noise;
      twin.gap = gap;
      return twin;
    endfunction

    function logic [127:0] word_data(int w);
      logic [127:0] value;
      value = '0;
      for (int b = 0; b < 16; b++)
        if (16 * w + b < data.size())
          value[8 * b +: 8] = data[16 * w + b];
      return value;
    endfunction

    function logic [15:0] word_keep(int w);
      int count;
      count = data.size() - 16 * w;
      if (count >= 16)
        return 16'hFFFF;
      return 16'((32'd1 << count) - 1);
    endfunction

    function logic [23:0] word_user(int w);
      logic [23:0] value;
      value = noise[w];
      if (w == 0) begin
        value[15:0] = rtp_sequence;
        value[22:16] = flow;
      end
      if (w == words() - 1)
        value[23] = error;
      return value;
    endfunction

    function string describe();
      return $sformatf("packet %0d (flow %0d, sequence %0d, %0d bytes%s)", id, flow,
                       rtp_sequence, data.size(), error ? ", error" : "");
    endfunction
  endclass

  // expected copy
  class hmr_copy;
    int slice_index;
    int port;
    int output_flow;
    hmr_packet packet;
    byte unsigned data[];
    bit error;
    bit must;
    maybe_t maybe;
    longint arrival_cycle;
    bit [31:0] earliest;
    bit [31:0] latest;
    bit check_latest;
    int spacing;
    bit check_spacing;
    bit any_order;
    bit droppable;

    function string describe();
      return $sformatf("copy of %s to slice %0d output flow %0d port %0d, judged at cycle %0d",
                       packet.describe(), slice_index, output_flow, port, arrival_cycle);
    endfunction
  endclass

  // copy being received
  class hmr_open;
    hmr_packet packet;
    decision_t decision;
    int path;
    longint header_cycle;
    bit [31:0] header_now;
    bit ended;
    bit ended_bad;
    longint end_cycle;
    bit [31:0] end_now;
    hmr_copy copies[$];
    hmr_open partner;
    bit standby_placed;
    bit provisional;
    bit late_bad;
  endclass

  class hmr_slice_model;
    int slice_index;

    // configuration as written over the ring
    bit page;
    int unsigned slot_shift;
    int unsigned lead;
    int unsigned admit_cells;
    int unsigned restart_limit;
    bit [63:0] replication [2][FLOWS];
    bit [63:0] header_a [FLOWS];
    bit [63:0] header_b [FLOWS];

    // merge state
    bit merge_valid [FLOWS];
    bit [15:0] merge_next [FLOWS];
    bit [31:0] merge_window [FLOWS];
    int unsigned merge_count [FLOWS];

    // departure state, a stored time known to lie in [low, low + width]
    bit departure_maybe_valid [FLOWS];
    bit departure_maybe_invalid [FLOWS];
    bit [31:0] departure_low [FLOWS];
    int unsigned departure_width [FLOWS];
    int unsigned spacing_low [FLOWS];
    int unsigned spacing_high [FLOWS];
    bit departure_steady [FLOWS];

    // test settings
    bit time_exact;
    bit lossy;
    bit check_spacing;
    bit check_latest;
    int latest_slack;
    bit any_order;
    int unsigned release_lag;

    hmr_open open [2];
    hmr_open closed [2];
    hmr_open recent [2][$];
    int header_turn;
    hmr_copy released [$];
    longint count_low [COUNTERS];
    longint count_high [COUNTERS];

    function new(int slice_index);
      this.slice_index = slice_index;
      time_exact = 1;
      lossy = 0;
      check_spacing = 0;
      check_latest = 0;
      latest_slack = 64;
      any_order = 0;
      release_lag = 0;
      foreach (replication[p, f])
        replication[p][f] = '0;
      foreach (header_a[f]) begin
        header_a[f] = '0;
        header_b[f] = '0;
      end
      core_reset();
    endfunction

    function void core_reset();
      page = 0;
      slot_shift = 6;
      lead = 400;
      admit_cells = 32;
      restart_limit = 8;
      for (int f = 0; f < FLOWS; f++) begin
        merge_valid[f] = 0;
        merge_next[f] = 0;
        merge_window[f] = 0;
        merge_count[f] = 0;
        departure_maybe_valid[f] = 0;
        departure_maybe_invalid[f] = 1;
        departure_low[f] = 0;
        departure_width[f] = 0;
        spacing_low[f] = 0;
        spacing_high[f] = 0;
        departure_steady[f] = 1;
      end
      open[0] = null;
      open[1] = null;
      closed[0] = null;
      closed[1] = null;
      recent[0].delete();
      recent[1].delete();
      header_turn = 0;
      released.delete();
      for (int c = 0; c < COUNTERS; c++) begin
        count_low[c] = 0;
        count_high[c] = 0;
      end
    endfunction

    function void count(int counter, int low, int high);
      count_low[counter] += low;
      count_high[counter] += high;
    endfunction

    function int unsigned horizon();
      return 256 << slot_shift;
    endfunction

    // register and table writes
    function void write_register(logic [15:0] address, logic [31:0] value);
      case (address)
        REG_CONTROL: page = value[0];
        REG_SLOT_SHIFT: slot_shift = value[3:0];
        REG_LEAD: lead = value[19:0];
        REG_ADMIT_CELLS: admit_cells = value[8:0];
        REG_RESTART_LIMIT: restart_limit = value[7:0];
        default: ;
      endcase
    endfunction

    function void write_row(logic [15:0] base, int row, logic [63:0] value);
      case (base)
        TABLE_REPLICATION: replication[row / FLOWS][row % FLOWS] = value;
        TABLE_HEADER_A: header_a[row] = value;
        TABLE_HEADER_B: header_b[row] = value;
        TABLE_MERGE: begin
          merge_next[row] = value[15:0];
          merge_window[row] = value[47:16];
          merge_valid[row] = value[48];
          merge_count[row] = value[56:49];
        end
        TABLE_DEPARTURE: begin
          departure_maybe_valid[row] = value[52];
          departure_maybe_invalid[row] = !value[52];
          departure_low[row] = value[31:0];
          departure_width[row] = 0;
          spacing_low[row] = value[51:32];
          spacing_high[row] = value[51:32];
          departure_steady[row] = 1;
        end
        default: ;
      endcase
    endfunction

    // a departure row write whose moment against the copies in flight is unknown
    function void departure_write_pending(int row, logic [63:0] value, bit [31:0] now);
      int unsigned spacing;
      int unsigned reach;
      spacing = value[51:32];
      reach = horizon() + (spacing_high[row] > spacing ? spacing_high[row] : spacing) + 4096;
      if (value[52])
        range_add(row, value[31:0], 0);
      range_add(row, now, reach);
      if (!value[52])
        departure_maybe_invalid[row] = 1;
      if (spacing < spacing_low[row])
        spacing_low[row] = spacing;
      if (spacing > spacing_high[row])
        spacing_high[row] = spacing;
      departure_steady[row] = 0;
    endfunction

    // the write is done, and only its spacing is certain
    function void departure_write_done(int row, logic [63:0] value);
      spacing_low[row] = value[51:32];
      spacing_high[row] = value[51:32];
    endfunction

    function logic [63:0] merge_row(int flow);
      logic [63:0] value;
      value = '0;
      value[15:0] = merge_next[flow];
      value[47:16] = merge_window[flow];
      value[48] = merge_valid[flow];
      value[56:49] = 8'(merge_count[flow]);
      return value;
    endfunction

    // widen a stored time range
    function void range_add(int row, bit [31:0] low, int unsigned width);
      longint offset;
      longint new_low;
      longint new_high;
      if (!departure_maybe_valid[row]) begin
        departure_maybe_valid[row] = 1;
        departure_low[row] = low;
        departure_width[row] = width;
        return;
      end
      offset = longint'(signed'(low - departure_low[row]));
      new_low = offset < 0 ? offset : 0;
      new_high = longint'(departure_width[row]);
      if (offset + longint'(width) > new_high)
        new_high = offset + longint'(width);
      departure_low[row] = departure_low[row] + 32'(new_low);
      departure_width[row] = 32'(new_high - new_low);
    endfunction

    // rows the scrub has cleared
    function void scrub(bit [31:0] now);
      for (int f = 0; f < FLOWS; f++) begin
        bit [31:0] ahead;
        ahead = departure_low[f] - now;
        if (departure_maybe_valid[f] && ahead >= 32'h8000_0000
            && ahead + departure_width[f] >= 32'h8000_0000 && departure_width[f] < 32'h4000_0000) begin
          departure_maybe_valid[f] = 0;
          departure_maybe_invalid[f] = 1;
        end
      end
    endfunction

    // departure time of one copy
    function fate_t depart(int flow, bit [31:0] now, int unsigned now_width, hmr_copy copy);
      longint h;
      longint start;
      longint stop;
      longint t_low;
      longint t_high;
      longint low_bound;
      longint high_bound;
      bit lead_candidate;
      bit stored_place;
      bit stored_drop;
      bit certain_use;
      bit drop_possible;
      bit place_possible;
      fate_t fate;

      h = horizon();
      start = longint'(signed'(departure_low[flow] - now)) - longint'(now_width);
      stop = longint'(signed'(departure_low[flow] - now)) + longint'(departure_width[flow]);
      certain_use = departure_maybe_valid[flow] && !departure_maybe_invalid[flow]
                    && start >= 0 && stop <= h + spacing_low[flow] - 1;
      lead_candidate = !certain_use;
      stored_place = 0;
      stored_drop = 0;
      if (departure_maybe_valid[flow]) begin
        stored_place = start <= h - 1 && stop >= 0;
        stored_drop = start <= h + spacing_high[flow] - 1 && stop >= h;
      end

      drop_possible = stored_drop || (lead_candidate && lead >= h);
      place_possible = stored_place || (lead_candidate && lead < h);

      // bounds of t relative to now
      t_low = 64'h7FFF_FFFF_FFFF;
      t_high = -64'h7FFF_FFFF_FFFF;
      if (lead_candidate) begin
        t_low = lead;
        t_high = lead + now_width;
      end
      if (stored_place) begin
        low_bound = start + now_width;
        if (low_bound < 0)
          low_bound = 0;
        if (low_bound < lead)
          low_bound = lead;
        high_bound = stop;
        if (high_bound > h - 1 + now_width)
          high_bound = h - 1 + now_width;
        if (high_bound < lead + now_width)
          high_bound = lead + now_width;
        if (low_bound < t_low)
          t_low = low_bound;
        if (high_bound > t_high)
          t_high = high_bound;
      end

      // a copy goes at most 255 slots beyond the next slot to be released, so a release that waits drops it
      if (release_lag > 0 && t_high + longint'(release_lag) + (longint'(1) << slot_shift) >= h)
        drop_possible = 1;

      if (!place_possible)
        fate = FATE_DROPPED;
      else if (lossy || drop_possible)
        fate = FATE_EITHER;
      else
        fate = FATE_PLACED;

      if (place_possible) begin
        copy.earliest = now + 32'(t_low);
        if (time_exact)
          copy.earliest = (copy.earliest >> slot_shift) << slot_shift;
        else
          copy.earliest = copy.earliest - ((32'd1 << slot_shift) - 1);
        copy.latest = now + 32'(t_high) + (32'd1 << slot_shift) + 32'(latest_slack);
        copy.check_latest = check_latest && fate == FATE_PLACED
                            && (departure_steady[flow] || !stored_place);
        copy.spacing = spacing_low[flow];
        copy.check_spacing = check_spacing && fate == FATE_PLACED && departure_steady[flow]
                             && spacing_low[flow] == spacing_high[flow] && spacing_low[flow] > 0;
      end

      // new state
      if (fate == FATE_PLACED) begin
        departure_maybe_valid[flow] = 1;
        departure_maybe_invalid[flow] = 0;
        departure_low[flow] = now + 32'(t_low) + spacing_low[flow];
        departure_width[flow] = 32'(t_high - t_low) + spacing_high[flow] - spacing_low[flow];
        if (!stored_place && spacing_low[flow] == spacing_high[flow])
          departure_steady[flow] = 1;
      end else if (fate == FATE_EITHER) begin
        range_add(flow, now + 32'(t_low) + spacing_low[flow],
                  32'(t_high - t_low) + spacing_high[flow] - spacing_low[flow]);
        departure_steady[flow] = 0;
      end

      // a lossy copy whose slot is certain is placed unless its packet is refused
      copy.droppable = drop_possible;
      if (fate == FATE_DROPPED)
        count(COUNT_SLOT_DROPS, 1, 1);
      else if (fate == FATE_EITHER)
        count(COUNT_SLOT_DROPS, 0, drop_possible ? 1 : 0);
      return fate;
    endfunction

    // header rewrite
    function void rewrite(hmr_copy copy);
      logic [63:0] a;
      logic [63:0] b;
      logic [31:0] old_address;
      logic [15:0] checksum;
      int length;
      a = header_a[copy.output_flow];
      b = header_b[copy.output_flow];
      length = copy.packet.data.size();
      copy.data = copy.packet.data;
      if (length >= MAC_END)
        for (int i = 0; i < 6; i++)
          copy.data[i] = a[47 - 8 * i -: 8];
      if (length >= ADDRESS_END) begin
        old_address = {copy.data[30], copy.data[31], copy.data[32], copy.data[33]};
        checksum = {copy.data[24], copy.data[25]};
        checksum = checksum_update(checksum, old_address, b[31:0]);
        copy.data[24] = checksum[15:8];
        copy.data[25] = checksum[7:0];
        for (int i = 0; i < 4; i++)
          copy.data[30 + i] = b[31 - 8 * i -: 8];
      end
      if (length >= PORT_END) begin
        copy.data[36] = a[63:56];
        copy.data[37] = a[55:48];
      end
      if (length >= UDP_CHECKSUM_END) begin
        copy.data[40] = 0;
        copy.data[41] = 0;
      end
      if (length >= SSRC_END)
        for (int i = 0; i < 4; i++)
          copy.data[50 + i] = b[63 - 8 * i -: 8];
    endfunction

    // copies of the row in force
    function void place(hmr_open entry, bit [31:0] now, int unsigned now_width, longint cycle);
      logic [63:0] row;
      int k;
      row = replication[page][entry.packet.flow];
      k = 0;
      for (int c = 0; c < COPIES; c++) begin
        if (row[11 * c + 10]) begin
          hmr_copy copy;
          fate_t fate;
          copy = new();
          copy.slice_index = slice_index;
          copy.port = row[11 * c + 7 +: 3];
          copy.output_flow = row[11 * c +: 7];
          copy.packet = entry.packet;
          copy.arrival_cycle = cycle;
          copy.error = 0;
          copy.any_order = any_order;
          rewrite(copy);
          fate = depart(copy.output_flow, now, now_width + 4 * k, copy);
          if (any_order)
            copy.check_spacing = 0;
          k++;
          if (fate == FATE_DROPPED)
            continue;
          copy.must = fate == FATE_PLACED;
          copy.maybe = lossy ? MAYBE_LOSSY : (fate == FATE_PLACED ? MAYBE_NONE : MAYBE_HORIZON);
          entry.copies.push_back(copy);
          released.push_back(copy);
        end
      end
    endfunction

    function void release_copies(hmr_open entry);
      entry.copies.delete();
    endfunction

    // a kept copy that ended bad may already be on its way out, flagged
    function void release_flagged(hmr_open entry);
      foreach (entry.copies[i]) begin
        hmr_copy copy;
        copy = entry.copies[i];
        copy.must = 0;
        copy.check_spacing = 0;
        if (signed'(copy.earliest - entry.end_now) <= HEADER_DELAY + 8) begin
          copy.error = 1;
          copy.maybe = MAYBE_ERROR_FLAG;
        end else
          copy.maybe = MAYBE_CANCELLED;
      end
      entry.copies.delete();
    endfunction

    function void clear_bit(int flow, bit [15:0] rtp_sequence);
      bit [15:0] index;
      index = merge_next[flow] - 16'd1 - rtp_sequence;
      if (merge_valid[flow] && index < 32)
        merge_window[flow][index] = 1'b0;
    endfunction

    function int copies_of(int flow);
      int copies;
      copies = 0;
      for (int c = 0; c < COPIES; c++)
        copies += replication[page][flow][11 * c + 10];
      return copies;
    endfunction

    function bit keeps(decision_t decision);
      return decision == DECISION_KEEP || decision == DECISION_PROVISIONAL
             || decision == DECISION_RESTART;
    endfunction

    function bit same_packet(hmr_open other, hmr_packet packet);
      return other != null && other.packet.flow == packet.flow
             && other.packet.rtp_sequence == packet.rtp_sequence;
    endfunction

    // a second request that commits a provisional keep
    function void commit(int flow, bit [15:0] rtp_sequence);
      bit [15:0] difference;
      int d;
      if (!merge_valid[flow]) begin
        merge_valid[flow] = 1;
        merge_next[flow] = rtp_sequence + 16'd1;
        merge_window[flow] = 1;
        merge_count[flow] = 0;
        return;
      end
      difference = rtp_sequence - merge_next[flow];
      d = int'(signed'(difference));
      if (d >= 0) begin
        merge_window[flow] = d >= 31 ? 32'd1 : (merge_window[flow] << (d + 1)) | 32'd1;
        merge_next[flow] = rtp_sequence + 16'd1;
        merge_count[flow] = 0;
      end else if (d >= -32)
        merge_window[flow][-d - 1] = 1'b1;
      else if (restart_limit != 0 && merge_count[flow] >= restart_limit) begin
        merge_next[flow] = rtp_sequence + 16'd1;
        merge_window[flow] = 1;
        merge_count[flow] = 0;
      end
    endfunction

    // merge judgement of a header
    function decision_t judge(int path, hmr_packet packet);
      int flow;
      bit [15:0] difference;
      int d;
      hmr_open other;
      flow = packet.flow;
      other = open[1 - path];

      // the other path's open kept copy goes first
      if (same_packet(other, packet) && keeps(other.decision) && !other.ended)
        return DECISION_DUPLICATE;

      // a first keep moves the flow only when its copy ends good
      if (!merge_valid[flow])
        return DECISION_PROVISIONAL;
      difference = packet.rtp_sequence - merge_next[flow];
      d = int'(signed'(difference));
      if (d >= 0 && d <= 31) begin
        merge_window[flow] = (merge_window[flow] << (d + 1)) | 32'd1;
        merge_next[flow] = packet.rtp_sequence + 16'd1;
        merge_count[flow] = 0;
        return DECISION_KEEP;
      end
      if (d >= 32)
        return DECISION_PROVISIONAL;
      if (d >= -32) begin
        merge_count[flow] = 0;
        if (merge_window[flow][-d - 1])
          return DECISION_DUPLICATE;
        merge_window[flow][-d - 1] = 1'b1;
        return DECISION_KEEP;
      end
      if (merge_count[flow] < 255)
        merge_count[flow]++;
      if (restart_limit != 0 && merge_count[flow] >= restart_limit)
        return DECISION_RESTART;
      return DECISION_OLD;
    endfunction

    function bit provisional(decision_t decision);
      return decision == DECISION_PROVISIONAL || decision == DECISION_RESTART;
    endfunction

    // the loop's header round robin, so of two headers taken at the ports in one cycle the path
    // that did not send the last header goes first
    function int first_path(bit red_header, bit blue_header);
      return red_header && blue_header ? header_turn : 0;
    endfunction

    // header taken
    function void header(int path, hmr_packet packet, bit [31:0] now, longint cycle);
      hmr_open entry;
      hmr_open other;
      decision_t decision;
      entry = new();
      entry.packet = packet;
      entry.path = path;
      entry.header_cycle = cycle;
      entry.header_now = now;
      entry.ended = 0;
      entry.ended_bad = 0;
      entry.partner = null;
      entry.standby_placed = 0;
      entry.provisional = 0;
      entry.late_bad = 0;
      other = open[1 - path];
      decision = judge(path, packet);
      if (other == null)
        other = closed[1 - path];
      // the other path's copy of this packet may have ended a few short packets ago
      if (!same_packet(other, packet))
        foreach (recent[1 - path][i])
          if (same_packet(recent[1 - path][i], packet)) begin
            other = recent[1 - path][i];
            break;
          end

      if (keeps(decision)) begin
        if (admit_cells > CELLS) begin
          decision = DECISION_REFUSED;
          count(COUNT_REFUSED, 1, 1);
          clear_bit(packet.flow, packet.rtp_sequence);
        end else begin
          count(COUNT_KEPT, 1, 1);
          if (lossy) begin
            count(COUNT_KEPT, -1, 0);
            count(COUNT_REFUSED, 0, 1);
          end
          // just after a bad kept copy of the same packet the design may still see a standby, placed
          // only when that copy's end reaches the merge, so later headers of its path may go first
          if (same_packet(other, packet) && other.ended && other.ended_bad
              && cycle - other.end_cycle <= TIE_CYCLES) begin
            bit saved_order;
            count(COUNT_KEPT, -1, 0);
            count(COUNT_STANDBY, 0, 1);
            count(COUNT_DUPLICATE, 0, 1);
            saved_order = any_order;
            any_order = 1;
            place(entry, now, HEADER_DELAY, cycle);
            any_order = saved_order;
          end else
            place(entry, now, HEADER_DELAY, cycle);
        end
      end else if (decision == DECISION_DUPLICATE || decision == DECISION_OLD) begin
        count(COUNT_DUPLICATE, 1, 1);
        if (decision == DECISION_DUPLICATE && same_packet(other, packet) && keeps(other.decision)
            && (!other.ended || cycle - other.end_cycle <= TIE_CYCLES)) begin
          decision = DECISION_STANDBY;
          entry.partner = other;
          other.partner = entry;
          if (other.ended && other.ended_bad) begin
            count(COUNT_DUPLICATE, -1, 0);
            count(COUNT_STANDBY, -1, 0);
            count(COUNT_KEPT, 0, 1);
            promote_standby(entry, other);
          end
        end
      end
      entry.decision = decision;
      open[path] = entry;
      header_turn = 1 - path;
    endfunction

    // the kept copy ended bad, so its standby takes its place
    function void promote_standby(hmr_open standby, hmr_open kept);
      int width;
      width = int'(signed'(kept.end_now - standby.header_now)) + HEADER_DELAY;
      if (width < HEADER_DELAY)
        width = HEADER_DELAY;
      standby.standby_placed = 1;
      standby.provisional = provisional(kept.decision);
      count(COUNT_STANDBY, 1, 1);
      place(standby, standby.header_now, width,
            kept.end_cycle > standby.header_cycle ? kept.end_cycle : standby.header_cycle);
      if (standby.ended) begin
        if (standby.ended_bad) begin
          count(COUNT_BAD, 0, 1);
          release_flagged(standby);
        end else begin
          release_copies(standby);
          if (standby.provisional)
            commit(standby.packet.flow, standby.packet.rtp_sequence);
        end
      end
    endfunction

    // a kept copy that ended bad gives its sequence back
    function void give_back(hmr_open entry, bit keep_provisional);
      if (!keep_provisional)
        clear_bit(entry.packet.flow, entry.packet.rtp_sequence);
    endfunction

    // last word taken
    function void finish(int path, bit error, bit [31:0] now, longint cycle);
      hmr_open entry;
      hmr_open kept;
      hmr_open other;
      entry = open[path];
      if (entry == null)
        return;
      entry.ended = 1;
      entry.ended_bad = error;
      entry.end_cycle = cycle;
      entry.end_now = now;

      if (keeps(entry.decision)) begin
        if (error) begin
          count(COUNT_BAD, 1, 1);
          release_flagged(entry);
          // a standby placed in its stead keeps the sequence taken
          other = closed[1 - path];
          if (entry.partner != null && entry.partner.decision == DECISION_STANDBY)
            promote_standby(entry.partner, entry);
          else begin
            if (other != null && other.late_bad && same_packet(other, entry.packet)
                && cycle - other.end_cycle <= TIE_CYCLES) begin
              count(COUNT_STANDBY, 0, 1);
              count(COUNT_BAD, 0, 1);
            end
            give_back(entry, provisional(entry.decision));
          end
        end else begin
          if (provisional(entry.decision))
            commit(entry.packet.flow, entry.packet.rtp_sequence);
          release_copies(entry);
          if (entry.partner != null && entry.partner.decision == DECISION_STANDBY)
            entry.partner.decision = DECISION_DISCARDED;
        end
      end else if (entry.decision == DECISION_STANDBY && entry.standby_placed) begin
        if (error) begin
          count(COUNT_BAD, 0, 1);
          release_flagged(entry);
          give_back(entry, entry.provisional);
        end else begin
          release_copies(entry);
          if (entry.provisional)
            commit(entry.packet.flow, entry.packet.rtp_sequence);
        end
      end else if (entry.decision == DECISION_STANDBY && error) begin
        // a standby that ends bad is freed at once
        kept = entry.partner;
        entry.decision = DECISION_DISCARDED;
        if (kept != null) begin
          kept.partner = null;
          entry.partner = null;
          entry.late_bad = 1;
        end
      end
      closed[path] = entry;
      open[path] = null;
      recent[path].push_front(entry);
      if (recent[path].size() > 4)
        void'(recent[path].pop_back());
    endfunction
  endclass

  // copy seen at egress
  class hmr_sent;
    int slice_index;
    int port;
    int output_flow;
    byte unsigned data[];
    bit error;
    longint first_cycle;
    bit [31:0] first_now;
  endclass

  class hmr_scoreboard;
    hmr_copy expected [int][$];
    bit [31:0] last_departure [int];
    longint delivered;
    longint delivered_per_slice [8];
    longint lost_horizon [8];
    longint lost_other [8];
    int sent_of_packet [int unsigned];
    int certain_lost [int unsigned];
    int slot_shift [8];
    bit allow_slip [8];

    function new();
      delivered = 0;
      foreach (delivered_per_slice[s]) begin
        delivered_per_slice[s] = 0;
        lost_horizon[s] = 0;
        lost_other[s] = 0;
        slot_shift[s] = 6;
        allow_slip[s] = 0;
      end
    endfunction

    function void add(hmr_copy copy);
      int key;
      key = copy.slice_index * FLOWS + copy.output_flow;
      if (allow_slip[copy.slice_index])
        copy.latest += slip_allowance(copy);
      expected[key].push_back(copy);
    endfunction

    // a copy slips one slot past each waiting copy that may hold a slot at or after its own
    function bit [31:0] slip_allowance(hmr_copy copy);
      int count;
      count = 0;
      foreach (expected[key])
        if (key / FLOWS == copy.slice_index)
          foreach (expected[key][i])
            if (expected[key][i].maybe != MAYBE_CANCELLED
                && signed'(expected[key][i].latest - copy.earliest) >= 0)
              count++;
      return 32'(count) << slot_shift[copy.slice_index];
    endfunction

    function void lose(hmr_copy copy);
      if (copy.maybe == MAYBE_CANCELLED)
        return;
      if (copy.maybe == MAYBE_LOSSY && !copy.droppable)
        certain_lost[copy.packet.id]++;
      if (copy.maybe == MAYBE_HORIZON)
        lost_horizon[copy.slice_index]++;
      else
        lost_other[copy.slice_index]++;
    endfunction

    // forget every copy of a slice, after its core reset
    function void flush(int slice_index);
      int keys [$];
      foreach (expected[key])
        if (key / FLOWS == slice_index)
          keys.push_back(key);
      // a drained flow has no expected copies left but still its last departure
      foreach (last_departure[key])
        if (key / FLOWS == slice_index && !expected.exists(key))
          keys.push_back(key);
      foreach (keys[i]) begin
        if (expected.exists(keys[i]))
          expected.delete(keys[i]);
        if (last_departure.exists(keys[i]))
          last_departure.delete(keys[i]);
      end
      delivered_per_slice[slice_index] = 0;
      lost_horizon[slice_index] = 0;
      lost_other[slice_index] = 0;
    endfunction

    function bit same_bytes(hmr_copy copy, hmr_sent sent);
      if (copy.maybe == MAYBE_CANCELLED || copy.error != sent.error)
        return 0;
      if (copy.data.size() != sent.data.size())
        return 0;
      foreach (copy.data[b])
        if (copy.data[b] !== sent.data[b])
          return 0;
      return 1;
    endfunction

    // check one sent copy
    function string check(hmr_sent sent);
      int key;
      int index;
      hmr_copy copy;
      string problem;
      key = sent.slice_index * FLOWS + sent.output_flow;
      if (!expected.exists(key) || expected[key].size() == 0)
        return $sformatf("unexpected copy on port %0d: slice %0d output flow %0d, %0d bytes",
                         sent.port, sent.slice_index, sent.output_flow, sent.data.size());
      index = -1;
      for (int i = 0; i < expected[key].size(); i++)
        if (same_bytes(expected[key][i], sent)) begin
          index = i;
          break;
        end
      if (index < 0) begin
        copy = expected[key][0];
        return $sformatf("copy on port %0d for slice %0d output flow %0d (%0d bytes) matches no expected copy; next expected is the %s%s",
                         sent.port, sent.slice_index, sent.output_flow, sent.data.size(),
                         copy.describe(), first_difference(copy, sent));
      end
      copy = expected[key][index];
      problem = "";
      for (int i = index - 1; i >= 0; i--) begin
        hmr_copy skipped;
        skipped = expected[key][i];
        if (skipped.maybe != MAYBE_CANCELLED && (skipped.any_order || copy.any_order))
          continue;
        if (skipped.maybe != MAYBE_CANCELLED
            && skipped.arrival_cycle >= copy.arrival_cycle - TIE_CYCLES
            && skipped.packet.id != copy.packet.id)
          continue;
        if (skipped.must)
          problem = $sformatf("%s was not sent ahead of the %s", skipped.describe(),
                              copy.describe());
        lose(skipped);
        expected[key].delete(i);
        index--;
      end
      expected[key].delete(index);
      if (problem != "")
        return problem;
      delivered++;
      delivered_per_slice[sent.slice_index]++;
      sent_of_packet[copy.packet.id]++;

      if (copy.port != sent.port)
        return $sformatf("%s left on port %0d", copy.describe(), sent.port);
      if (copy.error != sent.error)
        return $sformatf("%s has error flag %0d", copy.describe(), sent.error);
      if (signed'(sent.first_now - copy.earliest) < 0)
        return $sformatf("%s departed at %0d, before its slot at %0d", copy.describe(),
                         sent.first_now, copy.earliest);
      if (copy.check_latest && signed'(sent.first_now - copy.latest) > 0)
        return $sformatf("%s departed at %0d, later than %0d", copy.describe(),
                         sent.first_now, copy.latest);
      if (copy.check_spacing && last_departure.exists(key)
          && signed'(sent.first_now - last_departure[key])
             < copy.spacing - (1 << slot_shift[copy.slice_index]))
        return $sformatf("%s departed %0d cycles after the previous copy, spacing %0d",
                         copy.describe(), sent.first_now - last_departure[key], copy.spacing);
      last_departure[key] = sent.first_now;
      return "";
    endfunction

    function string first_difference(hmr_copy copy, hmr_sent sent);
      if (copy.data.size() != sent.data.size())
        return $sformatf(" (%0d bytes)", copy.data.size());
      foreach (copy.data[b])
        if (copy.data[b] !== sent.data[b])
          return $sformatf(" (byte %0d is %02h, expected %02h)", b, sent.data[b], copy.data[b]);
      return "";
    endfunction

    // copies never sent
    function int drain(ref string problems [$]);
      int missing;
      missing = 0;
      foreach (expected[key])
        for (int i = 0; i < expected[key].size(); i++) begin
          if (expected[key][i].must) begin
            missing++;
            if (problems.size() < 8)
              problems.push_back($sformatf("%s was never sent", expected[key][i].describe()));
          end else
            lose(expected[key][i]);
        end
      expected.delete();
      return missing;
    endfunction

    // a copy that may still leave, before its latest time
    function bit waiting(bit [31:0] now);
      foreach (expected[key])
        foreach (expected[key][i])
          if (!expected[key][i].must && expected[key][i].maybe != MAYBE_CANCELLED
              && signed'(expected[key][i].latest - now) > 0
              && expected[key][i].latest - now < 32'h0010_0000)
            return 1;
      return 0;
    endfunction

    function int pending();
      int total;
      total = 0;
      foreach (expected[key])
        for (int i = 0; i < expected[key].size(); i++)
          if (expected[key][i].must)
            total++;
      return total;
    endfunction
  endclass

endpackage
