module hmr_merge
  import hmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  restart_limit,
  output logic        sweep_done,

  input  logic        red_header_arrive,
  input  logic        red_header_valid,
  input  logic [6:0]  red_header_flow,
  input  logic [15:0] red_header_sequence,
  output logic        red_header_take,
  input  logic        blue_header_arrive,
  input  logic        blue_header_valid,
  input  logic [6:0]  blue_header_flow,
  input  logic [15:0] blue_header_sequence,
  output logic        blue_header_take,

  output logic [1:0]       context_valid,
  output logic [1:0]       context_store,
  output logic [1:0]       context_standby,
  output logic [1:0][7:0]  context_head,
  input  logic [1:0]       packet_end,
  input  logic [1:0]       packet_bad,
  input  logic [1:0]       packet_cut,

  input  logic        head_cell_valid,
  input  logic [7:0]  head_cell,
  input  logic        admit_ok,
  output logic        head_cell_take,

  input  logic        place_ready,
  output logic        replication_read,
  output logic [6:0]  replication_flow,
  output logic        prefetch_valid,
  output logic        packet_valid,
  output logic [7:0]  packet_head,
  output logic        packet_prefetched,
  output logic        standby_new,
  output logic        standby_new_path,
  output logic [7:0]  standby_new_head,
  output logic        standby_placed,
  output logic        standby_placed_path,
  output logic [1:0]  standby_discard,

  output logic        count_kept,
  output logic        count_duplicate,
  output logic        count_standby,
  output logic        count_refused,
  output logic        count_bad,

  input  logic        table_request,
  input  logic        table_write,
  input  logic [6:0]  table_index,
  input  logic [63:0] table_write_data,
  output logic        table_done,
  output logic [63:0] table_read_data
);

  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_HEADER = 3'd1;
  localparam logic [2:0] OP_END = 3'd2;
  localparam logic [2:0] OP_READ = 3'd3;
  localparam logic [2:0] OP_WRITE = 3'd4;
  localparam logic [2:0] OP_SWEEP = 3'd5;

  localparam int INDEX_WIDTH = $clog2(CONTEXTS);
  localparam logic [INDEX_WIDTH:0] CONTEXT_LIMIT = (INDEX_WIDTH + 1)'(CONTEXTS);

  // packet contexts per path (0 red, 1 blue)
  logic [1:0]             entry_kind [2][CONTEXTS];
  // one-bit flags are packed per path so that a register's name gives its context in every reading
  logic [CONTEXTS-1:0]    entry_provisional [2];
  logic [CONTEXTS-1:0]    entry_ended [2];
  logic [CONTEXTS-1:0]    entry_bad [2];
  logic [CONTEXTS-1:0]    entry_cut [2];
  logic [6:0]             entry_flow [2][CONTEXTS];
  logic [15:0]            entry_sequence [2][CONTEXTS];
  logic [7:0]             entry_head [2][CONTEXTS];
  logic [INDEX_WIDTH-1:0] allocate_pointer [2];
  logic [INDEX_WIDTH-1:0] write_pointer [2];
  logic [INDEX_WIDTH-1:0] retire_pointer [2];
  logic [INDEX_WIDTH:0]   context_count [2];
  logic [INDEX_WIDTH:0]   pending_count [2];
  logic [CONTEXTS-1:0]    entry_live [2];

  logic [1:0]             allocate;
  logic [1:0]             retire;
  logic [1:0]             retire_discard;
  logic [1:0]             standby_resolved;
  logic [1:0]             standby_bad_end;
  // a standby freed or resolved in this cycle is gone for the end request entering the decision stage
  logic [1:0]             standby_leaving;
  logic [1:0]             standby_dropped;
  // standby passing
  logic [1:0]             standby_passed;
  logic [1:0]             standby_move;
  logic [INDEX_WIDTH-1:0] end_index [2];
  logic [1:0]             end_open;
  logic [7:0]             standby_head [2];
  logic [30:0]            capture [2];

  // standby per path
  logic                   standby_valid [2];
  logic [INDEX_WIDTH-1:0] standby_index [2];
  logic [1:0]             standby_held;

  // request stage
  logic [2:0]  b_op;
  logic        b_path;
  logic [6:0]  b_flow;
  logic [15:0] b_sequence;
  logic [15:0] b_sequence_next;
  logic        b_forward;
  logic [1:0]  b_end_kind;
  logic        b_end_provisional;
  logic        b_end_bad;
  logic        b_end_cut;
  logic [63:0] b_write_data;

  // decision stage
  logic [2:0]  c_op;
  logic        c_kept;
  logic        c_duplicate;
  logic        c_refused;
  logic        c_bad;
  logic        c_place;
  logic [7:0]  c_place_head;
  logic        c_standby_new;
  logic        c_keeps;
  logic        c_standby_placed;
  logic        c_path;
  logic [7:0]  c_head;
  logic [1:0]  c_discard;

  // sweep after reset
  logic [6:0] sweep_row;

  // register file
  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] read_data;
  logic        write_enable;
  logic [63:0] write_data;
  logic [63:0] forward_state;

  hmr_regfile_128x64 u_merge_state (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (b_flow),
    .write_data    (write_data)
  );

  // live entries
  always_comb begin
    for (int path = 0; path < 2; path++) begin
      for (int index = 0; index < CONTEXTS; index++) begin
        entry_live[path][index] =
          ({1'b0, INDEX_WIDTH'(INDEX_WIDTH'(index) - retire_pointer[path])} < context_count[path]);
      end
    end
  end

  // request selection
  logic [1:0]  header_ready;
  logic [1:0]  end_ready;
  logic        ring_ready;
  logic        table_busy;
  logic        lower_waited;
  logic        header_turn;
  logic        end_turn;
  logic [2:0]  a_op;
  logic        a_path;
  logic [6:0]  a_flow;
  logic [15:0] a_sequence;
  logic [1:0]  end_kind [2];
  logic [6:0]  end_flow [2];
  logic [15:0] end_sequence [2];
  logic [1:0]  end_provisional;
  logic [1:0]  end_bad;
  logic [1:0]  end_cut;
  logic        take_header;
  logic        take_end;
  logic        header_path;
  logic        end_path;
  logic [1:0]  commit_open;
  logic [1:0]  end_waiting;
  logic        same_flow;
  logic [1:0]  first_older;
  logic [1:0]  copy_first;
  logic [1:0]  header_behind;
  logic [1:0]  standby_ahead;
  logic [1:0]  standby_behind;
  logic [1:0]  standby_candidate;
  logic        b_standby_candidate;
  logic        b_same;

  // arrival order of the headers waiting in the two ingresses
  logic [1:0]  header_arrive;
  logic [1:0]  header_leave;
  logic [1:0]  waiting_count [2];
  logic [1:0]  waiting_left [2];
  logic [1:0]  earlier_count [2][2];
  logic [1:0]  earlier_next [2][2];

  assign header_arrive = {blue_header_arrive, red_header_arrive};
  assign header_leave = {blue_header_take, red_header_take};

  // each waiting header counts the other path's headers that arrived before it, none of them in its own cycle
  always_comb begin
    for (int path = 0; path < 2; path++) begin
      waiting_left[path] = waiting_count[path] - {1'b0, header_leave[path]};
    end
    for (int path = 0; path < 2; path++) begin
      for (int position = 0; position < 2; position++) begin
        earlier_next[path][position] = earlier_count[path][position] -
          {1'b0, header_leave[1 - path] & (earlier_count[path][position] != 2'd0)};
      end
      if (header_leave[path])
        earlier_next[path][0] = earlier_next[path][1];
      if (header_arrive[path])
        earlier_next[path][waiting_left[path][0]] = waiting_left[1 - path];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int path = 0; path < 2; path++) begin
        waiting_count[path] <= 2'd0;
        earlier_count[path][0] <= 2'd0;
        earlier_count[path][1] <= 2'd0;
      end
    end else begin
      for (int path = 0; path < 2; path++) begin
        waiting_count[path] <= waiting_left[path] + {1'b0, header_arrive[path]};
        earlier_count[path][0] <= earlier_next[path][0];
        earlier_count[path][1] <= earlier_next[path][1];
      end
    end
  end

  always_comb begin
    // the context behind a standby at the oldest context retires first and the standby moves into its place,
    // except while a second request of the other path, which may resolve the standby, is in the loop
    for (int path = 0; path < 2; path++) begin
      end_index[path] = retire_pointer[path] + INDEX_WIDTH'(standby_passed[path]);
      end_kind[path] = entry_kind[path][end_index[path]];
      end_flow[path] = entry_flow[path][end_index[path]];
      end_sequence[path] = entry_sequence[path][end_index[path]];
      end_provisional[path] = entry_provisional[path][end_index[path]];
      end_bad[path] = entry_bad[path][end_index[path]];
      end_cut[path] = entry_cut[path][end_index[path]];
      end_open[path] = (context_count[path] > {{INDEX_WIDTH{1'b0}}, standby_passed[path]}) &
        entry_ended[path][end_index[path]] &
        !((b_op == OP_END) & ((b_path == 1'(path)) | standby_passed[path]));
      end_waiting[path] = end_open[path] & ((end_kind[path] == KIND_KEPT) | (end_kind[path] == KIND_REFUSED));
    end

    // a path's next header waits for the commit of its own provisional keep
    for (int path = 0; path < 2; path++) begin
      commit_open[path] = (b_op == OP_HEADER) & (b_path == 1'(path));
      for (int index = 0; index < CONTEXTS; index++) begin
        if (entry_live[path][index] & entry_provisional[path][index] &
            (entry_kind[path][index] == KIND_KEPT))
          commit_open[path] = 1'b1;
      end
    end

    // headers of a flow are judged in the order of arrival, except that a copy of a packet still open on
    // the other path goes first, so it is a standby before that path's next packet is judged
    same_flow = red_header_valid & blue_header_valid & (red_header_flow == blue_header_flow);
    first_older[0] = earlier_count[1][0] != 2'd0;
    first_older[1] = earlier_count[0][0] != 2'd0;
    copy_first[0] = standby_candidate[0] & (!standby_candidate[1] | first_older[0]);
    copy_first[1] = standby_candidate[1] & (!standby_candidate[0] | first_older[1]);
    header_behind[0] = same_flow & (copy_first[1] | (first_older[1] & !copy_first[0]));
    header_behind[1] = same_flow & (copy_first[0] | (first_older[0] & !copy_first[1]));

    // a standby is placed only at the kept copy's end, so a later header of its flow waits for that end,
    // and for one cycle behind a header of the flow that can become a standby
    standby_ahead[0] = (standby_held[1] & (entry_flow[1][standby_index[1]] == red_header_flow)) |
      ((b_op == OP_HEADER) & b_path & (b_flow == red_header_flow) &
       (b_standby_candidate | (b_same & c_keeps & !c_path)));
    standby_ahead[1] = (standby_held[0] & (entry_flow[0][standby_index[0]] == blue_header_flow)) |
      ((b_op == OP_HEADER) & !b_path & (b_flow == blue_header_flow) &
       (b_standby_candidate | (b_same & c_keeps & c_path)));

    // a path's next header also waits until its standby is placed or discarded, if it is of the standby's
    // flow or can become a standby in turn
    standby_behind[0] = standby_held[0] & ((entry_flow[0][standby_index[0]] == red_header_flow) |
      standby_candidate[0] | ((b_op == OP_HEADER) & b_path & same_red));
    standby_behind[1] = standby_held[1] & ((entry_flow[1][standby_index[1]] == blue_header_flow) |
      standby_candidate[1] | ((b_op == OP_HEADER) & !b_path & same_blue));

    header_ready[0] = red_header_valid & place_ready & sweep_done & !commit_open[0] & !standby_behind[0] &
      !header_behind[0] & !standby_ahead[0] &
      ((context_count[0] + {{INDEX_WIDTH{1'b0}}, (b_op == OP_HEADER) & !b_path}) < CONTEXT_LIMIT);
    header_ready[1] = blue_header_valid & place_ready & sweep_done & !commit_open[1] & !standby_behind[1] &
      !header_behind[1] & !standby_ahead[1] &
      ((context_count[1] + {{INDEX_WIDTH{1'b0}}, (b_op == OP_HEADER) & b_path}) < CONTEXT_LIMIT);

    for (int path = 0; path < 2; path++) begin
      end_ready[path] = end_waiting[path] & place_ready & sweep_done;
    end

    ring_ready = table_request & !table_busy & sweep_done;

    header_path = header_ready[1] & (!header_ready[0] | header_turn);
    end_path = end_ready[1] & (!end_ready[0] | end_turn);

    take_header = 1'b0;
    take_end = 1'b0;
    if (lower_waited) begin
      take_end = |end_ready;
      take_header = !take_end & !ring_ready & |header_ready;
    end else begin
      take_header = |header_ready;
      take_end = !take_header & |end_ready;
    end

    a_op = OP_NONE;
    a_path = 1'b0;
    a_flow = table_index;
    a_sequence = red_header_sequence;
    if (!sweep_done) begin
      a_op = OP_SWEEP;
      a_flow = sweep_row;
    end else if (take_header) begin
      a_op = OP_HEADER;
      a_path = header_path;
      a_flow = header_path ? blue_header_flow : red_header_flow;
      a_sequence = header_path ? blue_header_sequence : red_header_sequence;
    end else if (take_end) begin
      a_op = OP_END;
      a_path = end_path;
      a_flow = end_flow[end_path];
      a_sequence = end_sequence[end_path];
    end else if (ring_ready) begin
      a_op = table_write ? OP_WRITE : OP_READ;
    end
  end

  assign red_header_take = (a_op == OP_HEADER) & !a_path;
  assign blue_header_take = (a_op == OP_HEADER) & a_path;
  assign replication_read = (a_op == OP_HEADER) | (a_op == OP_END);
  assign replication_flow = a_flow;
  assign read_enable = (a_op != OP_NONE) & (a_op != OP_SWEEP) & (a_op != OP_WRITE);
  assign read_address = a_flow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_op <= OP_NONE;
      lower_waited <= 1'b0;
      header_turn <= 1'b0;
      end_turn <= 1'b0;
      table_busy <= 1'b0;
      sweep_row <= '0;
    end else begin
      b_op <= a_op;
      lower_waited <= (a_op == OP_HEADER) & (|end_ready | ring_ready);
      if (a_op == OP_HEADER)
        header_turn <= !a_path;
      if (a_op == OP_END)
        end_turn <= !a_path;
      if ((a_op == OP_READ) | (a_op == OP_WRITE))
        table_busy <= 1'b1;
      else if (table_done)
        table_busy <= 1'b0;
      if (a_op == OP_SWEEP)
        sweep_row <= sweep_row + 7'd1;
    end
  end

  // the flow compare for forwarding is made on each candidate before the selection
  logic b_writes;
  logic forward_red;
  logic forward_blue;
  logic forward_end;
  logic forward_ring;
  logic forward_sweep;
  logic a_forward;

  // packet compares for the loop, made here from registers
  logic [CONTEXTS-1:0] red_against_blue;
  logic [CONTEXTS-1:0] blue_against_red;
  logic [1:0]          end_against_standby;
  logic                same_red;
  logic                same_blue;
  logic                same_end;
  logic                a_same;
  logic [CONTEXTS-1:0] b_match_vector;
  logic                b_standby_compare;
  logic                b_standby_valid;

  // a slot that the header in the loop takes at this edge holds a retired packet, and the
  // header itself is matched in the decision stage instead
  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      red_against_blue[index] = (entry_flow[1][index] == red_header_flow) &
        (entry_sequence[1][index] == red_header_sequence) &
        !(allocate[1] & (allocate_pointer[1] == INDEX_WIDTH'(index)));
      blue_against_red[index] = (entry_flow[0][index] == blue_header_flow) &
        (entry_sequence[0][index] == blue_header_sequence) &
        !(allocate[0] & (allocate_pointer[0] == INDEX_WIDTH'(index)));
    end
    standby_candidate[0] = |(red_against_blue & entry_live[1]);
    standby_candidate[1] = |(blue_against_red & entry_live[0]);
    for (int path = 0; path < 2; path++) begin
      end_against_standby[path] = (end_flow[path] == entry_flow[1 - path][standby_index[1 - path]]) &
        (end_sequence[path] == entry_sequence[1 - path][standby_index[1 - path]]);
    end
    same_red = forward_red & (b_sequence == red_header_sequence);
    same_blue = forward_blue & (b_sequence == blue_header_sequence);
    same_end = forward_end & (b_sequence == end_sequence[end_path]);
    a_same = (a_op == OP_END) ? same_end : (header_path ? same_blue : same_red);
  end

  assign b_writes = (b_op == OP_HEADER) | (b_op == OP_END) | (b_op == OP_WRITE) | (b_op == OP_SWEEP);
  assign forward_red = b_flow == red_header_flow;
  assign forward_blue = b_flow == blue_header_flow;
  assign forward_end = b_flow == end_flow[end_path];
  assign forward_ring = b_flow == table_index;
  assign forward_sweep = b_flow == sweep_row;

  always_comb begin
    case (a_op)
      OP_SWEEP: a_forward = forward_sweep;
      OP_HEADER: a_forward = header_path ? forward_blue : forward_red;
      OP_END: a_forward = forward_end;
      default: a_forward = forward_ring;
    endcase
  end

  always_ff @(posedge clk) begin
    b_path <= a_path;
    b_flow <= a_flow;
    b_sequence <= a_sequence;
    b_sequence_next <= a_sequence + 16'd1;
    b_forward <= b_writes & a_forward;
    b_match_vector <= header_path ? blue_against_red : red_against_blue;
    b_standby_candidate <= standby_candidate[header_path];
    b_standby_compare <= end_against_standby[end_path];
    b_standby_valid <= standby_valid[!end_path] & !standby_leaving[!end_path];
    b_same <= a_same;
    b_end_kind <= end_kind[a_path];
    b_end_provisional <= end_provisional[a_path];
    b_end_bad <= end_bad[a_path];
    b_end_cut <= end_cut[a_path];
    b_write_data <= table_write_data;
  end

  // merge loop
  logic [63:0] state;
  logic        state_valid;
  logic [15:0] state_next;
  logic [31:0] state_window;
  logic [7:0]  state_count;
  logic [15:0] distance;
  logic        upper_zero;
  logic        upper_ones;
  logic        ahead_small;
  logic        ahead_far;
  logic        behind_small;
  logic [4:0]  behind_index;
  logic [31:0] behind_bit;
  logic        bit_taken;
  logic [31:0] shifted_window;
  logic        restart_hit;
  logic        restart_commit;
  logic [7:0]  count_step;
  logic [63:0] fresh_state;
  logic [63:0] ahead_state;
  logic [63:0] set_state;
  logic [63:0] clear_state;
  logic [7:0]  restart_threshold;
  logic        restart_enabled;
  logic        other_match;
  logic        standby_match;
  logic        keep;
  logic        provisional;
  logic        duplicate;
  logic        admitted;
  logic [1:0]  header_kind;
  logic        end_good;
  logic        place_standby;
  logic        discard_standby;
  logic        other_path;

  always_ff @(posedge clk) begin
    restart_threshold <= restart_limit - 8'd1;
    restart_enabled <= restart_limit != 8'd0;
  end

  assign state = b_forward ? forward_state : read_data;
  assign state_next = state[15:0];
  assign state_window = state[47:16];
  assign state_valid = state[48];
  assign state_count = state[56:49];

  assign distance = b_sequence - state_next;
  assign upper_zero = distance[15:5] == 11'd0;
  assign upper_ones = distance[15:5] == 11'h7FF;
  assign ahead_small = state_valid & upper_zero;
  assign ahead_far = state_valid & !distance[15] & !upper_zero;
  assign behind_small = state_valid & upper_ones;
  assign behind_index = ~distance[4:0];
  assign behind_bit = 32'd1 << behind_index;
  assign bit_taken = state_window[behind_index];
  assign shifted_window = {state_window[30:0], 1'b0} << distance[4:0];
  assign count_step = (state_count == 8'hFF) ? state_count : state_count + 8'd1;
  assign restart_hit = restart_enabled & (state_count >= restart_threshold);
  assign restart_commit = restart_enabled & (state_count > restart_threshold);

  // the packet's own sequence is bit 0 of every window that starts at it
  assign fresh_state = {7'd0, 8'd0, 1'b1, 32'd1, b_sequence_next};
  assign ahead_state = {7'd0, 8'd0, 1'b1, shifted_window | 32'd1, b_sequence_next};
  assign set_state = {7'd0, state_count, 1'b1, state_window | behind_bit, state_next};
  assign clear_state = {7'd0, state_count, 1'b1, state_window & ~behind_bit, state_next};

  assign other_path = !b_path;

  // the previous request, now in the decision stage, is matched by forwarding
  always_comb begin
    other_match = b_same & c_keeps & (c_path == other_path);
    for (int index = 0; index < CONTEXTS; index++) begin
      if (b_match_vector[index] & entry_live[other_path][index] &
          ((entry_kind[other_path][index] == KIND_KEPT) | (entry_kind[other_path][index] == KIND_REFUSED)))
        other_match = 1'b1;
    end
    standby_match = (b_standby_valid & b_standby_compare) |
      (b_same & c_standby_new & (c_path == other_path));
  end

  always_comb begin
    keep = 1'b0;
    provisional = 1'b0;
    duplicate = 1'b0;
    write_data = state;
    end_good = (b_end_kind == KIND_KEPT) & !b_end_bad & !b_end_cut;
    place_standby = 1'b0;
    discard_standby = 1'b0;

    case (b_op)
      OP_HEADER: begin
        if (other_match) begin
          duplicate = 1'b1;
        end else if (!state_valid) begin
          keep = 1'b1;
          provisional = 1'b1;
        end else if (ahead_small) begin
          keep = 1'b1;
          write_data = ahead_state;
        end else if (ahead_far) begin
          keep = 1'b1;
          provisional = 1'b1;
        end else if (behind_small) begin
          keep = !bit_taken;
          duplicate = bit_taken;
          write_data = {7'd0, 8'd0, 1'b1, state_window | behind_bit, state_next};
        end else if (restart_hit) begin
          keep = 1'b1;
          provisional = 1'b1;
          write_data = {7'd0, count_step, 1'b1, state_window, state_next};
        end else begin
          duplicate = 1'b1;
          write_data = {7'd0, count_step, 1'b1, state_window, state_next};
        end
      end
      OP_END: begin
        place_standby = !end_good & standby_match;
        discard_standby = end_good & standby_match;
        // a commit never moves next back, and a too-old one restarts only at the limit
        if (end_good & b_end_provisional) begin
          if (!state_valid | ahead_far)
            write_data = fresh_state;
          else if (ahead_small)
            write_data = ahead_state;
          else if (behind_small)
            write_data = set_state;
          else if (restart_commit)
            write_data = fresh_state;
        end else if (!end_good & !standby_match & !b_end_provisional & behind_small) begin
          write_data = clear_state;
        end
      end
      OP_WRITE: write_data = b_write_data;
      OP_SWEEP: write_data = 64'd0;
      default: ;
    endcase
  end

  assign write_enable = (b_op == OP_HEADER) | (b_op == OP_END) | (b_op == OP_WRITE) | (b_op == OP_SWEEP);

  always_ff @(posedge clk) begin
    forward_state <= write_data;
    if (b_op == OP_READ)
      table_read_data <= state;
  end

  // admission of the header in the loop
  assign admitted = admit_ok & head_cell_valid;

  always_comb begin
    header_kind = KIND_DISCARD;
    if (keep)
      header_kind = admitted ? KIND_KEPT : KIND_REFUSED;
    else if (duplicate & other_match & !standby_valid[b_path] & admitted)
      header_kind = KIND_STANDBY;
  end

  assign head_cell_take = (b_op == OP_HEADER) & ((header_kind == KIND_KEPT) | (header_kind == KIND_STANDBY));

  // context bookkeeping

  // a standby that ends bad is freed at once, unless the kept copy has already ended and its second
  // request resolves it, now or when it is taken
  always_comb begin
    for (int path = 0; path < 2; path++) begin
      standby_resolved[path] = (b_op == OP_END) & (b_path != 1'(path)) & standby_match;
      standby_bad_end[path] = packet_end[path] & packet_bad[path] & standby_valid[path] &
        (standby_index[path] == write_pointer[path]) & !standby_resolved[path] &
        !(end_waiting[1 - path] & end_against_standby[1 - path]);
      standby_leaving[path] = standby_resolved[path] | standby_bad_end[path];

      // a discard in the loop frees the headers waiting on the standby at once, and a placement holds them
      // a cycle longer, since a header's departure read prefetched right behind it would pass the standby's
      // copies
      standby_held[path] = standby_valid[path] & !(standby_resolved[path] & discard_standby);
    end
  end

  always_comb begin
    for (int path = 0; path < 2; path++) begin
      allocate[path] = (b_op == OP_HEADER) & (b_path == 1'(path));
      // a header being allocated holds the path's capture input, so a standby is not moved in that cycle
      retire_discard[path] = end_open[path] & (end_kind[path] == KIND_DISCARD) &
        !(standby_passed[path] & allocate[path]);
      retire[path] = retire_discard[path] | ((b_op == OP_END) & (b_path == 1'(path)));
      standby_move[path] = retire[path] & standby_passed[path];
      standby_head[path] = entry_head[path][standby_index[path]];
      if (standby_move[path])
        capture[path] = {standby_head[path], entry_sequence[path][standby_index[path]],
                         entry_flow[path][standby_index[path]]};
      else
        capture[path] = {head_cell, b_sequence, b_flow};
    end
  end

  logic [CONTEXTS-1:0] entry_gated_clk [2];

  for (genvar path = 0; path < 2; path++) begin : g_path
    for (genvar index = 0; index < CONTEXTS; index++) begin : g_entry
      hmr_clock_gate u_gate (
        .clk       (clk),
        .enable    ((allocate[path] & (allocate_pointer[path] == INDEX_WIDTH'(index))) |
                    (standby_move[path] & (end_index[path] == INDEX_WIDTH'(index)))),
        .scan_en   (scan_en),
        .gated_clk (entry_gated_clk[path][index])
      );

      logic [30:0] captured;

      always_ff @(posedge entry_gated_clk[path][index]) begin
        captured <= capture[path];
      end

      assign entry_flow[path][index] = captured[6:0];
      assign entry_sequence[path][index] = captured[22:7];
      assign entry_head[path][index] = captured[30:23];
    end
  end

  always_ff @(posedge clk) begin
    for (int path = 0; path < 2; path++) begin
      for (int index = 0; index < CONTEXTS; index++) begin
        if (allocate[path] & (allocate_pointer[path] == INDEX_WIDTH'(index))) begin
          entry_kind[path][index] <= header_kind;
          entry_provisional[path][index] <= provisional;
          entry_ended[path][index] <= 1'b0;
        end else begin
          if (packet_end[path] & (write_pointer[path] == INDEX_WIDTH'(index))) begin
            entry_ended[path][index] <= 1'b1;
            entry_bad[path][index] <= packet_bad[path];
            entry_cut[path][index] <= packet_cut[path];
          end
          if (standby_resolved[path] & (standby_index[path] == INDEX_WIDTH'(index))) begin
            entry_kind[path][index] <= place_standby ? KIND_KEPT : KIND_DISCARD;
            entry_provisional[path][index] <= b_end_provisional;
          end
          if (standby_bad_end[path] & (standby_index[path] == INDEX_WIDTH'(index)))
            entry_kind[path][index] <= KIND_DISCARD;
          if (standby_move[path] & (end_index[path] == INDEX_WIDTH'(index))) begin
            entry_kind[path][index] <= KIND_STANDBY;
            entry_ended[path][index] <= 1'b1;
            entry_bad[path][index] <= entry_bad[path][standby_index[path]];
            entry_cut[path][index] <= entry_cut[path][standby_index[path]];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int path = 0; path < 2; path++) begin
        allocate_pointer[path] <= '0;
        write_pointer[path] <= '0;
        retire_pointer[path] <= '0;
        context_count[path] <= '0;
        pending_count[path] <= '0;
        standby_valid[path] <= 1'b0;
        standby_passed[path] <= 1'b0;
      end
    end else begin
      for (int path = 0; path < 2; path++) begin
        if (allocate[path])
          allocate_pointer[path] <= allocate_pointer[path] + 1'b1;
        if (packet_end[path])
          write_pointer[path] <= write_pointer[path] + 1'b1;
        if (retire[path])
          retire_pointer[path] <= retire_pointer[path] + 1'b1;
        context_count[path] <= context_count[path] + {{INDEX_WIDTH{1'b0}}, allocate[path]} -
          {{INDEX_WIDTH{1'b0}}, retire[path]};
        pending_count[path] <= pending_count[path] + {{INDEX_WIDTH{1'b0}}, allocate[path]} -
          {{INDEX_WIDTH{1'b0}}, packet_end[path]};
        if (allocate[path] & (header_kind == KIND_STANDBY)) begin
          standby_valid[path] <= 1'b1;
          standby_index[path] <= allocate_pointer[path];
        end else if (standby_leaving[path]) begin
          standby_valid[path] <= 1'b0;
        end
        if (standby_move[path])
          standby_index[path] <= standby_index[path] + 1'b1;
        standby_passed[path] <= standby_valid[path] & !standby_leaving[path] &
          (standby_index[path] == retire_pointer[path]);
      end
    end
  end

  always_comb begin
    for (int path = 0; path < 2; path++) begin
      context_valid[path] = pending_count[path] != '0;
      context_store[path] = (entry_kind[path][write_pointer[path]] == KIND_KEPT) |
        (entry_kind[path][write_pointer[path]] == KIND_STANDBY);
      context_standby[path] = entry_kind[path][write_pointer[path]] == KIND_STANDBY;
      context_head[path] = entry_head[path][write_pointer[path]];
    end
  end

  // decision stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_op <= OP_NONE;
      c_kept <= 1'b0;
      c_duplicate <= 1'b0;
      c_refused <= 1'b0;
      c_bad <= 1'b0;
      c_place <= 1'b0;
      c_standby_new <= 1'b0;
      c_keeps <= 1'b0;
      c_standby_placed <= 1'b0;
      c_discard <= 2'b00;
      standby_dropped <= 2'b00;
      sweep_done <= 1'b0;
    end else begin
      c_op <= b_op;
      c_kept <= (b_op == OP_HEADER) & (header_kind == KIND_KEPT);
      c_duplicate <= (b_op == OP_HEADER) & duplicate;
      c_refused <= ((b_op == OP_HEADER) & (header_kind == KIND_REFUSED)) |
        ((b_op == OP_END) & (b_end_kind == KIND_KEPT) & b_end_cut);
      c_bad <= (b_op == OP_END) & (b_end_kind == KIND_KEPT) & b_end_bad & !b_end_cut;
      c_place <= ((b_op == OP_HEADER) & (header_kind == KIND_KEPT)) | ((b_op == OP_END) & place_standby);
      c_standby_new <= (b_op == OP_HEADER) & (header_kind == KIND_STANDBY);
      c_keeps <= (b_op == OP_HEADER) & ((header_kind == KIND_KEPT) | (header_kind == KIND_REFUSED));
      c_standby_placed <= (b_op == OP_END) & place_standby;
      c_discard[0] <= (b_op == OP_END) & discard_standby & b_path;
      c_discard[1] <= (b_op == OP_END) & discard_standby & !b_path;
      standby_dropped <= standby_bad_end;
      if ((b_op == OP_SWEEP) & (b_flow == 7'(FLOWS - 1)))
        sweep_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    c_path <= b_path;
    c_head <= head_cell;
    c_place_head <= (b_op == OP_END) ? standby_head[other_path] : head_cell;
  end

  assign prefetch_valid = b_op == OP_HEADER;
  assign packet_valid = c_place;
  assign packet_head = c_place_head;
  assign packet_prefetched = c_op == OP_HEADER;
  assign standby_new = c_standby_new;
  assign standby_new_path = c_path;
  assign standby_new_head = c_head;
  assign standby_placed = c_standby_placed;
  assign standby_placed_path = !c_path;
  assign standby_discard = c_discard | standby_dropped;

  assign count_kept = c_kept;
  assign count_duplicate = c_duplicate;
  assign count_standby = c_standby_placed;
  assign count_refused = c_refused;
  assign count_bad = c_bad;

  assign table_done = (c_op == OP_READ) | (c_op == OP_WRITE);

endmodule
