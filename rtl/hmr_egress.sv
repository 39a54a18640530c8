module hmr_egress
  import hmr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_open,
  input  logic         scan_en,
  input  logic [2:0]   slice_id,

  input  logic         release_valid,
  input  logic [2:0]   release_port,
  input  logic [6:0]   release_flow,
  input  logic [7:0]   release_head,
  output logic         release_ready,
  input  logic [7:0]   port_busy,

  output logic         start_valid,
  output logic [7:0]   start_head,
  input  logic         start_freeing,

  output logic         read_request,
  output logic         read_behind,
  input  logic         read_grant,
  output logic [1:0]   read_bank,
  output logic [7:0]   read_cell,
  output logic         read_free,
  input  logic [127:0] read_data,
  output logic         descriptor_read,
  output logic [7:0]   descriptor_cell,
  input  logic         descriptor_grant,
  input  logic [33:0]  descriptor_data,
  output logic         active_valid,
  output logic [7:0]   active_head,
  output logic         queue_request,
  output logic         queue_write,
  output logic [7:0]   queue_cell,
  output logic [33:0]  queue_data,
  input  logic         queue_grant,
  output logic         record_wanted,
  input  logic         record_valid,
  input  logic [7:0]   record_cell,
  output logic         record_take,
  output logic [1:0]   record_free,
  output logic [1:0][7:0] record_free_cell,
  output logic         copy_settled,
  output logic [PORTS-1:0] queue_ports,

  output logic [127:0] egr_tdata,
  output logic [15:0]  egr_tkeep,
  output logic [10:0]  egr_tuser,
  output logic [2:0]   egr_tdest,
  output logic         egr_tlast,
  output logic         egr_tvalid,
  input  logic         egr_tready,
  output logic         count_sent,

  input  logic         table_a_request,
  input  logic         table_a_write,
  input  logic [6:0]   table_a_index,
  input  logic [63:0]  table_a_write_data,
  output logic         table_a_done,
  output logic [63:0]  table_a_read_data,
  input  logic         table_b_request,
  input  logic         table_b_write,
  input  logic [6:0]   table_b_index,
  input  logic [63:0]  table_b_write_data,
  output logic         table_b_done,
  output logic [63:0]  table_b_read_data
);

  localparam int LIST_DEPTH = 32;
  localparam int OUTPUT_DEPTH = 4;

  // released copies in release order, the oldest at entry 0
  logic [2:0]  list_port [LIST_DEPTH];
  logic [7:0]  list_head [LIST_DEPTH];
  logic [6:0]  list_flow [LIST_DEPTH];
  logic [LIST_DEPTH-1:0] list_valid;
  logic [7:0]  busy;
  logic [LIST_DEPTH-1:0] eligible;
  logic        eligible_found;
  logic [4:0]  eligible_index;
  logic        choice_valid;
  logic [4:0]  choice_index;
  logic [2:0]  choice_port;
  logic [7:0]  choice_head;
  logic [6:0]  choice_flow;
  logic        start;

  always_comb begin
    for (int entry = 0; entry < LIST_DEPTH; entry++)
      eligible[entry] = list_valid[entry] & !busy[list_port[entry]];
  end

  hmr_find_first #(
    .WIDTH (LIST_DEPTH)
  ) u_oldest (
    .bits  (eligible),
    .found (eligible_found),
    .index (eligible_index)
  );

  // The oldest eligible entry is registered, then its fields. Entries move only when a start
  // removes one, and a start drops both stages, so a registered index stays true.
  logic [4:0] winner_index;
  logic       winner_valid;

  always_ff @(posedge clk) begin
    busy <= port_busy;
    winner_index <= eligible_index;
    choice_index <= winner_index;
    choice_port <= list_port[winner_index];
    choice_head <= list_head[winner_index];
    choice_flow <= list_flow[winner_index];
  end

  // Every port keeps one list entry in reserve, so a busy port takes at most 24 and never stops
  // the others. Room is registered from the counts after this cycle's push and start. A queue read
  // under way counts as an entry, and one more entry is kept free because a release and a queue
  // read can be let in by the same room.
  logic [4:0]       port_entries [PORTS];
  logic [PORTS-1:0] port_room;
  logic             push;
  logic [2:0]       push_port;
  logic [7:0]       push_head;
  logic [6:0]       push_flow;
  logic             pop_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_room <= '1;
      for (int port = 0; port < PORTS; port++)
        port_entries[port] <= 5'd0;
    end else begin
      logic [4:0] entries_next [PORTS];
      logic [5:0] reserved;
      reserved = {5'd0, (queue_request & !queue_write) | pop_wait};
      for (int port = 0; port < PORTS; port++) begin
        entries_next[port] = port_entries[port] + {4'd0, push & (push_port == 3'(port))} -
          {4'd0, start & (choice_port == 3'(port))};
        reserved = reserved + ((entries_next[port] == 5'd0) ? 6'd1 : {1'b0, entries_next[port]});
      end
      for (int port = 0; port < PORTS; port++) begin
        port_entries[port] <= entries_next[port];
        port_room[port] <= (entries_next[port] == 5'd0) | (reserved < 6'(LIST_DEPTH - 1));
      end
    end
  end

  // Copies that find no room, or copies of their port waiting, wait in buffer cells. A queue ends
  // in an empty sentinel cell, so a join is one write of the copy and a new sentinel link.
  logic [PORTS-1:0] queue_valid;
  logic [7:0]       queue_head [PORTS];
  logic [7:0]       queue_tail [PORTS];
  logic             release_direct;
  logic             join_pending;
  logic             join_sentinel;
  logic [2:0]       join_port;
  logic [7:0]       join_head;
  logic [6:0]       join_flow;
  logic             join_ready;
  logic             sentinel_take;
  logic             queue_idle;
  logic             pop_done;
  logic [2:0]       pop_port;
  logic [PORTS-1:0] pop_candidate;
  logic             pop_found;
  logic [2:0]       pop_choice;
  logic [7:0]       popped_head;
  logic [6:0]       popped_flow;
  logic [7:0]       popped_link;
  logic             popped_last;

  assign release_direct = port_room[release_port] & !queue_valid[release_port];
  assign release_ready = !join_pending & !pop_done;

  // one queue access at a time, because the tail is compared when a read record is appended
  assign queue_idle = !pop_wait & !pop_done;
  assign record_wanted = join_pending;
  assign sentinel_take = join_pending & !queue_valid[join_port] & !join_sentinel & record_valid;
  assign join_ready = join_pending & (queue_valid[join_port] | join_sentinel) & record_valid & queue_idle;
  assign record_take = sentinel_take | (join_ready & queue_grant);

  // ports in turn after the last one read
  always_comb begin
    pop_candidate = queue_valid & port_room;
    pop_found = 1'b0;
    pop_choice = pop_port;
    for (int step = PORTS; step >= 1; step--) begin
      logic [2:0] port;
      port = pop_port + 3'(step);
      if (pop_candidate[port]) begin
        pop_found = 1'b1;
        pop_choice = port;
      end
    end
  end

  assign queue_request = join_ready | (pop_found & queue_idle);
  assign queue_write = join_ready;
  assign queue_cell = join_ready ? queue_tail[join_port] : queue_head[pop_choice];
  assign queue_data = {11'd0, join_flow, join_head, record_cell};

  assign popped_last = popped_link == queue_tail[pop_port];
  assign push = pop_done | (release_valid & release_direct);
  assign push_port = pop_done ? pop_port : release_port;
  assign push_head = pop_done ? popped_head : release_head;
  assign push_flow = pop_done ? popped_flow : release_flow;

  // a released copy is settled once it is in the list or its port's queue
  assign copy_settled = (release_valid & release_direct) | (join_ready & queue_grant);
  assign queue_ports = queue_valid;

  // the record's cell is freed, and the sentinel with it once the queue is empty
  assign record_free = {pop_done & popped_last, pop_done};
  assign record_free_cell = {queue_tail[pop_port], queue_head[pop_port]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      join_pending <= 1'b0;
      join_sentinel <= 1'b0;
      pop_wait <= 1'b0;
      pop_done <= 1'b0;
      pop_port <= 3'd0;
    end else begin
      pop_wait <= queue_request & !queue_write & queue_grant;
      pop_done <= pop_wait;
      if (queue_request & !queue_write & queue_grant)
        pop_port <= pop_choice;
      if (release_valid & !release_direct)
        join_pending <= 1'b1;
      else if (join_ready & queue_grant)
        join_pending <= 1'b0;
      if (sentinel_take)
        join_sentinel <= 1'b1;
      else if (join_ready & queue_grant)
        join_sentinel <= 1'b0;
      if (join_ready & queue_grant)
        queue_valid[join_port] <= 1'b1;
      if (pop_done & popped_last)
        queue_valid[pop_port] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid & !release_direct) begin
      join_port <= release_port;
      join_head <= release_head;
      join_flow <= release_flow;
    end
    if (sentinel_take) begin
      queue_head[join_port] <= record_cell;
      queue_tail[join_port] <= record_cell;
    end
    if (join_ready & queue_grant)
      queue_tail[join_port] <= record_cell;
    if (pop_done)
      queue_head[pop_port] <= popped_link;
    if (pop_wait) begin
      popped_link <= descriptor_data[7:0];
      popped_head <= descriptor_data[15:8];
      popped_flow <= descriptor_data[22:16];
    end
  end

  // a start shifts the later entries up, and a push fills the first free entry
  logic [LIST_DEPTH-1:0] list_shift;
  logic [LIST_DEPTH-1:0] list_load;

  always_comb begin
    for (int entry = 0; entry < LIST_DEPTH; entry++) begin
      logic next_valid;
      logic previous_valid;
      next_valid = (entry == LIST_DEPTH - 1) ? 1'b0 : list_valid[(entry + 1) % LIST_DEPTH];
      previous_valid = (entry == 0) ? 1'b1 : list_valid[(entry + LIST_DEPTH - 1) % LIST_DEPTH];
      list_shift[entry] = start & (5'(entry) >= choice_index);
      if (list_shift[entry])
        list_load[entry] = push & list_valid[entry] & !next_valid;
      else
        list_load[entry] = push & !list_valid[entry] & previous_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      winner_valid <= 1'b0;
      list_valid <= '0;
    end else begin
      winner_valid <= eligible_found & !start;
      choice_valid <= winner_valid & !start;
      for (int entry = 0; entry < LIST_DEPTH; entry++) begin
        if (list_load[entry])
          list_valid[entry] <= 1'b1;
        else if (list_shift[entry])
          list_valid[entry] <= (entry != LIST_DEPTH - 1) & list_valid[(entry + 1) % LIST_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < LIST_DEPTH; entry++) begin
      if (list_load[entry]) begin
        list_port[entry] <= push_port;
        list_head[entry] <= push_head;
        list_flow[entry] <= push_flow;
      end else if (list_shift[entry] & (entry != LIST_DEPTH - 1)) begin
        list_port[entry] <= list_port[(entry + 1) % LIST_DEPTH];
        list_head[entry] <= list_head[(entry + 1) % LIST_DEPTH];
        list_flow[entry] <= list_flow[(entry + 1) % LIST_DEPTH];
      end
    end
  end

  // more than one copy waiting, so the read keeps its bank
  always_ff @(posedge clk)
    read_behind <= list_valid[1];

  // header tables
  logic        tables_held;
  logic        a_access;
  logic        b_access;
  logic        a_busy;
  logic        b_busy;
  logic        a_read_q;
  logic        b_read_q;
  logic [63:0] a_rdata;
  logic [63:0] b_rdata;
  logic [6:0]  copy_flow;
  logic [2:0]  copy_port;
  logic [7:0]  copy_head;
  logic        copy_freeing;

  assign a_access = table_a_request & !a_busy & !start & !tables_held;
  assign b_access = table_b_request & !b_busy & !start & !tables_held;

  hmr_sram_128x64 u_header_a (
    .clk   (clk),
    .ce    (start | a_access),
    .we    (!start & table_a_write),
    .addr  (start ? choice_flow : table_a_index),
    .wdata (table_a_write_data),
    .rdata (a_rdata)
  );

  hmr_sram_128x64 u_header_b (
    .clk   (clk),
    .ce    (start | b_access),
    .we    (!start & table_b_write),
    .addr  (start ? choice_flow : table_b_index),
    .wdata (table_b_write_data),
    .rdata (b_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_busy <= 1'b0;
      b_busy <= 1'b0;
      a_read_q <= 1'b0;
      b_read_q <= 1'b0;
      table_a_done <= 1'b0;
      table_b_done <= 1'b0;
    end else begin
      a_read_q <= a_access;
      b_read_q <= b_access;
      table_a_done <= a_read_q;
      table_b_done <= b_read_q;
      if (a_access)
        a_busy <= 1'b1;
      else if (table_a_done)
        a_busy <= 1'b0;
      if (b_access)
        b_busy <= 1'b1;
      else if (table_b_done)
        b_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (a_read_q)
      table_a_read_data <= a_rdata;
    if (b_read_q)
      table_b_read_data <= b_rdata;
  end

  // cell walk
  localparam logic [1:0] WALK_IDLE = 2'd0;
  localparam logic [1:0] WALK_DESCRIPTOR = 2'd1;
  localparam logic [1:0] WALK_WORDS = 2'd2;

  logic [1:0]  walk_state;
  logic [7:0]  current_cell;
  logic [1:0]  word;
  logic [2:0]  copy_word;
  logic        descriptor_wait;
  logic [33:0] descriptor;
  logic        ahead_valid;
  logic        ahead_wait;
  logic [33:0] ahead;
  logic [2:0]  outstanding;
  logic        credit;
  logic        issue;
  logic        cell_last;
  logic        copy_last;
  logic        ahead_request;
  logic        first_issue;
  logic        pop;

  logic [7:0] chosen_head;
  logic       counted;

  // the next copy starts with the last word of the one before, which needs no descriptor read
  assign start = ((walk_state == WALK_IDLE) | (issue & copy_last)) & choice_valid;
  assign chosen_head = choice_head;

  // the copy is counted off one cycle after its start, from registers
  assign start_valid = counted;
  assign start_head = copy_head;

  logic credit_q;

  // credit for the next cycle, so the bank request starts from registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_q <= 1'b0;
    else
      credit_q <= (outstanding + {2'd0, issue} - {2'd0, pop}) < 3'(OUTPUT_DEPTH);
  end

  assign credit = credit_q;
  assign cell_last = descriptor[DESCRIPTOR_LAST_BIT] ? (word == descriptor[10:9]) : (word == 2'd3);
  assign copy_last = descriptor[DESCRIPTOR_LAST_BIT] & (word == descriptor[10:9]);
  assign read_request = (walk_state == WALK_WORDS) & credit;
  assign issue = read_grant;
  assign first_issue = issue & (copy_word == 3'd0);
  assign ahead_request = (walk_state == WALK_WORDS) & !descriptor[DESCRIPTOR_LAST_BIT] & !ahead_valid & !ahead_wait &
    !(issue & cell_last);

  always_comb begin
    descriptor_read = 1'b0;
    descriptor_cell = current_cell;
    if (start) begin
      descriptor_read = 1'b1;
      descriptor_cell = chosen_head;
    end else if ((walk_state == WALK_DESCRIPTOR) & !descriptor_wait) begin
      descriptor_read = 1'b1;
    end else if (ahead_request) begin
      descriptor_read = 1'b1;
      descriptor_cell = descriptor[7:0];
    end
  end

  assign read_bank = word + descriptor[DESCRIPTOR_BANK_BIT +: 2];
  assign read_cell = current_cell;
  assign read_free = issue & cell_last & copy_freeing;
  assign active_valid = walk_state != WALK_IDLE;
  assign active_head = copy_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      descriptor_wait <= 1'b0;
      ahead_valid <= 1'b0;
      ahead_wait <= 1'b0;
      tables_held <= 1'b0;
      outstanding <= 3'd0;
      counted <= 1'b0;
    end else begin
      counted <= start;
      outstanding <= outstanding + {2'd0, issue} - {2'd0, pop};

      if (start)
        tables_held <= 1'b1;
      else if (first_issue)
        tables_held <= 1'b0;

      case (walk_state)
        WALK_IDLE: begin
          if (start) begin
            walk_state <= WALK_DESCRIPTOR;
            descriptor_wait <= descriptor_grant;
          end
        end
        WALK_DESCRIPTOR: begin
          if (descriptor_wait) begin
            walk_state <= WALK_WORDS;
            descriptor_wait <= 1'b0;
          end else begin
            descriptor_wait <= descriptor_grant;
          end
        end
        WALK_WORDS: begin
          if (ahead_wait) begin
            ahead_wait <= 1'b0;
            ahead_valid <= 1'b1;
          end else if (ahead_request) begin
            ahead_wait <= descriptor_grant;
          end
          if (issue & cell_last) begin
            if (copy_last) begin
              walk_state <= start ? WALK_DESCRIPTOR : WALK_IDLE;
              descriptor_wait <= start & descriptor_grant;
              ahead_valid <= 1'b0;
              ahead_wait <= 1'b0;
            end else if (ahead_valid | ahead_wait) begin
              ahead_valid <= 1'b0;
              ahead_wait <= 1'b0;
            end else begin
              walk_state <= WALK_DESCRIPTOR;
            end
          end
        end
        default: walk_state <= WALK_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (counted)
      copy_freeing <= start_freeing;
    if ((walk_state == WALK_DESCRIPTOR) & descriptor_wait) begin
      descriptor <= descriptor_data;
      word <= 2'd0;
    end
    if ((walk_state == WALK_WORDS) & ahead_wait)
      ahead <= descriptor_data;
    if (issue) begin
      if (copy_word != 3'd4)
        copy_word <= copy_word + 3'd1;
      if (cell_last) begin
        current_cell <= descriptor[7:0];
        word <= 2'd0;
        descriptor <= ahead_wait ? descriptor_data : ahead;
      end else begin
        word <= word + 2'd1;
      end
    end
    if (start) begin
      copy_head <= chosen_head;
      copy_flow <= choice_flow;
      copy_port <= choice_port;
      current_cell <= chosen_head;
      copy_word <= 3'd0;
    end
  end

  // word pipeline
  logic         read_stage_valid;
  logic [2:0]   read_stage_word;
  logic         read_stage_last;
  logic [15:0]  read_stage_keep;
  logic         read_stage_error;
  logic [6:0]   read_stage_flow;
  logic [2:0]   read_stage_port;
  logic [63:0]  header_a;
  logic [63:0]  header_b;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_stage_valid <= 1'b0;
    else
      read_stage_valid <= issue;
  end

  always_ff @(posedge clk) begin
    read_stage_word <= copy_word;
    read_stage_last <= copy_last;
    read_stage_keep <= copy_last ? descriptor[26:11] : 16'hFFFF;
    read_stage_error <= copy_last & descriptor[DESCRIPTOR_ERROR_BIT];
    read_stage_flow <= copy_flow;
    read_stage_port <= copy_port;
    if (first_issue) begin
      header_a <= a_rdata;
      header_b <= b_rdata;
    end
  end

  // end-around carry chosen between two sums computed side by side
  function automatic logic [15:0] ones_add(input logic [15:0] left, input logic [15:0] right);
    logic [16:0] sum;
    logic [15:0] sum_plus_one;
    sum = {1'b0, left} + {1'b0, right};
    sum_plus_one = left + right + 16'd1;
    ones_add = sum[16] ? sum_plus_one : sum[15:0];
  endfunction

  logic [127:0] rewritten;
  logic [15:0]  address_sum;

  // the new address sum is ready before word 1 arrives
  always_ff @(posedge clk) begin
    address_sum <= ones_add(header_b[31:16], header_b[15:0]);
  end

  always_comb begin
    rewritten = read_data;
    case (read_stage_word)
      3'd0: begin
        if (read_stage_keep[5]) begin
          for (int index = 0; index < 6; index++)
            rewritten[8*index +: 8] = header_a[8*(5-index) +: 8];
        end
      end
      3'd2: begin
        if (read_stage_keep[1]) begin
          rewritten[7:0] = header_b[15:8];
          rewritten[15:8] = header_b[7:0];
        end
        if (read_stage_keep[5]) begin
          rewritten[39:32] = header_a[63:56];
          rewritten[47:40] = header_a[55:48];
        end
        if (read_stage_keep[9])
          rewritten[79:64] = 16'd0;
      end
      3'd3: begin
        if (read_stage_keep[5]) begin
          rewritten[23:16] = header_b[63:56];
          rewritten[31:24] = header_b[55:48];
          rewritten[39:32] = header_b[47:40];
          rewritten[47:40] = header_b[39:32];
        end
      end
      default: ;
    endcase
  end

  logic         hold_valid;
  logic [127:0] hold_data;
  logic [2:0]   hold_word;
  logic         hold_last;
  logic [15:0]  hold_keep;
  logic         hold_error;
  logic [6:0]   hold_flow;
  logic [2:0]   hold_port;
  logic [15:0]  hold_partial;
  logic         hold_push;

  logic [127:0] push_data;
  logic [15:0]  checksum;

  assign hold_push = hold_valid & (read_stage_valid | hold_last);
  assign hold_partial = ones_add(ones_add(~{hold_data[71:64], hold_data[79:72]},
                                         ~{hold_data[119:112], hold_data[127:120]}), address_sum);
  assign checksum = ~ones_add(hold_partial, ~{read_data[7:0], read_data[15:8]});

  // the address and checksum of word 1 wait for the address half in word 2
  always_comb begin
    push_data = hold_data;
    if ((hold_word == 3'd1) & read_stage_valid & (read_stage_word == 3'd2) & read_stage_keep[1]) begin
      push_data[119:112] = header_b[31:24];
      push_data[127:120] = header_b[23:16];
      push_data[71:64] = checksum[15:8];
      push_data[79:72] = checksum[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else if (read_stage_valid)
      hold_valid <= 1'b1;
    else if (hold_push)
      hold_valid <= 1'b0;
  end

  logic hold_gated_clk;

  hmr_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (read_stage_valid),
    .scan_en   (scan_en),
    .gated_clk (hold_gated_clk)
  );

  always_ff @(posedge hold_gated_clk) begin
    hold_data <= rewritten;
    hold_word <= read_stage_word;
    hold_last <= read_stage_last;
    hold_keep <= read_stage_keep;
    hold_error <= read_stage_error;
    hold_flow <= read_stage_flow;
    hold_port <= read_stage_port;
  end

  // output queue, head at position 0 drives the port
  localparam int ENTRY_WIDTH = 156;

  logic [ENTRY_WIDTH-1:0]  output_entry [OUTPUT_DEPTH];
  logic                    output_valid;
  logic [ENTRY_WIDTH-1:0]  push_entry;
  logic [OUTPUT_DEPTH-1:0] output_load;
  logic [OUTPUT_DEPTH-1:0] output_gated_clk;
  logic [2:0]              output_count;
  logic [2:0]              push_position;

  logic                    stage_ready;
  logic                    stage_valid;
  logic [ENTRY_WIDTH-1:0]  stage_entry;

  assign pop = output_valid & stage_ready;
  assign push_entry = {hold_port, hold_flow, hold_error & hold_last, hold_last, hold_keep, push_data};
  assign push_position = pop ? output_count - 3'd1 : output_count;

  always_comb begin
    for (int index = 0; index < OUTPUT_DEPTH; index++) begin
      output_load[index] = (pop & (3'(index) < output_count - 3'd1)) |
        (hold_push & (push_position == 3'(index)));
    end
  end

  for (genvar index = 0; index < OUTPUT_DEPTH; index++) begin : g_output
    hmr_clock_gate u_gate (
      .clk       (clk),
      .enable    (output_load[index]),
      .scan_en   (scan_en),
      .gated_clk (output_gated_clk[index])
    );

    logic [ENTRY_WIDTH-1:0] stored;

    if (index == OUTPUT_DEPTH - 1) begin : g_tail
      always_ff @(posedge output_gated_clk[index]) begin
        stored <= push_entry;
      end
    end else begin : g_body
      always_ff @(posedge output_gated_clk[index]) begin
        if (hold_push & (push_position == 3'(index)))
          stored <= push_entry;
        else
          stored <= output_entry[index + 1];
      end
    end

    assign output_entry[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_count <= 3'd0;
      output_valid <= 1'b0;
    end else begin
      logic [2:0] count_next;
      count_next = output_count + {2'd0, hold_push} - {2'd0, pop};
      output_count <= count_next;
      output_valid <= count_next != 3'd0;
    end
  end

  // output register with its skid word, the only logic that egr_tready reaches
  hmr_skid_register #(
    .WIDTH           (ENTRY_WIDTH),
    .RESET_WIDTH     (28),
    .CLOSED_IN_RESET (1'b0)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (output_valid),
    .in_ready  (stage_ready),
    .in_data   (output_entry[0]),
    .out_valid (stage_valid),
    .out_ready (egr_tready),
    .out_data  (stage_entry)
  );

  logic [2:0] slice_id_q;

  always_ff @(posedge clk) begin
    slice_id_q <= slice_id;
  end

  assign egr_tdata = stage_entry[127:0];
  assign egr_tkeep = stage_entry[143:128];
  assign egr_tlast = stage_entry[144];
  assign egr_tuser = {stage_entry[145], slice_id_q, stage_entry[152:146]};
  assign egr_tdest = stage_entry[155:153];
  assign egr_tvalid = stage_valid & port_open & rst_n;
  assign count_sent = stage_valid & egr_tready & egr_tlast;

endmodule
