module hmr_slice_tb #(
  parameter int SKID_DEPTH = 3
);

  timeunit 1ns;
  timeprecision 1ps;

  import hmr_ref_model_pkg::*;

  localparam int SCAN_CHAINS = hmr_pkg::SCAN_CHAINS;
  localparam int RING_TIMEOUT = 400;
  localparam int RING_DONE_LIMIT = 40;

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

  // ports of the slice
  logic [127:0] in_tdata [2] = '{default: '0};
  logic [15:0] in_tkeep [2] = '{default: '0};
  logic [23:0] in_tuser [2] = '{default: '0};
  logic in_tlast [2] = '{default: 1'b0};
  logic in_tvalid [2] = '{default: 1'b0};
  logic in_tready [2];
  logic [127:0] egr_tdata;
  logic [15:0] egr_tkeep;
  logic [10:0] egr_tuser;
  logic [2:0] egr_tdest;
  logic egr_tlast;
  logic egr_tvalid;
  logic egr_tready = 1'b1;
  logic [7:0] egr_port_busy = '0;
  logic [31:0] time_now = '0;
  logic [2:0] slice_id = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [31:0] ring_out_data;
  logic ring_out_valid;
  logic ring_out_first;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic scan_ring_in = 1'b0;
  logic scan_ring_out;

  // sign-off builds the slice as it stands, so the depth reaches it only in builds that ask
`ifdef BENCH_SETS_SKID_DEPTH
  hmr_slice #(
    .SKID_DEPTH(SKID_DEPTH)
  ) dut (
`else
  hmr_slice dut (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .red_tdata     (in_tdata[0]),
    .red_tkeep     (in_tkeep[0]),
    .red_tuser     (in_tuser[0]),
    .red_tlast     (in_tlast[0]),
    .red_tvalid    (in_tvalid[0]),
    .red_tready    (in_tready[0]),
    .blu_tdata     (in_tdata[1]),
    .blu_tkeep     (in_tkeep[1]),
    .blu_tuser     (in_tuser[1]),
    .blu_tlast     (in_tlast[1]),
    .blu_tvalid    (in_tvalid[1]),
    .blu_tready    (in_tready[1]),
    .egr_tdata     (egr_tdata),
    .egr_tkeep     (egr_tkeep),
    .egr_tuser     (egr_tuser),
    .egr_tdest     (egr_tdest),
    .egr_tlast     (egr_tlast),
    .egr_tvalid    (egr_tvalid),
    .egr_tready    (egr_tready),
    .egr_port_busy (egr_port_busy),
    .time_now      (time_now),
    .slice_id      (slice_id),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_first (ring_in_first),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_ring_in  (scan_ring_in),
    .scan_ring_out (scan_ring_out)
  );

  string test_name = "";
  bit verbose = 1'b0;
  bit trace = 1'b0;
  int errors = 0;
  int errors_at_test = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  bit checking = 1'b0;
  bit ring_checking = 1'b0;
  int reset_edges = 0;
  int ring_reset_edges = 0;
  hmr_slice_model model;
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
  int record_wait = 0;
  int record_wait_empty = 0;
  int record_wait_longest = 0;
`endif

  function automatic void fail(string message);
    errors++;
    if (errors <= 20 || verbose)
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
    $error("%s", message);
  endfunction

  // ingress drivers and monitors
  hmr_packet source [2][$];
  hmr_packet presented [2] = '{null, null};
  int presented_word [2] = '{0, 0};
  int gap_left [2] = '{-1, -1};
  int offer_percent [2] = '{100, 100};
  bit discarding [2] = '{1'b1, 1'b1};
  bit presented_kept [2] = '{1'b0, 1'b0};
  int packet_serial = 0;

  // a path at line rate earns three quarters of a word a cycle, and a word it could not place waits
  bit line_rate [2] = '{1'b0, 1'b0};
  int credit [2] = '{0, 0};
  // in bursts, as from a MAC, a packet starts once its words are earned and goes back to back
  bit burst_rate [2] = '{1'b0, 1'b0};
  int most_credit [2] = '{0, 0};
  // as from a MAC that cannot wait, words come due on a fixed timeline and one still untaken when
  // the next comes due is an overflow
  bit mac_rate [2] = '{1'b0, 1'b0};
  bit mac_timeline [2][$];
  longint mac_due [2] = '{0, 0};
  longint mac_taken [2] = '{0, 0};
  int overflows [2] = '{0, 0};
  int refusals [2] = '{0, 0};

  // measurement window
  bit measuring = 1'b0;
  longint window_cycles = 0;
  longint accepted_words [2] = '{0, 0};
  longint kept_words = 0;
  longint sent_words = 0;

  // egress monitor
  int ready_percent = 100;
  int busy_percent = 0;
  logic [7:0] random_busy = '0;
  logic [7:0] busy_hold = '0;
  logic [7:0] burst_ports = '0;
  logic [7:0] burst_busy = '0;
  int burst_left [8] = '{default: 0};
  byte unsigned egress_bytes [$];
  bit egress_open = 1'b0;
  int egress_port = 0;
  logic [9:0] egress_user = '0;
  bit [31:0] egress_first_now = '0;
  longint egress_first_cycle = 0;
  bit egress_stalled = 1'b0;
  logic [127:0] stalled_data = '0;
  logic [15:0] stalled_keep = '0;
  logic [10:0] stalled_user = '0;
  logic [2:0] stalled_dest = '0;
  logic stalled_last = 1'b0;
  bit [31:0] presented_now = '0;
  longint presented_cycle = 0;
  longint last_egress_cycle = 0;
  longint port_free_cycle [8] = '{default: 0};
  hmr_sent departures [$];
  bit record_departures = 1'b0;
  bit [31:0] header_nows [$];

  // headers taken at the ports
  typedef struct {
    int path;
    int flow;
    int rtp_sequence;
    longint cycle;
  } header_seen_t;
  bit record_headers = 1'b0;
  header_seen_t header_log [$];

  // time
  bit time_jump = 1'b0;
  logic [31:0] time_jump_value = '0;

  function automatic void take_word(int path);
    hmr_packet packet;
    int word;
    bit last;
    packet = presented[path];
    word = presented_word[path];
    last = word == packet.words() - 1;
    if (reset_edges >= 3)
      fail($sformatf("path %0d took a word during core reset", path));
    if (measuring)
      accepted_words[path]++;
    if (discarding[path] || reset_edges > 0) begin
      if (last && reset_edges == 0)
        discarding[path] = 1'b0;
      return;
    end
    if (word == 0) begin
      if (record_headers)
        header_log.push_back('{path, int'(packet.flow), int'(packet.rtp_sequence), cycle});
      model.header(path, packet, time_now, cycle);
      if (record_departures)
        header_nows.push_back(time_now);
      presented_kept[path] = model.keeps(model.open[path].decision);
      if (verbose || trace)
        $display("%0d: path %0d header of %s, %s, %0d copies", cycle, path, packet.describe(),
                 model.open[path].decision.name(), model.open[path].copies.size());
    end
    if (last && (verbose || trace))
      $display("%0d: path %0d end of packet %0d", cycle, path, packet.id);
    if (measuring && presented_kept[path])
      kept_words++;
    if (last)
      model.finish(path, packet.error, time_now, cycle);
  endfunction

  // sequences of flow 0 whose copies the model can neither order nor time, whose rounds check the
  // order instead
  bit loose_order [int];

  function automatic void release_expected();
    while (model.released.size() > 0) begin
      hmr_copy copy;
      copy = model.released.pop_front();
      if (copy.packet.flow == 0 && loose_order.exists(int'(copy.packet.rtp_sequence))) begin
        copy.any_order = 1'b1;
        copy.check_latest = 1'b0;
      end
      board.add(copy);
    end
  endfunction

  function automatic void drive_path(int path);
    if (line_rate[path] || burst_rate[path])
      credit[path] += 3;
    if (mac_rate[path] && in_tvalid[path] && in_tready[path] !== 1'b1)
      refusals[path]++;
    if (in_tvalid[path] && in_tready[path] === 1'b1) begin
      if (line_rate[path] || burst_rate[path])
        credit[path] -= 4;
      if (mac_rate[path])
        mac_taken[path]++;
      presented_word[path]++;
      if (presented_word[path] == presented[path].words())
        presented[path] = null;
    end
    if (presented[path] == null && source[path].size() == 0 && credit[path] > 4)
      credit[path] = 4;
    if (mac_rate[path] && mac_timeline[path].size() > 0 && mac_timeline[path].pop_front()) begin
      if (mac_due[path] > mac_taken[path])
        overflows[path]++;
      mac_due[path]++;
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
          && (mac_rate[path] ? mac_due[path] > mac_taken[path]
              : line_rate[path] ? credit[path] >= 4
              : burst_rate[path] ? presented_word[path] > 0
                                   || credit[path] >= 4 * presented[path].words()
              : offer_percent[path] >= 100 || $urandom_range(99) < offer_percent[path])) begin
        in_tdata[path] <= presented[path].word_data(presented_word[path]);
        in_tkeep[path] <= presented[path].word_keep(presented_word[path]);
        in_tuser[path] <= presented[path].word_user(presented_word[path]);
        in_tlast[path] <= presented_word[path] == presented[path].words() - 1;
        in_tvalid[path] <= 1'b1;
      end else begin
        in_tvalid[path] <= 1'b0;
        in_tdata[path] <= {4{$urandom}};
        in_tuser[path] <= 24'($urandom);
        in_tlast[path] <= 1'($urandom);
      end
    end
  endfunction

  function automatic void egress_word();
    if ($isunknown({egr_tlast, egr_tuser, egr_tdest, egr_tkeep})) begin
      fail("egress control bits unknown on a valid word");
      return;
    end
    if (!egress_open) begin
      egress_open = 1'b1;
      egress_port = egr_tdest;
      egress_user = egr_tuser[9:0];
      egress_first_now = presented_now;
      egress_first_cycle = cycle;
      egress_bytes.delete();
      if (presented_cycle - port_free_cycle[egress_port] > 24)
        fail($sformatf("copy started on port %0d, busy for the last %0d cycles", egress_port,
                       presented_cycle - port_free_cycle[egress_port]));
    end else if (egr_tdest != egress_port || egr_tuser[9:0] != egress_user)
      fail("egr_tdest or egr_tuser changed inside a packet");
    if (!egr_tlast) begin
      if (egr_tkeep !== 16'hFFFF)
        fail($sformatf("egr_tkeep %04h on a word that is not the last", egr_tkeep));
      if (egr_tuser[10] !== 1'b0)
        fail("error flag on a word that is not the last");
    end else if (egr_tkeep == 0 || ((egr_tkeep + 16'd1) & egr_tkeep) != 0)
      fail($sformatf("egr_tkeep %04h on the last word is not contiguous from byte 0", egr_tkeep));
    for (int b = 0; b < 16; b++)
      if (egr_tkeep[b])
        egress_bytes.push_back(egr_tdata[8 * b +: 8]);
    if (measuring)
      sent_words++;
    if (egr_tlast) begin
      hmr_sent sent;
      string problem;
      sent = new();
      sent.slice_index = egress_user[9:7];
      sent.port = egress_port;
      sent.output_flow = egress_user[6:0];
      sent.data = egress_bytes;
      sent.error = egr_tuser[10];
      sent.first_cycle = egress_first_cycle;
      sent.first_now = egress_first_now;
      egress_open = 1'b0;
      if (sent.slice_index != slice_id)
        fail($sformatf("egr_tuser names slice %0d, slice_id is %0d", sent.slice_index, slice_id));
      sent.slice_index = 0;
      if (verbose || trace)
        $display("%0d: egress port %0d output flow %0d, %0d bytes, first word presented at %0d",
                 cycle, sent.port, sent.output_flow, sent.data.size(), sent.first_now);
      problem = board.check(sent);
      if (problem != "")
        fail(problem);
      if (record_departures)
        departures.push_back(sent);
    end
  endfunction

  function automatic void monitor_egress();
    if (!checking || reset_edges > 0) begin
      egress_open = 1'b0;
      egress_stalled = 1'b0;
      if (checking && reset_edges >= 3 && egr_tvalid !== 1'b0)
        fail("egr_tvalid high during core reset");
      return;
    end
    if ($isunknown(egr_tvalid)) begin
      fail("egr_tvalid unknown");
      return;
    end
    if (egress_stalled) begin
      if (!egr_tvalid)
        fail("egr_tvalid fell before its word was taken");
      else if (egr_tdata !== stalled_data || egr_tkeep !== stalled_keep
               || egr_tuser !== stalled_user || egr_tdest !== stalled_dest
               || egr_tlast !== stalled_last)
        fail("egress word changed while it waited for egr_tready");
    end
    if (egr_tvalid) begin
      last_egress_cycle = cycle;
      if (!egress_stalled) begin
        presented_now = time_now;
        presented_cycle = cycle;
      end
      if (egr_tready)
        egress_word();
    end
    egress_stalled = egr_tvalid && !egr_tready;
    stalled_data = egr_tdata;
    stalled_keep = egr_tkeep;
    stalled_user = egr_tuser;
    stalled_dest = egr_tdest;
    stalled_last = egr_tlast;
  endfunction

  function automatic bit word_taken(int path);
    return checking && in_tvalid[path] && in_tready[path] === 1'b1;
  endfunction

  function automatic bit header_taken(int path);
    return word_taken(path) && presented_word[path] == 0 && !discarding[path] && reset_edges == 0;
  endfunction

  // tready rises 131 cycles after a core reset ends, whatever the reset's length
  longint reset_end_cycle = -1;
  bit ready_risen [2] = '{1'b1, 1'b1};

  function automatic void time_ready();
    for (int p = 0; p < 2; p++)
      if (checking && reset_end_cycle >= 0 && !ready_risen[p] && in_tready[p] === 1'b1) begin
        ready_risen[p] = 1'b1;
        if (cycle - reset_end_cycle - 1 != 131)
          fail($sformatf("tready of path %0d rose %0d cycles after the core reset ended, 131 expected", p,
                         cycle - reset_end_cycle - 1));
      end
  endfunction

  always @(posedge clk) begin
    int first;
    cycle++;
    if (rst_n === 1'b1 && reset_edges > 0) begin
      reset_end_cycle = cycle;
      ready_risen = '{1'b0, 1'b0};
    end
    reset_edges = rst_n === 1'b0 ? reset_edges + 1 : 0;
    time_ready();
    if (checking && (reset_edges == 0 || reset_edges >= 3))
      for (int p = 0; p < 2; p++) begin
        if ($isunknown(in_tready[p]))
          fail($sformatf("tready of path %0d unknown", p));
        else if (reset_edges >= 3 && in_tready[p])
          fail($sformatf("tready of path %0d high during core reset", p));
      end

    // both paths in the order of the header round robin
    first = model.first_path(header_taken(0), header_taken(1));
    for (int k = 0; k < 2; k++)
      if (word_taken(first ^ k))
        take_word(first ^ k);
    release_expected();
    monitor_egress();
    if (measuring) begin
      window_cycles++;
      for (int p = 0; p < 2; p++)
        if (credit[p] > most_credit[p])
          most_credit[p] = credit[p];
    end

    for (int p = 0; p < 2; p++)
      drive_path(p);
    egr_tready <= ready_percent >= 100 || $urandom_range(99) < ready_percent;
    for (int port = 0; port < 8; port++)
      if (!egr_port_busy[port])
        port_free_cycle[port] = cycle;
    if (cycle % 16 == 0)
      for (int port = 0; port < 8; port++)
        random_busy[port] = busy_percent > 0 && $urandom_range(99) < busy_percent;
    for (int port = 0; port < 8; port++)
      if (!burst_ports[port])
        burst_busy[port] = 1'b0;
      else if (burst_left[port] > 0)
        burst_left[port]--;
      else begin
        burst_busy[port] = !burst_busy[port];
        burst_left[port] = burst_busy[port] ? $urandom_range(97, 2) - 1 : $urandom_range(160, 10) - 1;
      end
    egr_port_busy <= random_busy | busy_hold | burst_busy;
    // a jump keeps the slot number modulo 512, so the release sees no extra slot boundary
    if (time_jump) begin
      logic [31:0] step;
      logic [31:0] offset;
      step = 32'd512 << board.slot_shift[0];
      offset = time_jump_value - time_now - 32'd1;
      time_now <= time_now + 32'd1 + offset - offset % step;
      time_jump = 1'b0;
    end else
      time_now <= time_now + 32'd1;
  end

  // ring master
  hmr_ring_request ring_queue [$];
  hmr_ring_request ring_outstanding [$];
  hmr_ring_request ring_second = null;
  hmr_ring_request ring_passing [$];
  int ring_tag = 0;
  longint node_last_head [16] = '{default: -1000};
  int ring_node_spacing = 0;
  bit ring_check_latency = 1'b1;
  bit ring_pause = 1'b0;
  int ring_latency = 2;
  bit ring_have_head = 1'b0;
  logic [31:0] ring_head_word = '0;
  longint ring_head_cycle = 0;
  int busy_answers = 0;
  logic [31:0] write_staging = '0;
  bit model_follows_writes = 1'b1;

  function automatic bit node_present(int node);
    return node == slice_id;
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
      if (request.kind == KIND_WRITE && data != 0)
        fail($sformatf("write answered with data %08h", data));
    end else
      fail($sformatf("response status %0d to the %s", request.status, request.describe()));
  endfunction

  function automatic bit ring_eligible(hmr_ring_request request);
    if (ring_cycle - node_last_head[request.node] < ring_node_spacing)
      return 1'b0;
    if (!node_present(request.node) || request.back_to_back)
      return 1'b1;
    foreach (ring_outstanding[i])
      if (ring_outstanding[i].node == request.node)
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
    ring_reset_edges = ring_rst_n === 1'b0 ? ring_reset_edges + 1 : 0;

    // output monitor
    if (ring_reset_edges == 1)
      ring_drop_all();
    if (ring_checking && ring_reset_edges != 1) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid unknown");
      else if (ring_reset_edges >= 2) begin
        if (ring_out_valid)
          fail("ring_out_valid high during ring reset");
      end else if (ring_out_valid) begin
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
    end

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
        request.sent = 1'b1;
        request.sent_cycle = ring_cycle + 1;
        node_last_head[request.node] = ring_cycle;
        ring_in_valid <= 1'b1;
        ring_in_first <= 1'b1;
        ring_in_data <= ring_head(request.kind, request.node, 0, request.tag, request.address);
        ring_second = request;
        if (request.kind == KIND_READ)
          request.data = '0;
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

  task automatic ring_issue(hmr_ring_request request);
    ring_queue.push_back(request);
    while (!request.done)
      @(posedge ring_clk);
  endtask

  function automatic void model_write(logic [15:0] address, logic [31:0] data);
    if (!model_follows_writes)
      return;
    if (address < 16'h1000)
      model.write_register(address, data);
    else if (address[0])
      write_staging = data;
    else if (address < 16'h6000) begin
      int row;
      row = (address & 16'h0FFF) >> 1;
      if (row < (address[15:12] == 2 ? 2 * FLOWS : FLOWS))
        model.write_row(address & 16'hF000, row, {write_staging, data});
    end
  endfunction

  // one access, retried on BUSY
  task automatic ring_access(input int node, input int kind, input logic [15:0] address,
                             input logic [31:0] data, output logic [31:0] result,
                             output int status, input bit retry_error = 1'b0,
                             input bit allow_lost = 1'b0);
    for (int attempt = 0; attempt < 200; attempt++) begin
      hmr_ring_request request;
      request = new(node, kind, address, data);
      ring_issue(request);
      status = request.status;
      result = request.result;
      if (status == STATUS_DONE) begin
        if (kind == KIND_WRITE && node == slice_id)
          model_write(address, data);
        return;
      end
      if (status == STATUS_BUSY)
        busy_answers++;
      else if (!(status == STATUS_ERROR && retry_error) && !(status == STATUS_LOST && allow_lost))
        return;
      repeat (4) @(posedge ring_clk);
    end
    fail($sformatf("ring access to node %0d address %04h never completed", node, address));
  endtask

  task automatic set_register(logic [15:0] address, logic [31:0] value);
    logic [31:0] result;
    int status;
    ring_access(slice_id, KIND_WRITE, address, value, result, status);
    if (status != STATUS_DONE)
      fail($sformatf("write of %04h answered with status %0d", address, status));
  endtask

  task automatic get_register(input logic [15:0] address, output logic [31:0] value);
    int status;
    ring_access(slice_id, KIND_READ, address, 0, value, status);
    if (status != STATUS_DONE)
      fail($sformatf("read of %04h answered with status %0d", address, status));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    get_register(address, value);
    if (value !== expected)
      fail($sformatf("%s reads %08h, expected %08h", name, value, expected));
  endtask

  task automatic set_row(logic [15:0] base, int row, logic [63:0] value);
    set_register(base + 16'(2 * row + 1), value[63:32]);
    set_register(base + 16'(2 * row), value[31:0]);
  endtask

  task automatic get_row(input logic [15:0] base, input int row, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    get_register(base + 16'(2 * row), low);
    get_register(base + 16'(2 * row + 1), high);
    value = {high, low};
  endtask

  task automatic expect_merge_row(int flow);
    logic [63:0] value;
    get_row(TABLE_MERGE, flow, value);
    if (value !== model.merge_row(flow))
      fail($sformatf("merge row of flow %0d reads %016h, expected %016h", flow, value,
                     model.merge_row(flow)));
  endtask

  // traffic
  function automatic hmr_packet new_packet(int flow, int rtp_sequence, int length,
                                           bit error = 1'b0, bit noisy = 1'b0);
    hmr_packet packet;
    packet_serial++;
    packet = new(packet_serial, 7'(flow), 16'(rtp_sequence), length, error, noisy);
    return packet;
  endfunction

  // lengths whose header fields are either whole or absent
  function automatic int pick_length(int shortest, int longest);
    int length;
    length = $urandom_range(longest, shortest);
    if (length > 25 && length < 34)
      length = 34;
    return length;
  endfunction

  task automatic send(int path, hmr_packet packet);
    source[path].push_back(packet);
  endtask

  task automatic send_both(hmr_packet packet, int blue_gap = 0);
    hmr_packet twin;
    twin = packet.clone();
    twin.gap = blue_gap;
    source[0].push_back(packet);
    source[1].push_back(twin);
  endtask

  function automatic bit traffic_idle();
    return source[0].size() == 0 && source[1].size() == 0 && presented[0] == null
           && presented[1] == null;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // wait for a quiet slice
  task automatic wait_idle(int limit = 40000, int quiet = 300);
    longint start;
    start = cycle;
    while (cycle - start < limit) begin
      @(posedge clk);
      if (traffic_idle() && board.pending() == 0 && cycle - last_egress_cycle > quiet
          && !board.waiting(time_now))
        return;
    end
    fail($sformatf("slice not idle after %0d cycles: %0d copies due, %0d and %0d packets waiting on red and blue",
                   limit, board.pending(), source[0].size() + (presented[0] != null),
                   source[1].size() + (presented[1] != null)));
    print_counters();
  endtask

  // flow configuration
  int next_output_flow = 0;
  int flow_sequence [FLOWS] = '{default: 0};

  task automatic configure_flow(int flow, int copies, int page = 0, int port = -1);
    logic [63:0] row;
    row = '0;
    for (int c = 0; c < copies; c++) begin
      int output_flow;
      output_flow = next_output_flow % FLOWS;
      next_output_flow++;
      row[11 * c + 10] = 1'b1;
      row[11 * c + 7 +: 3] = port >= 0 ? 3'(port) : 3'($urandom_range(7));
      row[11 * c +: 7] = 7'(output_flow);
      set_row(TABLE_HEADER_A, output_flow, {$urandom, $urandom});
      set_row(TABLE_HEADER_B, output_flow, {$urandom, $urandom});
    end
    set_row(TABLE_REPLICATION, page * FLOWS + flow, row);
  endtask

  task automatic configure_pacing(int slot_shift, int lead);
    set_register(REG_SLOT_SHIFT, slot_shift);
    set_register(REG_LEAD, lead);
    expect_register(REG_SLOT_SHIFT, slot_shift, "slot_shift");
    expect_register(REG_LEAD, lead, "lead");
    board.slot_shift[0] = slot_shift;
  endtask

  // counters against the model
  task automatic check_counters();
    string problems [$];
    logic [31:0] value;
    longint low;
    longint high;
    if (board.drain(problems) > 0)
      foreach (problems[i])
        fail(problems[i]);
    expect_register(REG_FREE_CELLS, 256, "free_cells");
    expect_register(REG_SENT, 32'(board.delivered_per_slice[0]), "sent_copies");
    for (int c = 0; c < COUNTERS; c++) begin
      low = model.count_low[c];
      high = model.count_high[c];
      if (c == COUNT_SLOT_DROPS) begin
        low = model.count_low[c] + board.lost_horizon[0];
        high = low + board.lost_other[0];
      end
      get_register(COUNTER_ADDRESS[c], value);
      if (value < low || value > high)
        fail($sformatf("%s reads %0d, expected %0d to %0d", COUNTER_NAME[c], value, low, high));
    end
  endtask

  task automatic print_counters();
    logic [31:0] value;
    string line;
    line = "";
    for (int c = 0; c < COUNTERS; c++) begin
      get_register(COUNTER_ADDRESS[c], value);
      line = {line, $sformatf(" %s %0d", COUNTER_NAME[c], value)};
    end
    $display("counters:%s", line);
  endtask

  // power-up reset
  task automatic power_up(int id);
    slice_id = 3'(id);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    checking = 1'b1;
    ring_checking = 1'b1;
    repeat (20) @(posedge clk);
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    model.core_reset();
    board.flush(0);
    discarding[0] = 1'b1;
    discarding[1] = 1'b1;
    wait_ready(400);

    // the first packet after reset is discarded, so a one-word packet goes first
    send(0, new_packet(127, 0, 16));
    send(1, new_packet(127, 0, 16));
    while (!traffic_idle())
      @(posedge clk);
  endtask

  task automatic wait_ready(int limit);
    longint start;
    start = cycle;
    while (!(in_tready[0] === 1'b1 && in_tready[1] === 1'b1)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("tready did not rise after reset");
        return;
      end
    end
  endtask

  // core reset alone
  task automatic core_reset(int length);
    @(posedge clk);
    rst_n <= 1'b0;
    @(posedge clk);
    model.core_reset();
    board.flush(0);
    discarding[0] = 1'b1;
    discarding[1] = 1'b1;
    repeat (length - 1) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    model.core_reset();
    board.flush(0);
    board.slot_shift[0] = 6;
  endtask

  // verdict
  task automatic finish_run();
    $display("%s: %0d copies sent and checked in %0d cycles", test_name, board.delivered, cycle);
`ifndef BENCH_PORTS_ONLY
    $display("%s: longest wait to join a queue %0d cycles", test_name, record_wait_longest);
`endif
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // store and send rates
  task automatic measure(int warm_up, int length, output longint stored, output longint sent_rate,
                         output longint red_rate, output longint blue_rate);
    wait_cycles(warm_up);
    accepted_words[0] = 0;
    accepted_words[1] = 0;
    kept_words = 0;
    sent_words = 0;
    window_cycles = 0;
    measuring = 1'b1;
    wait_cycles(length);
    measuring = 1'b0;
    stored = kept_words * 1000 / window_cycles;
    sent_rate = sent_words * 1000 / window_cycles;
    red_rate = accepted_words[0] * 1000 / window_cycles;
    blue_rate = accepted_words[1] * 1000 / window_cycles;
  endtask

  // sustained traffic on both paths
  task automatic stream(int flows, int packets, int shortest, int longest, int skew,
                        int first_flow = 0);
    int sequence_of [FLOWS];
    for (int f = 0; f < flows; f++)
      sequence_of[f] = $urandom_range(65535);
    for (int i = 0; i < packets; i++) begin
      int flow;
      flow = $urandom_range(flows - 1);
      send_both(new_packet(first_flow + flow, sequence_of[flow], pick_length(shortest, longest)),
                i == 0 ? skew : 0);
      sequence_of[flow]++;
    end
  endtask

  // reset values of the registers
  task automatic check_reset_values();
    expect_register(REG_ID, SLICE_ID_VALUE, "id");
    expect_register(REG_CONTROL, 0, "control");
    expect_register(REG_SLOT_SHIFT, 6, "slot_shift");
    expect_register(REG_LEAD, 400, "lead");
    expect_register(REG_ADMIT_CELLS, 32, "admit_cells");
    expect_register(REG_RESTART_LIMIT, 8, "restart_limit");
    for (int c = 0; c < COUNTERS; c++)
      expect_register(COUNTER_ADDRESS[c], 0, COUNTER_NAME[c]);
    expect_register(REG_FREE_CELLS, 256, "free_cells");
    expect_register(REG_SENT, 0, "sent_copies");
  endtask

  // ring reads of departure rows and of header rows that no copy uses, while copies start
  logic [63:0] header_rows [8];

  task automatic write_spare_header_rows();
    for (int r = 0; r < 8; r++) begin
      header_rows[r] = {$urandom, $urandom};
      set_row(r % 2 ? TABLE_HEADER_B : TABLE_HEADER_A, 120 + r / 2, header_rows[r]);
    end
  endtask

  task automatic read_tables_among_copies(int first_flow, int flows);
    logic [63:0] row;
    int r;
    get_row(TABLE_DEPARTURE, first_flow + $urandom_range(flows - 1), row);
    r = $urandom_range(7);
    get_row(r % 2 ? TABLE_HEADER_B : TABLE_HEADER_A, 120 + r / 2, row);
    if (row !== header_rows[r])
      fail($sformatf("header row %0d of table %s reads %016h during traffic, written %016h", 120 + r / 2,
                     r % 2 ? "B" : "A", row, header_rows[r]));
  endtask

  // the even address of a row reads the table, and the odd one only the staging register
  task automatic read_header_among_copies();
    logic [31:0] value;
    int r;
    r = $urandom_range(7);
    get_register((r % 2 ? TABLE_HEADER_B : TABLE_HEADER_A) + 16'(2 * (120 + r / 2)), value);
    if (value !== header_rows[r][31:0])
      fail($sformatf("header row %0d of table %s reads %08h in its low half during traffic, written %08h",
                     120 + r / 2, r % 2 ? "B" : "A", value, header_rows[r][31:0]));
  endtask

  task automatic test_basic();
    int flows [$];
    int copies_of [FLOWS];
    int sequence_of [FLOWS];
    logic [63:0] row;
    power_up(0);
    check_reset_values();
    configure_pacing(4, 300);
    while (flows.size() < 16) begin
      int flow;
      flow = $urandom_range(FLOWS - 1);
      if (flow inside {flows})
        continue;
      flows.push_back(flow);
      copies_of[flow] = $urandom_range(3, 1);
      sequence_of[flow] = $urandom_range(65535);
      configure_flow(flow, copies_of[flow]);
    end

    write_spare_header_rows();

    // page 1 sends every flow to the output flows of another
    foreach (flows[i]) begin
      get_row(TABLE_REPLICATION, flows[(i + 1) % flows.size()], row);
      set_row(TABLE_REPLICATION, FLOWS + flows[i], row);
    end

    offer_percent = '{35, 35};
    ready_percent = 85;
    busy_percent = 10;
    for (int phase = 0; phase < 2; phase++) begin
      for (int i = 0; i < 150; i++) begin
        int flow;
        int choice;
        int length;
        hmr_packet packet;
        flow = flows[$urandom_range(flows.size() - 1)];
        length = $urandom_range(99) < 80 ? pick_length(54, 400) : pick_length(6, 48);
        choice = $urandom_range(99);
        packet = new_packet(flow, sequence_of[flow], length, choice >= 97, 1'b1);
        sequence_of[flow]++;
        if (choice < 88)
          send_both(packet, i == 0 ? 12 : 0);
        else
          send(choice % 2, packet);
      end
      while (!traffic_idle())
        read_tables_among_copies(0, 48);
      wait_idle();
      if (phase == 0) begin
        set_register(REG_CONTROL, 1);
        busy_percent = 30;
      end
    end
    check_counters();
    for (int i = 0; i < 4; i++)
      expect_merge_row(flows[i]);
  endtask

  task automatic test_workload();
    longint stored;
    longint sent;
    longint red;
    longint blue;
    power_up($urandom_range(7));
    configure_pacing(2, 256);
    for (int f = 0; f < 16; f++)
      configure_flow(f, 1, 0, f % 8);
    offer_percent = '{100, 100};
    stream(16, 320, 200, 1400, 5);
    measure(2000, 8000, stored, sent, red, blue);
    $display("workload: red %0d, blue %0d words accepted per 1000 cycles", red, blue);
    $display("FIGURE store_words_per_kcycle %0d", stored);
    $display("FIGURE send_words_per_kcycle %0d", sent);
    if (red < 750 || blue < 750)
      fail($sformatf("paths accepted %0d and %0d words per 1000 cycles, below the line rate",
                     red, blue));
    if (stored < 950 || sent < 950)
      fail($sformatf("%0d kept words stored and %0d sent per 1000 cycles, 950 required", stored,
                     sent));
    wait_idle();
    print_counters();
    check_counters();
  endtask

  // red and blue copies of one packet, blue starting some cycles after red
  task automatic send_pair(int flow, int rtp_sequence, int length, bit red_error, bit blue_error,
                           int blue_gap);
    hmr_packet packet;
    hmr_packet twin;
    packet = new_packet(flow, rtp_sequence, length, red_error);
    twin = packet.clone();
    twin.error = blue_error;
    twin.gap = blue_gap;
    send(0, packet);
    send(1, twin);
  endtask

  task automatic pause(int count);
    while (!traffic_idle())
      @(posedge clk);
    wait_cycles(count);
    if (verbose)
      print_counters();
  endtask

  task automatic test_errors();
    hmr_packet packet;
    hmr_packet corrupted;
    power_up($urandom_range(7));
    configure_pacing(4, 400);
    for (int f = 0; f < 16; f++)
      configure_flow(f, f == 7 ? 3 : 1 + f % 2);

    // bad first copy, good second copy overlapping it
    send_pair(0, 100, 320, 1'b1, 1'b0, 3);
    pause(60);

    // bad first copy, good second copy after it
    send_pair(0, 101, 320, 1'b1, 1'b0, 80);
    pause(60);

    // both bad
    send_pair(0, 102, 200, 1'b1, 1'b1, 4);
    pause(60);

    // second copy judged one to three cycles after the bad first copy ended
    for (int delay = 1; delay <= 3; delay++) begin
      send_pair(1, 200 + delay, 128, 1'b1, 1'b0, 8 + delay);
      pause(60);
    end

    // bad copy on one path only
    send(0, new_packet(1, 210, 300, 1'b1));
    send(1, new_packet(1, 211, 300, 1'b1));
    pause(60);

    // first copy refused at admission, second kept
    set_register(REG_ADMIT_CELLS, 300);
    send(0, new_packet(2, 300, 256));
    pause(60);
    set_register(REG_ADMIT_CELLS, 32);
    send(1, new_packet(2, 300, 256));
    pause(60);

    // corrupted sequence far ahead on red
    for (int i = 0; i < 10; i++) begin
      packet = new_packet(3, 5000 + i, pick_length(54, 200));
      if (i == 4) begin
        corrupted = packet.clone();
        corrupted.rtp_sequence = 16'(5000 + i + 20000);
        corrupted.error = 1'b1;
        send(0, corrupted);
        send(1, packet);
      end else
        send_both(packet, i == 0 ? 2 : 0);
    end
    pause(60);

    // the same corruption with the good copy overlapping it on blue
    packet = new_packet(3, 5010, 400);
    corrupted = packet.clone();
    corrupted.rtp_sequence = 16'(5010 + 30000);
    corrupted.error = 1'b1;
    send(0, corrupted);
    packet.gap = 2;
    send(1, packet);
    pause(60);
    for (int i = 11; i < 14; i++)
      send_both(new_packet(3, 5000 + i, 100), 0);
    pause(60);

    // blue's copy after red's good copy ended (M1)
    packet = new_packet(8, 100, 200);
    send(0, packet);
    pause(40);
    send(1, packet.clone());
    pause(40);

    // both lose 101, then red and blue send 102 in turn (M2)
    send_both(new_packet(9, 100, 160), 2);
    pause(40);
    packet = new_packet(9, 102, 160);
    send(0, packet);
    pause(40);
    send(1, packet.clone());
    pause(40);
    send_both(new_packet(9, 103, 160), 2);
    pause(40);

    // blue's header of a far jump just after red's copy ended, the loop busy with other flows (M3)
    send_both(new_packet(10, 100, 100), 2);
    pause(40);
    for (int offset = 0; offset < 4; offset++) begin
      packet = new_packet(10, 140 + 40 * offset, 128);
      send(0, packet);
      for (int i = 0; i < 3; i++)
        send(0, new_packet(12, flow_sequence[12]++, 16));
      for (int i = 0; i < 8 + offset; i++)
        send(1, new_packet(11, flow_sequence[11]++, 16));
      send(1, packet.clone());
      pause(40);
    end

    // red's first packet of a flow corrupted far ahead and bad, blue's good (M8)
    packet = new_packet(13, 5, 200);
    corrupted = packet.clone();
    corrupted.rtp_sequence = 16'd30000;
    corrupted.error = 1'b1;
    send(0, corrupted);
    packet.gap = 4;
    send(1, packet);
    pause(40);
    for (int s = 6; s < 9; s++)
      send_both(new_packet(13, s, 120), 0);
    pause(40);

    // blue's standby ends before red's kept copy ends bad, first bad, then good
    offer_percent = '{40, 100};
    send_pair(14, 100, 256, 1'b1, 1'b1, 8);
    pause(60);
    send_pair(14, 101, 256, 1'b1, 1'b0, 8);
    pause(60);
    offer_percent = '{100, 100};

    // standby copies that end bad before the slow kept copy, in every context of either path
    for (int path = 0; path < 2; path++) begin
      offer_percent[path] = 100;
      offer_percent[1 - path] = 40;
      for (int i = 0; i < 4; i++) begin
        packet = new_packet(14, 102 + 4 * path + i, 256, i % 2 == 0);
        corrupted = packet.clone();
        corrupted.error = 1'b1;
        corrupted.gap = 8;
        send(1 - path, packet);
        send(path, corrupted);
        pause(60);
      end
    end
    offer_percent = '{100, 100};

    // blue's standby ends and its next header is taken before red's slow kept copy ends good
    for (int f = 16; f < 19; f++)
      configure_flow(f, 1);
    send_both(new_packet(16, 0, 64), 2);
    pause(40);
    offer_percent = '{40, 100};
    for (int round = 0; round < 4; round++) begin
      if (round % 2)
        send(1, new_packet(18, flow_sequence[18]++, 64));
      packet = new_packet(16, round + 1, 400);
      send(0, packet);
      corrupted = packet.clone();
      corrupted.gap = 8;
      send(1, corrupted);
      send(1, new_packet(17, 1000 * round, 160));
      pause(60);
    end
    offer_percent = '{100, 100};

    // a standby that ends bad with its own path's next packet right behind it, at every context
    for (int path = 0; path < 2; path++) begin
      offer_percent[path] = 100;
      offer_percent[1 - path] = 40;
      for (int round = 0; round < 8; round++) begin
        if (round % 2)
          send(path, new_packet(18, flow_sequence[18]++, 64));
        packet = new_packet(16, 100 + 8 * path + round, 256);
        corrupted = packet.clone();
        corrupted.error = 1'b1;
        corrupted.gap = 8;
        send(1 - path, packet);
        send(path, corrupted);
        send(path, new_packet(17, 4000 + flow_sequence[17]++, 200));
        pause(60);
      end
    end
    offer_percent = '{100, 100};

    // a bad one-word standby between runs of one-word packets on its own path
    offer_percent = '{100, 40};
    for (int round = 0; round < 4; round++) begin
      packet = new_packet(16, 200 + round, 640);
      send(1, packet);
      corrupted = packet.clone();
      corrupted.data = new[16](corrupted.data);
      corrupted.noise = new[1](corrupted.noise);
      corrupted.error = 1'b1;
      for (int i = 0; i < 6 + round; i++) begin
        hmr_packet short_packet;
        short_packet = new_packet(18, flow_sequence[18]++, 16);
        short_packet.gap = i == 0 ? 4 : 0;
        send(0, short_packet);
      end
      send(0, corrupted);
      for (int i = 0; i < 4; i++)
        send(0, new_packet(17, 4000 + flow_sequence[17]++, 16));
      pause(60);
    end
    offer_percent = '{100, 100};

    // a kept packet without a valid copy is freed by a walk
    set_row(TABLE_REPLICATION, 20, 64'd0);
    send_both(new_packet(20, 1, 200), 2);
    pause(60);

    // standby copies in turn through every context, the kept copy ending bad or good
    for (int i = 0; i < 24; i++) begin
      packet = new_packet(15, 400 + i, pick_length(64, 200), $urandom_range(1));
      corrupted = packet.clone();
      corrupted.error = $urandom_range(4) == 0;
      packet.gap = 4;
      corrupted.gap = i == 0 ? 6 : 4;
      send(0, packet);
      send(1, corrupted);
    end
    pause(60);

    // bad packets with copies already leaving, then freed
    wait_idle();
    configure_pacing(0, 24);
    send(0, new_packet(7, 40, 640, 1'b1));
    pause(400);
    send_pair(7, 41, 640, 1'b1, 1'b0, 5);
    pause(400);
    send(0, new_packet(7, 42, 640));
    pause(400);
    send_pair(6, 1, 48, 1'b1, 1'b0, 2);
    pause(100);

    wait_idle();
    print_counters();
    check_counters();
    for (int f = 0; f < 19; f++)
      expect_merge_row(f);
  endtask

  task automatic test_window();
    int scrambled [] = '{100, 101, 102, 105, 103, 101, 104, 106, 50, 107, 200, 201, 200, 170};
    hmr_packet packet;
    hmr_packet early;
    power_up($urandom_range(7));
    configure_pacing(4, 400);
    for (int f = 0; f < 8; f++)
      configure_flow(f, 1);

    // source jumps 2^15 + 1000 ahead on both paths
    for (int s = 1000; s < 1012; s++)
      send_both(new_packet(0, s, pick_length(54, 160)), s == 1000 ? 2 : 0);
    for (int k = 0; k < 12; k++)
      send_both(new_packet(0, 1012 + 32768 + 1000 + k, pick_length(54, 160)), 0);
    pause(40);

    // sequence wrap
    for (int s = 65530; s < 65542; s++)
      send_both(new_packet(1, s % 65536, pick_length(54, 160)), s == 65530 ? 3 : 0);
    pause(40);

    // losses, late packets and repeats on red
    foreach (scrambled[i])
      send(0, new_packet(2, scrambled[i], pick_length(54, 120)));
    pause(40);

    // a jump far ahead on both paths, taken provisionally
    send_both(new_packet(3, 10, 100), 2);
    send_both(new_packet(3, 11, 100), 0);
    send_both(new_packet(3, 500, 300), 0);
    send_both(new_packet(3, 501, 100), 0);
    pause(40);

    // merge state written over the ring
    wait_idle();
    set_row(TABLE_MERGE, 4, {7'd0, 8'd0, 1'b1, 32'd0, 16'd5000});
    send(0, new_packet(4, 5000, 100));
    send(0, new_packet(4, 4990, 100));
    send(0, new_packet(4, 4990, 100));
    pause(40);

    // restart disabled, then restart at the first packet out of the window
    wait_idle();
    set_register(REG_RESTART_LIMIT, 0);
    for (int s = 100; s < 106; s++)
      send_both(new_packet(5, s, 100), s == 100 ? 2 : 0);
    for (int s = 0; s < 6; s++)
      send_both(new_packet(5, 40000 + s, 100), 0);
    pause(40);
    wait_idle();
    set_register(REG_RESTART_LIMIT, 1);
    for (int s = 100; s < 104; s++)
      send_both(new_packet(6, s, 100), s == 100 ? 2 : 0);
    for (int s = 0; s < 4; s++)
      send_both(new_packet(6, 40000 + s, 100), 0);

    // blue two packets behind red across a jump of 2^15 + 8, red without the first (M7)
    wait_idle();
    set_register(REG_RESTART_LIMIT, 2);
    packet = new_packet(7, 1000 + 32768 + 8, 100);
    send(0, packet);
    send(0, new_packet(7, 1000 + 32768 + 9, 100));
    early = new_packet(7, 1000, 100);
    early.gap = 7;
    send(1, early);
    send(1, packet.clone());

    wait_idle();
    for (int f = 0; f < 8; f++)
      expect_merge_row(f);
    check_counters();
  endtask

  task automatic write_departure(int flow, bit valid, int unsigned spacing, logic [31:0] next);
    logic [63:0] row;
    row = '0;
    row[31:0] = next;
    row[51:32] = spacing;
    row[52] = valid;
    set_row(TABLE_DEPARTURE, flow, row);
  endtask

  task automatic burst(int path, int flow, int count, int length);
    for (int i = 0; i < count; i++)
      send(path, new_packet(flow, flow_sequence[flow]++, length));
    if (verbose) begin
      logic [63:0] row;
      while (!traffic_idle())
        @(posedge clk);
      wait_cycles(12);
      get_row(TABLE_DEPARTURE, flow, row);
      $display("%0d: departure row %0d reads %016h at time %0d, model %0d + %0d valid %0d/%0d", cycle,
               flow, row, time_now, model.departure_low[flow], model.departure_width[flow],
               model.departure_maybe_valid[flow], model.departure_maybe_invalid[flow]);
    end
  endtask

  // kept and refused packets, and copies sent or counted as dropped
  task automatic read_fates(output longint kept, output longint refused,
                            output longint settled);
    logic [31:0] value;
    get_register(REG_KEPT, value);
    kept = value;
    get_register(REG_REFUSED, value);
    refused = value;
    get_register(REG_SENT, value);
    settled = value;
    get_register(REG_SLOT_DROPS, value);
    settled += value;
  endtask

  task automatic test_pacing();
    int unsigned first;
    int unsigned last;
    logic [63:0] row;
    logic [31:0] stored;
    logic [31:0] value;
    longint kept;
    longint refused;
    longint settled;
    longint kept_before;
    longint refused_before;
    longint settled_before;
    power_up($urandom_range(7));
    for (int f = 0; f < 16; f++)
      configure_flow(f, f == 15 ? 3 : 1, 0, f == 15 ? -1 : f % 8);

    // earliest departure
    configure_pacing(0, 8);
    model.check_latest = 1'b1;
    model.latest_slack = 32;
    for (int i = 0; i < 16; i++) begin
      hmr_packet packet;
      packet = new_packet(0, flow_sequence[0]++, pick_length(54, 200));
      packet.gap = 60;
      send(i % 2, packet);
    end
    wait_idle();

    // red and blue headers of two flows in one cycle
    for (int i = 0; i < 8; i++) begin
      hmr_packet red;
      hmr_packet blue;
      red = new_packet(1, flow_sequence[1]++, 64);
      blue = new_packet(2, flow_sequence[2]++, 64);
      red.gap = 40;
      blue.gap = 40;
      send(0, red);
      send(1, blue);
    end
    wait_idle();

    // copies 255 slots ahead, at the far end of the wheel
    configure_pacing(6, 255 * 64);
    for (int i = 0; i < 3; i++) begin
      hmr_packet packet;
      packet = new_packet(0, flow_sequence[0]++, 100);
      packet.gap = 200;
      send(i % 2, packet);
    end
    wait_idle();

    // a lead one cycle short of the horizon lands 256 slots on, once the release has taken the current slot
    set_register(REG_LEAD, 256 * 64 - 1);
    for (int i = 1; i <= 3; i++) begin
      while (time_now % 64 != 16 * i)
        @(posedge clk);
      send(i % 2, new_packet(0, flow_sequence[0]++, 100));
      while (!traffic_idle())
        @(posedge clk);
    end
    wait_idle();

    // a copy that catches up with its packet, and table reads among copies
    // the release waits while the cut-through copy holds its port, so copies behind it may be dropped
    configure_pacing(0, 16);
    model.check_latest = 1'b0;
    model.release_lag = 1024;
    write_spare_header_rows();
    offer_percent = '{30, 60};
    send(0, new_packet(0, flow_sequence[0]++, 1280));
    for (int i = 0; i < 40; i++)
      send(1, new_packet(15, flow_sequence[15]++, 64));
    while (!traffic_idle())
      read_tables_among_copies(15, 3);
    offer_percent = '{100, 100};
    model.check_latest = 1'b1;
    wait_idle();
    model.release_lag = 0;

    // header rows read while short copies start, with the output often stalled between start and first word
    configure_pacing(0, 16);
    model.check_latest = 1'b0;
    ready_percent = 50;
    for (int i = 0; i < 120; i++) begin
      hmr_packet packet;
      packet = new_packet(15, flow_sequence[15]++, 64);
      packet.gap = 24;
      send(0, packet);
    end
    while (!traffic_idle() || board.pending() > 0)
      read_header_among_copies();
    ready_percent = 100;
    model.check_latest = 1'b1;
    wait_idle();

    // a copy dropped beyond the horizon leaves a passed departure row as it was
    configure_pacing(0, 300);
    for (int f = 1; f <= 4; f++) begin
      logic [31:0] passed;
      passed = time_now + 32'd400;
      write_departure(f, 1'b1, 77, passed);
      while (signed'(time_now - passed) < 4)
        @(posedge clk);
      send(f % 2, new_packet(f, flow_sequence[f]++, 64));
      while (!traffic_idle())
        @(posedge clk);
      wait_cycles(20);
      get_row(TABLE_DEPARTURE, f, row);
      if (row[31:0] !== passed || row[51:32] != 77)
        fail($sformatf("departure row %0d reads %016h after a dropped copy, written with time %08h",
                       f, row, passed));
    end
    wait_idle();

    // spacing of back-to-back copies
    configure_pacing(4, 200);
    model.check_spacing = 1'b1;
    model.latest_slack = 64;
    write_departure(1, 1'b0, 300, 0);
    write_departure(2, 1'b0, 1000, 0);
    write_departure(3, 1'b0, 0, 0);
    burst(0, 1, 4, 64);
    pause(100);
    burst(1, 2, 4, 64);
    pause(100);
    burst(0, 3, 4, 64);
    wait_idle();

    // burst past the horizon
    write_departure(4, 1'b0, 1500, 0);
    burst(0, 4, 6, 64);
    pause(2000);
    burst(0, 4, 2, 64);
    wait_idle();

    // eight copies for one slot
    model.check_latest = 1'b0;
    departures.delete();
    record_departures = 1'b1;
    for (int f = 5; f < 13; f++)
      send(f % 2, new_packet(f, flow_sequence[f]++, 64));
    wait_idle();
    record_departures = 1'b0;
    if (departures.size() == 8) begin
      first = departures[0].first_now;
      last = departures[0].first_now;
      foreach (departures[i]) begin
        if (signed'(departures[i].first_now - first) < 0)
          first = departures[i].first_now;
        if (signed'(departures[i].first_now - last) > 0)
          last = departures[i].first_now;
      end
      if (last - first < 7 * 16 - 16)
        fail($sformatf("eight copies of one slot left within %0d cycles", last - first));
    end else
      fail($sformatf("%0d of eight colliding copies seen", departures.size()));

    // spacing written with copies in flight
    configure_pacing(3, 200);
    model.check_latest = 1'b1;
    write_departure(13, 1'b0, 100, 0);
    model.any_order = 1'b1;
    burst(0, 13, 16, 64);
    while (!(presented_word[0] > 0 && source[0].size() <= 10))
      @(posedge clk);
    row = '0;
    row[51:32] = 300;
    set_register(TABLE_DEPARTURE + 16'(2 * 13 + 1), row[63:32]);
    model_follows_writes = 1'b0;
    model.departure_write_pending(13, row, time_now);
    set_register(TABLE_DEPARTURE + 16'(2 * 13), row[31:0]);
    model.departure_write_done(13, row);
    model_follows_writes = 1'b1;
    wait_idle();
    model.any_order = 1'b0;
    wait_cycles(4000);
    burst(0, 13, 5, 64);
    wait_idle();
    get_row(TABLE_DEPARTURE, 13, row);
    if (row[51:32] != 300 || (!row[52] && signed'(row[31:0] - time_now) > 0))
      fail($sformatf("departure row 13 reads %016h at time %08h, spacing 300 expected, valid while ahead",
                     row, time_now));

    // an idle flow across a forced wrap of the pacing time
    model.check_spacing = 1'b0;
    configure_pacing(0, 100);
    write_departure(14, 1'b0, 5000, 0);
    wait_idle();
    time_jump_value = 32'hFFFF_FDA8;
    time_jump = 1'b1;
    wait_cycles(8);
    while (time_now != 32'hFFFF_FFC4)
      @(posedge clk);
    send(0, new_packet(14, flow_sequence[14]++, 100));
    wait_idle();
    get_row(TABLE_DEPARTURE, 14, row);
    stored = row[31:0];
    time_jump_value = stored + 32'd3_000_000_000;
    time_jump = 1'b1;
    wait_cycles(8);
    send(1, new_packet(14, flow_sequence[14]++, 100));
    wait_idle();
    get_row(TABLE_DEPARTURE, 14, row);
    stored = row[31:0];
    while (signed'(time_now - stored) < 3000)
      @(posedge clk);
    model.scrub(time_now);
    time_jump_value = stored - 32'd1000;
    time_jump = 1'b1;
    wait_cycles(8);
    send(0, new_packet(14, flow_sequence[14]++, 100));
    wait_idle();

    // wheel held full by backpressure, counted from here because earlier flows have one copy
    configure_pacing(0, 100);
    model.check_latest = 1'b0;
    model.check_spacing = 1'b0;
    model.lossy = 1'b1;
    read_fates(kept_before, refused_before, settled_before);
    ready_percent = 0;
    for (int i = 0; i < 500; i++)
      send(0, new_packet(15, flow_sequence[15]++, i % 25 == 0 ? 1280 : 16));
    pause(3000);
    ready_percent = 100;
    wait_idle();
    model.lossy = 1'b0;
    print_counters();
    check_counters();
    read_fates(kept, refused, settled);
    kept -= kept_before;
    refused -= refused_before;
    settled -= settled_before;
    if (settled > 3 * kept || settled + 3 * refused < 3 * kept)
      fail($sformatf("%0d kept packets of three copies, but %0d copies sent or dropped and %0d refused",
                     kept, settled, refused));
  endtask

  task automatic test_ring();
    logic [31:0] field_mask [5] = '{32'h1, 32'hF, 32'hFFFFF, 32'h1FF, 32'hFF};
    logic [15:0] read_only [] = '{16'h0000, 16'h0008, 16'h0009, 16'h000A, 16'h000B, 16'h000C,
                                  16'h000D, 16'h000E, 16'h000F};
    logic [15:0] unmapped [] = '{16'h0006, 16'h0007, 16'h0010, 16'h0FFF, 16'h1100, 16'h2200,
                                 16'h3100, 16'h6000, 16'hFFFF};
    logic [15:0] tables [] = '{TABLE_MERGE, TABLE_REPLICATION, TABLE_DEPARTURE, TABLE_HEADER_A,
                               TABLE_HEADER_B};
    logic [31:0] value;
    logic [63:0] row;
    logic [63:0] other;
    hmr_ring_request first;
    hmr_ring_request second;
    hmr_ring_request requests [$];
    power_up(6);
    check_reset_values();

    // field widths
    for (int address = 1; address <= 5; address++) begin
      set_register(16'(address), 32'hFFFF_FFFF);
      expect_register(16'(address), field_mask[address - 1], "register field");
    end
    set_register(REG_CONTROL, 0);
    set_register(REG_SLOT_SHIFT, 6);
    set_register(REG_LEAD, 400);
    set_register(REG_ADMIT_CELLS, 32);
    set_register(REG_RESTART_LIMIT, 8);

    // read-only registers and addresses that name nothing
    foreach (read_only[i])
      set_register(read_only[i], 32'h5A5A_5A5A);
    check_reset_values();
    foreach (unmapped[i]) begin
      set_register(unmapped[i], 32'hDEAD_BEEF);
      expect_register(unmapped[i], 0, $sformatf("address %04h", unmapped[i]));
    end

    // table rows through the staging registers
    foreach (tables[t]) begin
      logic [15:0] base;
      base = tables[t];
      for (int r = 0; r < 2; r++) begin
        int index;
        index = base == TABLE_REPLICATION ? 255 - 100 * r : 127 - 90 * r;
        row = {$urandom, $urandom};
        if (base == TABLE_MERGE)
          row[63:57] = 0;
        if (base == TABLE_REPLICATION)
          row[63:33] = 0;
        if (base == TABLE_DEPARTURE) begin
          row[63:53] = 0;
          row[31:0] = time_now + 32'h4000_0000;
        end
        set_row(base, index, row);
        get_row(base, index, other);
        if (other !== row)
          fail($sformatf("row %0d of table %04h reads %016h, written %016h", index, base, other, row));
      end
    end
    set_row(TABLE_HEADER_A, 5, 64'h1111_2222_3333_4444);
    set_row(TABLE_HEADER_A, 6, 64'h5555_6666_7777_8888);
    get_register(TABLE_HEADER_A + 10, value);
    get_register(TABLE_HEADER_A + 12, value);
    expect_register(TABLE_HEADER_A + 11, 32'h5555_6666, "read staging after two row reads");
    expect_register(TABLE_HEADER_A + 13, 32'h5555_6666, "read staging read twice");
    set_register(TABLE_HEADER_A + 11, 32'hAAAA_0000);
    set_register(TABLE_HEADER_A + 11, 32'hBBBB_0000);
    set_register(TABLE_HEADER_A + 10, 32'hCCCC_0000);
    get_row(TABLE_HEADER_A, 5, row);
    if (row !== 64'hBBBB_0000_CCCC_0000)
      fail($sformatf("row written after two staging writes reads %016h", row));

    // back-to-back writes: the second is answered BUSY and retried
    for (int spacing = 2; spacing <= 3; spacing++) begin
      ring_node_spacing = spacing;
      first = new(6, KIND_WRITE, REG_LEAD, 111 + spacing);
      second = new(6, KIND_WRITE, REG_ADMIT_CELLS, 77 + spacing);
      second.back_to_back = 1'b1;
      ring_queue.push_back(first);
      ring_queue.push_back(second);
      while (!first.done || !second.done)
        @(posedge ring_clk);
      if (first.status != STATUS_DONE || second.status != STATUS_BUSY)
        fail($sformatf("writes %0d ring cycles apart answered %0d and %0d, DONE and BUSY expected",
                       spacing, first.status, second.status));
      ring_node_spacing = 0;
      set_register(REG_ADMIT_CELLS, 77 + spacing);
      expect_register(REG_LEAD, 111 + spacing, "lead after back-to-back writes");
      expect_register(REG_ADMIT_CELLS, 77 + spacing, "admit_cells after the retry");
    end

    // requests 32 ring cycles apart never see BUSY
    ring_node_spacing = 32;
    for (int i = 0; i < 12; i++) begin
      hmr_ring_request request;
      request = new(6, i % 3 == 2 ? KIND_READ : KIND_WRITE, i % 2 ? REG_LEAD : REG_RESTART_LIMIT,
                    i + 1);
      request.back_to_back = 1'b1;
      requests.push_back(request);
      ring_queue.push_back(request);
    end
    foreach (requests[i]) begin
      while (!requests[i].done)
        @(posedge ring_clk);
      if (requests[i].status != STATUS_DONE)
        fail($sformatf("the %s, 32 cycles after the last, answered %0d", requests[i].describe(),
                       requests[i].status));
    end
    ring_node_spacing = 0;
    expect_register(REG_LEAD, 10, "lead after spaced writes");
    expect_register(REG_RESTART_LIMIT, 11, "restart_limit after spaced writes");

    // messages that pass the node unchanged
    requests.delete();
    for (int node = 0; node < 16; node++)
      if (node != 6) begin
        hmr_ring_request request;
        request = new(node, node % 2 ? KIND_WRITE : KIND_READ, 16'(node * 4099), node * 99);
        ring_queue.push_back(request);
      end
    begin
      hmr_ring_request request;
      request = new(6, KIND_RESERVED, 16'h1234, 32'h5678);
      request.tag = 9;
      ring_queue.push_back(request);
      request = new(6, KIND_RESPONSE, 16'h0003, 32'h9ABC);
      request.tag = 10;
      ring_queue.push_back(request);
    end
    while (ring_queue.size() > 0 || ring_passing.size() > 0)
      @(posedge ring_clk);

    // answer behind a full ring
    ring_check_latency = 1'b0;
    first = new(6, KIND_READ, TABLE_HEADER_A + 12, 0);
    ring_queue.push_back(first);
    for (int i = 0; i < 40; i++) begin
      hmr_ring_request request;
      request = new(12, KIND_WRITE, 16'(i), $urandom);
      ring_queue.push_back(request);
    end
    while (!first.done)
      @(posedge ring_clk);
    if (first.status != STATUS_DONE || first.result != 32'h7777_8888)
      fail($sformatf("read behind a full ring answered %0d with %08h", first.status, first.result));
    while (ring_queue.size() > 0 || ring_passing.size() > 0)
      @(posedge ring_clk);
    ring_check_latency = 1'b1;
    $display("ring: %0d BUSY answers retried", busy_answers);
  endtask

  // packets whose middle words carry flow 0 in tuser, so a word taken as a header shows
  task automatic noisy_stream(int packets, int flows);
    for (int i = 0; i < packets; i++) begin
      hmr_packet packet;
      int flow;
      flow = $urandom_range(flows - 1);
      packet = new_packet(flow, flow_sequence[flow]++, pick_length(160, 400), 1'b0, 1'b1);
      foreach (packet.noise[w])
        packet.noise[w][22:16] = 0;
      send_both(packet, i == 0 ? 3 : 0);
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [63:0] row;
    int status;
    hmr_ring_request held;
    power_up($urandom_range(7));
    for (int f = 0; f < 4; f++)
      configure_flow(f, 1);
    model.check_latest = 1'b1;
    model.latest_slack = 96;
    // both paths keep copies while they resume after a reset, so copies of 64-cycle slots slip
    board.allow_slip[0] = 1'b1;
    offer_percent = '{25, 25};

    // rows that the sweep must clear
    set_row(TABLE_MERGE, 100, {15'd0, 1'b1, 32'hFFFF, 16'd77});
    write_departure(100, 1'b1, 10, time_now + 32'h4000_0000);

    // core reset alone with both paths in mid-packet, ERROR answers meanwhile
    noisy_stream(400, 4);
    wait_cycles(1500);
    while (!(presented[0] != null && presented_word[0] > 0 && presented[1] != null
             && presented_word[1] > 0))
      @(posedge clk);
    fork
      core_reset(24);
      begin
        wait_cycles(6);
        ring_access(slice_id, KIND_READ, REG_ID, 0, value, status);
        if (status != STATUS_ERROR)
          fail($sformatf("read during core reset answered %0d, ERROR expected", status));
      end
    join
    ring_check_latency = 1'b0;
    ring_access(slice_id, KIND_READ, REG_ID, 0, value, status, 1'b1);
    if (status != STATUS_DONE || value != SLICE_ID_VALUE)
      fail($sformatf("first read after core reset gave %08h, status %0d", value, status));
    get_row(TABLE_MERGE, 100, row);
    if (row !== 0)
      fail($sformatf("merge row 100 reads %016h after core reset", row));
    get_row(TABLE_DEPARTURE, 100, row);
    if (row !== 0)
      fail($sformatf("departure row 100 reads %016h after core reset", row));
    ring_check_latency = 1'b1;
    wait_cycles(1500);

    // ring reset alone in mid-request, traffic goes on
    fork
      begin
        ring_access(slice_id, KIND_WRITE, REG_RESTART_LIMIT, 9, value, status);
        if (status == STATUS_DONE)
          model.restart_limit = 9;
      end
      begin
        repeat (3) @(posedge ring_clk);
        ring_pause = 1'b1;
        ring_rst_n <= 1'b0;
        repeat (6) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
        ring_pause = 1'b0;
      end
    join
    begin
      hmr_ring_request pass;
      pass = new(12, KIND_WRITE, 16'h0042, 32'h4242);
      ring_queue.push_front(pass);
    end
    ring_access(slice_id, KIND_READ, REG_ID, 0, value, status, 1'b1);
    if (status != STATUS_DONE || value != SLICE_ID_VALUE)
      fail($sformatf("first read after ring reset gave %08h, status %0d", value, status));
    get_register(REG_RESTART_LIMIT, value);
    if (value != 8 && value != 9)
      fail($sformatf("restart_limit reads %0d after a write cut by ring reset", value));
    model.restart_limit = value;
    set_register(REG_LEAD, 400);
    expect_register(REG_LEAD, 400, "lead written after ring reset");
    wait_cycles(1000);

    // core reset while a ring request is held
    ring_check_latency = 1'b0;
    held = new(slice_id, KIND_READ, TABLE_MERGE + 2, 0);
    ring_queue.push_back(held);
    while (!held.sent)
      @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
    core_reset(8);
    while (!held.done)
      @(posedge ring_clk);
    if (held.status != STATUS_DONE && held.status != STATUS_ERROR)
      fail($sformatf("request held across a core reset answered %0d", held.status));
    ring_access(slice_id, KIND_READ, REG_ID, 0, value, status, 1'b1);
    wait_cycles(1000);

    // a one-cycle core reset is not missed
    core_reset(1);
    ring_access(slice_id, KIND_READ, REG_FREE_CELLS, 0, value, status, 1'b1);
    expect_register(REG_SLOT_SHIFT, 6, "slot_shift after a one-cycle reset");
    ring_check_latency = 1'b1;

    wait_idle(80000);
    check_counters();
  endtask

  // both paths at line rate, blue a few cycles behind red with the same packets
  task automatic line_rate_phase(int length, int bad_every);
    longint stored;
    longint sent;
    longint red;
    longint blue;
    int packets;
    packets = 6200 * 3 / 4 / ((length + 15) / 16);
    for (int i = 0; i < packets; i++) begin
      hmr_packet packet;
      int flow;
      flow = $urandom_range(7);
      packet = new_packet(flow, flow_sequence[flow]++, length);
      send_both(packet, i == 0 ? 2 : 0);
      if (bad_every > 0 && i % bad_every == bad_every / 2)
        packet.error = 1'b1;
    end
    line_rate = '{1'b1, 1'b1};
    measure(1000, 4000, stored, sent, red, blue);
    $display("%0d-byte packets at line rate: red %0d, blue %0d accepted, %0d stored, %0d sent per 1000 cycles",
             length, red, blue, stored, sent);
    if (red * 100 < 750 * 99 || blue * 100 < 750 * 99)
      fail($sformatf("%0d-byte packets: paths accepted %0d and %0d words per 1000 cycles of 750 offered",
                     length, red, blue));
    if (stored * 100 < 750 * 99)
      fail($sformatf("%0d-byte packets: %0d kept words stored per 1000 cycles", length, stored));
    if (sent * 100 < stored * 99)
      fail($sformatf("%0d-byte packets: %0d words sent per 1000 cycles, %0d stored", length, sent,
                     stored));
    wait_idle();
    line_rate = '{1'b0, 1'b0};
  endtask

  // four long copies wait for port 7 and hold 200 cells
  task automatic hold_cells(int flow);
    busy_hold[7] = 1'b1;
    for (int i = 0; i < 4; i++)
      send(i % 2, new_packet(flow, flow_sequence[flow]++, 3200));
    while (!traffic_idle())
      @(posedge clk);
    wait_cycles(200);
  endtask

  task automatic release_cells();
    busy_hold[7] = 1'b0;
    wait_idle(60000);
  endtask

  // One-cell copies wait for port 7, so the head of each packet without a copy lies one cell higher.
  // Slots of 4 cycles let the copies leave the wheel as they come, so that they wait in the egress
  // list and port 7's queue instead of keeping cells in reserve from the wheel.
  task automatic climb_cells(int held_flow, int empty_flow, int steps);
    configure_pacing(2, 64);
    busy_hold[7] = 1'b1;
    for (int i = 0; i < steps; i++) begin
      send(0, new_packet(held_flow, flow_sequence[held_flow]++, 64));
      send(0, new_packet(empty_flow, flow_sequence[empty_flow]++, 96 + 32 * (i % 3)));
    end
    while (!traffic_idle())
      @(posedge clk);
    wait_cycles(200);
    release_cells();
    expect_register(REG_FREE_CELLS, 256, "free_cells after packets without a copy at every head cell");
  endtask

  // One-cell copies held in the wheel by a lead of 180 slots, above hold_cells cells of long packets
  // whose copies wait for port 6, so that each copy's head lies one cell higher. A copy in the wheel
  // keeps a cell in reserve, so each round climbs about half the cells left.
  task automatic climb_heads(int held_flow, int empty_flow, int hold_flow, int hold_cells, int steps);
    int holds;
    holds = 0;
    configure_pacing(0, 16);
    busy_hold[6] = 1'b1;
    for (int cells = hold_cells; cells > 0; cells -= 50) begin
      send(0, new_packet(hold_flow, flow_sequence[hold_flow]++, 64 * (cells > 50 ? 50 : cells)));
      holds++;
    end
    while (!traffic_idle())
      @(posedge clk);
    wait_cycles(200);

    configure_pacing(3, 1440);
    set_register(REG_ADMIT_CELLS, 2);
    for (int i = 0; i < steps; i++) begin
      send(0, new_packet(held_flow, flow_sequence[held_flow]++, 64));
      send(0, new_packet(empty_flow, flow_sequence[empty_flow]++, 16));
    end
    while (!traffic_idle() || board.pending() > holds)
      @(posedge clk);
    busy_hold[6] = 1'b0;
    wait_idle(20000, 40);
    set_register(REG_ADMIT_CELLS, 32);
    expect_register(REG_FREE_CELLS, 256, $sformatf("free_cells after copies with heads above %0d held cells",
                                                   hold_cells));
  endtask

  // One-cell copies wait for port 7 above about 170 held cells, so the head of each long packet
  // between them lies one cell higher. The long packet's copy starts before its tail is written, so
  // it frees nothing and the packet is left to a freeing walk.
  task automatic climb_walks(int held_flow, int long_flow, int steps);
    configure_pacing(0, 16);
    busy_hold[7] = 1'b1;
    for (int i = 0; i < 3; i++)
      send(0, new_packet(held_flow, flow_sequence[held_flow]++, 3200));
    send(0, new_packet(held_flow, flow_sequence[held_flow]++, 1280));
    for (int i = 0; i < steps; i++) begin
      send(0, new_packet(held_flow, flow_sequence[held_flow]++, 64));
      send(0, new_packet(long_flow, flow_sequence[long_flow]++, 640));
    end
    while (!traffic_idle())
      @(posedge clk);
    wait_cycles(200);
    release_cells();
    expect_register(REG_FREE_CELLS, 256, "free_cells after walks of packets that their copies left");
  endtask

  task automatic test_buffer();
    int lengths [] = '{80, 144};
    int climb_holds [] = '{0, 100, 150, 175, 200, 215, 225, 232, 240, 245};
    int climb_steps [] = '{110, 60, 40, 28, 18, 12, 6, 4, 2, 1};
    int second_flow;
    logic [31:0] value;
    power_up($urandom_range(7));
    configure_pacing(2, 256);
    for (int f = 0; f < 8; f++)
      configure_flow(f, 1, 0, f);

    // short packets at line rate on both paths
    foreach (lengths[i])
      line_rate_phase(lengths[i], 0);

    // standby copies stored at line rate and placed when red ends bad
    line_rate_phase(144, 8);

    // packets without a copy, freed by walks, at every head cell up to the admission limit
    configure_flow(16, 1, 0, 7);
    set_row(TABLE_REPLICATION, 17, 64'd0);
    climb_cells(16, 17, 115);
    configure_flow(19, 1, 0, 6);
    foreach (climb_holds[i])
      climb_heads(16, 17, 19, climb_holds[i], climb_steps[i]);
    configure_pacing(2, 256);

    // egress stalls in mid-cell while cells are freed and taken again
    for (int f = 8; f < 12; f++)
      configure_flow(f, 2);
    ready_percent = 30;
    offer_percent = '{8, 8};
    for (int i = 0; i < 160; i++) begin
      int flow;
      flow = 8 + $urandom_range(3);
      send_both(new_packet(flow, flow_sequence[flow]++, pick_length(17, 200)), i == 0 ? 2 : 0);
    end
    wait_idle(60000);
    ready_percent = 100;
    offer_percent = '{100, 100};

    // the last copy walks a packet still arriving while cells run short (M4)
    configure_pacing(0, 16);
    configure_flow(12, 1, 0, 7);
    configure_flow(14, 1, 0, 2);
    second_flow = (next_output_flow + 1) % FLOWS;
    configure_flow(13, 2, 0, 0);
    hold_cells(12);
    set_register(REG_ADMIT_CELLS, 8);
    write_departure(second_flow, 1'b1, 2000, time_now + 32'd856);
    line_rate = '{1'b1, 1'b1};
    send(0, new_packet(13, flow_sequence[13]++, 1280));
    for (int i = 0; i < 6; i++)
      send(1, new_packet(14, flow_sequence[14]++, 256));
    while (!traffic_idle())
      @(posedge clk);
    line_rate = '{1'b0, 1'b0};
    wait_cycles(300);
    release_cells();
    expect_register(REG_FREE_CELLS, 256, "free_cells after the walk of an arriving packet");

    // a bad packet freed by its walk while the other path takes cells near the limit (M5)
    configure_pacing(0, 64);
    configure_flow(15, 2, 0, 3);
    hold_cells(12);
    get_register(REG_FREE_CELLS, value);
    set_register(REG_ADMIT_CELLS, value - 4);
    model.lossy = 1'b1;
    send(0, new_packet(15, flow_sequence[15]++, 192, 1'b1));
    offer_percent = '{100, 40};
    for (int i = 0; i < 24; i++) begin
      hmr_packet packet;
      packet = new_packet(14, flow_sequence[14]++, 64);
      packet.gap = i == 0 ? 40 : 2;
      send(1, packet);
    end
    while (!traffic_idle())
      @(posedge clk);
    wait_cycles(300);
    model.lossy = 1'b0;
    offer_percent = '{100, 100};
    release_cells();
    set_register(REG_ADMIT_CELLS, 32);

    // last copies that start ahead of their tails, at head cells near 183
    configure_flow(18, 1, 0, 2);
    climb_walks(12, 18, 24);

    check_counters();
  endtask

  // registers 0x0008 to 0x000F, counters and free_cells
  typedef longint counts_t [8];
  localparam string COUNT_NAME [8] = '{"kept_packets", "duplicate_packets", "standby_placed",
                                       "slot_drops", "refused_packets", "bad_packets", "free_cells",
                                       "sent_copies"};
  localparam int FREE_INDEX = 6;
  localparam int UNCHECKED = -1;

  task automatic read_counts(output counts_t counts);
    logic [31:0] value;
    for (int i = 0; i < 8; i++) begin
      get_register(REG_KEPT + 16'(i), value);
      counts[i] = value;
    end
  endtask

  // steps of the counters between two readings, and free_cells as read
  function automatic bit expect_steps(counts_t opening, counts_t closing, int expected [8],
                                      string label);
    bit good;
    good = 1'b1;
    for (int i = 0; i < 8; i++) begin
      longint seen;
      if (expected[i] == UNCHECKED)
        continue;
      seen = i == FREE_INDEX ? closing[i] : closing[i] - opening[i];
      if (seen != expected[i]) begin
        fail($sformatf("%s: %s %s %0d, expected %0d", label, COUNT_NAME[i],
                       i == FREE_INDEX ? "reads" : "stepped by", seen, expected[i]));
        good = 1'b0;
      end
    end
    return good;
  endfunction

  task automatic expect_window(int flow, logic [15:0] next, logic [31:0] taken, string label);
    logic [63:0] row;
    get_row(TABLE_MERGE, flow, row);
    if (row[15:0] !== next || (row[47:16] & taken) !== taken || row[48] !== 1'b1)
      fail($sformatf("%s: merge row of flow %0d reads %016h, next %0d with window bits %08h expected",
                     label, flow, row, next, taken));
  endtask

  localparam int HANDOVER_WORDS [3] = '{4, 5, 8};

  // bytes 6 to 11 pass the header rewrite unchanged and name a packet
  function automatic longint packet_mark(byte unsigned data []);
    longint mark;
    mark = 0;
    for (int b = 6; b < 12; b++)
      mark = (mark << 8) | longint'(data[b]);
    return mark;
  endfunction

  // S of the given length, S+1 bad on red only, and S+2, blue lag cycles behind
  int handover_sequence [longint];

  task automatic send_handover(int start, int length, int lag);
    hmr_packet packet;
    hmr_packet twin;
    packet = new_packet(0, start, length);
    send(0, packet);
    twin = packet.clone();
    twin.gap = lag;
    send(1, twin);
    packet = new_packet(0, start + 1, 16, 1'b1);
    send(0, packet);
    twin = packet.clone();
    twin.error = 1'b0;
    send(1, twin);
    packet = new_packet(0, start + 2, 16);
    send(0, packet);
    send(1, packet.clone());
    for (int k = 0; k < 3; k++)
      handover_sequence[packet_mark(source[0][source[0].size() - 3 + k].data)] = start + k;
  endtask

  // S, S+1 and S+2 of one round in sequence order
  function automatic void expect_handover_order(int start, string label);
    int last;
    last = -1;
    foreach (departures[i]) begin
      int position;
      if (!handover_sequence.exists(packet_mark(departures[i].data)))
        continue;
      position = handover_sequence[packet_mark(departures[i].data)] - start;
      if (position < 0 || position > 2)
        continue;
      if (position < last)
        fail($sformatf("%s: packet %0d of S, S+1 and S+2 left at %0d, after packet %0d", label,
                       position, departures[i].first_now, last));
      else
        last = position;
    end
  endfunction

  // red keeps S and S+1, S+1 ends bad and blue's copy of it must take its place
  task automatic test_standby_handover();
    string setups [4] = '{"", " after a red packet", " after a blue packet", " after a pair"};
    counts_t opening;
    counts_t closing;
    int start;
    hmr_packet packet;
    hmr_packet twin;
    power_up($urandom_range(7));
    configure_pacing(2, 64);
    configure_flow(0, 1);
    configure_flow(1, 1);
    start = 1000;
    send_both(new_packet(0, start++, 64), 2);
    wait_idle();

    // blue 0 to 2 cycles behind, with the header and bank turns left in each state
    for (int lag = 0; lag <= 2; lag++)
      for (int setup = 0; setup < 4; setup++) begin
        string label;
        label = $sformatf("blue %0d cycles behind%s", lag, setups[setup]);
        packet = new_packet(1, flow_sequence[1]++, 16);
        if (setup == 1 || setup == 3)
          send(0, packet);
        if (setup == 2 || setup == 3)
          send(1, packet.clone());
        wait_idle(3000);
        read_counts(opening);

        send_handover(start, 64, lag);
        start += 3;
        wait_idle(3000);

        // with blue behind, red keeps all three and blue's S+1 is placed when red's ends bad
        read_counts(closing);
        if (lag == 1)
          void'(expect_steps(opening, closing, '{3, 3, 1, 0, 0, 1, 256, 3}, label));
        else begin
          void'(expect_steps(opening, closing, '{UNCHECKED, UNCHECKED, UNCHECKED, 0, 0, UNCHECKED,
                                                 256, 3}, label));
          if (closing[0] + closing[1] - opening[0] - opening[1] != 6)
            fail($sformatf("%s: %0d kept and %0d duplicates, six copies expected together", label,
                           closing[0] - opening[0], closing[1] - opening[1]));
        end
        if (lag == 2 && closing[0] + closing[2] - opening[0] - opening[2] != 4)
          fail($sformatf("%s: %0d kept and %0d standby placed, four expected together", label,
                         closing[0] - opening[0], closing[2] - opening[2]));
        expect_window(0, 16'(start), 32'h7, label);
        if (errors > errors_at_test)
          return;
      end

    // short packets just ahead of S on both paths hold red's S words in its skid buffer, so
    // red's S+1 header and then blue's are taken before red's end of S reaches the loop
    for (int lag = 1; lag <= 2; lag++)
      for (int ahead = 1; ahead <= 2; ahead++)
        foreach (HANDOVER_WORDS[i]) begin
          string label;
          label = $sformatf("blue %0d cycles behind, S of %0d words after %s", lag,
                            HANDOVER_WORDS[i], ahead == 1 ? "a one-word packet" : "two two-word packets");
          read_counts(opening);
          for (int k = 0; k < ahead; k++) begin
            packet = new_packet(1, flow_sequence[1]++, 16 * ahead);
            send(0, packet);
            twin = packet.clone();
            twin.gap = k == 0 ? lag : 0;
            send(1, twin);
          end
          send_handover(start, 16 * HANDOVER_WORDS[i], 0);
          start += 3;
          wait_idle(3000, 40);

          // S+1 sent once, from blue's copy placed when red's ends bad
          read_counts(closing);
          void'(expect_steps(opening, closing, '{UNCHECKED, UNCHECKED, UNCHECKED, 0, 0, 1, 256,
                                                 3 + ahead}, label));
          if (closing[0] + closing[1] - opening[0] - opening[1] != 6 + 2 * ahead
              || closing[0] + closing[2] - opening[0] - opening[2] != 4 + ahead)
            fail($sformatf("%s: %0d kept, %0d duplicates and %0d standby placed", label,
                           closing[0] - opening[0], closing[1] - opening[1],
                           closing[2] - opening[2]));
          expect_window(0, 16'(start), 32'h7, label);
          if (errors > errors_at_test) begin
            report_missing();
            return;
          end
        end
    check_counters();

    // one-word packets of a three-copy flow on red alone hold the pacer's placement queue, so the
    // loop takes headers ahead of red's second requests and red's end of S waits behind those of
    // the packets before it, at any skid depth. Blue's S+1 header comes while an earlier end of red
    // is in the loop. Blue's headers reach the port before red's but the loop takes red's first,
    // and the reference model judges in port order, so these rounds check their own counts.
    configure_ports(2, 3, 0);
    for (int ahead = 5; ahead <= 6; ahead++)
      for (int words = 1; words <= 2; words++) begin
        int rounds;
        int red_first;
        string label;
        label = $sformatf("%0d red packets of three copies ahead of a %s S", ahead,
                          words == 1 ? "one-word" : "two-word");
        read_counts(opening);
        rounds = 0;
        red_first = 0;
        for (int lag = 8 * ahead - 17; lag <= 8 * ahead - 11; lag += 2) begin
          longint taken [2];
          for (int k = 0; k < ahead; k++)
            send(0, new_packet(2, flow_sequence[2]++, 16));
          header_log.delete();
          record_headers = 1'b1;
          departures.delete();
          record_departures = 1'b1;
          loose_order[start + 1] = 1'b1;
          loose_order[start + 2] = 1'b1;
          send_handover(start, 16 * words, lag);
          rounds++;
          wait_idle(3000, 40);
          record_headers = 1'b0;
          record_departures = 1'b0;
          expect_handover_order(start, label);
          taken = '{-1, -1};
          foreach (header_log[i])
            if (header_log[i].flow == 0 && header_log[i].rtp_sequence == (start + 1) % 65536)
              taken[header_log[i].path] = header_log[i].cycle;
          if (taken[0] >= 0 && taken[1] >= 0 && taken[0] < taken[1])
            red_first++;
          start += 3;
          if (errors > errors_at_test) begin
            $display("standby_handover: %s, blue's S sent %0d cycles after red's first packet",
                     label, lag);
            report_missing();
            return;
          end
        end

        // S+1 of every round sent once, from blue's copy. A blue S+1 header that arrives first and
        // is held for blue's standby of S keeps red's S+1 behind it, and is then kept itself with
        // red's bad copy a duplicate, so that round places no standby and counts no bad packet.
        // Every round whose red S+1 header arrived first places one.
        read_counts(closing);
        void'(expect_steps(opening, closing, '{UNCHECKED, UNCHECKED, UNCHECKED, 0, 0, UNCHECKED, 256,
                                               rounds * (3 * ahead + 3)}, label));
        if (closing[2] - opening[2] != closing[5] - opening[5] || closing[2] - opening[2] < red_first
            || closing[2] - opening[2] > rounds)
          fail($sformatf("%s: standby_placed stepped by %0d and bad_packets by %0d in %0d rounds, %0d of them with red's S+1 first",
                         label, closing[2] - opening[2], closing[5] - opening[5], rounds, red_first));
        if (closing[0] + closing[1] - opening[0] - opening[1] != rounds * (ahead + 6)
            || closing[0] - opening[0] != rounds * (ahead + 3))
          fail($sformatf("%s: %0d kept and %0d duplicates in %0d rounds", label,
                         closing[0] - opening[0], closing[1] - opening[1], rounds));
        expect_window(0, 16'(start), 32'h7, label);
        if (errors > errors_at_test)
          return;
      end
    report_missing();
  endtask

  // Red's P ends bad and blue's standby of it is placed after red's Q and R have been judged. The
  // copies of P, Q and R must still leave in that order on each output flow.
  task automatic test_handover_order();
    handover_rounds(1'b0);
  endtask

  // The same rounds held to the order in which first words are taken at the ports. P, Q and R
  // leave in order when blue's P is taken before red's Q or with it, and otherwise P leaves after Q.
  task automatic test_handover_arrival();
    handover_rounds(1'b1);
  endtask

  // red sends P bad, Q and R, blue the same three good and P 1 to 5 cycles behind
  task automatic handover_rounds(bit by_arrival);
    int order_of [longint];
    int rank [int];
    int last_order [int];
    int last_rank [int];
    int seen [int];
    longint arrival [2][int];
    int first_output;
    int start;
    int first_start;
    int late;
    power_up($urandom_range(7));
    configure_pacing(1, 60);
    first_output = next_output_flow % FLOWS;
    configure_ports(0, 3, 0);
    start = $urandom_range(60000);
    send_both(new_packet(0, start++, 64), 2);
    wait_idle(3000, 40);
    first_start = start;
    departures.delete();
    record_departures = 1'b1;
    header_log.delete();
    record_headers = 1'b1;

    for (int round = 0; round < 400; round++) begin
      hmr_packet packet;
      hmr_packet twin;
      for (int k = 0; k < 3; k++) begin
        packet = new_packet(0, start + k, k == 0 ? pick_length(17, 128) : 16, k == 0);
        order_of[packet_mark(packet.data)] = 3 * round + k;
        twin = packet.clone();
        twin.error = 1'b0;
        if (k == 0)
          twin.gap = $urandom_range(5, 1);
        send(0, packet);
        send(1, twin);
      end
      start += 3;
      while (!traffic_idle())
        @(posedge clk);
      wait_cycles(80);
    end
    wait_idle(3000, 40);
    record_departures = 1'b0;
    record_headers = 1'b0;

    // rank of each packet on its output flows
    for (int order = 0; order < 1200; order++)
      rank[order] = order;
    if (by_arrival) begin
      int ahead;
      int level;
      ahead = 0;
      level = 0;
      foreach (header_log[i])
        if (header_log[i].flow == 0)
          arrival[header_log[i].path][header_log[i].rtp_sequence] = header_log[i].cycle;
      for (int round = 0; round < 400; round++) begin
        int p_sequence;
        int q_sequence;
        p_sequence = (first_start + 3 * round) % 65536;
        q_sequence = (p_sequence + 1) % 65536;
        if (!arrival[1].exists(p_sequence) || !arrival[0].exists(q_sequence)) begin
          fail($sformatf("round %0d: no first word of blue's P or red's Q was taken", round));
          continue;
        end

        // Blue's P taken in the same cycle as red's Q goes first, because red's P is still open in
        // the merge. These rounds keep P, Q and R in order too.
        if (arrival[1][p_sequence] < arrival[0][q_sequence])
          ahead++;
        else if (arrival[1][p_sequence] == arrival[0][q_sequence])
          level++;
        else begin
          // P takes R's rank to leave P and R in either order after Q
          rank[3 * round] = 3 * round + 2;
          rank[3 * round + 1] = 3 * round;
        end
      end
      $display("handover_arrival: blue's P taken before red's Q in %0d rounds, with it in %0d, after it in %0d",
               ahead, level, 400 - ahead - level);
    end

    // P, Q and R once each and in rank order on every output flow
    late = 0;
    foreach (departures[i]) begin
      int output_flow;
      int order;
      output_flow = departures[i].output_flow;
      if (!order_of.exists(packet_mark(departures[i].data))) begin
        fail($sformatf("a copy on output flow %0d names no packet sent", output_flow));
        continue;
      end
      order = order_of[packet_mark(departures[i].data)];
      seen[3 * order + output_flow - first_output]++;
      if (last_rank.exists(output_flow) && rank[order] < last_rank[output_flow]) begin
        late++;
        if (late <= 4)
          fail($sformatf("output flow %0d: packet %0d of round %0d left at %0d, after packet %0d of round %0d",
                         output_flow, order % 3, order / 3, departures[i].first_now,
                         last_order[output_flow] % 3, last_order[output_flow] / 3));
      end else begin
        last_rank[output_flow] = rank[order];
        last_order[output_flow] = order;
      end
    end
    if (late > 0)
      fail($sformatf("%0d of %0d copies left behind a later packet of their output flow", late,
                     departures.size()));
    for (int order = 0; order < 1200; order++)
      for (int copy = 0; copy < 3; copy++)
        if (!seen.exists(3 * order + copy) || seen[3 * order + copy] != 1) begin
          fail($sformatf("packet %0d of round %0d left %0d times on output flow %0d", order % 3,
                         order / 3, seen.exists(3 * order + copy) ? seen[3 * order + copy] : 0,
                         first_output + copy));
          break;
        end
    check_counters();
  endtask

  // copies of one flow on ports next to each other, so no port queue holds more than one per packet
  task automatic configure_ports(int flow, int copies, int first_port);
    logic [63:0] row;
    row = '0;
    for (int c = 0; c < copies; c++) begin
      int output_flow;
      output_flow = next_output_flow % FLOWS;
      next_output_flow++;
      row[11 * c + 10] = 1'b1;
      row[11 * c + 7 +: 3] = 3'((first_port + c) % 8);
      row[11 * c +: 7] = 7'(output_flow);
      set_row(TABLE_HEADER_A, output_flow, {$urandom, $urandom});
      set_row(TABLE_HEADER_B, output_flow, {$urandom, $urandom});
    end
    set_row(TABLE_REPLICATION, flow, row);
  endtask

  // red's P ends bad while blue's P is still arriving, then blue's Q is discarded at once
  task automatic test_standby_discard();
    int flows [4] = '{1, 2, 3, 5};
    counts_t opening;
    counts_t closing;
    hmr_packet packet;
    hmr_packet twin;
    power_up($urandom_range(7));
    configure_pacing(0, 64);
    configure_ports(5, 3, 0);
    for (int copies = 1; copies <= 3; copies++)
      configure_ports(copies, copies, 3);
    foreach (flows[i]) begin
      send_both(new_packet(flows[i], flow_sequence[flows[i]]++, 64), 2);
      wait_idle(3000, 40);
    end

    // every length of P, lag of blue and arrival of P against the egress reads
    for (int words = 2; words <= 8; words++) begin
      int sent;
      read_counts(opening);
      sent = 0;
      for (int lag = 1; lag <= 5; lag++)
        for (int offset = 0; offset < 8; offset++) begin
          int copies;
          copies = 1 + (words + lag + offset) % 3;
          sent += 3 + 2 * copies;

          // the egress sends three copies of an earlier packet meanwhile, and P's copies are
          // released only after P has ended
          send(0, new_packet(5, flow_sequence[5]++, 256));
          while (!traffic_idle())
            @(posedge clk);
          wait_cycles(52 + offset);
          packet = new_packet(copies, flow_sequence[copies]++, 16 * words - 3, 1'b1);
          send(0, packet);
          twin = packet.clone();
          twin.error = 1'b0;
          twin.gap = lag;
          send(1, twin);
          packet = new_packet(copies, flow_sequence[copies]++, 16);
          send(0, packet);
          send(1, packet.clone());
          wait_idle(3000, 20);
          if (errors > errors_at_test) begin
            logic [31:0] value;
            get_register(REG_FREE_CELLS, value);
            $display("standby_discard: %0d copies, P of %0d words, blue %0d cycles behind, P %0d cycles after the earlier packet, free_cells %0d",
                     copies, words, lag, 52 + offset, value);
            report_missing();
            return;
          end
        end

      // P and Q of every round sent once each, and every cell back
      read_counts(closing);
      void'(expect_steps(opening, closing, '{UNCHECKED, UNCHECKED, UNCHECKED, 0, 0, 40, 256, sent},
                         $sformatf("P of %0d words", words)));
      if (closing[0] + closing[2] - opening[0] - opening[2] != 4 * 40
          || closing[0] + closing[1] - opening[0] - opening[1] != 5 * 40)
        fail($sformatf("P of %0d words: %0d kept, %0d duplicates and %0d standby placed in 40 rounds",
                       words, closing[0] - opening[0], closing[1] - opening[1],
                       closing[2] - opening[2]));
      if (errors > errors_at_test)
        return;
    end

    // Q of two words, so blue's Q stalls on a descriptor queue that holds P's last two cells while
    // the egress reads of three 96-byte packets and red's writes take the descriptor memory
    for (int words = 9; words <= 13; words += 4) begin
      read_counts(opening);
      for (int lag = 1; lag <= 2; lag++)
        for (int offset = 0; offset < 16; offset++) begin
          for (int k = 0; k < 3; k++)
            send(0, new_packet(5, flow_sequence[5]++, 96));
          while (!traffic_idle())
            @(posedge clk);
          wait_cycles(52 + offset);
          packet = new_packet(1, flow_sequence[1]++, 16 * words - 3, 1'b1);
          send(0, packet);
          twin = packet.clone();
          twin.error = 1'b0;
          twin.gap = lag;
          send(1, twin);
          packet = new_packet(1, flow_sequence[1]++, 27);
          send(0, packet);
          send(1, packet.clone());
          wait_idle(3000, 20);
          if (errors > errors_at_test) begin
            logic [31:0] value;
            get_register(REG_FREE_CELLS, value);
            $display("standby_discard: Q of 2 words, P of %0d words, blue %0d cycles behind, P %0d cycles after the earlier packets, free_cells %0d",
                     words, lag, 52 + offset, value);
            report_missing();
            return;
          end
        end

      // three earlier packets, P and Q of every round sent, and every cell back
      read_counts(closing);
      void'(expect_steps(opening, closing, '{UNCHECKED, UNCHECKED, UNCHECKED, 0, 0, 32, 256, 11 * 32},
                         $sformatf("P of %0d words and Q of 2", words)));
      if (closing[0] + closing[2] - opening[0] - opening[2] != 6 * 32
          || closing[0] + closing[1] - opening[0] - opening[1] != 7 * 32)
        fail($sformatf("P of %0d words and Q of 2: %0d kept, %0d duplicates and %0d standby placed in 32 rounds",
                       words, closing[0] - opening[0], closing[1] - opening[1],
                       closing[2] - opening[2]));
      if (errors > errors_at_test)
        return;
    end
    check_counters();
  endtask

  // A path's short packets that end bad, then a standby that ends bad while the other path's long
  // copy of it arrives. Copies of one to three a packet keep the pacer's queue near full, so second
  // requests wait: blue's behind red's, and red's while the loop takes red's headers in the single
  // cycles that the queue allows. The bad kept copy three packets older than the standby may then
  // still wait for its second request, which must still clear its bit.
  task automatic standby_bad_end_round(int path, int shape, ref hmr_packet twins [$],
                                       input bit long_standby);
    int flows [$];
    int lengths [$];
    hmr_packet packet;
    hmr_packet standby;
    if (!long_standby) begin
      flows = '{16, 16, 16, 18, 18, 16};
      lengths = '{32, 16, 32, 32, 16, 16};
    end else
      for (int i = 0; i < 4; i++) begin
        flows.push_back(i == shape % 3 || (shape >= 3 && i < 2) ? 17 : 16 + 2 * (i % 2));
        lengths.push_back(16 * (1 + (i + shape) % 2));
      end
    if (long_standby)
      for (int i = 0; i < 2; i++)
        send(1 - path, new_packet(17, flow_sequence[17]++, 48));
    packet = new_packet(19, flow_sequence[19]++, long_standby ? 432 : 256);
    packet.gap = long_standby ? 0 : 2 + shape;
    send(1 - path, packet);
    foreach (flows[i]) begin
      hmr_packet short_packet;
      hmr_packet twin;
      short_packet = new_packet(flows[i], flow_sequence[flows[i]]++, lengths[i], 1'b1);
      short_packet.gap = i == 0 && long_standby ? shape / 3 : 0;
      send(path, short_packet);
      twin = short_packet.clone();
      twin.error = 1'b0;
      twins.push_back(twin);
    end
    standby = packet.clone();
    standby.data = new[long_standby ? 32 : 16](standby.data);
    standby.noise = new[1](standby.noise);
    standby.error = 1'b1;
    // The standby comes after the other path's long copy at the port. Its header can wait for a free
    // context until that header has been judged, and the model would then judge them in the other order.
    standby.gap = long_standby ? 8 : 0;
    send(path, standby);
    if (!long_standby)
      for (int i = 0; i < 2; i++)
        send(0, new_packet(17, flow_sequence[17]++, 16));
  endtask

  // The good twins of the bad copies, sent later on the other path, are all kept. Extra packets move
  // the standby through every context of either path.
  task automatic test_standby_bad_end();
    hmr_packet twins [$];
    power_up($urandom_range(7));
    offer_percent = '{100, 100};
    ready_percent = 100;
    busy_percent = 0;
    model.lossy = 1'b0;
    configure_pacing(4, 400);
    for (int flow = 16; flow < 20; flow++) begin
      configure_flow(flow, 1 + flow % 3);
      send_both(new_packet(flow, flow_sequence[flow]++, 64), 2);
      wait_idle(3000, 40);
    end

    // In red rounds of blue's shape, red's standby can end bad while red holds four packets and the
    // oldest still waits for its second request, which red's own shape does not reach.
    for (int pass = 0; pass < 3; pass++)
      for (int turn = 0; turn < 4; turn++)
        for (int shape = pass == 2 ? 4 : 0; shape < 6; shape++) begin
          int path;
          path = pass % 2;
          standby_bad_end_round(path, shape, twins, pass != 0);
          wait_idle(3000, 40);
          foreach (twins[i])
            send(1 - path, twins[i]);
          twins.delete();
          wait_idle(3000, 40);
          if (errors > errors_at_test) begin
            $display("standby_bad_end: path %0d, turn %0d, shape %0d, pass %0d", path, turn, shape, pass);
            report_missing();
            return;
          end

          // one packet more moves this path's contexts on by one
          if (shape == 5) begin
            send(path, new_packet(18, flow_sequence[18]++, 16));
            wait_idle(3000, 40);
          end
        end
    check_counters();
    for (int flow = 16; flow < 20; flow++)
      expect_merge_row(flow);
  endtask

  // Red's short packets of other flows, then F, which ends bad. Blue's copy of F comes a few cycles
  // behind and is a standby, so red's second requests of the short packets can be taken while blue
  // holds it. Only the end of red's F may resolve the standby, and it places it.
  task automatic test_standby_foreign_end();
    power_up($urandom_range(7));
    offer_percent = '{100, 100};
    ready_percent = 100;
    busy_percent = 0;
    model.lossy = 1'b0;
    configure_pacing(4, 160);
    for (int flow = 20; flow < 24; flow++)
      configure_flow(flow, 3);
    configure_flow(24, 2);
    for (int flow = 20; flow < 25; flow++)
      send_both(new_packet(flow, flow_sequence[flow]++, 64), 2);
    wait_idle(3000, 40);

    for (int ahead = 1; ahead <= 2; ahead++)
      for (int lag = 0; lag <= 3; lag++)
        for (int words = 3; words <= 6; words += 3) begin
          hmr_packet kept;
          hmr_packet standby;
          for (int i = 0; i < ahead; i++) begin
            send(0, new_packet(20 + i, flow_sequence[20 + i]++, 16));
            send(1, new_packet(22 + i, flow_sequence[22 + i]++, 16));
          end
          kept = new_packet(24, flow_sequence[24]++, 16 * words - 3, 1'b1);
          standby = kept.clone();
          standby.error = 1'b0;
          standby.gap = lag;
          send(0, kept);
          send(1, standby);
          wait_idle(3000, 40);
          if (errors > errors_at_test) begin
            $display("standby_foreign_end: %0d packets ahead, blue %0d cycles behind, F of %0d words",
                     ahead, lag, words);
            report_missing();
            return;
          end
        end
    check_counters();
    expect_merge_row(24);
  endtask

  // Red keeps F of flow 0 while blue's copy of it, a standby, is followed on blue by packets of
  // other flows. The standby's own copy has data of its own, so a copy of it on the egress is told
  // apart from one of red's F. F+1 follows on both paths.
  localparam int NEWER_FLOW = 8;
  localparam int FILLER_FLOW = 12;
  int newer_held;

  // a ternary of two string literals is a packed value, and some simulators pad the shorter one
  function automatic string text_if(bit condition, string text, string otherwise = "");
    return condition ? text : otherwise;
  endfunction

  // bytes of a packet of so many words, keeping the IPv4 fields either whole or absent
  function automatic int newer_bytes(int words);
    return words == 2 ? 25 : 16 * words - 3;
  endfunction

  function automatic void row_outputs(int flow, ref int outputs [$]);
    logic [63:0] row;
    row = model.replication[model.page][flow];
    outputs.delete();
    for (int c = 0; c < COPIES; c++)
      if (row[11 * c + 10])
        outputs.push_back(int'(row[11 * c +: 7]));
  endfunction

  // marks of the copies that left on one output flow, in order
  function automatic void marks_on(int output_flow, ref longint marks [$], ref longint firsts [$]);
    marks.delete();
    firsts.delete();
    foreach (departures[i])
      if (departures[i].output_flow == output_flow) begin
        marks.push_back(packet_mark(departures[i].data));
        firsts.push_back(departures[i].first_cycle);
      end
  endfunction

  function automatic string mark_list(longint marks [$]);
    string text;
    text = "";
    foreach (marks[i])
      text = {text, text_if(i > 0, ", "), $sformatf("%012h", marks[i])};
    return {"(", text, ")"};
  endfunction

  // copies of a packet on each output flow of its flow, exactly the marks given and in that order
  function automatic void expect_marks(int flow, longint expected [$], string name, string label);
    int outputs [$];
    longint marks [$];
    longint firsts [$];
    row_outputs(flow, outputs);
    foreach (outputs[i]) begin
      marks_on(outputs[i], marks, firsts);
      if (marks != expected)
        fail($sformatf("%s: output flow %0d of %s carried %s, expected %s", label, outputs[i], name,
                       mark_list(marks), mark_list(expected)));
    end
  endfunction

  // first and last departure cycles of the copies of a flow's output flows
  function automatic void departure_span(int flow, output longint first, output longint last);
    int outputs [$];
    longint marks [$];
    longint firsts [$];
    first = -1;
    last = -1;
    row_outputs(flow, outputs);
    foreach (outputs[i]) begin
      marks_on(outputs[i], marks, firsts);
      foreach (firsts[k]) begin
        if (first < 0 || firsts[k] < first)
          first = firsts[k];
        if (firsts[k] > last)
          last = firsts[k];
      end
    end
  endfunction

  // One round. A short standby ends before red's F, and blue's newer packets are judged while the
  // standby is held. A long one ends well after red's F, and the newer packets follow it. A jump of
  // 1 puts F, and one of 2 the first newer packet, 40 ahead of its flow, so it is a provisional keep.
  // The round adds its counter steps to steps.
  task automatic standby_newer_round(int red_words, int standby_words, int lag, int newer_limit,
                                     bit red_bad, bit standby_bad, bit long_standby, int jump,
                                     inout int steps [8], output bit good);
    hmr_packet kept;
    hmr_packet standby;
    hmr_packet next_packet;
    hmr_packet filler;
    hmr_packet newer [$];
    int first_sequence;
    int at;
    int newer_copies;
    int copies;
    int outputs [$];
    bit placed;
    bit delivered;
    string label;
    longint expected [$];
    int errors_at_round;

    errors_at_round = errors;
    row_outputs(0, outputs);
    copies = outputs.size();
    if (jump == 1)
      flow_sequence[0] += 40;
    first_sequence = flow_sequence[0] % 65536;
    flow_sequence[0] = (first_sequence + 2) % 65536;
    loose_order[first_sequence] = 1'b1;
    loose_order[(first_sequence + 1) % 65536] = 1'b1;
    placed = red_bad && !(standby_bad && !long_standby);
    delivered = !red_bad || (placed && !standby_bad);
    label = $sformatf("F of %0d words%s, standby of %0d words%s %0d cycles behind, %s",
                      red_words, text_if(red_bad, " bad"), standby_words,
                      text_if(standby_bad, " bad"), lag,
                      text_if(jump == 1, "F a jump ahead",
                              text_if(jump == 2, "first newer packet a jump ahead", "no jump")));

    kept = new_packet(0, first_sequence, newer_bytes(red_words), red_bad);
    standby = new_packet(0, first_sequence, newer_bytes(standby_words), standby_bad);
    standby.gap = lag;
    next_packet = new_packet(0, first_sequence + 1, newer_bytes(1));

    // behind a short standby, only newer packets whose headers reach the port 14 cycles or more
    // before red's F ends, so that their slots lie clearly ahead of those taken at its end
    at = lag + standby_words;
    newer_copies = 0;
    for (int i = 0; i < newer_limit; i++) begin
      int flow;
      int words;
      int rtp_sequence;
      flow = NEWER_FLOW + i;
      words = 1 + (i + red_words + lag) % 4;
      if (!long_standby && at > red_words - 14)
        break;
      if (jump == 2 && i == 0)
        flow_sequence[flow] += 40;
      rtp_sequence = flow_sequence[flow] % 65536;
      flow_sequence[flow] = (rtp_sequence + 1) % 65536;
      newer.push_back(new_packet(flow, rtp_sequence, newer_bytes(words)));
      row_outputs(flow, outputs);
      newer_copies += outputs.size();
      at += words;
    end
    label = $sformatf("%s, %0d newer packets", label, newer.size());

    // red's F copies, and a long standby's, can hold the egress ahead of the newer copies
    model.check_latest = 1'b1;
    model.latest_slack = 64 + copies * (1 + (red_words > standby_words ? red_words : standby_words));
    departures.delete();
    record_departures = 1'b1;
    send(0, kept);
    send(0, next_packet);
    send(1, standby);
    foreach (newer[i])
      send(1, newer[i]);
    send(1, next_packet.clone());
    while (!traffic_idle())
      @(posedge clk);

    // red's copies of the newer packets are duplicates, and its filler takes cells freed meanwhile
    foreach (newer[i]) begin
      hmr_packet twin;
      twin = newer[i].clone();
      twin.gap = i == 0 ? 8 : 0;
      send(0, twin);
    end
    filler = new_packet(FILLER_FLOW, flow_sequence[FILLER_FLOW]++, newer_bytes(12));
    send(0, filler);
    wait_idle(4000, 40);
    record_departures = 1'b0;
    model.check_latest = 1'b0;

    // every copy of the round on each output flow, F ahead of F+1
    if (delivered)
      expected.push_back(packet_mark(placed ? standby.data : kept.data));
    expected.push_back(packet_mark(next_packet.data));
    expect_marks(0, expected, "flow 0", label);
    foreach (newer[i]) begin
      expected.delete();
      expected.push_back(packet_mark(newer[i].data));
      expect_marks(NEWER_FLOW + i, expected, $sformatf("newer packet %0d", i), label);
    end
    expected.delete();
    expected.push_back(packet_mark(filler.data));
    expect_marks(FILLER_FLOW, expected, "the filler", label);

    steps[0] += newer.size() + 3;
    steps[1] += newer.size() + 2;
    steps[2] += placed;
    steps[5] += red_bad + (placed && standby_bad);
    steps[7] += newer_copies + copies * (1 + delivered) + 1;
    good = errors == errors_at_round;
    if (!good) begin
      $display("standby_newer: %s", label);
      report_missing();
      return;
    end

    // The newer packets go on while the standby is held, so their copies take slots ahead of every
    // copy judged once it is resolved, the standby's when placed and those of F+1. A round that
    // fails only here does not stop the run.
    if (!long_standby && newer.size() > 0) begin
      longint newer_last;
      longint resolved_first;
      longint first;
      longint last;
      newer_last = -1;
      foreach (newer[i]) begin
        departure_span(NEWER_FLOW + i, first, last);
        if (last > newer_last)
          newer_last = last;
      end
      resolved_first = -1;
      foreach (departures[i])
        if ((packet_mark(departures[i].data) == packet_mark(standby.data)
             || packet_mark(departures[i].data) == packet_mark(next_packet.data))
            && (resolved_first < 0 || departures[i].first_cycle < resolved_first))
          resolved_first = departures[i].first_cycle;
      if (resolved_first >= 0 && newer_last >= resolved_first) begin
        fail($sformatf("%s: a newer copy left at cycle %0d, after the first copy judged once the standby was resolved, at %0d",
                       label, newer_last, resolved_first));
        newer_held++;
      end
    end
  endtask

  // Every way of resolving the standby, over lengths of F and lags of blue, with one to three copies
  // of F. The counters and free_cells are checked after the four rounds of each length.
  task automatic test_standby_newer();
    int short_words [3] = '{24, 48, 95};
    int long_words [3] = '{4, 24, 48};
    int short_standby [3] = '{1, 4, 9};
    int short_lags [4] = '{1, 2, 4, 6};
    int long_lags [2] = '{1, 5};
    int group;
    int round;
    counts_t opening;
    counts_t closing;
    logic [63:0] all_copies;
    bit good;
    power_up($urandom_range(7));
    offer_percent = '{100, 100};
    ready_percent = 100;
    busy_percent = 0;
    model.lossy = 1'b0;
    model.check_latest = 1'b0;
    board.allow_slip[0] = 1'b0;
    configure_pacing(2, 160);
    configure_flow(FILLER_FLOW, 1);
    for (int i = 0; i < 4; i++)
      configure_flow(NEWER_FLOW + i, 1 + i % 3);
    configure_ports(0, 3, 0);
    all_copies = model.replication[0][0];
    send_both(new_packet(0, flow_sequence[0]++, 64), 2);
    for (int i = 0; i < 4; i++)
      send(1, new_packet(NEWER_FLOW + i, flow_sequence[NEWER_FLOW + i]++, 64));
    send(0, new_packet(FILLER_FLOW, flow_sequence[FILLER_FLOW]++, 64));
    wait_idle(3000, 40);
    read_counts(opening);

    group = 0;
    round = 0;
    newer_held = 0;
    for (int long_standby = 0; long_standby < 2; long_standby++)
      for (int red_bad = 0; red_bad < 2; red_bad++)
        for (int standby_bad = 0; standby_bad < 2; standby_bad++)
          for (int length = 0; length < 3; length++) begin
            int steps [8];
            string label;
            steps = '{0, 0, 0, 0, 0, 0, 256, 0};
            set_row(TABLE_REPLICATION, 0, all_copies & ((64'd1 << 11 * (1 + group % 3)) - 64'd1));
            group++;
            for (int lag = 0; lag < 4; lag++) begin
              int red_words;
              int standby_words;
              int lag_cycles;
              // a long standby ends 8 or 20 cycles after red's F
              if (long_standby) begin
                red_words = long_words[length];
                lag_cycles = long_lags[lag % 2] < red_words - 2 ? long_lags[lag % 2] : red_words - 2;
                standby_words = red_words - lag_cycles + (lag < 2 ? 8 : 20);
              end else begin
                red_words = short_words[length];
                lag_cycles = short_lags[lag];
                standby_words = short_standby[(lag + length) % 3];
                if (standby_words > red_words - 15 - lag_cycles)
                  standby_words = red_words - 15 - lag_cycles;
              end
              standby_newer_round(red_words, standby_words, lag_cycles, long_standby ? 2 : 4,
                                  red_bad, standby_bad, long_standby, round % 3, steps, good);
              round++;
              if (!good)
                return;
            end

            // four rounds of F of one length, and every cell back
            label = $sformatf("%s standby%s, F%s of %0d words", text_if(long_standby, "long", "short"),
                              text_if(standby_bad, " bad"), text_if(red_bad, " bad"),
                              long_standby ? long_words[length] : short_words[length]);
            read_counts(closing);
            if (!expect_steps(opening, closing, steps, label))
              return;
            opening = closing;
            expect_merge_row(0);
            if (errors > errors_at_test + newer_held)
              return;
          end
    if (newer_held > 0)
      fail($sformatf("newer packets held behind the standby in %0d of %0d rounds", newer_held, round));
    model.latest_slack = 64;
    loose_order.delete();
    check_counters();
    for (int flow = 0; flow < 4; flow++)
      expect_merge_row(NEWER_FLOW + flow);
  endtask

  // Blue's copy of A is judged a standby and ends about 100 cycles before red's copy, whose words
  // come three cycles apart. No packet of another flow behind it on blue can become a standby, so
  // each is judged as it arrives and its copy leaves in the slot of its cycle 1 plus lead, with
  // blue's tready high on every offered word.
  localparam int OTHER_FLOWS = 6;
  localparam int OTHER_LEAD = 60;

  task automatic standby_other_round(int round, output int copies, output int late, output int held);
    hmr_packet kept;
    hmr_packet standby;
    hmr_packet others [$];
    int flow;
    int lag;
    string first_late;
    string label;

    flow = 8 + round % 4;
    kept = new_packet(flow, flow_sequence[flow]++, 16 * $urandom_range(56, 48));
    standby = kept.clone();
    lag = $urandom_range(3, 1);
    for (int i = 0; i < 4 + round % 3; i++) begin
      flow = (round + i) % OTHER_FLOWS;
      others.push_back(new_packet(flow, flow_sequence[flow]++, 64));
    end
    label = $sformatf("round %0d, A of flow %0d and %0d words with blue %0d cycles behind, %0d packets after it",
                      round, kept.flow, kept.words(), lag, others.size());

    // red's A a word every three cycles, blue's back to back, then six idle cycles before each packet
    mac_timeline[0].delete();
    mac_timeline[1].delete();
    for (int w = 0; w < kept.words(); w++)
      for (int c = 0; c < 3; c++)
        mac_timeline[0].push_back(c == 0);
    repeat (lag)
      mac_timeline[1].push_back(1'b0);
    repeat (standby.words())
      mac_timeline[1].push_back(1'b1);
    foreach (others[i])
      for (int c = 0; c < 10; c++)
        mac_timeline[1].push_back(c >= 6);

    departures.delete();
    header_nows.delete();
    record_departures = 1'b1;
    send(0, kept);
    send(1, standby);
    foreach (others[i])
      send(1, others[i]);
    mac_due = '{0, 0};
    mac_taken = '{0, 0};
    mac_rate = '{1'b1, 1'b1};

    // Blue's A comes a word a cycle, above the line rate, so tready is watched on the words behind it.
    // At the falling edge the driver has moved on to the word offered in that cycle.
    held = 0;
    while (!traffic_idle()) begin
      @(negedge clk);
      if (presented[1] != null && presented[1] != standby && in_tvalid[1] === 1'b1
          && in_tready[1] !== 1'b1)
        held++;
    end
    mac_rate = '{1'b0, 1'b0};
    wait_idle(3000, 40);
    record_departures = 1'b0;
    if (header_nows.size() != 2 + others.size()) begin
      fail($sformatf("%s: %0d headers taken, %0d sent", label, header_nows.size(), 2 + others.size()));
      return;
    end

    // A scrub of the departure row in cycles 1 to 3 can move a copy's now into the next slot.
    copies = others.size();
    late = 0;
    foreach (others[i]) begin
      bit [31:0] slot_start;
      int sent;
      slot_start = ((header_nows[2 + i] + 32'd1 + 32'(OTHER_LEAD)) >> 2) << 2;
      sent = 0;
      foreach (departures[k])
        if (packet_mark(departures[k].data) == packet_mark(others[i].data)) begin
          sent++;
          if (departures[k].first_now - slot_start > 18 + 4) begin
            if (late == 0)
              first_late = $sformatf("packet %0d (flow %0d) %0d cycles after its slot began", i,
                                     others[i].flow, departures[k].first_now - slot_start);
            late++;
          end
        end
      if (sent != 1)
        fail($sformatf("%s: packet %0d (flow %0d) left %0d times", label, i, others[i].flow, sent));
    end
    if (late > 0 || held > 0)
      $display("%s: %s: %0d copies late%s, blue's tready low on %0d offered words", test_name, label,
               late, text_if(late > 0, {", the first ", first_late}), held);
  endtask

  task automatic test_standby_other_flows();
    int copies;
    int late;
    int held;
    int late_rounds;
    counts_t opening;
    counts_t closing;
    power_up($urandom_range(7));
    configure_pacing(2, OTHER_LEAD);
    for (int f = 0; f < OTHER_FLOWS; f++) begin
      set_row(TABLE_HEADER_A, f, {$urandom, $urandom});
      set_row(TABLE_HEADER_B, f, {$urandom, $urandom});
      set_row(TABLE_REPLICATION, f, {53'd0, 1'b1, 3'(f), 7'(f)});
      send_both(new_packet(f, flow_sequence[f]++, 64), f == 0 ? 2 : 0);
    end
    for (int f = 8; f < 12; f++) begin
      set_row(TABLE_REPLICATION, f, 64'd0);
      send_both(new_packet(f, flow_sequence[f]++, 64), 0);
    end
    wait_idle(3000, 40);
    read_counts(opening);

    copies = 0;
    late = 0;
    held = 0;
    late_rounds = 0;
    for (int round = 0; round < 120; round++) begin
      int round_copies;
      int round_late;
      int round_held;
      standby_other_round(round, round_copies, round_late, round_held);
      copies += round_copies;
      late += round_late;
      held += round_held;
      late_rounds += round_late > 0 || round_held > 0;
    end
    if (late_rounds > 0)
      fail($sformatf("%0d of %0d copies behind blue's standby left late and blue's tready was low on %0d offered words, in %0d of 120 rounds",
                     late, copies, held, late_rounds));

    // blue's A a duplicate in every round, and none placed
    read_counts(closing);
    void'(expect_steps(opening, closing, '{120 + copies, 120, 0, 0, 0, 0, 256, copies}, "120 rounds"));
    check_counters();
    for (int f = 0; f < 12; f++)
      if (f < OTHER_FLOWS || f >= 8)
        expect_merge_row(f);
  endtask

  // A copy held in the pacer behind a copy that waits for the release reaches the wheel after its
  // slot has passed. Copies for port 5 behind the stalled output fill the egress list, so the release
  // waits, and it then catches up with the current slot in one search. With a lead of one slot the
  // held copy must still take a slot that the release has not passed, and leave once the output runs
  // again rather than a horizon later.
  int late_near_output;

  task automatic late_copy_setup();
    int flows [3] = '{50, 51, 60};
    int ports [3] = '{0, 1, 5};
    power_up($urandom_range(7));
    offer_percent = '{100, 100};
    ready_percent = 100;
    busy_percent = 0;
    model.lossy = 1'b0;
    late_near_output = next_output_flow % FLOWS;
    foreach (flows[i]) begin
      configure_ports(flows[i], 1, ports[i]);
      send_both(new_packet(flows[i], flow_sequence[flows[i]]++, 64), 2);
      wait_idle(3000, 40);
    end
    configure_pacing(3, 8);
    model.check_latest = 1'b1;
  endtask

  // flow 50's packets at one cycle of a slot, behind a stall of the output for port 5's copies
  task automatic late_copy_round(int phase, int fill, int lead_in);
    int slot;
    int horizon;
    bit [31:0] arrival;
    hmr_packet packet;
    slot = 8;
    horizon = 256 * slot;
    arrival = ((time_now + 32'(lead_in + 700)) >> 3 << 3) + 32'(phase);

    // flow 50 departs eight slots short of the horizon, in a slot that its first copy takes
    write_departure(late_near_output, 1'b1, 0, arrival + 32'(horizon - 8 * slot));
    while (time_now != arrival - 32'(lead_in))
      @(posedge clk);

    ready_percent = 0;
    for (int i = 0; i < fill; i++)
      send(0, new_packet(60, flow_sequence[60]++, 64));
    while (time_now != arrival)
      @(posedge clk);

    // flow 50's second copy waits, and flow 51's copy is held behind it
    send(0, new_packet(50, flow_sequence[50]++, 16));
    packet = new_packet(50, flow_sequence[50]++, 16);
    packet.gap = 4;
    send(0, packet);
    packet = new_packet(51, flow_sequence[51]++, 16);
    packet.gap = 6;
    send(1, packet);
    wait_cycles(60);
    ready_percent = 100;
    wait_idle(3 * horizon + 3000, 40);
    if (errors > errors_at_test)
      $display("%s: flow 50's packets at cycle %0d of a slot, %0d copies for port 5 from %0d cycles ahead",
               test_name, phase, fill, lead_in);
  endtask

  // Nine copies for port 5 leave room in the list of 32, so the release does not wait in the first
  // eight rounds. The next eight fill the list, one round at each cycle of a slot.
  task automatic test_late_copy();
    late_copy_setup();
    model.latest_slack = 400;
    for (int phase = 0; phase < 8 && errors == errors_at_test; phase++)
      late_copy_round(phase, 9, 100);

    // the port 5 copies wait up to 500 cycles for the output
    model.latest_slack = 600;
    for (int phase = 0; phase < 8 && errors == errors_at_test; phase++)
      late_copy_round(phase, 36, 340);
    model.check_latest = 1'b0;
    model.latest_slack = 64;
    check_counters();
  endtask

  // The list filled by 38 and 40 copies after a lead-in of 400 cycles, then by 36 with a lead of
  // four slots, at every cycle of a slot. Each fill ends the release's catch-up at another point of
  // its rounds.
  task automatic test_late_copy_full_list();
    int fills [2] = '{38, 40};
    late_copy_setup();
    model.latest_slack = 600;
    foreach (fills[i])
      for (int phase = 0; phase < 8 && errors == errors_at_test; phase++)
        late_copy_round(phase, fills[i], 400);

    configure_pacing(3, 32);
    for (int phase = 0; phase < 8 && errors == errors_at_test; phase++)
      late_copy_round(phase, 36, 340);
    model.check_latest = 1'b0;
    model.latest_slack = 64;
    check_counters();
  endtask

  // Lone copies with a lead of exactly one slot at slot_shift 0 to 6, one first word at each cycle
  // of a slot, each held to the model's latest departure
  task automatic test_lead_one_slot();
    int late;
    int copies;
    late = 0;
    copies = 0;
    power_up($urandom_range(7));
    configure_ports(51, 1, 1);
    send_both(new_packet(51, flow_sequence[51]++, 64), 2);
    wait_idle(3000, 40);
    model.check_latest = 1'b1;
    for (int shift = 0; shift <= 6; shift++) begin
      int slot;
      slot = 1 << shift;
      configure_pacing(shift, slot);
      for (int phase = 0; phase < slot; phase++) begin
        bit [31:0] arrival;
        arrival = ((time_now + 32'd300 + 32'(2 * slot)) >> shift << shift) + 32'(phase);
        while (time_now != arrival)
          @(posedge clk);
        send(phase % 2, new_packet(51, flow_sequence[51]++, 16));
        wait_idle(3 * (256 << shift) + 3000, 40);
        copies++;
        if (errors > errors_at_test + late) begin
          late++;
          $display("lead_one_slot: slot_shift %0d, first word at cycle %0d of its slot", shift, phase);
        end
      end
    end
    model.check_latest = 1'b0;
    if (late > 0)
      fail($sformatf("%0d of %0d copies left later than their slot allows", late, copies));
    check_counters();
  endtask

  // Lone copies with leads shorter than a slot at slot_shift 3, one first word at each cycle of a
  // slot. A copy can so find its own slot already taken by the release, and it must then leave in
  // the next slot, not a horizon later.
  task automatic test_lead_under_slot();
    int leads [4] = '{0, 1, 4, 7};
    power_up($urandom_range(7));
    configure_ports(51, 1, 1);
    send_both(new_packet(51, flow_sequence[51]++, 64), 2);
    wait_idle(3000, 40);
    model.check_latest = 1'b1;
    foreach (leads[i])
      for (int phase = 0; phase < 8 && errors == errors_at_test; phase++) begin
        bit [31:0] arrival;
        configure_pacing(3, leads[i]);
        arrival = ((time_now + 32'd300) >> 3 << 3) + 32'(phase);
        while (time_now != arrival)
          @(posedge clk);
        send(phase % 2, new_packet(51, flow_sequence[51]++, 16));
        wait_idle(3 * 2048 + 3000, 40);
        if (errors > errors_at_test)
          $display("%s: lead %0d, first word at cycle %0d of its slot", test_name, leads[i], phase);
      end
    model.check_latest = 1'b0;
    check_counters();
  endtask

  // copies never sent, named, for a run that stops at its first miss
  function automatic void report_missing();
    string problems [$];
    if (board.drain(problems) > 0)
      foreach (problems[i])
        fail(problems[i]);
  endfunction

  function automatic int departed_on(int port);
    int count;
    count = 0;
    foreach (departures[i])
      if (departures[i].port == port)
        count++;
    return count;
  endfunction

  // six copies for busy port 5, then ten for ports 0 to 2 that must leave at their slots
  task automatic test_busy_port();
    int shifts [2] = '{2, 0};
    int leads [2] = '{64, 32};
    counts_t opening;
    counts_t closing;
    power_up($urandom_range(7));
    configure_flow(6, 1, 0, 5);
    for (int port = 0; port < 3; port++)
      configure_flow(7 + port, 1, 0, port);
    send_both(new_packet(6, flow_sequence[6]++, 64), 2);
    for (int port = 0; port < 3; port++)
      send_both(new_packet(7 + port, flow_sequence[7 + port]++, 64), 0);
    wait_idle(3000, 40);

    foreach (shifts[round]) begin
      string label;
      longint free_cycle;
      label = $sformatf("slot_shift %0d", shifts[round]);
      configure_pacing(shifts[round], leads[round]);
      read_counts(opening);
      departures.delete();
      record_departures = 1'b1;
      busy_hold[5] = 1'b1;

      // six copies for port 5, more than its queue holds
      for (int i = 0; i < 6; i++)
        send(i % 2, new_packet(6, flow_sequence[6]++, 64));
      while (!traffic_idle())
        @(posedge clk);
      model.check_latest = 1'b1;
      for (int i = 0; i < 10; i++)
        send(i % 2, new_packet(7 + i % 3, flow_sequence[7 + i % 3]++, 64));
      while (!traffic_idle())
        @(posedge clk);

      // the ten leave at their slots while port 5 stays busy
      wait_cycles(leads[round] + 1500);
      if (departed_on(0) + departed_on(1) + departed_on(2) != 10 || departed_on(5) != 0)
        fail($sformatf("%s: %0d, %0d and %0d copies left on ports 0 to 2 and %0d on busy port 5, 10 and 0 expected",
                       label, departed_on(0), departed_on(1), departed_on(2), departed_on(5)));
      expect_register(REG_SLOT_DROPS, 32'(opening[3]), {label, ": slot_drops with port 5 busy"});

      // then all six on port 5, the first within 12 cycles of the bit falling
      @(posedge clk);
      busy_hold[5] = 1'b0;
      free_cycle = cycle + 1;
      wait_cycles(12 + 6 * 5);
      if (departed_on(5) != 6)
        fail($sformatf("%s: %0d copies left on port 5 in the %0d cycles after it was free, 6 expected",
                       label, departed_on(5), 12 + 6 * 5));
      foreach (departures[i])
        if (departures[i].port == 5) begin
          if (departures[i].first_cycle - free_cycle > 12)
            fail($sformatf("%s: the first copy on port 5 started %0d cycles after the port was free",
                           label, departures[i].first_cycle - free_cycle));
          break;
        end
      wait_idle(3000, 40);
      model.check_latest = 1'b0;
      record_departures = 1'b0;
      read_counts(closing);
      void'(expect_steps(opening, closing, '{16, 0, 0, 0, 0, 0, 256, 16}, label));
      if (errors > errors_at_test) begin
        report_missing();
        return;
      end
    end
    check_counters();
  endtask

  // Port 0 busy for the first 96 cycles while seven copies for it come due, each packet followed by
  // one for port 1, then busy bursts of 2 to 97 cycles on a shared port under ordinary load.
  task automatic test_busy_backlog();
    int lead;
    int busy_cycles;
    int packets = 600;
    longint busy_start;
    longint free_cycle;
    bit [31:0] free_now;
    int on_port [2];
    counts_t opening;
    counts_t closing;
    longint count_low [COUNTERS];
    longint count_high [COUNTERS];
    longint lost_before;
    power_up($urandom_range(7));
    lead = 40;
    busy_cycles = 96;
    configure_pacing(2, lead);
    configure_flow(0, 1, 0, 0);
    configure_flow(1, 1, 0, 1);
    for (int f = 0; f < 2; f++)
      send_both(new_packet(f, flow_sequence[f]++, 64), f == 0 ? 2 : 0);
    wait_idle(3000, 40);

    // seven pairs while port 0 is busy
    read_counts(opening);
    departures.delete();
    header_nows.delete();
    record_departures = 1'b1;
    @(posedge clk);
    busy_hold[0] = 1'b1;
    busy_start = cycle + 1;
    for (int i = 0; i < 7; i++) begin
      hmr_packet packet;
      int path;
      path = $urandom_range(1);
      packet = new_packet(0, flow_sequence[0]++, pick_length(12, 51));
      send(path, packet);
      wait_cycles(2);
      send(1 - path, new_packet(1, flow_sequence[1]++, pick_length(12, 51)));
      wait_cycles(packet.words() - 2 + $urandom_range(11, 6));
    end
    while (cycle < busy_start + busy_cycles - 1)
      @(posedge clk);
    busy_hold[0] = 1'b0;
    while (egr_port_busy[0] !== 1'b0)
      @(posedge clk);
    free_cycle = cycle;
    free_now = time_now;
    if (trace)
      $display("%0d: port 0 busy from cycle %0d, free at %0d", cycle, busy_start, free_cycle);
    wait_idle(3000, 40);
    record_departures = 1'b0;

    // port 1 at its slots, port 0 once free, nothing dropped
    read_counts(closing);
    report_missing();
    void'(expect_steps(opening, closing, '{14, 0, 0, 0, 0, 0, 256, 14}, "port 0 busy for 96 cycles"));
    on_port = '{0, 0};
    foreach (departures[i]) begin
      int port;
      int k;
      bit [31:0] start;
      port = departures[i].port;
      if (port > 1) begin
        fail($sformatf("a copy left on port %0d", port));
        continue;
      end
      k = on_port[port]++;
      if (2 * k + port >= header_nows.size())
        continue;
      start = ((header_nows[2 * k + port] + 32'd1 + 32'(lead)) >> 2) << 2;
      // flow 1's copy can slip one slot past flow 0's, and its header can wait up to a slot.
      // Once port 0 is free its older copies go first, so only the copies due before are timed.
      if (port == 1 && signed'(start + 32'd26 - free_now) < 0 && departures[i].first_now - start > 26)
        fail($sformatf("copy %0d for port 1 started %0d cycles after slot(t) began, at most 26 expected",
                       k, departures[i].first_now - start));
      if (port == 0 && departures[i].first_cycle < free_cycle)
        fail($sformatf("copy %0d for port 0 started at cycle %0d while the port was busy", k,
                       departures[i].first_cycle));
      // nine cycles, after a copy of up to four words that the egress may be sending, and one
      // copy of up to four words ahead of each later one
      if (port == 0 && departures[i].first_cycle > free_cycle + 14 + 5 * k
          && signed'(departures[i].first_now - start) > 18 + 8)
        fail($sformatf("copy %0d for port 0 started %0d cycles after the port was free and %0d after slot(t) began",
                       k, departures[i].first_cycle - free_cycle, departures[i].first_now - start));
    end
    if (on_port[0] != 7 || on_port[1] != 7)
      fail($sformatf("%0d copies left on port 0 and %0d on port 1, 7 and 7 expected", on_port[0],
                     on_port[1]));

    // bursts on port 0, which three flows share
    for (int f = 2; f < 8; f++) begin
      configure_flow(f, 1, 0, f < 5 ? 0 : f - 4);
      send_both(new_packet(f, flow_sequence[f]++, 64), f == 2 ? 2 : 0);
    end
    wait_idle(3000, 40);
    configure_pacing(2, 64);

    // The copies waiting for port 0 keep cells, so admission may refuse packets under some draws.
    // Refusals are taken from the counters and the order of the copies is checked after the run.
    open_overload(opening, count_low, count_high, lost_before);
    burst_ports = 8'h01;
    for (int i = 0; i < packets; i++) begin
      hmr_packet packet;
      int flow;
      flow = 2 + $urandom_range(5);
      packet = new_packet(flow, flow_sequence[flow]++, pick_length(12, 200));
      packet.gap = $urandom_range(24);
      send_both(packet, i == 0 ? 2 : 0);
    end
    while (!traffic_idle())
      @(posedge clk);
    burst_ports = '0;
    wait_idle(6000, 40);
    model.lossy = 1'b0;
    model.any_order = 1'b0;
    record_departures = 1'b0;
    record_headers = 1'b0;
    report_missing();
    read_counts(closing);
    check_overload(opening, closing, count_low, count_high, packets, lost_before,
                   "bursts on port 0");
    check_counters();
  endtask

  // A copy waits for port 7 while a run of copies for port 0 is released and sent, then one more
  // copy waits for port 0. Both ports go free together, and the copy for port 7 is the older.
  task automatic test_busy_order();
    int runs [2] = '{62, 63};
    power_up($urandom_range(7));
    configure_pacing(2, 40);
    configure_flow(0, 1, 0, 7);
    configure_flow(1, 1, 0, 0);
    for (int f = 0; f < 2; f++)
      send_both(new_packet(f, flow_sequence[f]++, 16), f == 0 ? 2 : 0);
    wait_idle(3000, 40);

    foreach (runs[r]) begin
      string label;
      longint free_cycle;
      int on_port [2];
      label = $sformatf("%0d copies for port 0 between", runs[r]);
      departures.delete();
      record_departures = 1'b1;
      busy_hold = 8'h80;
      wait_cycles(2);
      send(0, new_packet(0, flow_sequence[0]++, 16));
      for (int i = 0; i < runs[r]; i++) begin
        hmr_packet packet;
        packet = new_packet(1, flow_sequence[1]++, 16);
        packet.gap = i == 0 ? 8 : 3;
        send(1, packet);
      end
      for (int waited = 0; waited < 2000 && departed_on(0) < runs[r]; waited++)
        @(posedge clk);
      wait_cycles(20);

      // the last copy for port 0 waits too, and both ports go free 200 cycles later
      busy_hold = 8'h81;
      wait_cycles(2);
      send(1, new_packet(1, flow_sequence[1]++, 16));
      wait_cycles(200);
      busy_hold = '0;
      while (egr_port_busy !== 8'h00)
        @(posedge clk);
      free_cycle = cycle;
      wait_cycles(40);
      record_departures = 1'b0;

      // port 7's copy first, then port 0's, each within a few cycles of the ports going free
      if (departed_on(7) != 1 || departed_on(0) != runs[r] + 1)
        fail($sformatf("%s: %0d copies left on port 7 and %0d on port 0, 1 and %0d expected", label,
                       departed_on(7), departed_on(0), runs[r] + 1));
      on_port = '{0, 0};
      foreach (departures[i])
        if (departures[i].first_cycle >= free_cycle) begin
          int order;
          order = on_port[0] + on_port[1];
          if (departures[i].port == 0 && on_port[1] == 0)
            fail($sformatf("%s: the copy for port 0 left at cycle %0d, ahead of the older copy for port 7",
                           label, departures[i].first_cycle));
          if (departures[i].first_cycle - free_cycle > 11 + 3 * order)
            fail($sformatf("%s: the copy for port %0d started %0d cycles after the ports were free, %0d at most expected",
                           label, departures[i].port, departures[i].first_cycle - free_cycle,
                           11 + 3 * order));
          on_port[departures[i].port == 7]++;
        end
      wait_idle(3000, 40);
      expect_register(REG_FREE_CELLS, 256, {"free_cells after ", label});
    end
    check_counters();
  endtask

  // Port 5 stays busy while a backlog of copies for it, larger than the egress list, is placed,
  // and then ten copies for the free ports 0 to 2 come due one at a time. Each of the ten must leave
  // at its slot without a drop, and port 5's copies leave in release order once it is free.
  task automatic test_busy_free_ports();
    int backlogs [2] = '{40, 60};
    int lead;
    power_up($urandom_range(7));
    lead = 60;
    configure_pacing(2, lead);
    for (int f = 0; f < 8; f++) begin
      configure_flow(f, 1, 0, f);
      send_both(new_packet(f, flow_sequence[f]++, 64), f == 0 ? 2 : 0);
    end
    wait_idle(3000, 40);

    foreach (backlogs[round]) begin
      string label;
      int backlog;
      int released [longint];
      int free_copy [longint];
      int left_free;
      int left_busy;
      int last;
      longint free_cycle;
      counts_t opening;
      counts_t closing;
      backlog = backlogs[round];
      label = $sformatf("%0d copies for busy port 5", backlog);
      read_counts(opening);
      departures.delete();
      record_departures = 1'b1;
      busy_hold[5] = 1'b1;
      while (egr_port_busy[5] !== 1'b1)
        @(posedge clk);

      // port 5's backlog back to back on red
      model.check_latest = 1'b0;
      for (int i = 0; i < backlog; i++) begin
        hmr_packet packet;
        packet = new_packet(5, flow_sequence[5]++, 64);
        released[packet_mark(packet.data)] = i;
        send(0, packet);
      end
      while (!traffic_idle())
        @(posedge clk);
      wait_cycles(400);

      // flows 0, 1, 2, 0 and so on, on blue, 700 cycles apart
      model.check_latest = 1'b1;
      header_nows.delete();
      for (int i = 0; i < 10; i++) begin
        hmr_packet packet;
        packet = new_packet(i % 3, flow_sequence[i % 3]++, 64);
        free_copy[packet_mark(packet.data)] = i;
        send(1, packet);
        wait_cycles(700);
      end

      // A lone copy takes the time_now after its first word, and its first word leaves 18 cycles
      // into slot(now + lead). One slot of slack is allowed.
      left_free = 0;
      left_busy = 0;
      foreach (departures[i]) begin
        int k;
        bit [31:0] start;
        if (departures[i].port == 5) begin
          left_busy++;
          continue;
        end
        if (!free_copy.exists(packet_mark(departures[i].data)))
          continue;
        k = free_copy[packet_mark(departures[i].data)];
        left_free++;
        if (k >= header_nows.size())
          continue;
        start = ((header_nows[k] + 32'd1 + 32'(lead)) >> 2) << 2;
        if (departures[i].first_now - start > 18 + 4)
          fail($sformatf("%s: copy %0d for port %0d started %0d cycles after slot(t) began, at most 22 expected",
                         label, k, departures[i].port, departures[i].first_now - start));
      end
      if (left_free != 10 || left_busy != 0)
        fail($sformatf("%s: %0d of 10 copies for ports 0 to 2 and %0d for port 5 left while port 5 was busy, 10 and 0 expected",
                       label, left_free, left_busy));
      expect_register(REG_SLOT_DROPS, 32'(opening[3]), {label, ": slot_drops with port 5 busy"});

      // port 5 free, its copies back to back at five cycles each
      @(posedge clk);
      busy_hold[5] = 1'b0;
      free_cycle = cycle + 1;
      wait_cycles(12 + 5 * backlog + 16);
      last = -1;
      left_busy = 0;
      foreach (departures[i]) begin
        int k;
        if (departures[i].port != 5 || !released.exists(packet_mark(departures[i].data)))
          continue;
        k = released[packet_mark(departures[i].data)];
        if (left_busy == 0 && departures[i].first_cycle - free_cycle > 12)
          fail($sformatf("%s: the first copy on port 5 started %0d cycles after the port was free",
                         label, departures[i].first_cycle - free_cycle));
        if (k < last)
          fail($sformatf("%s: copy %0d for port 5 left after copy %0d", label, k, last));
        else
          last = k;
        left_busy++;
      end
      if (left_busy != backlog)
        fail($sformatf("%s: %0d copies left on port 5 in the %0d cycles after it was free, %0d expected",
                       label, left_busy, 12 + 5 * backlog + 16, backlog));

      wait_idle(3000, 40);
      model.check_latest = 1'b0;
      record_departures = 1'b0;
      read_counts(closing);
      void'(expect_steps(opening, closing, '{backlog + 10, 0, 0, 0, 0, 0, 256, backlog + 10}, label));
      if (errors > errors_at_test) begin
        report_missing();
        return;
      end
    end
    check_counters();
  endtask

  // Copies for busy port 5 join its queue of waiting copies, each taking a cell for its record,
  // until the records have taken the last free cells. Blue's packet for port 0 is admitted well
  // before that, and a departure row written ahead puts its slot well after, where it must still
  // leave on time while port 5 stays busy. Red's packets may be refused or cut, so the model is
  // lossy and each round accounts for its packets from the counters.
  localparam int LAST_CELLS_BLUE_AT = 500;
  localparam int LAST_CELLS_SLOT_AT = 1450;

  task automatic busy_last_cells_round(int packets, int long_words, int busy_cycles, string label);
    hmr_packet packet;
    hmr_packet blue;
    bit [31:0] start_now;
    bit [31:0] slot_start;
    longint start;
    longint deadline;
    int headers;
    int blue_copies;
    int busy_copies;
    longint kept;
    longint refused;
    bit [15:0] last_sequence;
    counts_t opening;
    counts_t closing;

    read_counts(opening);
    departures.delete();
    record_departures = 1'b1;

    // blue's slot well beyond its arrival plus lead, and within the horizon
    start_now = time_now + 32'd300;
    slot_start = ((start_now + 32'(LAST_CELLS_SLOT_AT)) >> 2) << 2;
    write_departure(0, 1'b1, 0, slot_start);
    if (signed'(start_now - time_now) <= 0) begin
      fail($sformatf("%s: the departure row of output flow 0 was written after the round began", label));
      return;
    end
    while (time_now != start_now)
      @(posedge clk);
    start = cycle;

    // port 5 busy from the start, red's packets for it and blue's for port 0
    busy_hold[5] = busy_cycles > 0;
    for (int i = 0; i < packets; i++) begin
      packet = new_packet(5, flow_sequence[5]++, 64);
      packet.gap = i == 0 ? 0 : 2;
      send(0, packet);
    end
    if (long_words > 0) begin
      packet = new_packet(5, flow_sequence[5]++, 16 * long_words);
      packet.gap = 2;
      send(0, packet);
    end
    blue = new_packet(0, flow_sequence[0]++, 64);
    blue.gap = LAST_CELLS_BLUE_AT;
    send(1, blue);
    headers = packets + (long_words > 0) + 1;

    // blue's copy in its slot, as a lone copy, with one slot of slack
    while (signed'(time_now - slot_start) < 100)
      @(posedge clk);
    blue_copies = 0;
    foreach (departures[i])
      if (packet_mark(departures[i].data) == packet_mark(blue.data)) begin
        blue_copies++;
        if (departures[i].port != 0 || departures[i].first_now - slot_start > 18 + 4)
          fail($sformatf("%s: blue's copy left on port %0d at %0d, %0d cycles after its slot began, at most 22 expected",
                         label, departures[i].port, departures[i].first_now,
                         departures[i].first_now - slot_start));
      end
    if (blue_copies == 0)
      fail($sformatf("%s: blue's copy for free port 0 had not left %0d cycles after its slot began, with port 5 busy",
                     label, time_now - slot_start));

    // port 5 free, then every copy out
    while (cycle < start + LAST_CELLS_BLUE_AT + busy_cycles)
      @(posedge clk);
    busy_hold[5] = 1'b0;
    wait_cycles(200);
    deadline = cycle + 4000;
    while (!(traffic_idle() && cycle - last_egress_cycle > 200) && cycle < deadline)
      @(posedge clk);
    record_departures = 1'b0;

    // every header refused, cut or sent, and every cell back
    read_counts(closing);
    kept = closing[COUNT_KEPT] - opening[COUNT_KEPT];
    refused = closing[COUNT_REFUSED] - opening[COUNT_REFUSED];
    $display("%s: %s, %0d kept and %0d refused or cut of %0d headers", test_name, label, kept,
             refused, headers);
    void'(expect_steps(opening, closing, '{UNCHECKED, 0, 0, 0, UNCHECKED, 0, 256, departures.size()},
                       label));
    if (kept + refused < headers)
      fail($sformatf("%s: %0d kept and %0d refused of %0d headers", label, kept, refused, headers));
    if (departures.size() != headers - refused)
      fail($sformatf("%s: %0d copies left, %0d headers less %0d refused or cut expected", label,
                     departures.size(), headers, refused));

    // blue's copy once, and port 5's in sequence order
    blue_copies = 0;
    busy_copies = 0;
    foreach (departures[i]) begin
      bit [15:0] rtp_sequence;
      bit [15:0] step;
      if (packet_mark(departures[i].data) == packet_mark(blue.data)) begin
        blue_copies++;
        continue;
      end
      rtp_sequence = {departures[i].data[44], departures[i].data[45]};
      step = rtp_sequence - last_sequence;
      if (departures[i].port != 5)
        fail($sformatf("%s: a copy of sequence %0d left on port %0d", label, rtp_sequence,
                       departures[i].port));
      else if (busy_copies > 0 && signed'(step) <= 0)
        fail($sformatf("%s: port 5 sent sequence %0d after %0d", label, rtp_sequence, last_sequence));
      last_sequence = rtp_sequence;
      busy_copies++;
    end
    if (blue_copies != 1)
      fail($sformatf("%s: blue's copy for port 0 left %0d times, its packet admitted once expected",
                     label, blue_copies));
  endtask

  task automatic test_busy_last_cells();
    power_up($urandom_range(7));
    configure_pacing(2, 400);
    for (int f = 0; f < 8; f++) begin
      set_row(TABLE_HEADER_A, f, {$urandom, $urandom});
      set_row(TABLE_HEADER_B, f, {$urandom, $urandom});
      set_row(TABLE_REPLICATION, f, {53'd0, 1'b1, 3'(f), 7'(f)});
      send_both(new_packet(f, flow_sequence[f]++, 64), f == 0 ? 2 : 0);
    end
    wait_idle(3000, 40);

    model.lossy = 1'b1;
    busy_last_cells_round(146, 0, 3000, "146 packets for busy port 5");

    // a packet cut for want of cells takes the last cells at once
    busy_last_cells_round(116, 320, 3000, "116 packets for busy port 5 and one of 320 words");
    model.lossy = 1'b0;
    check_counters();
  endtask

  // Blue's P ends with two cells completed in consecutive cycles and a one-word packet follows, while
  // the egress reads of three 96-byte copies and red's writes take the descriptor memory. Both of
  // blue's queued writes are then still waiting when the one-word packet completes its cell.
  task automatic descriptor_backlog();
    int lengths [2] = '{5, 9};
    int red_lengths [2] = '{6, 9};
    configure_pacing(0, 64);
    foreach (lengths[i])
      foreach (red_lengths[j]) begin
        string label;
        label = $sformatf("blue's P of %0d words, red's packet of %0d", lengths[i], red_lengths[j]);
        for (int offset = 0; offset < 16; offset++) begin
          for (int k = 0; k < 3; k++)
            send(0, new_packet(0, flow_sequence[0]++, 96));
          while (!traffic_idle())
            @(posedge clk);
          wait_cycles(52 + offset);
          send(1, new_packet(1, flow_sequence[1]++, 16 * lengths[i]));
          send(1, new_packet(2, flow_sequence[2]++, 16));
          send(0, new_packet(3, flow_sequence[3]++, 16 * red_lengths[j]));
          wait_idle(3000, 20);
          if (errors > errors_at_test) begin
            $display("line_rate: %s, %0d cycles after the 96-byte packets", label, 52 + offset);
            report_missing();
            return;
          end
        end
        expect_register(REG_FREE_CELLS, 256, {"free_cells after ", label});
      end
  endtask

  // Each header the model keeps has one copy, sent for that header or a placed standby. A refused
  // header's second request clears its bit, so the other path's header of the packet is a standby
  // when judged before that request and is judged anew after it.
  // the state at the start of a phase whose refusals check_overload judges afterwards
  task automatic open_overload(output counts_t opening, output longint count_low [COUNTERS],
                               output longint count_high [COUNTERS], output longint lost_before);
    read_counts(opening);
    count_low = model.count_low;
    count_high = model.count_high;
    lost_before = board.lost_other[0];
    departures.delete();
    header_log.delete();
    record_departures = 1'b1;
    record_headers = 1'b1;
    model.lossy = 1'b1;
    model.any_order = 1'b1;
  endtask

  task automatic check_overload(counts_t opening, counts_t closing, longint count_low [COUNTERS],
                                longint count_high [COUNTERS], int packets, longint lost_before,
                                string label);
    longint keeps;
    longint kept;
    longint refused;
    longint placed;
    longint duplicates;
    longint rejudged;
    longint missing;
    bit [15:0] last_sequence [int];
    int input_flow [int];
    longint arrival [2][int];
    kept = closing[COUNT_KEPT] - opening[COUNT_KEPT];
    duplicates = closing[COUNT_DUPLICATE] - opening[COUNT_DUPLICATE];
    refused = closing[COUNT_REFUSED] - opening[COUNT_REFUSED];
    placed = closing[COUNT_STANDBY] - opening[COUNT_STANDBY];
    keeps = model.count_high[COUNT_KEPT] - count_high[COUNT_KEPT];
    rejudged = kept + refused - keeps;
    missing = keeps - departures.size();
    $display("%s: %s, %0d packets refused, %0d standby placed, %0d judged anew after a refusal, %0d copies missing",
             test_name, label, refused, placed, rejudged, missing);
    void'(expect_steps(opening, closing, '{UNCHECKED, UNCHECKED, UNCHECKED, 0, UNCHECKED, 0, 256,
                                           departures.size()}, label));
    if (rejudged < 0 || rejudged > refused || missing != refused - placed - rejudged)
      fail($sformatf("%s: %0d copies missing, but %0d packets refused, %0d standby placed and %0d judged anew",
                     label, missing, refused, placed, rejudged));

    // with 32 cells in hand no packet is cut, so every header counts once
    if (kept + refused + duplicates != 2 * packets)
      fail($sformatf("%s: %0d kept, %0d refused and %0d duplicates of %0d headers",
                     label, kept, refused, duplicates, 2 * packets));

    // Copies of a flow leave in sequence order. A packet may follow a later one, or the same one
    // kept again on its other path, only where its header on one path arrived after that packet's
    // header on the other path, so it was judged after it. Packets too short to carry the sequence
    // are left out.
    foreach (model.replication[model.page][f])
      if (model.replication[model.page][f][10])
        input_flow[int'(model.replication[model.page][f][6:0])] = f;
    foreach (header_log[i])
      arrival[header_log[i].path][header_log[i].flow * 65536 + header_log[i].rtp_sequence] =
        header_log[i].cycle;
    foreach (departures[i]) begin
      int flow;
      int key;
      int later_key;
      bit [15:0] rtp_sequence;
      bit [15:0] step;
      bit judged_later;
      if (departures[i].data.size() < 46)
        continue;
      flow = departures[i].output_flow;
      rtp_sequence = {departures[i].data[44], departures[i].data[45]};
      if (!last_sequence.exists(flow)) begin
        last_sequence[flow] = rtp_sequence;
        continue;
      end
      step = rtp_sequence - last_sequence[flow];
      if (signed'(step) > 0) begin
        last_sequence[flow] = rtp_sequence;
        continue;
      end
      key = input_flow[flow] * 65536 + rtp_sequence;
      later_key = input_flow[flow] * 65536 + last_sequence[flow];
      judged_later = 1'b0;
      for (int path = 0; path < 2; path++)
        if (arrival[path].exists(key) && arrival[1 - path].exists(later_key)
            && arrival[path][key] >= arrival[1 - path][later_key])
          judged_later = 1'b1;
      if (!judged_later)
        fail($sformatf("%s: output flow %0d sent sequence %0d after %0d",
                       label, flow, rtp_sequence, last_sequence[flow]));
    end

    // the copies lost are the refused ones, so the model takes the counters as read and the
    // scoreboard leaves no room for slot drops
    if (board.lost_other[0] - lost_before != missing)
      fail($sformatf("%s: the scoreboard lost %0d copies, %0d missing",
                     label, board.lost_other[0] - lost_before, missing));
    board.lost_other[0] = lost_before;
    foreach (count_low[c])
      if (c == COUNT_KEPT || c == COUNT_DUPLICATE || c == COUNT_REFUSED || c == COUNT_STANDBY) begin
        model.count_low[c] = count_low[c] + closing[c] - opening[c];
        model.count_high[c] = count_high[c] + closing[c] - opening[c];
      end
  endtask

  // both paths at line rate, in bursts of four words and then back to back
  task automatic test_line_rate();
    int packets = 700;
    longint stored;
    longint sent;
    longint red;
    longint blue;
    counts_t opening;
    counts_t closing;
    longint count_low [COUNTERS];
    longint count_high [COUNTERS];
    longint lost_before;
    power_up($urandom_range(7));
    configure_pacing(2, 256);
    for (int f = 0; f < 8; f++) begin
      configure_flow(f, 1, 0, f);
      send_both(new_packet(f, flow_sequence[f]++, 64), f == 0 ? 3 : 0);
    end
    wait_idle(3000, 40);
    $display("line_rate: skid depth %0d", SKID_DEPTH);

    // four words every 5.33 cycles, blue 3 cycles behind, and a word not taken waits at the source
    for (int i = 0; i < 720; i++) begin
      int flow;
      flow = $urandom_range(7);
      send_both(new_packet(flow, flow_sequence[flow]++, $urandom_range(64, 54)));
    end
    credit = '{0, -9};
    most_credit = '{0, 0};
    burst_rate = '{1'b1, 1'b1};
    measure(500, 3000, stored, sent, red, blue);
    $display("line_rate: four-word packets, red %0d, blue %0d accepted, %0d stored, %0d sent per 1000 cycles, backlog up to %0d and %0d words",
             red, blue, stored, sent, most_credit[0] / 4, most_credit[1] / 4);
    if (red < 745 || blue < 745)
      fail($sformatf("four-word packets at 750 words per 1000 cycles: red accepted %0d, blue %0d",
                     red, blue));
    wait_idle(20000, 40);
    burst_rate = '{1'b0, 1'b0};

    // 80-byte packets with the source valid in every cycle
    // The paths take more words than the egress can send, so the buffer fills and admission
    // refuses packets. The model cannot tell which, nor where a standby is placed instead, so the
    // copies are checked against the counters and their order after the run.
    open_overload(opening, count_low, count_high, lost_before);
    for (int i = 0; i < packets; i++) begin
      int flow;
      flow = $urandom_range(7);
      send_both(new_packet(flow, flow_sequence[flow]++, 80), i == 0 ? 3 : 0);
    end
    measure(500, 3000, stored, sent, red, blue);
    $display("line_rate: 80-byte packets back to back, red %0d, blue %0d accepted, %0d stored, %0d sent per 1000 cycles",
             red, blue, stored, sent);
    if (red < 750 || blue < 750)
      fail($sformatf("80-byte packets back to back: red accepted %0d, blue %0d words per 1000 cycles, 750 required",
                     red, blue));
    wait_idle(20000, 40);
    model.lossy = 1'b0;
    model.any_order = 1'b0;
    record_departures = 1'b0;
    record_headers = 1'b0;
    report_missing();
    read_counts(closing);
    check_overload(opening, closing, count_low, count_high, packets, lost_before,
                   "80-byte packets back to back");

    descriptor_backlog();
    check_counters();
  endtask

  // Four-word packets from a MAC at line rate on both paths, with gaps of 2, 1 and 1 cycles
  // between packets, for each skew of blue behind red from 0 to 7 cycles and two draws of flows and
  // lengths at each. Each path must take every word in the cycle it is offered.
  task automatic test_line_rate_gaps();
    int gaps [3] = '{2, 1, 1};
    int packets = 400;
    int draws = 2;
    int only_skew = -1;
    string failed_skews;
    longint stored;
    longint sent;
    longint red;
    longint blue;
    power_up($urandom_range(7));
    configure_pacing(0, 200);
    for (int f = 0; f < 16; f++) begin
      configure_flow(f, 1, 0, f % 8);
      send_both(new_packet(f, flow_sequence[f]++, 64), f == 0 ? 3 : 0);
    end
    wait_idle(3000, 40);
    $display("line_rate_gaps: skid depth %0d", SKID_DEPTH);

    // +gap_skew=N runs one skew alone
    void'($value$plusargs("gap_skew=%d", only_skew));
    for (int skew = 0; skew < 8; skew++) begin
      bit failed;
      if (only_skew >= 0 && skew != only_skew)
        continue;
      failed = 1'b0;
      for (int draw = 0; draw < draws; draw++) begin
        string label;
        label = $sformatf("blue %0d cycles behind, draw %0d", skew, draw);

        // same packets and word timeline on both paths, blue's delayed by the skew
        for (int path = 0; path < 2; path++) begin
          mac_timeline[path].delete();
          repeat (skew * path)
            mac_timeline[path].push_back(1'b0);
        end
        for (int i = 0; i < packets; i++) begin
          int flow;
          flow = $urandom_range(15);
          send_both(new_packet(flow, flow_sequence[flow]++, $urandom_range(64, 54)));
          for (int path = 0; path < 2; path++) begin
            repeat (4)
              mac_timeline[path].push_back(1'b1);
            repeat (gaps[i % 3])
              mac_timeline[path].push_back(1'b0);
          end
        end

        mac_due = '{0, 0};
        mac_taken = '{0, 0};
        overflows = '{0, 0};
        refusals = '{0, 0};
        mac_rate = '{1'b1, 1'b1};

        // the window closes 200 cycles before the last words come due, to keep the tail out of the rate
        measure(200, 16 * packets / 3 - 400, stored, sent, red, blue);
        while (!traffic_idle())
          @(posedge clk);
        mac_rate = '{1'b0, 1'b0};
        $display("line_rate_gaps: %s, red %0d, blue %0d accepted, %0d stored, %0d sent per 1000 cycles, tready low on %0d and %0d offered words, %0d and %0d overflows",
                 label, red, blue, stored, sent, refusals[0], refusals[1], overflows[0], overflows[1]);
        if (refusals[0] > 0 || refusals[1] > 0)
          fail($sformatf("%s: tready low while a word was offered in %0d cycles on red and %0d on blue",
                         label, refusals[0], refusals[1]));
        if (red < 745 || blue < 745)
          fail($sformatf("%s: four-word packets at 750 words per 1000 cycles, red accepted %0d, blue %0d",
                         label, red, blue));
        if (refusals[0] > 0 || refusals[1] > 0 || red < 745 || blue < 745)
          failed = 1'b1;
        wait_idle(20000, 40);
      end
      if (failed)
        failed_skews = {failed_skews, $sformatf(" %0d", skew)};
    end

    if (failed_skews != "")
      $display("line_rate_gaps: skid depth %0d closes tready or falls short with blue behind by%s cycles",
               SKID_DEPTH, failed_skews);
    check_counters();
  endtask

  // Every packet of one flow on one path only, red the even sequences and blue the odd ones, back
  // to back on both paths with blue 0 to 2 cycles behind
  task automatic test_path_starve();
    string names [3] = '{"one- and two-word", "three- and four-word", "four-word"};
    int shortest [3] = '{12, 34, 54};
    int longest [3] = '{25, 52, 64};
    int start;
    power_up($urandom_range(7));
    configure_pacing(2, 48);
    configure_flow(0, 1);
    start = $urandom_range(60000);
    send_both(new_packet(0, start++, 16), 1);
    wait_idle(3000, 40);

    // a header that waits in its skid buffer is judged after later ones of the other path, so
    // only the count of copies is checked, not their order
    model.any_order = 1'b1;
    foreach (names[v]) begin
      string label;
      string problems [$];
      counts_t opening;
      counts_t closing;
      int missing;
      label = $sformatf("%s packets", names[v]);
      read_counts(opening);
      departures.delete();
      record_departures = 1'b1;
      for (int round = 0; round < 6; round++) begin
        for (int i = 0; i < 96; i++) begin
          hmr_packet packet;
          packet = new_packet(0, start + i, $urandom_range(longest[v], shortest[v]));
          if (i == 1)
            packet.gap = $urandom_range(2);
          send(i % 2, packet);
        end
        start += 96;
        wait_idle(3000, 40);
      end
      record_departures = 1'b0;
      read_counts(closing);
      if (departures.size() != 576)
        fail($sformatf("%s: %0d copies sent, 576 expected", label, departures.size()));
      missing = board.drain(problems);
      if (missing > 0)
        fail($sformatf("%s: %0d of 576 packets never sent, the first %s", label, missing, problems[0]));
      void'(expect_steps(opening, closing, '{576, 0, 0, 0, 0, 0, 256, 576}, label));
    end
    model.any_order = 1'b0;
    check_counters();
  endtask

  // a packet is admitted while free_cells reaches admit_cells and a cell is free
  int fill_turn = 0;

  task automatic send_spread(int path, int length);
    int flow;
    flow = 20 + fill_turn % 8;
    fill_turn++;
    send(path, new_packet(flow, flow_sequence[flow]++, length));
    while (!traffic_idle())
      @(posedge clk);
    wait_cycles(20);
  endtask

  // the counters that a probe steps, read once after each probe
  typedef struct {
    longint kept;
    longint refused;
    longint free;
  } admission_t;

  task automatic read_admission(output admission_t state);
    logic [31:0] value;
    get_register(REG_KEPT, value);
    state.kept = value;
    get_register(REG_REFUSED, value);
    state.refused = value;
    get_register(REG_FREE_CELLS, value);
    state.free = value;
  endtask

  // one 60-byte packet, which may be cut once admitted
  task automatic probe_admission(int admit, inout admission_t state, input string label);
    admission_t next;
    bit admitted;
    if (admit != model.admit_cells)
      set_register(REG_ADMIT_CELLS, admit);
    send_spread(fill_turn % 2, 60);
    read_admission(next);
    admitted = state.free >= admit && state.free >= 1;
    if (next.kept - state.kept != longint'(admitted) || next.refused - state.refused > 1
        || (!admitted && next.refused - state.refused != 1))
      fail($sformatf("%s: a 60-byte packet at free_cells %0d and admit_cells %0d stepped kept_packets by %0d and refused_packets by %0d, %s expected",
                     label, state.free, admit, next.kept - state.kept, next.refused - state.refused,
                     admitted ? "admission" : "refusal"));
    state = next;
  endtask

  // every port busy, so no cell is freed, and the buffer filled up to a few cells
  task automatic fill_cells(int target, string label);
    logic [31:0] free;
    logic [31:0] last;
    busy_hold = 8'hFF;
    set_register(REG_ADMIT_CELLS, 0);
    for (int i = 0; i < 5; i++)
      send_spread(i % 2, 3200);
    get_register(REG_FREE_CELLS, free);
    while (free > target) begin
      last = free;
      send_spread(fill_turn % 2, 64);
      get_register(REG_FREE_CELLS, free);
      if (free >= last) begin
        fail($sformatf("%s: a four-word packet left free_cells at %0d while filling", label, free));
        return;
      end
    end
    if (free != target)
      fail($sformatf("%s: free_cells went from %0d to %0d", label, last, free));
  endtask

  // the copies leave once the ports are free, and every cell comes back
  task automatic drain_cells(string label);
    logic [31:0] free;
    busy_hold = '0;
    for (int poll = 0; poll < 40; poll++) begin
      wait_cycles(200);
      get_register(REG_FREE_CELLS, free);
      if (free == 256 && traffic_idle() && !egress_open)
        break;
    end
    if (free != 256)
      fail($sformatf("%s: free_cells reads %0d once the ports were free", label, free));
    wait_idle(3000, 40);
  endtask

  task automatic test_last_cells();
    int starts [5] = '{3, 2, 2, 1, 1};
    int admits [5][$] = '{'{3, 3, 2, 2, 1, 1, 0}, '{1, 0, 0}, '{0, 0, 0}, '{1, 0}, '{0, 0}};
    admission_t state;
    power_up($urandom_range(7));
    configure_pacing(2, 64);
    for (int port = 0; port < 8; port++) begin
      configure_flow(20 + port, 1, 0, port);
      send_both(new_packet(20 + port, flow_sequence[20 + port]++, 64), port == 0 ? 2 : 0);
    end
    wait_idle(3000, 40);
    // refusals and cuts are judged here, not by the model
    model.lossy = 1'b1;

    // from the last three, two or one free cells, admit_cells stepped down to 0
    foreach (starts[round]) begin
      string label;
      label = $sformatf("filled to %0d free cells", starts[round]);
      fill_cells(starts[round], label);
      read_admission(state);
      foreach (admits[round][i])
        probe_admission(admits[round][i], state, label);
      drain_cells(label);
    end
    model.lossy = 1'b0;
    set_register(REG_ADMIT_CELLS, 32);
    check_counters();
  endtask

  // Bursts of three-copy packets with a lead one slot short of the horizon, each burst a horizon
  // and a few cycles after the last, so copies meet the last burst's copies in slots the release
  // has still to pass and find both deferral entries taken. The packets are spaced to keep the
  // release under 16 slots behind, so no copy may be dropped.
  int wait_flow = -1;

  task automatic last_slot_waits(int shift, int delay);
    // cycles added to the horizon between bursts
    int later [$];
    int packets;
    int gap;
    int slot;
    int horizon;
    int lead;
    int first_output;
    int taken [3];
    bit [31:0] burst_start;
    counts_t opening;
    counts_t closing;
    string label;
    slot = 1 << shift;
    horizon = 256 << shift;
    lead = horizon - slot;
    packets = 6;
    gap = 44;
    label = $sformatf("slot_shift %0d, three copies a packet", shift);
    if (shift == 0)
      later = '{0, 2, 3, 5};
    else
      later = '{0, 3, 3, 3, 5, 2, 3};
    if (wait_flow < 0) begin
      wait_flow = next_output_flow % FLOWS;
      configure_ports(31, 3, 0);
      send_both(new_packet(31, flow_sequence[31]++, 64), 2);
      wait_idle(3000, 40);
    end
    first_output = wait_flow;
    set_register(REG_LEAD, lead);
    read_counts(opening);
    departures.delete();
    header_nows.delete();
    record_departures = 1'b1;

    burst_start = ((time_now + 32'd64) >> shift) << shift;
    foreach (later[burst]) begin
      burst_start += 32'(later[burst]) + (burst > 0 ? 32'(horizon) : 32'd0);
      while (time_now != burst_start)
        @(posedge clk);
      for (int i = 0; i < packets; i++) begin
        hmr_packet packet;
        packet = new_packet(31, flow_sequence[31]++, 64);
        packet.gap = gap;
        send(i % 2, packet);
      end
    end
    wait_idle(3 * horizon + 3000, 40);
    record_departures = 1'b0;
    set_register(REG_LEAD, 4 << shift);

    // every copy placed and sent, in order within its output flow, and none before its slot
    read_counts(closing);
    report_missing();
    if (!expect_steps(opening, closing,
                      '{later.size() * packets, 0, 0, 0, 0, 0, 256, 3 * later.size() * packets}, label)
        || departures.size() != 3 * later.size() * packets)
      return;
    taken = '{0, 0, 0};
    foreach (departures[i]) begin
      int copy;
      bit [31:0] start;
      copy = departures[i].output_flow - first_output;
      if (copy < 0 || copy > 2) begin
        fail($sformatf("%s: a copy left for output flow %0d", label, departures[i].output_flow));
        continue;
      end
      start = ((header_nows[taken[copy]] + 32'(delay + lead)) >> shift) << shift;
      if (signed'(departures[i].first_now - start) < 0 || departures[i].first_now - start > 96)
        fail($sformatf("%s: copy %0d of the packet judged at %0d left at %0d, its slot starts at %0d",
                       label, copy, header_nows[taken[copy]], departures[i].first_now, start));
      taken[copy]++;
    end
  endtask

  // a copy whose slot is the current slot + 255 is placed there, at slot_shift 0 to 3
  task automatic test_last_slot();
    int output_flow;
    power_up($urandom_range(7));
    output_flow = next_output_flow % FLOWS;
    configure_flow(30, 1, 0, 4);
    send_both(new_packet(30, flow_sequence[30]++, 64), 2);
    wait_idle(3000, 40);

    for (int shift = 0; shift <= 3; shift++) begin
      int slot;
      int horizon;
      int lead;
      int delay;
      int send_delay;
      int count;
      int spacing;
      logic [63:0] row;
      bit [31:0] sent_now;
      counts_t opening;
      counts_t closing;
      bit [31:0] stored [3];
      string label;
      slot = 1 << shift;
      horizon = 256 << shift;
      lead = horizon - slot;
      label = $sformatf("slot_shift %0d", shift);
      configure_pacing(shift, 4 << shift);
      write_departure(output_flow, 1'b0, 100000, 0);
      read_counts(opening);
      departures.delete();
      header_nows.delete();
      record_departures = 1'b1;

      // the pacer's now, from the departure written back for a copy alone, with a spacing that
      // keeps the row ahead of the scrub
      wait_cycles(1);
      sent_now = time_now;
      send(0, new_packet(30, flow_sequence[30]++, 64));
      wait_cycles(60);
      get_row(TABLE_DEPARTURE, output_flow, row);
      delay = int'(row[31:0] - 32'd100000 - 32'(4 << shift) - header_nows[0]);
      send_delay = int'(header_nows[0] - sent_now);
      if (row[52] !== 1'b1 || delay < 0 || delay > 16) begin
        fail($sformatf("%s: departure row %016h after a copy judged at %0d with lead %0d", label, row,
                       header_nows[0], 4 << shift));
        return;
      end
      write_departure(output_flow, 1'b0, 0, 0);
      set_register(REG_LEAD, lead);

      // a lead of H minus one slot at every phase of the slot and of the release's rounds
      count = 3 << shift;
      spacing = (3 << shift) + 1;
      for (int i = 0; i < count; i++) begin
        hmr_packet packet;
        packet = new_packet(30, flow_sequence[30]++, 64);
        packet.gap = spacing - 4;
        send(i % 2, packet);
      end
      while (!traffic_idle())
        @(posedge clk);

      // a stored departure H minus one slot ahead of a now in the first cycle of a slot
      set_register(REG_LEAD, 4 << shift);
      model.check_latest = 1'b1;
      for (int round = 0; round < 3; round++) begin
        bit [31:0] arrival;
        bit [31:0] now;
        now = ((time_now + 32'd800) >> shift) << shift;
        while ((now >> shift) % 3 != round)
          now += 32'(slot);
        arrival = now - 32'(delay);
        stored[round] = now + 32'(lead);
        write_departure(output_flow, 1'b1, 0, stored[round]);
        if (signed'(arrival - 32'(send_delay) - time_now) <= 0) begin
          fail($sformatf("%s: the departure row was written after %0d", label, arrival));
          return;
        end
        while (time_now != arrival - 32'(send_delay))
          @(posedge clk);
        send(round % 2, new_packet(30, flow_sequence[30]++, 64));
        while (!traffic_idle())
          @(posedge clk);
        if (header_nows[header_nows.size() - 1] != arrival)
          fail($sformatf("%s: first word judged at %0d, planned for %0d", label,
                         header_nows[header_nows.size() - 1], arrival));
      end
      wait_idle(3 * horizon + 3000, 40);
      model.check_latest = 1'b0;
      record_departures = 1'b0;

      // every copy placed and sent, at the start of its slot
      read_counts(closing);
      report_missing();
      if (expect_steps(opening, closing, '{count + 4, 0, 0, 0, 0, 0, 256, count + 4}, label)
          && departures.size() == count + 4) begin
        for (int i = 1; i <= count; i++) begin
          bit [31:0] start;
          start = ((header_nows[i] + 32'(delay + lead)) >> shift) << shift;
          if (signed'(departures[i].first_now - start) < 0 || departures[i].first_now - start > 64)
            fail($sformatf("%s: copy judged at %0d left at %0d, its slot starts at %0d", label,
                           header_nows[i], departures[i].first_now, start));
        end
        for (int round = 0; round < 3; round++)
          if (signed'(departures[count + 1 + round].first_now - stored[round]) < 0
              || departures[count + 1 + round].first_now - stored[round] > 64)
            fail($sformatf("%s: copy of stored departure %0d left at %0d", label, stored[round],
                           departures[count + 1 + round].first_now));
      end

      if (shift <= 1)
        last_slot_waits(shift, delay);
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
    model = new(0);
    board = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    verbose = $test$plusargs("verbose");
    trace = $test$plusargs("trace");
    $display("slice bench, run %s", test_name);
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
      errors_at_test = errors;
      if (list.size() > 1)
        $display("slice bench, test %s", test_name);
      run_test(test_name);
    end
    test_name = names;
  endtask

  task automatic run_test(string name);
    case (name)
      "basic": test_basic();
      "workload": test_workload();
      "errors": test_errors();
      "window": test_window();
      "pacing": test_pacing();
      "ring": test_ring();
      "resets": test_resets();
      "buffer": test_buffer();
      "standby_handover": test_standby_handover();
      "standby_discard": test_standby_discard();
      "busy_port": test_busy_port();
      "busy_backlog": test_busy_backlog();
      "busy_order": test_busy_order();
      "busy_free_ports": test_busy_free_ports();
      "busy_last_cells": test_busy_last_cells();
      "line_rate": test_line_rate();
      "line_rate_gaps": test_line_rate_gaps();
      "path_starve": test_path_starve();
      "handover_order": test_handover_order();
      "handover_arrival": test_handover_arrival();
      "last_cells": test_last_cells();
      "last_slot": test_last_slot();
      "standby_bad_end": test_standby_bad_end();
      "standby_newer": test_standby_newer();
      "standby_other_flows": test_standby_other_flows();
      "standby_foreign_end": test_standby_foreign_end();
      "late_copy": test_late_copy();
      "late_copy_full_list": test_late_copy_full_list();
      "lead_one_slot": test_lead_one_slot();
      "lead_under_slot": test_lead_under_slot();
      default: fail($sformatf("no run named %s", name));
    endcase
  endtask

`ifndef BENCH_PORTS_ONLY
  // record wait check, last in the module so that the processes ahead keep their random streams
  always @(posedge clk) begin
    if (checking && rst_n === 1'b1 && dut.u_egress.join_pending === 1'b1 && model.admit_cells >= 31) begin
      record_wait++;
      if (dut.u_buffer.record_valid !== 1'b1)
        record_wait_empty++;
      if (record_wait > record_wait_longest)
        record_wait_longest = record_wait;
      if (record_wait == RECORD_WAIT_LIMIT + 1)
        fail($sformatf("a copy for busy port %0d waited %0d cycles to join its queue, %0d of them without a record cell, with admit_cells at %0d",
                       dut.u_egress.join_port, record_wait, record_wait_empty, model.admit_cells));
    end else begin
      record_wait = 0;
      record_wait_empty = 0;
    end
  end
`endif

endmodule
