module hmr_slice_tb;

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

  hmr_slice dut (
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
  longint cycle = 0;
  longint ring_cycle = 0;
  bit checking = 1'b0;
  bit ring_checking = 1'b0;
  int reset_edges = 0;
  int ring_reset_edges = 0;
  hmr_slice_model model;
  hmr_scoreboard board;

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
      model.header(path, packet, time_now, cycle);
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

  function automatic void release_expected();
    while (model.released.size() > 0)
      board.add(model.released.pop_front());
  endfunction

  function automatic void drive_path(int path);
    if (line_rate[path])
      credit[path] += 3;
    if (in_tvalid[path] && in_tready[path] === 1'b1) begin
      if (line_rate[path])
        credit[path] -= 4;
      presented_word[path]++;
      if (presented_word[path] == presented[path].words())
        presented[path] = null;
    end
    if (presented[path] == null && source[path].size() == 0 && credit[path] > 4)
      credit[path] = 4;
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
          && (line_rate[path] ? credit[path] >= 4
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

  always @(posedge clk) begin
    cycle++;
    reset_edges = rst_n === 1'b0 ? reset_edges + 1 : 0;
    if (checking && (reset_edges == 0 || reset_edges >= 3))
      for (int p = 0; p < 2; p++) begin
        if ($isunknown(in_tready[p]))
          fail($sformatf("tready of path %0d unknown", p));
        else if (reset_edges >= 3 && in_tready[p])
          fail($sformatf("tready of path %0d high during core reset", p));
      end

    for (int p = 0; p < 2; p++)
      if (checking && in_tvalid[p] && in_tready[p] === 1'b1)
        take_word(p);
    release_expected();
    monitor_egress();
    if (measuring)
      window_cycles++;

    for (int p = 0; p < 2; p++)
      drive_path(p);
    egr_tready <= ready_percent >= 100 || $urandom_range(99) < ready_percent;
    for (int port = 0; port < 8; port++)
      if (!egr_port_busy[port])
        port_free_cycle[port] = cycle;
    if (cycle % 16 == 0)
      for (int port = 0; port < 8; port++)
        random_busy[port] = busy_percent > 0 && $urandom_range(99) < busy_percent;
    egr_port_busy <= random_busy | busy_hold;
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
    $display("%s: %0d copies sent and checked", test_name, board.delivered);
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

  // one-cell copies wait for port 7, so the head of each packet without a copy lies one cell higher
  task automatic climb_cells(int held_flow, int empty_flow, int steps);
    configure_pacing(6, 64);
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

  task automatic test_buffer();
    int lengths [] = '{80, 144};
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
    climb_cells(16, 17, 200);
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
    case (test_name)
      "basic": test_basic();
      "workload": test_workload();
      "errors": test_errors();
      "window": test_window();
      "pacing": test_pacing();
      "ring": test_ring();
      "resets": test_resets();
      "buffer": test_buffer();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
