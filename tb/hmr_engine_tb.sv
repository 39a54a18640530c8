module hmr_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import hmr_ref_model_pkg::*;

  localparam int SCAN_CHAINS = hmr_pkg::SCAN_CHAINS;
  localparam int TOP_SCAN_CHAINS = hmr_pkg::TOP_SCAN_CHAINS;
  localparam int SLICES = 8;
  localparam int PATHS = 2 * SLICES;
  localparam int RING_TIMEOUT = 400;
  localparam int RING_DONE_LIMIT = 40;
  localparam int RING_SPACING = 32;
  localparam int RESET_REACH = 32;
  // A copy alone in an idle engine is released in the first cycle of its slot and leaves a fixed
  // number of cycles later (specification, Egress and header rewrite). LATENCY_PHASE is that
  // number for slice 0, counted from the slot's start in the bench's count of cycles from the
  // core reset's release, and TIME_NOW_LAG is how far slice 0's time_now runs behind that count,
  // both as the bench measured them on the design. Slice s receives the pacing count s cycles
  // later through the station pipeline. A copy waits one cycle more when its port's grant rests
  // on another slice, and one more for each bus register between the slice and the port
  // (specification, Egress and header rewrite, and Top).
  localparam int SLOT_SHIFT_LATENCY = 6;
  localparam int SLOT_CYCLES = 1 << SLOT_SHIFT_LATENCY;
  localparam int LATENCY_PHASE = 25;
  localparam int TIME_NOW_LAG = 4;

  // clocks
  real clk_period = 0.96;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period))
      $display("clk period %0.3f ns", clk_period);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // ring_clk starts out of phase with clk, so no edges coincide
  initial begin
    #1.7;
    forever #2.0 ring_clk = ~ring_clk;
  end

  // paths by slice, red at 2s and blue at 2s + 1
  logic [127:0] in_tdata [PATHS] = '{default: '0};
  logic [15:0] in_tkeep [PATHS] = '{default: '0};
  logic [23:0] in_tuser [PATHS] = '{default: '0};
  logic in_tlast [PATHS] = '{default: 1'b0};
  logic in_tvalid [PATHS] = '{default: 1'b0};
  logic in_tready [PATHS];

  logic [1023:0] red_tdata;
  logic [127:0] red_tkeep;
  logic [191:0] red_tuser;
  logic [7:0] red_tlast;
  logic [7:0] red_tvalid;
  logic [7:0] red_tready;
  logic [1023:0] blu_tdata;
  logic [127:0] blu_tkeep;
  logic [191:0] blu_tuser;
  logic [7:0] blu_tlast;
  logic [7:0] blu_tvalid;
  logic [7:0] blu_tready;
  logic [1023:0] egr_tdata;
  logic [127:0] egr_tkeep;
  logic [87:0] egr_tuser;
  logic [7:0] egr_tlast;
  logic [7:0] egr_tvalid;
  logic [7:0] egr_tready = '1;
  logic time_sync = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [31:0] ring_out_data;
  logic ring_out_valid;
  logic ring_out_first;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic scan_ring_in = 1'b0;
  logic scan_ring_out;
  logic [8*SCAN_CHAINS-1:0] slice_scan_in = '0;
  logic [8*SCAN_CHAINS-1:0] slice_scan_out;
  logic [7:0] slice_scan_ring_in = '0;
  logic [7:0] slice_scan_ring_out;

  for (genvar s = 0; s < SLICES; s++) begin : g_pack
    assign red_tdata[128 * s +: 128] = in_tdata[2 * s];
    assign red_tkeep[16 * s +: 16] = in_tkeep[2 * s];
    assign red_tuser[24 * s +: 24] = in_tuser[2 * s];
    assign red_tlast[s] = in_tlast[2 * s];
    assign red_tvalid[s] = in_tvalid[2 * s];
    assign in_tready[2 * s] = red_tready[s];
    assign blu_tdata[128 * s +: 128] = in_tdata[2 * s + 1];
    assign blu_tkeep[16 * s +: 16] = in_tkeep[2 * s + 1];
    assign blu_tuser[24 * s +: 24] = in_tuser[2 * s + 1];
    assign blu_tlast[s] = in_tlast[2 * s + 1];
    assign blu_tvalid[s] = in_tvalid[2 * s + 1];
    assign in_tready[2 * s + 1] = blu_tready[s];
  end

  hmr_engine dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .red_tdata          (red_tdata),
    .red_tkeep          (red_tkeep),
    .red_tuser          (red_tuser),
    .red_tlast          (red_tlast),
    .red_tvalid         (red_tvalid),
    .red_tready         (red_tready),
    .blu_tdata          (blu_tdata),
    .blu_tkeep          (blu_tkeep),
    .blu_tuser          (blu_tuser),
    .blu_tlast          (blu_tlast),
    .blu_tvalid         (blu_tvalid),
    .blu_tready         (blu_tready),
    .egr_tdata          (egr_tdata),
    .egr_tkeep          (egr_tkeep),
    .egr_tuser          (egr_tuser),
    .egr_tlast          (egr_tlast),
    .egr_tvalid         (egr_tvalid),
    .egr_tready         (egr_tready),
    .time_sync          (time_sync),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_in_first      (ring_in_first),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_first     (ring_out_first),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .scan_ring_in       (scan_ring_in),
    .scan_ring_out      (scan_ring_out),
    .slice_scan_in      (slice_scan_in),
    .slice_scan_out     (slice_scan_out),
    .slice_scan_ring_in (slice_scan_ring_in),
    .slice_scan_ring_out(slice_scan_ring_out)
  );

  string test_name = "";
  int errors = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  bit checking = 1'b0;
  bit ring_checking = 1'b0;
  int reset_cycles = 0;
  int ring_reset_cycles = 0;
  logic [31:0] engine_now = '0;
  longint reset_release_cycle = 0;
  hmr_slice_model models [SLICES];
  hmr_scoreboard board;

  // A released copy for a busy port waits in join_pending for a record cell and its turn at the
  // descriptor memory. The join itself takes at most four cycles (a cell for the empty tail, one
  // for the copy and the write), behind the egress read, the paths' descriptor writes and a queue
  // read in flight, which go first. The longest wait seen in either bench is 16 cycles, while a
  // copy with no cell left waits until its busy port sends, which takes hundreds of cycles.
  // Sign-off runs the bench on flat netlists and keeps it out of the design's hierarchy, so its
  // build defines BENCH_PORTS_ONLY and leaves this check out.
`ifndef BENCH_PORTS_ONLY
  localparam int RECORD_WAIT_LIMIT = 32;
  logic [SLICES-1:0] join_pending;
  logic [SLICES-1:0] record_valid;
  logic [2:0] join_port [SLICES];
  int record_wait [SLICES] = '{default: 0};
  int record_wait_empty [SLICES] = '{default: 0};
  int record_wait_longest = 0;
`endif

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    $error("%s", message);
  endfunction

  // ingress drivers and monitors
  hmr_packet source [PATHS][$];
  hmr_packet presented [PATHS] = '{default: null};
  int presented_word [PATHS] = '{default: 0};
  int gap_left [PATHS] = '{default: -1};
  int offer_percent [PATHS] = '{default: 100};
  bit discarding [PATHS] = '{default: 1'b1};
  int packet_serial = 0;
  int flow_sequence [SLICES][FLOWS] = '{default: '{default: 0}};

  // egress monitors, one a port
  int ready_percent = 100;
  logic [7:0] ready_held_low = '0;
  byte unsigned egress_bytes [8][$];
  bit egress_open [8] = '{default: 1'b0};
  logic [9:0] egress_user [8] = '{default: '0};
  longint egress_first_cycle [8] = '{default: 0};
  bit egress_stalled [8] = '{default: 1'b0};
  logic [127:0] stalled_data [8] = '{default: '0};
  logic [15:0] stalled_keep [8] = '{default: '0};
  logic [10:0] stalled_user [8] = '{default: '0};
  logic stalled_last [8] = '{default: 1'b0};
  logic [31:0] presented_now [8] = '{default: '0};
  longint last_egress_cycle = 0;

  // measurement window
  bit measuring = 1'b0;
  longint window_cycles = 0;
  longint port_words [8] = '{default: 0};

  // departure order and idle cycles between copies of one slice on a port
  bit record_order = 1'b0;
  hmr_sent order_log [$];
  longint last_end_cycle [8] = '{default: 0};
  int last_end_slice [8] = '{default: -1};
  int widest_gap [SLICES] = '{default: 0};

  // the cycle of its slot in which a copy alone in an idle engine leaves (run latency), and the
  // slice on which each port's grant rests, slice 0 after reset
  bit check_latency = 1'b0;
  int latency_seen = 0;
  int grant_rests [8] = '{default: 0};
  int latency_shift = SLOT_SHIFT_LATENCY;
  int latency_lead = SLOT_CYCLES;
  longint latency_header [SLICES] = '{default: -1};
  bit latency_done [SLICES] = '{default: 1'b0};
  bit latency_exact = 1'b0;

  // bench count at each path's last header taken
  logic [31:0] header_now [PATHS] = '{default: '0};

  // headers judged, and the copies of each packet seen by each slice's model
  longint headers_judged [SLICES] = '{default: 0};
  int packets_judged [SLICES][int unsigned];

  // arrival of each header by path, keyed by slice, flow and sequence
  bit record_arrivals = 1'b0;
  longint header_arrival [2][longint];
  int unsigned packet_of [longint];

  function automatic longint sequence_key(int slice_index, int flow, bit [15:0] rtp_sequence);
    return (longint'(slice_index) << 24) | (longint'(flow) << 16) | rtp_sequence;
  endfunction

  function automatic void take_word(int path);
    hmr_packet packet;
    int word;
    bit last;
    int slice_index;
    packet = presented[path];
    word = presented_word[path];
    last = word == packet.words() - 1;
    slice_index = path / 2;
    if (reset_cycles > RESET_REACH)
      fail($sformatf("slice %0d path %0d took a word during core reset", slice_index, path % 2));
    if (discarding[path] || !rst_n) begin
      if (last && rst_n)
        discarding[path] = 1'b0;
      return;
    end
    if (word == 0) begin
      header_now[path] = engine_now;
      headers_judged[slice_index]++;
      packets_judged[slice_index][packet.id] = models[slice_index].copies_of(packet.flow);
      if (record_arrivals) begin
        header_arrival[path % 2][sequence_key(slice_index, packet.flow, packet.rtp_sequence)] = cycle;
        packet_of[sequence_key(slice_index, packet.flow, packet.rtp_sequence)] = packet.id;
      end
      models[slice_index].header(path % 2, packet, engine_now, cycle);
      if (check_latency && latency_header[slice_index] < 0)
        latency_header[slice_index] = engine_now;
    end
    if (last)
      models[slice_index].finish(path % 2, packet.error, engine_now, cycle);
  endfunction

  function automatic void drive_path(int path);
    if (in_tvalid[path] && in_tready[path] === 1'b1) begin
      presented_word[path]++;
      if (presented_word[path] == presented[path].words())
        presented[path] = null;
    end
    if (!in_tvalid[path] || in_tready[path] === 1'b1) begin
      if (presented[path] == null && source[path].size() > 0) begin
        if (gap_left[path] < 0)
          gap_left[path] = source[path][0].gap;
        if (gap_left[path] > 0)
          gap_left[path]--;
        else begin
          presented[path] = source[path].pop_front();
          presented_word[path] = 0;
          gap_left[path] = -1;
        end
      end
      if (presented[path] != null
          && (offer_percent[path] >= 100 || $urandom_range(99) < offer_percent[path])) begin
        in_tdata[path] <= presented[path].word_data(presented_word[path]);
        in_tkeep[path] <= presented[path].word_keep(presented_word[path]);
        in_tuser[path] <= presented[path].word_user(presented_word[path]);
        in_tlast[path] <= presented_word[path] == presented[path].words() - 1;
        in_tvalid[path] <= 1'b1;
      end else begin
        in_tvalid[path] <= 1'b0;
        in_tdata[path] <= {4{$urandom}};
        in_tuser[path] <= 24'($urandom);
      end
    end
  endfunction

  function automatic void egress_word(int port);
    logic [127:0] data;
    logic [15:0] keep;
    logic [10:0] user;
    logic last;
    data = egr_tdata[128 * port +: 128];
    keep = egr_tkeep[16 * port +: 16];
    user = egr_tuser[11 * port +: 11];
    last = egr_tlast[port];
    if ($isunknown({last, user, keep})) begin
      fail($sformatf("egress port %0d control bits unknown on a valid word", port));
      return;
    end
    if (!egress_open[port]) begin
      egress_open[port] = 1'b1;
      egress_user[port] = user[9:0];
      egress_first_cycle[port] = cycle;
      egress_bytes[port].delete();
      if (check_latency)
        time_copy(port, int'(user[9:7]));
      if (record_order && last_end_slice[port] == int'(user[9:7])
          && cycle - last_end_cycle[port] - 1 > widest_gap[user[9:7]])
        widest_gap[user[9:7]] = cycle - last_end_cycle[port] - 1;
    end else if (user[9:0] != egress_user[port])
      fail($sformatf("egr_tuser of port %0d changed inside a packet", port));
    if (!last) begin
      if (keep !== 16'hFFFF)
        fail($sformatf("port %0d tkeep %04h on a word that is not the last", port, keep));
      if (user[10] !== 1'b0)
        fail($sformatf("port %0d error flag on a word that is not the last", port));
    end else if (keep == 0 || ((keep + 16'd1) & keep) != 0)
      fail($sformatf("port %0d tkeep %04h on the last word", port, keep));
    for (int b = 0; b < 16; b++)
      if (keep[b])
        egress_bytes[port].push_back(data[8 * b +: 8]);
    if (measuring)
      port_words[port]++;
    if (last) begin
      hmr_sent sent;
      string problem;
      sent = new();
      sent.slice_index = egress_user[port][9:7];
      sent.port = port;
      sent.output_flow = egress_user[port][6:0];
      sent.data = egress_bytes[port];
      sent.error = user[10];
      sent.first_cycle = egress_first_cycle[port];
      sent.first_now = presented_now[port];
      egress_open[port] = 1'b0;
      last_end_cycle[port] = cycle;
      last_end_slice[port] = sent.slice_index;
      if (record_order)
        order_log.push_back(sent);
      problem = board.check(sent);
      if (problem != "")
        fail(problem);
    end
  endfunction

  function automatic int pitches(int slice_index, int port);
    return slice_index > port ? slice_index - port : port - slice_index;
  endfunction

  function automatic int bus_registers(int slice_index, int port);
    return pitches(slice_index, port) > 2 ? (pitches(slice_index, port) - 1) / 2 : 0;
  endfunction

  // The pacer reads time_now for slot(time_now + lead) up to HEADER_DELAY cycles after the first
  // word was taken at the port, so the copy may leave in any slot from the one of its arrival plus
  // lead to the one HEADER_DELAY cycles later, and never a cycle later in that slot.
  function automatic void time_copy(int port, int slice_index);
    longint slot;
    longint figure;
    longint arrival;
    longint earliest;
    longint latest;
    slot = longint'(1) << latency_shift;
    figure = LATENCY_PHASE + slice_index + (grant_rests[port] != slice_index)
             + bus_registers(slice_index, port);
    arrival = latency_header[slice_index] - TIME_NOW_LAG - slice_index + latency_lead;
    earliest = arrival / slot * slot + figure;
    latest = (arrival + HEADER_DELAY) / slot * slot + figure;
    if (latency_header[slice_index] < 0)
      fail($sformatf("a copy of slice %0d left on port %0d with no packet timed", slice_index, port));
    else if (latency_exact && earliest != latest)
      fail($sformatf("a copy of slice %0d for port %0d came too late in its slot for an exact departure",
                     slice_index, port));
    else if ((longint'(engine_now) - figure) % slot != 0)
      fail($sformatf("a copy of slice %0d left on port %0d at cycle %0d of its slot, expected %0d at distance %0d with the grant on slice %0d",
                     slice_index, port, engine_now % slot, figure % slot,
                     pitches(slice_index, port), grant_rests[port]));
    else if (engine_now > latest)
      fail($sformatf("a copy of slice %0d left on port %0d at %0d, %0d slots after its latest departure at %0d",
                     slice_index, port, engine_now, (engine_now - latest) / slot, latest));
    else if (engine_now < earliest)
      fail($sformatf("a copy of slice %0d left on port %0d at %0d, before its earliest departure at %0d",
                     slice_index, port, engine_now, earliest));
    grant_rests[port] = slice_index;
    latency_done[slice_index] = 1'b1;
    latency_seen++;
  endfunction

  function automatic void monitor_egress(int port);
    if (!checking || !rst_n) begin
      egress_open[port] = 1'b0;
      egress_stalled[port] = 1'b0;
      if (checking && reset_cycles > RESET_REACH && egr_tvalid[port] !== 1'b0)
        fail($sformatf("egr_tvalid of port %0d high during core reset", port));
      return;
    end
    if ($isunknown(egr_tvalid[port])) begin
      fail($sformatf("egr_tvalid of port %0d unknown", port));
      return;
    end
    if (egress_stalled[port]) begin
      if (!egr_tvalid[port])
        fail($sformatf("egr_tvalid of port %0d fell before its word was taken", port));
      else if (egr_tdata[128 * port +: 128] !== stalled_data[port]
               || egr_tkeep[16 * port +: 16] !== stalled_keep[port]
               || egr_tuser[11 * port +: 11] !== stalled_user[port]
               || egr_tlast[port] !== stalled_last[port])
        fail($sformatf("port %0d word changed while it waited for egr_tready", port));
    end
    if (egr_tvalid[port]) begin
      last_egress_cycle = cycle;
      if (!egress_stalled[port])
        presented_now[port] = engine_now;
      if (egr_tready[port])
        egress_word(port);
    end
    egress_stalled[port] = egr_tvalid[port] && !egr_tready[port];
    stalled_data[port] = egr_tdata[128 * port +: 128];
    stalled_keep[port] = egr_tkeep[16 * port +: 16];
    stalled_user[port] = egr_tuser[11 * port +: 11];
    stalled_last[port] = egr_tlast[port];
  endfunction

  function automatic bit word_taken(int path);
    return checking && in_tvalid[path] && in_tready[path] === 1'b1;
  endfunction

  function automatic bit header_taken(int path);
    return word_taken(path) && presented_word[path] == 0 && !discarding[path] && rst_n;
  endfunction

  always @(posedge clk) begin
    cycle++;
    engine_now = engine_now + 32'd1;
    reset_cycles = rst_n === 1'b0 ? reset_cycles + 1 : 0;
    for (int p = 0; p < PATHS; p++) begin
      if (checking && rst_n && $isunknown(in_tready[p]))
        fail($sformatf("tready of path %0d unknown", p));
      if (checking && reset_cycles > RESET_REACH && in_tready[p] !== 1'b0)
        fail($sformatf("tready of path %0d high during core reset", p));
    end

    // each slice's two paths in the order of its header round robin
    for (int s = 0; s < SLICES; s++) begin
      int first;
      first = 2 * s + models[s].first_path(header_taken(2 * s), header_taken(2 * s + 1));
      for (int k = 0; k < 2; k++)
        if (word_taken(first ^ k))
          take_word(first ^ k);
    end
    for (int s = 0; s < SLICES; s++)
      while (models[s].released.size() > 0)
        board.add(models[s].released.pop_front());
    for (int port = 0; port < 8; port++)
      monitor_egress(port);
    if (measuring)
      window_cycles++;
    for (int p = 0; p < PATHS; p++)
      drive_path(p);
    for (int port = 0; port < 8; port++)
      egr_tready[port] <= !ready_held_low[port]
                          && (ready_percent >= 100 || $urandom_range(99) < ready_percent);
  end

  // ring master
  hmr_ring_request ring_queue [$];
  hmr_ring_request ring_outstanding [$];
  hmr_ring_request ring_second = null;
  hmr_ring_request ring_passing [$];
  int ring_tag = 0;
  bit ring_check_latency = 1'b1;
  bit ring_pause = 1'b0;
  int ring_latency = 18;
  bit ring_have_head = 1'b0;
  logic [31:0] ring_head_word = '0;
  longint ring_head_cycle = 0;
  logic [31:0] write_staging [16] = '{default: '0};

  function automatic bit node_present(int node);
    return node <= ROOT_NODE;
  endfunction

  // model follows done writes
  function automatic void model_write(int node, logic [15:0] address, logic [31:0] data);
    if (node >= SLICES)
      return;
    if (address < 16'h1000)
      models[node].write_register(address, data);
    else if (address[0])
      write_staging[node] = data;
    else if (address < 16'h6000) begin
      int row;
      row = (address & 16'h0FFF) >> 1;
      if (row < (address[15:12] == 2 ? 2 * FLOWS : FLOWS))
        models[node].write_row(address & 16'hF000, row, {write_staging[node], data});
    end
  endfunction

  function automatic void ring_answer(logic [31:0] head, logic [31:0] data, longint at);
    hmr_ring_request request;
    int index;
    if (ring_passing.size() > 0) begin
      request = ring_passing[0];
      if (head == ring_head(request.kind, request.node, 0, request.tag, request.address)
          && data == request.data) begin
        if (at - request.sent_cycle != ring_latency)
          fail($sformatf("message for node %0d took %0d ring cycles through, not %0d",
                         request.node, at - request.sent_cycle, ring_latency));
        void'(ring_passing.pop_front());
        return;
      end
    end
    if (head[31:30] != KIND_RESPONSE) begin
      fail($sformatf("unexpected ring message %08h %08h", head, data));
      return;
    end
    index = -1;
    foreach (ring_outstanding[i])
      if (ring_outstanding[i].tag == head[23:16])
        index = i;
    if (index < 0) begin
      fail($sformatf("ring response with unknown tag %0d (%08h)", head[23:16], head));
      return;
    end
    request = ring_outstanding[index];
    ring_outstanding.delete(index);
    request.status = head[25:24];
    request.result = data;
    request.answer_cycle = at;
    request.done = 1'b1;
    if (head[29:26] != request.node || head[15:0] != request.address)
      fail($sformatf("response %08h does not match the %s", head, request.describe()));
    if (request.status == STATUS_BUSY || request.status == STATUS_ERROR) begin
      if (data != 0)
        fail($sformatf("BUSY or ERROR answer with data %08h", data));
      if (ring_check_latency && at - request.sent_cycle != ring_latency)
        fail($sformatf("in-place answer to the %s took %0d ring cycles", request.describe(),
                       at - request.sent_cycle));
    end else if (request.status == STATUS_DONE) begin
      if (ring_check_latency && at - request.sent_cycle > RING_DONE_LIMIT + ring_latency)
        fail($sformatf("the %s took %0d ring cycles", request.describe(), at - request.sent_cycle));
      if (request.kind == KIND_WRITE) begin
        if (data != 0)
          fail($sformatf("write answered with data %08h", data));
        model_write(request.node, request.address, request.data);
      end
    end else
      fail($sformatf("response status %0d to the %s", request.status, request.describe()));
  endfunction

  // a node's requests go out RING_SPACING cycles apart without waiting for answers, and none may see BUSY
  function automatic bit ring_eligible(hmr_ring_request request);
    if (!node_present(request.node) || request.back_to_back)
      return 1'b1;
    foreach (ring_outstanding[i])
      if (ring_outstanding[i].node == request.node
          && ring_cycle + 1 - ring_outstanding[i].sent_cycle < RING_SPACING)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void ring_drop_all();
    foreach (ring_outstanding[i]) begin
      ring_outstanding[i].status = STATUS_LOST;
      ring_outstanding[i].done = 1'b1;
    end
    ring_outstanding.delete();
    ring_passing.delete();
    ring_have_head = 1'b0;
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_reset_cycles = ring_rst_n === 1'b0 ? ring_reset_cycles + 1 : 0;

    // output monitor
    if (ring_reset_cycles == 1)
      ring_drop_all();
    if (ring_checking && ring_rst_n === 1'b1) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
      else if (ring_out_valid) begin
        if ($isunknown({ring_out_first, ring_out_data}))
          fail("ring output word unknown");
        else if (ring_out_first) begin
          if (ring_have_head)
            fail("ring head word without its data word");
          ring_have_head = 1'b1;
          ring_head_word = ring_out_data;
          ring_head_cycle = ring_cycle;
        end else begin
          if (!ring_have_head)
            fail("ring data word without a head word");
          else
            ring_answer(ring_head_word, ring_out_data, ring_head_cycle);
          ring_have_head = 1'b0;
        end
      end else if (ring_have_head) begin
        fail("ring head word not followed by its data word");
        ring_have_head = 1'b0;
      end
    end else if (ring_checking && ring_reset_cycles > RESET_REACH && ring_out_valid !== 1'b0)
      fail("ring_out_valid high during ring reset");

    // lost requests and messages
    for (int i = ring_outstanding.size() - 1; i >= 0; i--)
      if (ring_cycle - ring_outstanding[i].sent_cycle > RING_TIMEOUT) begin
        ring_outstanding[i].done = 1'b1;
        ring_outstanding[i].status = STATUS_LOST;
        ring_outstanding.delete(i);
      end
    if (ring_passing.size() > 0 && ring_cycle - ring_passing[0].sent_cycle > ring_latency + 2) begin
      fail($sformatf("message %s never came out", ring_passing[0].describe()));
      void'(ring_passing.pop_front());
    end

    // sender
    if (ring_second != null) begin
      ring_in_valid <= 1'b1;
      ring_in_first <= 1'b0;
      ring_in_data <= ring_second.data;
      ring_second = null;
    end else begin
      int index;
      index = -1;
      if (!ring_pause)
        foreach (ring_queue[i])
          if (index < 0 && ring_eligible(ring_queue[i]))
            index = i;
      if (index >= 0) begin
        hmr_ring_request request;
        request = ring_queue[index];
        ring_queue.delete(index);
        if (request.kind != KIND_RESPONSE && request.kind != KIND_RESERVED) begin
          ring_tag = (ring_tag + 1) % 256;
          request.tag = ring_tag;
        end
        if (request.kind == KIND_READ)
          request.data = '0;
        request.sent = 1'b1;
        request.sent_cycle = ring_cycle + 1;
        ring_in_valid <= 1'b1;
        ring_in_first <= 1'b1;
        ring_in_data <= ring_head(request.kind, request.node, 0, request.tag, request.address);
        ring_second = request;
        if (request.kind == KIND_RESPONSE || request.kind == KIND_RESERVED
            || !node_present(request.node)) begin
          request.done = 1'b1;
          request.status = STATUS_DONE;
          ring_passing.push_back(request);
        end else
          ring_outstanding.push_back(request);
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_first <= 1'($urandom);
        ring_in_data <= $urandom;
      end
    end
  end

  // posted requests
  hmr_ring_request posted [$];

  function automatic hmr_ring_request post(int node, int kind, logic [15:0] address,
                                           logic [31:0] data);
    hmr_ring_request request;
    request = new(node, kind, address, data);
    ring_queue.push_back(request);
    posted.push_back(request);
    return request;
  endfunction

  function automatic void post_row(int node, logic [15:0] base, int row, logic [63:0] value);
    void'(post(node, KIND_WRITE, base + 16'(2 * row + 1), value[63:32]));
    void'(post(node, KIND_WRITE, base + 16'(2 * row), value[31:0]));
  endfunction

  task automatic collect(bit retry_error = 1'b0);
    while (posted.size() > 0) begin
      hmr_ring_request request;
      request = posted.pop_front();
      while (!request.done)
        @(posedge ring_clk);
      if (request.status == STATUS_ERROR && retry_error) begin
        hmr_ring_request again;
        again = new(request.node, request.kind, request.address, request.data);
        ring_queue.push_back(again);
        posted.push_front(again);
        repeat (4) @(posedge ring_clk);
      end else if (request.status != STATUS_DONE)
        fail($sformatf("the %s answered status %0d", request.describe(), request.status));
    end
  endtask

  task automatic ring_access(input int node, input int kind, input logic [15:0] address,
                             input logic [31:0] data, output logic [31:0] result,
                             output int status, input bit retry_error = 1'b0,
                             input bit allow_lost = 1'b0);
    for (int attempt = 0; attempt < 200; attempt++) begin
      hmr_ring_request request;
      request = new(node, kind, address, data);
      ring_queue.push_back(request);
      while (!request.done)
        @(posedge ring_clk);
      status = request.status;
      result = request.result;
      if (status == STATUS_DONE)
        return;
      if (status != STATUS_BUSY && !(status == STATUS_ERROR && retry_error)
          && !(status == STATUS_LOST && allow_lost))
        return;
      repeat (4) @(posedge ring_clk);
    end
    fail($sformatf("ring access to node %0d address %04h never completed", node, address));
  endtask

  task automatic get_register(input int node, input logic [15:0] address, output logic [31:0] value);
    int status;
    ring_access(node, KIND_READ, address, 0, value, status);
    if (status != STATUS_DONE)
      fail($sformatf("read of node %0d address %04h answered %0d", node, address, status));
  endtask

  task automatic expect_register(int node, logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    get_register(node, address, value);
    if (value !== expected)
      fail($sformatf("%s of node %0d reads %08h, expected %08h", name, node, value, expected));
  endtask

  // traffic
  function automatic hmr_packet new_packet(int slice_index, int flow, int length);
    hmr_packet packet;
    packet_serial++;
    packet = new(packet_serial, 7'(flow), 16'(flow_sequence[slice_index][flow]), length, 1'b0, 1'b1);
    flow_sequence[slice_index][flow]++;
    return packet;
  endfunction

  function automatic int pick_length(int shortest, int longest);
    int length;
    length = $urandom_range(longest, shortest);
    if (length > 25 && length < 34)
      length = 34;
    return length;
  endfunction

  function automatic void send_both(int slice_index, hmr_packet packet, int blue_gap);
    hmr_packet twin;
    twin = packet.clone();
    twin.gap = blue_gap;
    source[2 * slice_index].push_back(packet);
    source[2 * slice_index + 1].push_back(twin);
  endfunction

  function automatic bit traffic_idle();
    for (int p = 0; p < PATHS; p++)
      if (source[p].size() > 0 || presented[p] != null)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit = 40000, int quiet = 300);
    longint start;
    start = cycle;
    while (cycle - start < limit) begin
      @(posedge clk);
      // the scoreboard walks are slow, and run only after a quiet stretch on every eighth cycle
      if (traffic_idle() && cycle - last_egress_cycle > quiet && cycle % 8 == 0
          && board.pending() == 0 && !board.waiting(engine_now))
        return;
    end
    for (int p = 0; p < PATHS; p++)
      if (presented[p] != null)
        $display("slice %0d %s path holds a packet, tready %b", p / 2, p % 2 ? "blue" : "red",
                 in_tready[p]);
    fail($sformatf("engine not idle after %0d cycles: %0d copies due", limit, board.pending()));
  endtask

  // flow configuration
  // each table's upper half is written once, and its other rows reuse the write staging register
  task automatic configure(int flows, int copies, int slot_shift, int lead, int port_rule);
    for (int s = 0; s < SLICES; s++) begin
      logic [63:0] rows [FLOWS];
      void'(post(s, KIND_WRITE, REG_SLOT_SHIFT, slot_shift));
      void'(post(s, KIND_WRITE, REG_LEAD, lead));
      board.slot_shift[s] = slot_shift;
      for (int f = 0; f < flows; f++) begin
        rows[f] = '0;
        for (int c = 0; c < copies; c++) begin
          int port;
          case (port_rule)
            0: port = $urandom_range(7);
            1: port = s;
            2: port = (s + f + c) % 8;
            default: port = (s + f % 2) % 8;
          endcase
          rows[f][11 * c + 10] = 1'b1;
          rows[f][11 * c + 7 +: 3] = 3'(port);
          rows[f][11 * c +: 7] = 7'(f * COPIES + c);
        end
      end
      foreach (header_tables[t]) begin
        void'(post(s, KIND_WRITE, header_tables[t] + 16'd1, $urandom));
        for (int f = 0; f < flows; f++)
          for (int c = 0; c < copies; c++)
            void'(post(s, KIND_WRITE, header_tables[t] + 16'(2 * (f * COPIES + c)), $urandom));
      end
      void'(post(s, KIND_WRITE, TABLE_REPLICATION + 16'd1, rows[0][63:32]));
      for (int f = 0; f < flows; f++)
        void'(post(s, KIND_WRITE, TABLE_REPLICATION + 16'(2 * f), rows[f][31:0]));
    end
    collect();
  endtask

  logic [15:0] header_tables [2] = '{TABLE_HEADER_A, TABLE_HEADER_B};

  task automatic check_counters();
    string problems [$];
    hmr_ring_request reads [SLICES][COUNTERS + 2];
    longint low;
    longint high;
    if (board.drain(problems) > 0)
      foreach (problems[i])
        fail(problems[i]);
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < COUNTERS; c++)
        reads[s][c] = post(s, KIND_READ, COUNTER_ADDRESS[c], 0);
      reads[s][COUNTERS] = post(s, KIND_READ, REG_FREE_CELLS, 0);
      reads[s][COUNTERS + 1] = post(s, KIND_READ, REG_SENT, 0);
    end
    collect();
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < COUNTERS; c++) begin
        low = models[s].count_low[c];
        high = models[s].count_high[c];
        if (c == COUNT_SLOT_DROPS) begin
          low = models[s].count_low[c] + board.lost_horizon[s];
          high = low + board.lost_other[s];
        end
        if (reads[s][c].result < low || reads[s][c].result > high)
          fail($sformatf("%s of slice %0d reads %0d, expected %0d to %0d", COUNTER_NAME[c], s,
                         reads[s][c].result, low, high));
      end
      if (reads[s][COUNTERS].result != 256)
        fail($sformatf("free_cells of slice %0d reads %0d", s, reads[s][COUNTERS].result));
      if (reads[s][COUNTERS + 1].result != board.delivered_per_slice[s])
        fail($sformatf("sent_copies of slice %0d reads %0d, %0d copies seen", s,
                       reads[s][COUNTERS + 1].result, board.delivered_per_slice[s]));
    end
  endtask

  function automatic void reset_models();
    for (int s = 0; s < SLICES; s++) begin
      models[s].core_reset();
      board.flush(s);
    end
    for (int p = 0; p < PATHS; p++)
      discarding[p] = 1'b1;
  endfunction

  // hold both resets until they reach slice 7 through the stations
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    checking = 1'b1;
    ring_checking = 1'b1;
    repeat (RESET_REACH + 16) @(posedge ring_clk);
    #0.3 ring_rst_n = 1'b1;
    @(posedge clk);
    #0.2 rst_n = 1'b1;
    engine_now = 0;
    reset_release_cycle = cycle;
    reset_models();
    wait_ready(600);
    posted.delete();
    for (int node = 0; node < SLICES; node++)
      void'(post(node, KIND_READ, REG_ID, 0));
    void'(post(ROOT_NODE, KIND_READ, REG_ID, 0));
    collect(1'b1);
  endtask

  task automatic wait_ready(int limit);
    longint start;
    start = cycle;
    for (int p = 0; p < PATHS; p++)
      while (in_tready[p] !== 1'b1) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("tready of path %0d did not rise after reset", p));
          return;
        end
      end
  endtask

  task automatic finish_run();
    $display("%s: %0d copies sent and checked in %0.1f us", test_name, board.delivered,
             $realtime / 1000.0);
`ifndef BENCH_PORTS_ONLY
    $display("%s: longest wait to join a queue %0d cycles", test_name, record_wait_longest);
`endif
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  task automatic test_basic();
    power_up();
    for (int node = 0; node < SLICES; node++) begin
      void'(post(node, KIND_READ, REG_ID, 0));
      void'(post(node, KIND_READ, REG_LEAD, 0));
    end
    void'(post(ROOT_NODE, KIND_READ, REG_ID, 0));
    void'(post(ROOT_NODE, KIND_READ, REG_TIME_OFFSET, 0));
    begin
      hmr_ring_request reads [$];
      reads = posted;
      collect();
      foreach (reads[i]) begin
        logic [31:0] expected;
        if (reads[i].node == ROOT_NODE)
          expected = reads[i].address == REG_ID ? TOP_ID_VALUE : 0;
        else
          expected = reads[i].address == REG_ID ? SLICE_ID_VALUE : 400;
        if (reads[i].result !== expected)
          fail($sformatf("the %s returned %08h, expected %08h", reads[i].describe(),
                         reads[i].result, expected));
      end
    end

    configure(4, 3, 4, 300, 0);
    offer_percent = '{default: 20};
    ready_percent = 90;
    for (int i = 0; i < 40; i++)
      for (int s = 0; s < SLICES; s++) begin
        int flow;
        flow = $urandom_range(3);
        send_both(s, new_packet(s, flow, pick_length(54, 300)), i == 0 ? s : 0);
      end
    wait_idle();

    // long copies to ports that take words at random, so the output queues run full
    ready_percent = 50;
    for (int i = 0; i < 6; i++)
      for (int s = 0; s < SLICES; s++)
        send_both(s, new_packet(s, $urandom_range(3), pick_length(400, 800)), 0);
    wait_idle();
    check_counters();
  endtask

  task automatic measure_ports(int warm_up, int length, output longint least);
    string line;
    wait_cycles(warm_up);
    for (int port = 0; port < 8; port++)
      port_words[port] = 0;
    window_cycles = 0;
    measuring = 1'b1;
    wait_cycles(length);
    measuring = 1'b0;
    least = 1000;
    line = "";
    for (int port = 0; port < 8; port++) begin
      longint rate;
      rate = port_words[port] * 1000 / window_cycles;
      line = {line, $sformatf(" %0d", rate)};
      if (rate < least)
        least = rate;
    end
    $display("%s: egress words per 1000 cycles by port:%s", test_name, line);
  endtask

  task automatic test_workload();
    longint least;
    int rule;
    power_up();
    if (!$value$plusargs("port_rule=%d", rule))
      rule = 1;
    configure(8, 1, 2, 256, rule);

    // a port that drains slower than its slice is fed makes the slice refuse packets
    for (int s = 0; s < SLICES; s++)
      models[s].lossy = 1'b1;
    offer_percent = '{default: 100};
    for (int i = 0; i < 150; i++)
      for (int s = 0; s < SLICES; s++)
        send_both(s, new_packet(s, $urandom_range(7), pick_length(400, 1400)), i == 0 ? 3 : 0);
    measure_ports(1500, 4000, least);
    $display("FIGURE egress_words_per_kcycle %0d", least);
    for (int p = 0; p < PATHS; p++)
      source[p].delete();
    wait_idle();
    check_counters();
  endtask

  // counters of every slice, then free_cells and sent_copies
  localparam int FREE_INDEX = COUNTERS;
  localparam int SENT_INDEX = COUNTERS + 1;
  typedef longint counts_t [SLICES][COUNTERS + 2];

  task automatic read_counts(output counts_t counts);
    hmr_ring_request reads [SLICES][COUNTERS + 2];
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < COUNTERS; c++)
        reads[s][c] = post(s, KIND_READ, COUNTER_ADDRESS[c], 0);
      reads[s][FREE_INDEX] = post(s, KIND_READ, REG_FREE_CELLS, 0);
      reads[s][SENT_INDEX] = post(s, KIND_READ, REG_SENT, 0);
    end
    collect();
    foreach (reads[s, c])
      counts[s][c] = reads[s][c].result;
  endtask

  // state of the bench at the start of a phase that may see refusals
  counts_t refusal_opening;
  longint refusal_low [SLICES][COUNTERS];
  longint refusal_high [SLICES][COUNTERS];
  longint refusal_lost [SLICES];
  longint refusal_delivered [SLICES];
  longint refusal_headers [SLICES];

  // Admission refuses a packet when the slice runs low on cells, which the model cannot foresee.
  // The models go lossy for the phase, and its copies are then checked against the counters. With
  // both paths, a header judged anew after a refusal is placed behind later packets of its flow,
  // so the models take copies in any order and the order is checked after the phase.
  bit refusal_both_paths;

  task automatic open_refusals(bit both_paths = 1'b0);
    read_counts(refusal_opening);
    board.sent_of_packet.delete();
    board.certain_lost.delete();
    refusal_both_paths = both_paths;
    if (both_paths) begin
      header_arrival[0].delete();
      header_arrival[1].delete();
      packet_of.delete();
      order_log.delete();
      record_arrivals = 1'b1;
      record_order = 1'b1;
    end
    for (int s = 0; s < SLICES; s++) begin
      models[s].any_order = both_paths;
      refusal_low[s] = models[s].count_low;
      refusal_high[s] = models[s].count_high;
      refusal_lost[s] = board.lost_other[s];
      refusal_delivered[s] = board.delivered_per_slice[s];
      refusal_headers[s] = headers_judged[s];
      packets_judged[s].delete();
      models[s].lossy = 1'b1;
    end
  endtask

  // Copies of a flow leave in sequence order. A packet may follow a later one only where its header
  // on one path arrived after that packet's header on the other path, so it was judged after it.
  // Packets too short to carry the sequence are left out.
  function automatic void check_refusal_order();
    bit [15:0] last_sequence [longint];
    foreach (order_log[i]) begin
      hmr_sent sent;
      int flow;
      longint output_key;
      longint key;
      longint later_key;
      bit [15:0] rtp_sequence;
      bit [15:0] step;
      bit judged_later;
      sent = order_log[i];
      if (sent.data.size() < 46)
        continue;
      flow = -1;
      for (int f = 0; f < FLOWS; f++)
        for (int c = 0; c < COPIES; c++)
          if (models[sent.slice_index].replication[models[sent.slice_index].page][f][11 * c + 10]
              && models[sent.slice_index].replication[models[sent.slice_index].page][f][11 * c +: 7]
                 == sent.output_flow)
            flow = f;
      rtp_sequence = {sent.data[44], sent.data[45]};
      output_key = sent.slice_index * FLOWS + sent.output_flow;
      if (!last_sequence.exists(output_key)) begin
        last_sequence[output_key] = rtp_sequence;
        continue;
      end
      step = rtp_sequence - last_sequence[output_key];
      if (signed'(step) > 0) begin
        last_sequence[output_key] = rtp_sequence;
        continue;
      end
      key = sequence_key(sent.slice_index, flow, rtp_sequence);
      later_key = sequence_key(sent.slice_index, flow, last_sequence[output_key]);
      judged_later = 1'b0;
      for (int path = 0; path < 2; path++)
        if (step != 0 && header_arrival[path].exists(key) && header_arrival[1 - path].exists(later_key)
            && header_arrival[path][key] >= header_arrival[1 - path][later_key])
          judged_later = 1'b1;
      if (!judged_later)
        fail($sformatf("%s: slice %0d output flow %0d sent sequence %0d after %0d", test_name,
                       sent.slice_index, sent.output_flow, rtp_sequence,
                       last_sequence[output_key]));
    end
  endfunction

  // A refused header's bit stays clear when no header of its packet is kept after it. The bits
  // the design has cleared must belong to packets of the phase that sent no copy, at most one for
  // each packet refused without a standby or a second judgement, and the models take them.
  task automatic take_refused_windows(counts_t closing);
    int flows [$];
    hmr_ring_request low [SLICES][$];
    hmr_ring_request high [SLICES][$];
    for (int f = 0; f < FLOWS; f++)
      foreach (header_arrival[0][key])
        if (int'(key[22:16]) == f) begin
          flows.push_back(f);
          break;
        end
    for (int s = 0; s < SLICES; s++)
      foreach (flows[i]) begin
        low[s].push_back(post(s, KIND_READ, TABLE_MERGE + 16'(2 * flows[i]), 0));
        high[s].push_back(post(s, KIND_READ, TABLE_MERGE + 16'(2 * flows[i] + 1), 0));
      end
    collect();
    for (int s = 0; s < SLICES; s++) begin
      longint missing;
      int cleared;
      missing = packets_judged[s].size() - (closing[s][COUNT_KEPT] - refusal_opening[s][COUNT_KEPT])
                - (closing[s][COUNT_STANDBY] - refusal_opening[s][COUNT_STANDBY]);
      cleared = 0;
      foreach (flows[i]) begin
        logic [63:0] row;
        logic [63:0] expected;
        logic [31:0] taken;
        int f;
        f = flows[i];
        row = {high[s][i].result, low[s][i].result};
        expected = models[s].merge_row(f);
        taken = expected[47:16] & ~row[47:16];
        if (row[63:48] !== expected[63:48] || row[15:0] !== expected[15:0]
            || (row[47:16] & ~expected[47:16]) != 0) begin
          fail($sformatf("merge row of flow %0d on slice %0d reads %016h, expected %016h less refused bits",
                         f, s, row, expected));
          continue;
        end
        for (int b = 0; b < 32; b++)
          if (taken[b]) begin
            longint key;
            key = sequence_key(s, f, expected[15:0] - 16'd1 - 16'(b));
            cleared++;
            if (!packet_of.exists(key) || board.sent_of_packet.exists(packet_of[key]))
              fail($sformatf("merge row of flow %0d on slice %0d has bit %0d clear, but its packet was not refused",
                             f, s, b));
          end
        models[s].merge_window[f] = row[47:16];
      end
      if (cleared > missing)
        fail($sformatf("slice %0d cleared %0d bits of its merge rows, but %0d packets are missing",
                       s, cleared, missing));
    end
  endtask

  // Each packet's copies are sent for a kept header or a placed standby, less its slot drops. A
  // refused header's second request clears its bit, so the other path's header of the packet is a
  // standby when judged before that request and is judged anew after it. A packet refused on
  // every path it came on sends none of its copies.
  task automatic close_refusals();
    counts_t closing;
    string problems [$];
    longint refused_total;
    for (int s = 0; s < SLICES; s++) begin
      models[s].lossy = 1'b0;
      models[s].any_order = 1'b0;
    end
    if (board.drain(problems) > 0)
      foreach (problems[i])
        fail(problems[i]);
    read_counts(closing);
    if (refusal_both_paths) begin
      record_arrivals = 1'b0;
      record_order = 1'b0;
      check_refusal_order();
      take_refused_windows(closing);
    end
    refused_total = 0;
    for (int s = 0; s < SLICES; s++) begin
      longint step [COUNTERS + 2];
      longint headers;
      longint packets;
      longint copies;
      longint sent;
      longint missing;
      longint rejudged;
      longint lost;
      longint unsent;
      longint refused_copies;
      longint fewest;
      longint most;
      longint drops_low;
      longint drops_high;
      int silent [$];
      foreach (step[c])
        step[c] = closing[s][c] - refusal_opening[s][c];
      headers = headers_judged[s] - refusal_headers[s];
      packets = packets_judged[s].size();
      copies = 0;
      foreach (packets_judged[s][id]) begin
        copies += packets_judged[s][id];
        if (!board.sent_of_packet.exists(id))
          silent.push_back(packets_judged[s][id]);
        else if (board.certain_lost.exists(id))
          fail($sformatf("slice %0d sent %0d copies of packet %0d and lost %0d whose slots were certain",
                         s, board.sent_of_packet[id], id, board.certain_lost[id]));
      end
      sent = board.delivered_per_slice[s] - refusal_delivered[s];
      rejudged = step[COUNT_KEPT] + step[COUNT_REFUSED] - packets;
      missing = step[COUNT_REFUSED] - step[COUNT_STANDBY] - rejudged;
      unsent = copies - sent;
      refused_copies = unsent - step[COUNT_SLOT_DROPS];
      lost = board.lost_other[s] - refusal_lost[s];
      drops_low = models[s].count_low[COUNT_SLOT_DROPS] - refusal_low[s][COUNT_SLOT_DROPS];
      drops_high = models[s].count_high[COUNT_SLOT_DROPS] - refusal_high[s][COUNT_SLOT_DROPS];
      refused_total += step[COUNT_REFUSED];
      if (step[COUNT_REFUSED] > 0)
        $display("%s: slice %0d refused %0d packets, %0d standby placed, %0d judged anew, %0d packets and %0d copies missing",
                 test_name, s, step[COUNT_REFUSED], step[COUNT_STANDBY], rejudged, missing,
                 refused_copies);

      if (step[COUNT_BAD] != 0)
        fail($sformatf("bad_packets of slice %0d stepped by %0d, expected 0", s, step[COUNT_BAD]));
      if (step[COUNT_SLOT_DROPS] < drops_low || step[COUNT_SLOT_DROPS] > drops_high)
        fail($sformatf("slot_drops of slice %0d stepped by %0d, expected %0d to %0d", s,
                       step[COUNT_SLOT_DROPS], drops_low, drops_high));
      if (closing[s][FREE_INDEX] != 256)
        fail($sformatf("free_cells of slice %0d reads %0d once idle", s, closing[s][FREE_INDEX]));
      if (step[SENT_INDEX] != sent)
        fail($sformatf("sent_copies of slice %0d stepped by %0d, %0d copies seen", s,
                       step[SENT_INDEX], sent));

      // with 32 cells in hand no packet is cut, so every header counts once
      if (step[COUNT_KEPT] + step[COUNT_REFUSED] + step[COUNT_DUPLICATE] != headers)
        fail($sformatf("slice %0d counted %0d kept, %0d refused and %0d duplicates of %0d headers",
                       s, step[COUNT_KEPT], step[COUNT_REFUSED], step[COUNT_DUPLICATE],
                       headers));

      // The missing packets are among those that sent no copy, and their copies are the ones
      // that neither left nor were dropped at their slot. Rows of unlike size leave a range.
      silent.sort();
      fewest = 0;
      most = 0;
      for (int i = 0; i < missing && i < silent.size(); i++) begin
        fewest += silent[i];
        most += silent[silent.size() - 1 - i];
      end
      if (missing < 0 || missing > silent.size() || refused_copies < fewest
          || refused_copies > most)
        fail($sformatf("slice %0d has %0d copies neither sent nor dropped, and %0d of its packets sent none, but %0d packets refused, %0d standby placed and %0d judged anew",
                       s, refused_copies, silent.size(), step[COUNT_REFUSED],
                       step[COUNT_STANDBY], rejudged));

      // every copy the model placed is sent or lost, so the scoreboard lost the copies missing
      // and those dropped at a slot the model left open
      if (lost != unsent - drops_low)
        fail($sformatf("the scoreboard lost %0d copies of slice %0d, %0d unsent and %0d dropped for certain",
                       lost, s, unsent, drops_low));
      board.lost_other[s] = refusal_lost[s];
      for (int c = 0; c < COUNTERS; c++) begin
        models[s].count_low[c] = refusal_low[s][c] + step[c];
        models[s].count_high[c] = refusal_high[s][c] + step[c];
      end
    end
    $display("%s: %0d packets refused", test_name, refused_total);
  endtask

  // line rate, random ports
  // A slice's buffer can run low enough for admission to refuse packets, depending on the draw of
  // ports and lengths.
  task automatic test_ports();
    longint least;
    power_up();
    configure(8, 1, 2, 256, 2);
    open_refusals();
    offer_percent = '{default: 75};
    for (int i = 0; i < 60; i++)
      for (int s = 0; s < SLICES; s++)
        source[2 * s].push_back(new_packet(s, $urandom_range(7), pick_length(200, 1200)));
    measure_ports(1000, 3000, least);
    wait_idle();
    close_refusals();
    check_counters();
  endtask

  task automatic test_time_sync();
    logic [31:0] value;
    logic [31:0] load;
    int status;
    longint pulse;
    power_up();
    configure(2, 1, 4, 200, 1);
    for (int s = 0; s < SLICES; s++) begin
      post_row(s, TABLE_DEPARTURE, 0, {11'd0, 1'b0, 20'd400, 32'd0});
      models[s].check_spacing = 1'b1;
      models[s].check_latest = 1'b1;
    end
    collect();
    offer_percent = '{default: 100};
    for (int i = 0; i < 24; i++)
      for (int s = 0; s < SLICES; s += 3)
        source[2 * s].push_back(new_packet(s, 0, 80));

    // loads while a flow is paced
    foreach (loads[i]) begin
      load = loads[i];
      ring_access(ROOT_NODE, KIND_WRITE, REG_TIME_LOAD, load, value, status);
      @(posedge clk);
      time_sync <= 1'b1;
      @(posedge clk);
      time_sync <= 1'b0;
      pulse = cycle;
      wait_cycles(20);
      expect_offset(load, pulse);
      expect_media_time(load, pulse);
      wait_cycles(300);
    end
    wait_idle();
    check_counters();
  endtask

  logic [31:0] loads [] = '{32'h8000_0000, 32'h0000_0100, 32'hFFFF_F000, 32'h0000_0000};

  task automatic expect_offset(logic [31:0] load, longint pulse);
    logic [31:0] value;
    int status;
    logic [31:0] expected;
    ring_access(ROOT_NODE, KIND_READ, REG_TIME_OFFSET, 0, value, status);
    expected = load - 32'(pulse - reset_release_cycle);
    if (status != STATUS_DONE || signed'(value - expected) > 32 || signed'(value - expected) < -32)
      fail($sformatf("time_offset reads %08h after a load of %08h, about %08h expected", value,
                     load, expected));
  endtask

  task automatic expect_media_time(logic [31:0] load, longint pulse);
    hmr_ring_request request;
    longint sent;
    longint answered;
    request = new(ROOT_NODE, KIND_READ, REG_MEDIA_TIME, 0);
    ring_queue.push_back(request);
    while (!request.sent)
      @(posedge clk);
    sent = cycle;
    while (!request.done)
      @(posedge clk);
    answered = cycle;
    if (request.status != STATUS_DONE
        || signed'(request.result - load) < sent - pulse - 32
        || signed'(request.result - load) > answered - pulse + 32)
      fail($sformatf("media_time reads %08h, %0d to %0d cycles after a load of %08h",
                     request.result, sent - pulse, answered - pulse, load));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int status;
    hmr_ring_request held;
    power_up();
    configure(2, 1, 6, 400, 2);
    offer_percent = '{default: 25};
    for (int i = 0; i < 30; i++)
      for (int s = 0; s < SLICES; s++)
        send_both(s, new_packet(s, $urandom_range(1), pick_length(160, 400)), i == 0 ? 2 : 0);
    wait_cycles(1500);

    // core reset alone, mid-traffic
    #0.37 rst_n = 1'b0;
    reset_models();
    wait_cycles(RESET_REACH + 8);
    ring_check_latency = 1'b0;
    ring_access(3, KIND_READ, REG_ID, 0, value, status);
    if (status != STATUS_ERROR)
      fail($sformatf("slice read during core reset answered %0d, ERROR expected", status));
    ring_access(ROOT_NODE, KIND_READ, REG_ID, 0, value, status);
    if (status != STATUS_ERROR && !(status == STATUS_DONE && value == TOP_ID_VALUE))
      fail($sformatf("top read during core reset answered %0d with %08h", status, value));
    wait_cycles(20);
    #0.41 rst_n = 1'b1;
    engine_now = 0;
    reset_release_cycle = cycle;
    reset_models();
    ring_access(5, KIND_READ, REG_ID, 0, value, status, 1'b1);
    if (value != SLICE_ID_VALUE)
      fail($sformatf("first slice read after core reset gave %08h", value));
    for (int i = 0; i < 20; i++)
      for (int s = 0; s < SLICES; s++)
        send_both(s, new_packet(s, $urandom_range(1), pick_length(160, 400)), 0);
    wait_cycles(1500);
    ring_check_latency = 1'b1;

    // ring reset alone, mid-request
    held = new(6, KIND_WRITE, REG_ADMIT_CELLS, 31);
    ring_queue.push_back(held);
    while (!held.sent)
      @(posedge ring_clk);
    repeat (6) @(posedge ring_clk);
    ring_pause = 1'b1;
    #0.5 ring_rst_n = 1'b0;
    repeat (RESET_REACH) @(posedge ring_clk);
    #0.9 ring_rst_n = 1'b1;
    ring_pause = 1'b0;
    while (!held.done)
      @(posedge ring_clk);
    ring_check_latency = 1'b0;
    ring_access(6, KIND_READ, REG_ADMIT_CELLS, 0, value, status, 1'b1, 1'b1);
    if (status != STATUS_DONE || (value != 31 && value != 32))
      fail($sformatf("admit_cells reads %0d after a write cut by ring reset", value));
    models[6].admit_cells = value;
    ring_access(ROOT_NODE, KIND_READ, REG_ID, 0, value, status, 1'b1, 1'b1);
    if (status != STATUS_DONE || value != TOP_ID_VALUE)
      fail($sformatf("top read after ring reset gave %08h, status %0d", value, status));
    ring_check_latency = 1'b1;
    begin
      hmr_ring_request pass;
      pass = new(13, KIND_READ, 16'h0077, 0);
      ring_queue.push_back(pass);
    end
    wait_idle(60000);
    check_counters();
  endtask

  // table rows on every slice, the index walking a one through each address bit
  task automatic walk_tables();
    logic [15:0] bases [3] = '{TABLE_MERGE, TABLE_REPLICATION, TABLE_DEPARTURE};
    logic [63:0] written [SLICES][3][9];
    hmr_ring_request low [SLICES][3][9];
    hmr_ring_request high [SLICES][3][9];
    for (int s = 0; s < SLICES; s++)
      for (int t = 0; t < 3; t++)
        for (int k = 0; k < 9; k++) begin
          logic [63:0] row;
          if (k == 8 && bases[t] != TABLE_REPLICATION)
            continue;
          row = {$urandom, $urandom};
          // merge rows stay invalid, so the traffic after them starts each flow afresh
          case (bases[t])
            TABLE_MERGE: row[63:48] = {7'd0, row[56:49], 1'b0};
            TABLE_REPLICATION: row[63:33] = 0;
            TABLE_DEPARTURE: row[63:52] = 0;
            default: ;
          endcase
          written[s][t][k] = row;
          post_row(s, bases[t], k == 0 ? 0 : 1 << (k - 1), row);
        end
    collect();
    for (int s = 0; s < SLICES; s++)
      for (int t = 0; t < 3; t++)
        for (int k = 0; k < 9; k++) begin
          logic [15:0] address;
          if (k == 8 && bases[t] != TABLE_REPLICATION)
            continue;
          address = bases[t] + 16'(2 * (k == 0 ? 0 : 1 << (k - 1)));
          low[s][t][k] = post(s, KIND_READ, address, 0);
          high[s][t][k] = post(s, KIND_READ, address + 16'd1, 0);
        end
    collect();
    for (int s = 0; s < SLICES; s++)
      for (int t = 0; t < 3; t++)
        for (int k = 0; k < 9; k++) begin
          logic [63:0] row;
          if (k == 8 && bases[t] != TABLE_REPLICATION)
            continue;
          row = {high[s][t][k].result, low[s][t][k].result};
          if (row !== written[s][t][k])
            fail($sformatf("row %0d of table %04h on slice %0d reads %016h, written %016h",
                           k == 0 ? 0 : 1 << (k - 1), bases[t], s, row, written[s][t][k]));
        end
  endtask

  task automatic expect_merge_rows(int flows);
    hmr_ring_request low [SLICES][FLOWS];
    hmr_ring_request high [SLICES][FLOWS];
    for (int s = 0; s < SLICES; s++)
      for (int f = 0; f < flows; f++) begin
        low[s][f] = post(s, KIND_READ, TABLE_MERGE + 16'(2 * f), 0);
        high[s][f] = post(s, KIND_READ, TABLE_MERGE + 16'(2 * f + 1), 0);
      end
    collect();
    for (int s = 0; s < SLICES; s++)
      for (int f = 0; f < flows; f++)
        if ({high[s][f].result, low[s][f].result} !== models[s].merge_row(f))
          fail($sformatf("merge row of flow %0d on slice %0d reads %016h, expected %016h", f, s,
                         {high[s][f].result, low[s][f].result}, models[s].merge_row(f)));
  endtask

  // ring accesses to every table while the datapath uses them
  task automatic pound_tables(int flows, int output_flows);
    while (!traffic_idle()) begin
      for (int s = 0; s < SLICES; s++) begin
        void'(post(s, KIND_READ, TABLE_MERGE + 16'(2 * $urandom_range(flows - 1)), 0));
        void'(post(s, KIND_READ, TABLE_DEPARTURE + 16'(2 * $urandom_range(output_flows - 1)), 0));
        void'(post(s, KIND_READ, TABLE_MERGE + 16'(2 * $urandom_range(flows - 1)), 0));
        void'(post(s, KIND_READ, TABLE_REPLICATION + 16'(2 * $urandom_range(255)), 0));
        void'(post(s, KIND_READ, TABLE_MERGE + 16'(2 * $urandom_range(flows - 1)), 0));
        void'(post(s, KIND_WRITE, TABLE_DEPARTURE + 16'(2 * (100 + $urandom_range(27))), $urandom));
        void'(post(s, KIND_READ, TABLE_MERGE + 16'(2 * $urandom_range(flows - 1)), 0));
        void'(post(s, KIND_READ, TABLE_HEADER_A + 16'(2 * $urandom_range(output_flows - 1)), 0));
      end
      collect();
    end
  endtask

  task automatic test_tables();
    power_up();
    walk_tables();
    configure(4, 3, 4, 300, 0);

    // flows 2 and 3 keep one copy, so the loop is busy with headers while the pacer has copies queued
    for (int s = 0; s < SLICES; s++)
      for (int f = 2; f < 4; f++)
        post_row(s, TABLE_REPLICATION, f, {53'd0, models[s].replication[0][f][10:0]});
    collect();

    // Three copies a packet over a lead of 300 keep enough copies in the wheel for admission to
    // refuse a header under some draws.
    open_refusals(1'b1);
    offer_percent = '{default: 45};
    for (int i = 0; i < 200; i++)
      for (int s = 0; s < SLICES; s++)
        send_both(s, new_packet(s, $urandom_range(3), 64), i == 0 ? 2 : 0);
    pound_tables(4, 12);
    wait_idle();
    close_refusals();

    // red alone jumps ahead, then falls out of the window until the flow restarts
    offer_percent = '{default: 100};
    for (int s = 0; s < SLICES; s++) begin
      int next;
      next = flow_sequence[s][3];
      flow_sequence[s][3] = next + 40;
      for (int i = 0; i < 2; i++)
        source[2 * s].push_back(new_packet(s, 3, 80));
      flow_sequence[s][3] = next - 100;
      for (int i = 0; i < 12; i++)
        source[2 * s].push_back(new_packet(s, 3, 80));
    end
    wait_idle();
    check_counters();
    expect_merge_rows(4);

    // registers, and addresses that name nothing
    for (int node = 0; node < SLICES; node++) begin
      void'(post(node, KIND_WRITE, REG_CONTROL, 1));
      void'(post(node, KIND_WRITE, REG_ADMIT_CELLS, 40 + node));
      void'(post(node, KIND_WRITE, REG_RESTART_LIMIT, 9 + node));
      void'(post(node, KIND_WRITE, 16'h0007, 32'hFFFF_FFFF));
    end
    void'(post(ROOT_NODE, KIND_WRITE, 16'h0005, 32'hFFFF_FFFF));
    collect();
    begin
      hmr_ring_request reads [$];
      for (int node = 0; node < SLICES; node++) begin
        void'(post(node, KIND_READ, REG_CONTROL, 0));
        void'(post(node, KIND_READ, REG_ADMIT_CELLS, 0));
        void'(post(node, KIND_READ, REG_RESTART_LIMIT, 0));
        void'(post(node, KIND_READ, 16'h0007, 0));
      end
      void'(post(ROOT_NODE, KIND_READ, 16'h0005, 0));
      reads = posted;
      collect();
      foreach (reads[i]) begin
        logic [31:0] expected;
        case (reads[i].address)
          REG_CONTROL: expected = 1;
          REG_ADMIT_CELLS: expected = 40 + reads[i].node;
          REG_RESTART_LIMIT: expected = 9 + reads[i].node;
          default: expected = 0;
        endcase
        if (reads[i].node == ROOT_NODE)
          expected = 0;
        if (reads[i].result !== expected)
          fail($sformatf("the %s returned %08h, expected %08h", reads[i].describe(),
                         reads[i].result, expected));
      end
    end
    for (int node = 0; node < SLICES; node++)
      void'(post(node, KIND_WRITE, REG_CONTROL, 0));
    collect();
  endtask

  // the first packet after reset is discarded, so a one-word packet goes first on every path
  task automatic prime_paths();
    for (int s = 0; s < SLICES; s++)
      send_both(s, new_packet(s, 127, 16), 0);
    while (!traffic_idle())
      @(posedge clk);
  endtask

  // copies held behind a stalled output leave in release order, and one port's copies back to back
  task automatic test_order();
    power_up();
    prime_paths();
    configure(8, 1, 0, 60, 2);
    for (int s = 0; s < SLICES; s++) begin
      int flows [$];
      for (int f = 0; f < 8; f++)
        flows.push_back(f);
      flows.shuffle();
      ready_percent = 0;
      foreach (flows[i]) begin
        hmr_packet packet;
        packet = new_packet(s, flows[i], 160);
        packet.gap = 8;
        source[2 * s].push_back(packet);
      end
      while (!traffic_idle())
        @(posedge clk);
      wait_cycles(120);
      order_log.delete();
      record_order = 1'b1;
      ready_percent = 100;
      wait_idle(20000, 100);
      record_order = 1'b0;
      if (order_log.size() != flows.size())
        fail($sformatf("slice %0d sent %0d of %0d held copies", s, order_log.size(), flows.size()));
      else
        foreach (flows[i])
          if (order_log[i].slice_index != s || order_log[i].output_flow != 3 * flows[i]) begin
            fail($sformatf("slice %0d sent output flow %0d as its copy %0d, %0d expected", s,
                           order_log[i].output_flow, i, 3 * flows[i]));
            break;
          end
    end

    for (int k = 0; k < 8; k++) begin
      ready_percent = 0;
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 3; i++) begin
          hmr_packet packet;
          packet = new_packet(s, k, 64);
          packet.gap = 4;
          source[2 * s].push_back(packet);
        end
      while (!traffic_idle())
        @(posedge clk);
      wait_cycles(120);
      last_end_slice = '{default: -1};
      record_order = 1'b1;
      ready_percent = 100;
      wait_idle(20000, 100);
      record_order = 1'b0;
    end

    // a copy that catches up with its packet while the packet still arrives
    for (int s = 0; s < SLICES; s++)
      void'(post(s, KIND_WRITE, REG_LEAD, 16));
    collect();
    for (int s = 0; s < SLICES; s++) begin
      offer_percent[2 * s] = 30;
      source[2 * s].push_back(new_packet(s, 0, 1280));
    end
    wait_idle();
    offer_percent = '{default: 100};
    foreach (widest_gap[s])
      if (widest_gap[s] > 0)
        fail($sformatf("slice %0d left %0d idle cycles between queued copies on its own port", s,
                       widest_gap[s]));

    // Red holds a short standby of blue's long packet on slice 0, and red's packets of another flow
    // go on behind it. Blue's flow has no copy, so the output is free, and red's copies are held to
    // their latest departures, long before blue's packet ends.
    void'(post(0, KIND_WRITE, TABLE_REPLICATION + 16'd1, 0));
    void'(post(0, KIND_WRITE, TABLE_REPLICATION + 16'(2 * 9), 0));
    collect();
    begin
      hmr_packet packet;
      hmr_packet standby;
      packet = new_packet(0, 9, 4000);
      source[1].push_back(packet);
      while (presented[1] == null)
        @(posedge clk);
      wait_cycles(4);
      models[0].check_latest = 1'b1;
      standby = packet.clone();
      standby.data = new[32](standby.data);
      standby.noise = new[2](standby.noise);
      source[0].push_back(standby);
      for (int i = 0; i < 3; i++)
        source[0].push_back(new_packet(0, 2, 64));
      wait_idle();
      models[0].check_latest = 1'b0;
    end
    check_counters();
  endtask

  task automatic read_fates(output longint kept [SLICES], output longint refused [SLICES],
                            output longint settled [SLICES]);
    hmr_ring_request reads [SLICES][4];
    for (int s = 0; s < SLICES; s++) begin
      reads[s][0] = post(s, KIND_READ, REG_KEPT, 0);
      reads[s][1] = post(s, KIND_READ, REG_REFUSED, 0);
      reads[s][2] = post(s, KIND_READ, REG_SENT, 0);
      reads[s][3] = post(s, KIND_READ, REG_SLOT_DROPS, 0);
    end
    collect();
    for (int s = 0; s < SLICES; s++) begin
      kept[s] = reads[s][0].result;
      refused[s] = reads[s][1].result;
      settled[s] = longint'(reads[s][2].result) + longint'(reads[s][3].result);
    end
  endtask

  // wheels held full by stalled ports, every copy sent or counted
  task automatic test_wheel();
    longint kept [SLICES];
    longint refused [SLICES];
    longint settled [SLICES];
    longint kept_after [SLICES];
    longint refused_after [SLICES];
    longint settled_after [SLICES];
    power_up();
    prime_paths();
    configure(1, 3, 0, 16, 0);
    for (int s = 0; s < SLICES; s++)
      models[s].lossy = 1'b1;
    read_fates(kept, refused, settled);
    ready_percent = 0;
    for (int i = 0; i < 300; i++)
      for (int s = 0; s < SLICES; s++)
        source[2 * s].push_back(new_packet(s, 0, i % 25 == 0 ? 1280 : 16));

    // departure rows read and written while copies wait for the pacer
    while (!traffic_idle()) begin
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 4; i++)
          if (i % 2)
            void'(post(s, KIND_WRITE, TABLE_DEPARTURE + 16'(2 * (100 + $urandom_range(27))), $urandom));
          else
            void'(post(s, KIND_READ, TABLE_DEPARTURE + 16'(2 * $urandom_range(2)), 0));
      collect();
    end
    wait_cycles(2000);
    ready_percent = 100;
    wait_idle(60000);
    check_counters();
    read_fates(kept_after, refused_after, settled_after);
    for (int s = 0; s < SLICES; s++) begin
      kept_after[s] -= kept[s];
      refused_after[s] -= refused[s];
      settled_after[s] -= settled[s];
      if (settled_after[s] > 3 * kept_after[s]
          || settled_after[s] + 3 * refused_after[s] < 3 * kept_after[s])
        fail($sformatf("slice %0d: %0d kept packets of three copies, but %0d copies sent or dropped and %0d refused",
                       s, kept_after[s], settled_after[s], refused_after[s]));
    end
  endtask

  // blue keeps the sequences that red skipped, so kept and duplicate packets alternate on blue
  task automatic test_merge();
    power_up();
    prime_paths();
    configure(2, 1, 0, 60, 1);
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 32; i++) begin
        hmr_packet packet;
        hmr_packet twin;
        packet = new_packet(s, 0, pick_length(16, 120));
        twin = packet.clone();
        twin.gap = 24;
        if (i % 2 == 0)
          source[2 * s].push_back(packet);
        source[2 * s + 1].push_back(twin);
      end

    // merge rows read while the headers arrive
    while (!traffic_idle()) begin
      for (int s = 0; s < SLICES; s++)
        void'(post(s, KIND_READ, TABLE_MERGE + 16'(2 * $urandom_range(1)), 0));
      collect();
    end
    wait_idle();
    check_counters();
    expect_merge_rows(2);

    // red copies that end bad while the blue copy waits as a standby, which must then be placed
    for (int i = 0; i < 6; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        hmr_packet packet;
        hmr_packet twin;
        packet = new_packet(s, 0, pick_length(64, 160));
        twin = packet.clone();
        twin.gap = 1 + i % 3;
        packet.error = 1'b1;
        source[2 * s].push_back(packet);
        source[2 * s + 1].push_back(twin);
      end
      while (!traffic_idle())
        @(posedge clk);
      wait_cycles(40);
    end
    wait_idle();

    // blue alone ends four kept copies bad, which leaves an ended bad copy in every context of blue
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 4; i++) begin
        hmr_packet packet;
        packet = new_packet(s, 0, 64);
        packet.error = 1'b1;
        source[2 * s + 1].push_back(packet);
      end
    wait_idle();

    // red alone while merge rows are read, with no end of blue to take, then blue alone again
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 800; i++) begin
        hmr_packet packet;
        packet = new_packet(s, 0, pick_length(16, 80));
        packet.gap = $urandom_range(2);
        source[2 * s].push_back(packet);
      end
    while (!traffic_idle()) begin
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 4; i++)
          void'(post(s, KIND_READ, TABLE_MERGE + 16'(2 * $urandom_range(FLOWS - 1)), 0));
      collect();
    end
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 4; i++)
        source[2 * s + 1].push_back(new_packet(s, 0, 64));
    wait_idle(8000);

    // duplicates of one taken sequence on slice 2 until its duplicate count carries into the upper half
    source[4].push_back(new_packet(2, 1, 16));
    wait_idle();
    repeat (65536 - models[2].count_low[COUNT_DUPLICATE]) begin
      hmr_packet packet;
      packet = new(++packet_serial, 7'd1, 16'(flow_sequence[2][1] - 1), 16, 1'b0, 1'b1);
      source[4 + packet_serial % 2].push_back(packet);
      while (source[4].size() > 50)
        @(posedge clk);
    end
    wait_idle();
    check_counters();
    expect_merge_rows(2);
  endtask

  // red's bad copy ends while blue's duplicates take the loop every other cycle, so its second request
  // must go in the cycle after one of them, ahead of blue's copy of the packet, which is then kept
  task automatic test_second_request();
    power_up();
    prime_paths();
    configure(2, 1, 0, 60, 1);
    for (int s = 0; s < SLICES; s++)
      for (int f = 0; f < 2; f++)
        send_both(s, new_packet(s, f, 64), 0);
    wait_idle();

    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        hmr_packet packet;
        hmr_packet twin;
        packet = new_packet(s, 0, 48);
        twin = packet.clone();
        packet.error = 1'b1;
        packet.gap = 4 + 6 * round;
        source[2 * s].push_back(packet);
        for (int i = 0; i < 48; i++) begin
          hmr_packet duplicate;
          duplicate = new(++packet_serial, 7'd1, 16'(flow_sequence[s][1] - 1), 16, 1'b0, 1'b1);
          source[2 * s + 1].push_back(duplicate);
        end
        source[2 * s + 1].push_back(twin);
      end
      wait_idle();
    end
    check_counters();
    expect_merge_rows(2);
  endtask

  // wheels filled behind a stalled release at two positions, so the slot search wraps past slot 255
  task automatic test_fill();
    int targets [2] = '{200, 84};
    hmr_ring_request free_read;
    power_up();
    prime_paths();
    configure(2, 3, 5, 300, 0);
    for (int s = 0; s < SLICES; s++)
      models[s].lossy = 1'b1;

    // a block of taken slots from 171 up to the release slot near 192, so the first round's wrapped
    // search meets a free group 10 below a full group 11
    for (int s = 0; s < SLICES; s++)
      void'(post(s, KIND_WRITE, REG_LEAD, 7552));
    collect();
    while ((((engine_now + 32'd7552) >> 5) & 255) != 171)
      @(posedge clk);
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 12; i++)
        source[2 * s].push_back(new_packet(s, 1, 16));
    while (!traffic_idle())
      @(posedge clk);
    wait_cycles(20);
    for (int s = 0; s < SLICES; s++)
      void'(post(s, KIND_WRITE, REG_LEAD, 300));
    collect();

    foreach (targets[round]) begin
      while (((engine_now >> 5) & 255) != targets[round])
        @(posedge clk);
      ready_percent = 0;
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < 100; i++)
          source[2 * s].push_back(new_packet(s, 0, 80));
      while (!traffic_idle())
        @(posedge clk);
      wait_cycles(200);
      ready_percent = 100;
      wait_idle(20000);
    end

    // Slice 5 alone with slots of 64 cycles. Copies of flow 1 a lead of 232 slots ahead take slots
    // 174 to 194 behind the release near slot 199, so group 11 stays full for the rest of the turn
    // and group 12 keeps free slots from 195 up. Flow 0 is left for the next round, because its
    // copies would otherwise take a stored departure this far ahead in place of the short lead.
    void'(post(5, KIND_WRITE, REG_SLOT_SHIFT, 6));
    void'(post(5, KIND_WRITE, REG_LEAD, 14848));
    collect();
    board.slot_shift[5] = 6;
    while ((((engine_now + 32'd14848) >> 6) & 255) != 175)
      @(posedge clk);
    for (int i = 0; i < 7; i++)
      source[10].push_back(new_packet(5, 1, 16));
    while (!traffic_idle())
      @(posedge clk);
    wait_cycles(20);

    // One-cell packets with a lead of 10 slots from slot 238 and admit_cells at 1, so that the
    // search takes slots 248 to 255, wraps through slots 0 to 159 and reaches group 10 while group 11
    // is full and group 12 has free slots below the release slot.
    void'(post(5, KIND_WRITE, REG_LEAD, 640));
    void'(post(5, KIND_WRITE, REG_ADMIT_CELLS, 1));
    collect();
    while (((engine_now >> 6) & 255) != 238)
      @(posedge clk);
    for (int i = 0; i < 70; i++)
      source[10].push_back(new_packet(5, 0, 16));
    wait_idle(20000);
    void'(post(5, KIND_WRITE, REG_ADMIT_CELLS, 32));
    collect();

    // Slice 1 runs out of cells on blue with admit_cells at 2, so with no cell left for packets the
    // spares refill blue's head spare. Every cell must still be there afterwards. Flow 0 of slice 1
    // takes two copies and slots of 4 cycles from here, so that its copies leave the wheel soon
    // after the lead and wait in the egress list, where they keep no cell in reserve.
    void'(post(1, KIND_WRITE, REG_SLOT_SHIFT, 2));
    void'(post(1, KIND_WRITE, REG_LEAD, 160));
    post_row(1, TABLE_REPLICATION, 0, {42'd0, 1'b1, 3'd2, 7'd1, 1'b1, 3'd1, 7'd0});
    void'(post(1, KIND_WRITE, REG_ADMIT_CELLS, 2));
    collect();
    board.slot_shift[1] = 2;
    ready_percent = 0;
    for (int i = 0; i < 14; i++)
      source[3].push_back(new_packet(1, 0, 1280));
    for (int i = 0; i < 20; i++)
      source[3].push_back(new_packet(1, 0, 64));
    while (!traffic_idle())
      @(posedge clk);
    wait_cycles(200);
    ready_percent = 100;
    wait_idle(20000);

    // Packets of 256 cells in all, the last admitted at a free count of 1. Their 22 copies fit the
    // egress list, and each one-cell packet waits for the copies ahead to leave the wheel.
    void'(post(1, KIND_WRITE, REG_ADMIT_CELLS, 1));
    collect();
    ready_percent = 0;
    for (int i = 0; i < 5; i++)
      source[3].push_back(new_packet(1, 0, 3200));
    for (int i = 0; i < 6; i++) begin
      hmr_packet packet;
      packet = new_packet(1, 0, 64);
      packet.gap = 200;
      source[3].push_back(packet);
    end
    while (!traffic_idle())
      @(posedge clk);
    wait_cycles(100);
    free_read = post(1, KIND_READ, REG_FREE_CELLS, 0);
    collect();
    if (free_read.result != 0)
      fail($sformatf("free_cells of slice 1 reads %0d with 256 cells of packets stored, 0 expected",
                     free_read.result));
    ready_percent = 100;
    wait_idle(20000);
    void'(post(1, KIND_WRITE, REG_ADMIT_CELLS, 32));
    collect();
    check_counters();
  endtask

  // Each packet arrives alone in an idle engine, one flow with one copy and a lead of one slot, so
  // that the egress starts each copy from idle. The copies go to the slice's own port, then from
  // every slice to the ports at every distance.
  // a one-word packet on red of every slice at one cycle of the slot, and the wait for its copies
  task automatic lone_copies(int slot, int phase, int slack, output longint deadline);
    while ((engine_now - TIME_NOW_LAG) % slot != phase)
      @(posedge clk);
    latency_header = '{default: -1};
    latency_done = '{default: 1'b0};
    for (int s = 0; s < SLICES; s++)
      source[2 * s].push_back(new_packet(s, 0, 16));
    deadline = engine_now + HEADER_DELAY + 2 * slot + LATENCY_PHASE + SLICES + slack;
    while (engine_now < deadline && latency_done.sum() with (int'(item)) < SLICES)
      @(posedge clk);
  endtask

  task automatic test_latency();
    longint sent_before;
    power_up();
    configure(1, 1, SLOT_SHIFT_LATENCY, SLOT_CYCLES, 1);
    offer_percent = '{default: 100};
    ready_percent = 100;
    grant_rests = '{default: 0};
    latency_shift = SLOT_SHIFT_LATENCY;
    latency_lead = SLOT_CYCLES;
    sent_before = board.delivered;
    check_latency = 1'b1;
    for (int i = 0; i < 12; i++) begin
      latency_header = '{default: -1};
      for (int s = 0; s < SLICES; s++)
        send_both(s, new_packet(s, 0, pick_length(54, 600)), $urandom_range(3));
      wait_idle();
      // the next packets arrive at another cycle of the slot
      wait_cycles($urandom_range(SLOT_CYCLES - 1));
    end

    // one-word packets with a lead of exactly one slot, the first word at every cycle of a slot
    for (int shift = 2; shift <= SLOT_SHIFT_LATENCY && errors == 0; shift++) begin
      int slot;
      slot = 1 << shift;
      for (int s = 0; s < SLICES; s++) begin
        void'(post(s, KIND_WRITE, REG_SLOT_SHIFT, shift));
        void'(post(s, KIND_WRITE, REG_LEAD, slot));
        board.slot_shift[s] = shift;
      end
      collect();
      latency_shift = shift;
      latency_lead = slot;
      for (int phase = 0; phase < slot && errors == 0; phase++) begin
        longint deadline;
        lone_copies(slot, phase, 8, deadline);
        foreach (latency_done[s])
          if (!latency_done[s])
            fail($sformatf("a copy of slice %0d with slot_shift %0d, its first word at cycle %0d of a slot, had not left by %0d",
                           s, shift, (latency_header[s] - TIME_NOW_LAG - s) % slot, deadline));
      end
    end

    // slice s to port (s + distance) mod 8
    for (int s = 0; s < SLICES; s++) begin
      void'(post(s, KIND_WRITE, REG_SLOT_SHIFT, SLOT_SHIFT_LATENCY));
      void'(post(s, KIND_WRITE, REG_LEAD, SLOT_CYCLES));
      board.slot_shift[s] = SLOT_SHIFT_LATENCY;
    end
    collect();
    latency_shift = SLOT_SHIFT_LATENCY;
    latency_lead = SLOT_CYCLES;
    latency_exact = 1'b1;
    for (int distance = 1; distance < SLICES && errors == 0; distance++) begin
      wait_idle();
      for (int s = 0; s < SLICES; s++)
        post_row(s, TABLE_REPLICATION, 0, {53'd0, 1'b1, 3'((s + distance) % SLICES), 7'd0});
      collect();
      // The first words are taken at cycles 10 to 30 of slice 0's slot, so every pacer reads its
      // time within one slot and the departure is known to the cycle.
      for (int phase = 8; phase <= 28 && errors == 0; phase += 5) begin
        longint deadline;
        lone_copies(SLOT_CYCLES, phase, 12, deadline);
        foreach (latency_done[s])
          if (!latency_done[s])
            fail($sformatf("a copy of slice %0d for port %0d, its first word at cycle %0d of a slot, had not left by %0d",
                           s, (s + distance) % SLICES, (latency_header[s] - TIME_NOW_LAG - s) % SLOT_CYCLES,
                           deadline));
      end
    end
    latency_exact = 1'b0;
    wait_idle();
    check_latency = 1'b0;
    if (latency_seen == 0 || latency_seen != board.delivered - sent_before)
      fail($sformatf("%0d copies timed of %0d sent", latency_seen, board.delivered - sent_before));
    check_counters();
  endtask

  // Every slice at once, each to its own port. A burst keeps its spacing, then copies with a lead
  // one slot short of the horizon at slot_shift 0 and 1, at every phase of the slot and of the
  // release's rounds, and in bursts a horizon apart whose copies meet the last burst's copies in
  // slots that the release has still to pass. None may be dropped or leave before its slot.
  task automatic test_last_slot();
    logic [63:0] row;
    power_up();
    prime_paths();
    configure(2, 3, 4, 200, 1);
    // an earlier run of the list may have left the models lossy
    for (int s = 0; s < SLICES; s++) begin
      models[s].lossy = 1'b0;
      models[s].any_order = 1'b0;
      models[s].release_lag = 0;
      models[s].latest_slack = 64;
      models[s].check_latest = 1'b1;
      models[s].check_spacing = 1'b1;
      row = '0;
      row[10] = 1'b1;
      row[9:7] = 3'(s);
      post_row(s, TABLE_REPLICATION, 0, row);
      post_row(s, TABLE_DEPARTURE, 0, {11'd0, 1'b0, 20'd300, 32'd0});
    end
    collect();
    for (int i = 0; i < 4; i++)
      for (int s = 0; s < SLICES; s++)
        source[2 * s].push_back(new_packet(s, 0, 64));
    wait_idle();
    for (int s = 0; s < SLICES; s++)
      models[s].check_spacing = 1'b0;

    for (int shift = 0; shift <= 1; shift++) begin
      int slot;
      int horizon;
      int spacing;
      int later [$];
      bit [31:0] burst_start;
      slot = 1 << shift;
      horizon = 256 << shift;
      spacing = (3 << shift) + 1;
      for (int s = 0; s < SLICES; s++) begin
        void'(post(s, KIND_WRITE, REG_SLOT_SHIFT, shift));
        void'(post(s, KIND_WRITE, REG_LEAD, horizon - slot));
        post_row(s, TABLE_DEPARTURE, 0, '0);
        for (int c = 0; c < COPIES; c++)
          post_row(s, TABLE_DEPARTURE, COPIES + c, '0);
        board.slot_shift[s] = shift;
      end
      collect();

      // one copy a packet, arriving at every phase
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < 3 << shift; i++)
          for (int s = 0; s < SLICES; s++) begin
            hmr_packet packet;
            packet = new_packet(s, 0, 64);
            packet.gap = spacing - 4;
            source[2 * s + i % 2].push_back(packet);
          end
        while (!traffic_idle())
          @(posedge clk);
        wait_cycles(1 + round);
      end
      wait_idle(3 * horizon + 3000);

      // three copies a packet, in bursts a horizon and a few cycles apart
      for (int s = 0; s < SLICES; s++)
        models[s].latest_slack = 96;
      later = shift == 0 ? '{0, 2, 3, 5} : '{0, 3, 3, 3, 5, 2, 3};
      burst_start = engine_now + 32'd64;
      foreach (later[burst]) begin
        burst_start += 32'(later[burst]) + (burst > 0 ? 32'(horizon) : 32'd0);
        while (engine_now != burst_start)
          @(posedge clk);
        for (int i = 0; i < 6; i++)
          for (int s = 0; s < SLICES; s++) begin
            hmr_packet packet;
            packet = new_packet(s, 1, 64);
            packet.gap = 40;
            source[2 * s + i % 2].push_back(packet);
          end
      end
      wait_idle(3 * horizon + 3000);
      for (int s = 0; s < SLICES; s++)
        models[s].latest_slack = 64;
    end

    // A lead of 97 slots of 16 cycles from slot 240 puts the start slots in group 5, at or above
    // the release slot's place in group 15, and the search from there wraps up to the release slot.
    for (int s = 0; s < SLICES; s++) begin
      void'(post(s, KIND_WRITE, REG_SLOT_SHIFT, 4));
      void'(post(s, KIND_WRITE, REG_LEAD, 97 * 16));
      post_row(s, TABLE_DEPARTURE, 0, '0);
      board.slot_shift[s] = 4;
    end
    collect();
    while (((engine_now >> 4) & 255) != 240)
      @(posedge clk);
    for (int i = 0; i < 4; i++)
      for (int s = 0; s < SLICES; s++)
        source[2 * s].push_back(new_packet(s, 0, 64));
    wait_idle();
    check_counters();
  endtask

  function automatic int copies_on(int slice_index, int port);
    int count;
    count = 0;
    foreach (order_log[i])
      if (order_log[i].slice_index == slice_index && order_log[i].port == port)
        count++;
    return count;
  endfunction

  // port 5 stopped with a copy of slice 1 on it, then six copies of slice 0 for port 5 and ten
  // for ports 0 to 2, which must leave at their slots
  task automatic test_busy_port();
    logic [31:0] drops;
    logic [31:0] value;
    power_up();
    prime_paths();
    configure(4, 1, 2, 64, 0);
    // one copy a flow, on the output flow that configure gave it
    for (int f = 0; f < 4; f++)
      post_row(0, TABLE_REPLICATION, f, {53'd0, 1'b1, 3'(f == 0 ? 5 : f - 1), 7'(3 * f)});
    post_row(1, TABLE_REPLICATION, 0, {53'd0, 1'b1, 3'd5, 7'd0});
    collect();
    get_register(0, REG_SLOT_DROPS, drops);
    order_log.delete();
    record_order = 1'b1;

    ready_held_low[5] = 1'b1;
    source[2].push_back(new_packet(1, 0, 256));
    while (!traffic_idle())
      @(posedge clk);
    wait_cycles(200);
    for (int i = 0; i < 6; i++)
      source[0].push_back(new_packet(0, 0, 64));
    while (!traffic_idle())
      @(posedge clk);
    for (int i = 0; i < 10; i++)
      source[0].push_back(new_packet(0, 1 + i % 3, 64));
    while (!traffic_idle())
      @(posedge clk);

    // the ten leave while port 5 stays stopped, and none of the six is dropped
    wait_cycles(64 + 1500);
    if (copies_on(0, 0) + copies_on(0, 1) + copies_on(0, 2) != 10 || copies_on(0, 5) != 0)
      fail($sformatf("slice 0 sent %0d, %0d and %0d copies on ports 0 to 2 and %0d on stopped port 5, 10 and 0 expected",
                     copies_on(0, 0), copies_on(0, 1), copies_on(0, 2), copies_on(0, 5)));
    get_register(0, REG_SLOT_DROPS, value);
    if (value != drops)
      fail($sformatf("slot_drops of slice 0 stepped by %0d with port 5 stopped, 0 expected",
                     value - drops));

    // then slice 1's copy and the six that waited in slice 0
    ready_held_low[5] = 1'b0;
    wait_idle(5000, 100);
    record_order = 1'b0;
    if (copies_on(0, 5) != 6 || copies_on(1, 5) != 1)
      fail($sformatf("port 5 carried %0d copies of slice 0 and %0d of slice 1 once it took words, 6 and 1 expected",
                     copies_on(0, 5), copies_on(1, 5)));
    check_counters();
  endtask

  task automatic read_drops(output longint drops [SLICES]);
    hmr_ring_request reads [SLICES];
    for (int s = 0; s < SLICES; s++)
      reads[s] = post(s, KIND_READ, REG_SLOT_DROPS, 0);
    collect();
    for (int s = 0; s < SLICES; s++)
      drops[s] = reads[s].result;
  endtask

  task automatic expect_drops(longint opening [SLICES], string when);
    longint after [SLICES];
    read_drops(after);
    for (int s = 0; s < SLICES; s++)
      if (after[s] != opening[s])
        fail($sformatf("slot_drops of slice %0d stepped by %0d %s, 0 expected", s,
                       after[s] - opening[s], when));
  endtask

  // Copies for port 0 pile up while its egr_tready is held low. Every one must be sent once the
  // port takes words again, and a port fed by a backlog in every slice must run at its full rate.
  task automatic test_port_backlog();
    longint drops [SLICES];
    longint least;
    longint rate;
    power_up();
    prime_paths();
    configure(2, 1, 4, 64, 1);
    for (int s = 0; s < SLICES; s++)
      post_row(s, TABLE_REPLICATION, 1, {53'd0, 1'b1, 3'd0, 7'(COPIES)});
    for (int s = 0; s < 2; s++)
      post_row(s, TABLE_REPLICATION, 0, {53'd0, 1'b1, 3'd0, 7'd0});
    collect();

    // two slices, 16 copies each
    read_drops(drops);
    order_log.delete();
    record_order = 1'b1;
    ready_held_low[0] = 1'b1;
    for (int s = 0; s < 2; s++)
      for (int i = 0; i < 16; i++)
        source[2 * s].push_back(new_packet(s, 0, 64));
    wait_cycles(600);
    ready_held_low[0] = 1'b0;
    wait_idle(5000, 100);
    record_order = 1'b0;
    for (int s = 0; s < 2; s++)
      if (copies_on(s, 0) != 16)
        fail($sformatf("slice %0d sent %0d of its 16 copies once port 0 took words again", s,
                       copies_on(s, 0)));
    expect_drops(drops, "while port 0 was held");

    // every slice, with the backlog built while the ports were held
    read_drops(drops);
    ready_held_low = '1;
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < 12; i++)
        source[2 * s].push_back(new_packet(s, 1, pick_length(400, 800)));
    while (!traffic_idle())
      @(posedge clk);
    wait_cycles(200);
    ready_held_low = '0;
    measure_ports(20, 2400, least);
    rate = port_words[0] * 1000 / window_cycles;
    if (rate < 950)
      fail($sformatf("port 0 carried %0d words per 1000 cycles from the backlog, 950 required", rate));
    wait_idle(8000, 100);
    expect_drops(drops, "with the backlog");
    check_counters();
  endtask

  // A copy of slice 0 waits in port 7's queue while slice 1 holds port 7, and 63 releases later
  // another waits in port 0's queue, so both heads become eligible together. Random traffic with
  // long stalls of single ports follows. No slice may stop, and every cell must come back.
  task automatic test_stalled_port();
    hmr_packet packet;
    power_up();
    prime_paths();
    configure(8, 1, 2, 40, 1);
    for (int f = 0; f < 8; f++)
      post_row(0, TABLE_REPLICATION, f, {53'd0, 1'b1, 3'(f == 0 ? 7 : f - 1), 7'(COPIES * f)});
    post_row(1, TABLE_REPLICATION, 0, {53'd0, 1'b1, 3'd7, 7'd0});
    collect();
    order_log.delete();
    record_order = 1'b1;

    // slice 1 holds port 7, and slice 0's copy for it waits
    ready_held_low[7] = 1'b1;
    source[2].push_back(new_packet(1, 0, 64));
    while (!traffic_idle())
      @(posedge clk);
    wait_cycles(100);
    source[0].push_back(new_packet(0, 0, 16));
    while (!traffic_idle())
      @(posedge clk);
    wait_cycles(100);

    // 62 releases to ports 0 to 6, then a copy held on port 1 by its own stalled output. The copy
    // is longer than the egress output can hold, so no copy starts behind it until port 1 frees.
    for (int i = 0; i < 62; i++) begin
      packet = new_packet(0, 1 + i % 7, 16);
      packet.gap = 3;
      source[0].push_back(packet);
    end
    while (!traffic_idle())
      @(posedge clk);
    wait_cycles(100);
    ready_held_low[1] = 1'b1;
    source[0].push_back(new_packet(0, 2, 1200));
    while (!traffic_idle())
      @(posedge clk);
    wait_cycles(100);

    // port 7 frees, a copy for port 0 is released behind the stalled output, then port 1 frees
    ready_held_low[7] = 1'b0;
    wait_cycles(50);
    source[0].push_back(new_packet(0, 1, 16));
    while (!traffic_idle())
      @(posedge clk);
    wait_cycles(100);
    ready_held_low[1] = 1'b0;
    wait_idle(3000, 100);
    record_order = 1'b0;
    if (order_log.size() != 66)
      fail($sformatf("slices 0 and 1 sent %0d of their 66 copies", order_log.size()));
    check_counters();

    // Random traffic, one port at a time held for a few hundred cycles. Copies pile up in the wheel
    // and in the held port's queue, each keeping a cell, so admission may refuse headers.
    power_up();
    prime_paths();
    configure(4, 2, 4, 100, 0);
    open_refusals();
    offer_percent = '{default: 50};
    for (int i = 0; i < 100; i++)
      for (int s = 0; s < SLICES; s++)
        source[2 * s].push_back(new_packet(s, $urandom_range(3), pick_length(16, 150)));
    while (!traffic_idle()) begin
      int port;
      port = $urandom_range(7);
      ready_held_low[port] = 1'b1;
      wait_cycles($urandom_range(300, 700));
      ready_held_low[port] = 1'b0;
      wait_cycles($urandom_range(100));
    end
    offer_percent = '{default: 100};
    wait_idle(5000, 100);
    close_refusals();
    check_counters();
  endtask

  // slice 2 takes the port with a long packet, and the port stops under its first words
  task automatic hold_port_by_slice2(int port);
    longint start;
    source[4].push_back(new_packet(2, 0, 1500));
    start = cycle;
    while (!(egr_tvalid[port] === 1'b1 && egr_tuser[11 * port + 7 +: 3] == 3'd2) && cycle - start < 1000)
      @(posedge clk);
    ready_held_low[port] = 1'b1;
    wait_cycles(20);
    if (!egress_open[port] || egress_user[port][9:7] != 3'd2)
      fail($sformatf("slice 2 does not hold port %0d after its egr_tready fell", port));
  endtask

  // Slice 2 starts a long packet on port 0 and the port stops under it, so port 0 is busy in the
  // view of slice 0 while 40 copies of slice 0 wait for it. The hold has to rest on another slice,
  // because a slice whose own copy stalls mid-packet stops its whole stream. Slice 0's copies for
  // port 1, one every 300 cycles over three turns of the wheel, must each leave at its slot, and
  // the 40 must follow in release order once port 0 runs again.
  task automatic test_busy_free_ports();
    localparam int BACKLOG = 40;
    localparam int FREE_COPIES = 10;
    localparam int SHIFT = 2;
    localparam int LEAD = 60;
    longint drops [SLICES];
    bit [15:0] next_sequence;
    power_up();
    prime_paths();
    configure(FREE_COPIES + 1, 1, SHIFT, LEAD, 1);
    for (int f = 1; f <= FREE_COPIES; f++)
      post_row(0, TABLE_REPLICATION, f, {53'd0, 1'b1, 3'd1, 7'(COPIES * f)});
    post_row(2, TABLE_REPLICATION, 0, {53'd0, 1'b1, 3'd0, 7'd0});
    collect();
    for (int s = 0; s < SLICES; s++) begin
      models[s].lossy = 1'b0;
      models[s].any_order = 1'b0;
      models[s].release_lag = 0;
      models[s].check_latest = 1'b0;
      models[s].check_spacing = 1'b0;
    end
    read_drops(drops);
    order_log.delete();
    record_order = 1'b1;

    hold_port_by_slice2(0);

    // the backlog for port 0 in slice 0
    next_sequence = 16'(flow_sequence[0][0]);
    for (int i = 0; i < BACKLOG; i++)
      source[0].push_back(new_packet(0, 0, 64));
    while (!traffic_idle())
      @(posedge clk);
    wait_cycles(400);

    // A copy for port 1 is due at the idle egress's figure after the start of its slot, one cycle
    // more if port 1's grant rests on another slice, and is given two slots of slack.
    for (int i = 1; i <= FREE_COPIES; i++) begin
      longint due;
      bit found;
      source[1].push_back(new_packet(0, i, 64));
      while (!traffic_idle())
        @(posedge clk);
      due = (longint'(header_now[1]) - TIME_NOW_LAG + LEAD) >> SHIFT << SHIFT;
      due += LATENCY_PHASE + 1 + (2 << SHIFT);
      wait_cycles(300);
      found = 1'b0;
      foreach (order_log[k])
        if (order_log[k].slice_index == 0 && order_log[k].output_flow == COPIES * i) begin
          found = 1'b1;
          if (longint'(order_log[k].first_now) > due)
            fail($sformatf("slice 0's copy for free port 1 (output flow %0d) left at %0d, %0d cycles after it was due, with port 0 busy",
                           COPIES * i, order_log[k].first_now, longint'(order_log[k].first_now) - due));
        end
      if (!found)
        fail($sformatf("slice 0's copy for free port 1 (output flow %0d), due at %0d, had not left at %0d with port 0 busy",
                       COPIES * i, due, engine_now));
    end
    if (copies_on(0, 0) != 0 || !egress_open[0] || egress_user[0][9:7] != 3'd2)
      fail("port 0 was not held by slice 2 while the copies for port 1 were sent");
    expect_drops(drops, "while port 0 was busy");

    // port 0 runs again, slice 2's packet first or after the backlog
    ready_held_low[0] = 1'b0;
    wait_idle(3000, 100);
    record_order = 1'b0;
    if (copies_on(0, 0) != BACKLOG || copies_on(0, 1) != FREE_COPIES || copies_on(2, 0) != 1)
      fail($sformatf("slice 0 sent %0d of %0d copies on port 0 and %0d of %0d on port 1, slice 2 %0d of 1 on port 0",
                     copies_on(0, 0), BACKLOG, copies_on(0, 1), FREE_COPIES, copies_on(2, 0)));
    foreach (order_log[k])
      if (order_log[k].slice_index == 0 && order_log[k].port == 0) begin
        bit [15:0] sequence_sent;
        sequence_sent = {order_log[k].data[44], order_log[k].data[45]};
        if (sequence_sent != next_sequence)
          fail($sformatf("slice 0 sent sequence %0d on port 0 where %0d was released next",
                         sequence_sent, next_sequence));
        next_sequence = sequence_sent + 16'd1;
      end
    expect_drops(drops, "once port 0 ran again");
    check_counters();
  endtask

  // Slice 2 holds port 5 stopped under its packet, so port 5 is busy in the view of slice 0 while
  // slice 0's copies for it join the port's queue of waiting copies, each taking a cell for its
  // record, until the records have taken the last free cells. Slice 0's copy for port 0 is admitted
  // well before that, and a departure row written ahead puts its slot well after, where it must
  // still leave on time. Slice 0 may refuse or cut packets, so its model is lossy and the run
  // accounts for its packets from the counters.
  task automatic test_busy_last_cells();
    localparam int SHIFT = 2;
    localparam int LEAD = 400;
    localparam int PACKETS = 146;
    localparam int BLUE_AT = 500;
    localparam int SLOT_AT = 1450;
    hmr_packet packet;
    hmr_packet blue;
    counts_t opening;
    counts_t closing;
    longint start;
    longint due;
    logic [31:0] start_now;
    logic [31:0] slot_start;
    int blue_copies;
    int busy_copies;
    longint kept;
    longint refused;
    longint sent;
    bit [15:0] last_sequence;
    power_up();
    prime_paths();
    configure(8, 1, SHIFT, LEAD, 1);
    for (int f = 0; f < 8; f++)
      post_row(0, TABLE_REPLICATION, f, {53'd0, 1'b1, 3'(f), 7'(COPIES * f)});
    post_row(2, TABLE_REPLICATION, 0, {53'd0, 1'b1, 3'd5, 7'd0});
    collect();
    for (int s = 0; s < SLICES; s++) begin
      models[s].lossy = 1'b0;
      models[s].any_order = 1'b0;
      models[s].release_lag = 0;
      models[s].check_latest = 1'b0;
      models[s].check_spacing = 1'b0;
    end
    send_both(0, new_packet(0, 0, 64), 2);
    send_both(0, new_packet(0, 5, 64), 0);
    wait_idle(3000, 100);
    order_log.delete();
    record_order = 1'b1;

    hold_port_by_slice2(5);

    // port 0's slot well beyond its packet's arrival plus lead, in slice 0's view of the pacing count
    read_counts(opening);
    models[0].lossy = 1'b1;
    start_now = engine_now - TIME_NOW_LAG + 32'd300;
    slot_start = ((start_now + 32'(SLOT_AT)) >> SHIFT) << SHIFT;
    post_row(0, TABLE_DEPARTURE, 0, {11'd0, 1'b1, 20'd0, slot_start});
    collect();
    if (signed'(start_now - (engine_now - TIME_NOW_LAG)) <= 0)
      fail("the departure row of output flow 0 was written after the stream was due");
    while (signed'(start_now - (engine_now - TIME_NOW_LAG)) > 0)
      @(posedge clk);

    // red's stream for port 5 and blue's packet for port 0
    for (int i = 0; i < PACKETS; i++) begin
      packet = new_packet(0, 5, 64);
      packet.gap = i == 0 ? 0 : 2;
      source[0].push_back(packet);
    end
    blue = new_packet(0, 0, 64);
    blue.gap = BLUE_AT;
    source[1].push_back(blue);

    // port 0's copy at the idle egress's figure after its slot began, one cycle more if port 0's
    // grant rests on another slice, and one slot of slack
    due = longint'(slot_start) + LATENCY_PHASE + 1 + (1 << SHIFT);
    while (longint'(engine_now) < due + 100)
      @(posedge clk);
    blue_copies = 0;
    foreach (order_log[k])
      if (order_log[k].slice_index == 0 && order_log[k].port == 0) begin
        blue_copies++;
        if (longint'(order_log[k].first_now) > due)
          fail($sformatf("slice 0's copy for free port 0 left at %0d, %0d cycles after it was due, with port 5 busy",
                         order_log[k].first_now, longint'(order_log[k].first_now) - due));
      end
    if (blue_copies == 0)
      fail($sformatf("slice 0's copy for free port 0, due at %0d, had not left at %0d with port 5 busy",
                     due, engine_now));
    if (!egress_open[5] || egress_user[5][9:7] != 3'd2)
      fail("port 5 was not held by slice 2 while slice 0's copy for port 0 was due");

    // port 5 runs again, and every copy leaves
    ready_held_low[5] = 1'b0;
    wait_cycles(200);
    start = cycle;
    while (!(traffic_idle() && cycle - last_egress_cycle > 200) && cycle - start < 4000)
      @(posedge clk);
    record_order = 1'b0;

    // every header of slice 0 refused, cut or sent, and every cell back
    read_counts(closing);
    kept = closing[0][COUNT_KEPT] - opening[0][COUNT_KEPT];
    refused = closing[0][COUNT_REFUSED] - opening[0][COUNT_REFUSED];
    sent = closing[0][SENT_INDEX] - opening[0][SENT_INDEX];
    $display("%s: slice 0 kept %0d and refused or cut %0d of %0d headers", test_name, kept, refused,
             PACKETS + 1);
    foreach (closing[s]) begin
      if (closing[s][FREE_INDEX] != 256)
        fail($sformatf("free_cells of slice %0d reads %0d once idle", s, closing[s][FREE_INDEX]));
      foreach (COUNTER_NAME[c])
        if (c != COUNT_KEPT && c != COUNT_REFUSED && closing[s][c] != opening[s][c])
          fail($sformatf("%s of slice %0d stepped by %0d, expected 0", COUNTER_NAME[c], s,
                         closing[s][c] - opening[s][c]));
    end
    if (kept + refused < PACKETS + 1)
      fail($sformatf("slice 0 kept %0d and refused %0d of %0d headers", kept, refused, PACKETS + 1));
    if (sent != PACKETS + 1 - refused || copies_on(0, 0) + copies_on(0, 5) != sent)
      fail($sformatf("slice 0 sent %0d copies, %0d on ports 0 and 5, %0d headers less %0d refused or cut expected",
                     sent, copies_on(0, 0) + copies_on(0, 5), PACKETS + 1, refused));
    if (copies_on(0, 0) != 1 || copies_on(2, 5) != 1)
      fail($sformatf("port 0 carried %0d copies of slice 0 and port 5 %0d of slice 2, 1 and 1 expected",
                     copies_on(0, 0), copies_on(2, 5)));
    busy_copies = 0;
    foreach (order_log[k])
      if (order_log[k].slice_index == 0 && order_log[k].port == 5) begin
        bit [15:0] sequence_sent;
        bit [15:0] step;
        sequence_sent = {order_log[k].data[44], order_log[k].data[45]};
        step = sequence_sent - last_sequence;
        if (busy_copies > 0 && signed'(step) <= 0)
          fail($sformatf("slice 0 sent sequence %0d on port 5 after %0d", sequence_sent, last_sequence));
        last_sequence = sequence_sent;
        busy_copies++;
      end
    models[0].lossy = 1'b0;
    check_counters();
  endtask

  // Four slices each hold one port stopped, and the other four give all four ports a backlog, so
  // their lists reach the reserve with copies of every stopped port waiting in buffer cells. Bursts
  // of copies for a free port on both paths then queue too, and each is read into the list as the
  // one before it starts, often held off by the cell writes. A list that took more would take a
  // stopped port's queue and lose copies, whichever stopped port it were. No copy may be lost, and
  // each flow's copies must leave in release order. The four rounds stop each half of the ports
  // with each half of the slices holding, so that every slice meets every stopped port.
  task automatic test_list_reserve();
    localparam int HELD = 4;
    localparam int BACKLOG = 16;
    localparam int BURSTS = 2;
    localparam int BURST = 24;
    power_up();
    prime_paths();
    configure(HELD + 2, 1, 2, 60, 1);
    for (int s = 0; s < SLICES; s++) begin
      models[s].lossy = 1'b0;
      models[s].any_order = 1'b0;
      models[s].release_lag = 0;
      models[s].check_latest = 1'b0;
      models[s].check_spacing = 1'b0;
    end

    for (int round = 0; round < 4; round++) begin
      int first_holder;
      int first_held;
      int free_port [SLICES];
      bit holding [SLICES];
      bit seen [HELD];
      longint drops [SLICES];
      longint start;
      bit [15:0] next_sequence [SLICES][HELD + 2];
      first_holder = round < 2 ? 0 : HELD;
      first_held = round % 2 == 0 ? 0 : HELD;

      // flows 0 to 3 go to the stopped ports, flows 4 and 5 to the slice's free port
      for (int s = 0; s < SLICES; s++) begin
        holding[s] = s >= first_holder && s < first_holder + HELD;
        free_port[s] = (first_held + HELD + s % HELD) % SLICES;
        for (int f = 0; f < HELD + 2; f++)
          post_row(s, TABLE_REPLICATION, f,
                   {53'd0, 1'b1, 3'(f < HELD ? first_held + f : free_port[s]), 7'(COPIES * f)});
      end
      collect();
      read_drops(drops);
      order_log.delete();
      record_order = 1'b1;

      // each holder takes its port, which stops under its first words
      for (int i = 0; i < HELD; i++) begin
        source[2 * (first_holder + i)].push_back(new_packet(first_holder + i, i, 1500));
        seen[i] = 1'b0;
      end
      start = cycle;
      while (!(seen[0] && seen[1] && seen[2] && seen[3]) && cycle - start < 1000) begin
        @(posedge clk);
        for (int i = 0; i < HELD; i++)
          if (egr_tvalid[first_held + i] === 1'b1 && egr_tuser[11 * (first_held + i) + 7 +: 3] == 3'(first_holder + i)) begin
            ready_held_low[first_held + i] = 1'b1;
            seen[i] = 1'b1;
          end
      end
      wait_cycles(20);
      for (int i = 0; i < HELD; i++)
        if (!egress_open[first_held + i] || egress_user[first_held + i][9:7] != 3'(first_holder + i))
          fail($sformatf("slice %0d does not hold port %0d after its egr_tready fell",
                         first_holder + i, first_held + i));

      // backlog for the stopped ports, in turn
      for (int s = 0; s < SLICES; s++)
        for (int f = 0; f < HELD + 2; f++)
          next_sequence[s][f] = 16'(flow_sequence[s][f]);
      for (int i = 0; i < BACKLOG; i++)
        for (int f = 0; f < HELD; f++)
          for (int s = 0; s < SLICES; s++)
            if (!holding[s])
              source[2 * s].push_back(new_packet(s, f, 64));
      while (!traffic_idle())
        @(posedge clk);
      wait_cycles(300);

      // bursts for the free ports, all sent while the others stay stopped
      for (int burst = 0; burst < BURSTS; burst++) begin
        for (int i = 0; i < BURST; i++)
          for (int s = 0; s < SLICES; s++)
            for (int path = 0; path < 2; path++)
              if (!holding[s]) begin
                hmr_packet packet;
                packet = new_packet(s, HELD + path, 64 + 16 * ((i + burst) % 3));
                packet.gap = burst;
                source[2 * s + path].push_back(packet);
              end
        while (!traffic_idle())
          @(posedge clk);
        wait_cycles(400);
      end
      for (int s = 0; s < SLICES; s++)
        if (!holding[s]) begin
          if (copies_on(s, free_port[s]) != 2 * BURSTS * BURST)
            fail($sformatf("slice %0d sent %0d of %0d copies on free port %0d", s,
                           copies_on(s, free_port[s]), 2 * BURSTS * BURST, free_port[s]));
          for (int i = 0; i < HELD; i++)
            if (copies_on(s, first_held + i) != 0)
              fail($sformatf("slice %0d sent %0d copies on stopped port %0d", s,
                             copies_on(s, first_held + i), first_held + i));
        end

      // the stopped ports run again
      for (int i = 0; i < HELD; i++)
        ready_held_low[first_held + i] = 1'b0;
      wait_idle(8000, 100);
      record_order = 1'b0;
      for (int s = 0; s < SLICES; s++)
        for (int i = 0; i < HELD; i++)
          if (holding[s] && copies_on(s, first_held + i) != (s == first_holder + i ? 1 : 0))
            fail($sformatf("port %0d carried %0d copies of slice %0d, %0d expected", first_held + i,
                           copies_on(s, first_held + i), s, s == first_holder + i ? 1 : 0));
          else if (!holding[s] && copies_on(s, first_held + i) != BACKLOG)
            fail($sformatf("port %0d carried %0d of the %0d copies of slice %0d once it ran again",
                           first_held + i, copies_on(s, first_held + i), BACKLOG, s));
      foreach (order_log[k]) begin
        int s;
        int flow;
        bit [15:0] sequence_sent;
        s = order_log[k].slice_index;
        flow = order_log[k].output_flow / COPIES;
        sequence_sent = {order_log[k].data[44], order_log[k].data[45]};
        if (!holding[s] && sequence_sent != next_sequence[s][flow])
          fail($sformatf("slice %0d sent sequence %0d of flow %0d on port %0d where %0d was released next",
                         s, sequence_sent, flow, order_log[k].port, next_sequence[s][flow]));
        next_sequence[s][flow] = sequence_sent + 16'd1;
      end
      expect_drops(drops, $sformatf("with ports %0d to %0d stopped", first_held, first_held + HELD - 1));
    end
    check_counters();
  endtask

  // watchdog
  initial begin
    #150us;
    fail("watchdog expired");
    finish_run();
  end

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      models[s] = new(s);
      models[s].time_exact = 1'b0;
    end
    board = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    $display("engine bench, run %s", test_name);
    run_tests(test_name);
    finish_run();
  end

  function automatic void split_names(string names, ref string list [$]);
    int from;
    from = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == "+") begin
        list.push_back(names.substr(from, i - 1));
        from = i + 1;
      end
  endfunction

  // a list joined by "+" runs its tests one after the other, each from its own power-up
  task automatic run_tests(string names);
    string list [$];
    split_names(names, list);
    foreach (list[i]) begin
      test_name = list[i];
      if (list.size() > 1)
        $display("engine bench, test %s", test_name);
      run_test(test_name);
    end
    test_name = names;
  endtask

  task automatic run_test(string name);
    case (name)
      "basic": test_basic();
      "workload": test_workload();
      "ports": test_ports();
      "time_sync": test_time_sync();
      "resets": test_resets();
      "tables": test_tables();
      "order": test_order();
      "wheel": test_wheel();
      "merge": test_merge();
      "second_request": test_second_request();
      "fill": test_fill();
      "latency": test_latency();
      "busy_port": test_busy_port();
      "last_slot": test_last_slot();
      "port_backlog": test_port_backlog();
      "stalled_port": test_stalled_port();
      "busy_free_ports": test_busy_free_ports();
      "busy_last_cells": test_busy_last_cells();
      "list_reserve": test_list_reserve();
      default: fail($sformatf("no run named %s", name));
    endcase
  endtask

`ifndef BENCH_PORTS_ONLY
  // record wait check, last in the module so that the processes ahead keep their random streams
  assign join_pending[0] = dut.u_slice0.u_egress.join_pending;
  assign join_pending[1] = dut.u_slice1.u_egress.join_pending;
  assign join_pending[2] = dut.u_slice2.u_egress.join_pending;
  assign join_pending[3] = dut.u_slice3.u_egress.join_pending;
  assign join_pending[4] = dut.u_slice4.u_egress.join_pending;
  assign join_pending[5] = dut.u_slice5.u_egress.join_pending;
  assign join_pending[6] = dut.u_slice6.u_egress.join_pending;
  assign join_pending[7] = dut.u_slice7.u_egress.join_pending;
  assign record_valid[0] = dut.u_slice0.u_buffer.record_valid;
  assign record_valid[1] = dut.u_slice1.u_buffer.record_valid;
  assign record_valid[2] = dut.u_slice2.u_buffer.record_valid;
  assign record_valid[3] = dut.u_slice3.u_buffer.record_valid;
  assign record_valid[4] = dut.u_slice4.u_buffer.record_valid;
  assign record_valid[5] = dut.u_slice5.u_buffer.record_valid;
  assign record_valid[6] = dut.u_slice6.u_buffer.record_valid;
  assign record_valid[7] = dut.u_slice7.u_buffer.record_valid;
  assign join_port[0] = dut.u_slice0.u_egress.join_port;
  assign join_port[1] = dut.u_slice1.u_egress.join_port;
  assign join_port[2] = dut.u_slice2.u_egress.join_port;
  assign join_port[3] = dut.u_slice3.u_egress.join_port;
  assign join_port[4] = dut.u_slice4.u_egress.join_port;
  assign join_port[5] = dut.u_slice5.u_egress.join_port;
  assign join_port[6] = dut.u_slice6.u_egress.join_port;
  assign join_port[7] = dut.u_slice7.u_egress.join_port;

  always @(posedge clk)
    for (int s = 0; s < SLICES; s++)
      if (checking && reset_cycles == 0 && join_pending[s] === 1'b1 && models[s].admit_cells >= 31) begin
        record_wait[s]++;
        if (record_valid[s] !== 1'b1)
          record_wait_empty[s]++;
        if (record_wait[s] > record_wait_longest)
          record_wait_longest = record_wait[s];
        if (record_wait[s] == RECORD_WAIT_LIMIT + 1)
          fail($sformatf("a copy of slice %0d for busy port %0d waited %0d cycles to join its queue, %0d of them without a record cell, with admit_cells at %0d",
                         s, join_port[s], record_wait[s], record_wait_empty[s], models[s].admit_cells));
      end else begin
        record_wait[s] = 0;
        record_wait_empty[s] = 0;
      end
`endif

endmodule
