module hmr_pacer
  import hmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] time_now,
  input  logic [3:0]  slot_shift,
  input  logic [19:0] lead,
  output logic        sweep_done,

  input  logic        prefetch_valid,
  input  logic        prefetch_copy_valid,
  input  logic [6:0]  prefetch_flow,
  input  logic        packet_valid,
  input  logic [7:0]  packet_head,
  input  logic [32:0] packet_entry,
  input  logic        packet_prefetched,
  output logic        place_ready,

  output logic        countoff_valid,
  output logic [7:0]  countoff_head,
  output logic [7:0]  bad_query_head,
  input  logic        bad_query,

  output logic        release_valid,
  output logic [2:0]  release_port,
  output logic [6:0]  release_flow,
  output logic [7:0]  release_head,
  input  logic        release_ready,

  output logic        count_slot_drop,

  input  logic        table_request,
  input  logic        table_write,
  input  logic [6:0]  table_index,
  input  logic [63:0] table_write_data,
  output logic        table_done,
  output logic [63:0] table_read_data
);

  localparam logic [1:0] OP_COPY = 2'd0;
  localparam logic [1:0] OP_SCRUB = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] OP_WRITE = 2'd3;

  localparam int QUEUE_DEPTH = 4;
  localparam int WAIT_LAG = 16;
  localparam int DEFERRALS = 2;

  // pacing time, one aligned view per cycle
  logic [31:0] time_sample;
  logic [31:0] now;
  logic [31:0] now_lead;
  logic [8:0]  current_slot;
  logic [8:0]  current_slot_previous;
  logic [23:0] horizon;
  logic [31:0] horizon_mask;
  logic        lead_beyond_horizon;
  logic        lead_near;
  logic [31:0] near_mask;
  logic        tick;

  logic [3:0]  shift;

  always_ff @(posedge clk) begin
    shift <= slot_shift;
    time_sample <= time_now;
    now <= time_sample;
    now_lead <= time_sample + {12'd0, lead};
    current_slot <= 9'(time_sample >> shift);
    current_slot_previous <= current_slot;
    horizon <= 24'd256 << shift;
    horizon_mask <= ~((32'd256 << shift) - 32'd1);
    lead_beyond_horizon <= {12'd0, lead} >= (32'd256 << shift);
    lead_near <= ({12'd0, lead} >> shift) >= 32'(SLOTS - WAIT_LAG);
  end

  // a distance in the last WAIT_LAG slots of the horizon has these bits set
  assign near_mask = 32'(SLOTS - WAIT_LAG) << shift;

  assign tick = current_slot != current_slot_previous;

  // a new slot length restarts the release at the current slot, and copies on the wheel keep their slots
  logic [2:0] shift_settle;
  logic       restart;

  always_ff @(posedge clk) begin
    if (!rst_n)
      shift_settle <= 3'b111;
    else
      shift_settle <= {shift_settle[1:0], slot_shift != shift};
  end

  assign restart = !sweep_done | (|shift_settle);

  // placement queue
  logic [7:0]  queue_head [QUEUE_DEPTH];
  logic [32:0] queue_entry [QUEUE_DEPTH];
  logic [COPIES-1:0] queue_done [QUEUE_DEPTH];
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_read_pointer;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [COPIES-1:0] push_done;
  logic [COPIES-1:0] remaining;
  logic        copy_available;
  logic [1:0]  copy_index;
  logic [9:0]  copy_field;
  logic        copy_issue;

  // pipeline
  logic        s1_valid;
  logic        s1_prefetch;
  logic        s1_forward;
  logic [1:0]  s1_op;
  logic [6:0]  s1_flow;
  logic [7:0]  s1_head;
  logic [2:0]  s1_port;

  logic        s2_valid;
  logic [1:0]  s2_op;
  logic [6:0]  s2_flow;
  logic [7:0]  s2_head;
  logic [2:0]  s2_port;
  logic [31:0] s2_stored;
  logic [19:0] s2_spacing;
  logic        s2_stored_valid;
  logic [31:0] s2_distance;
  logic        s2_lead_sign;
  logic [8:0]  s2_stored_slot;
  logic [24:0] s2_limit;
  logic [31:0] s2_now_lead;
  logic [8:0]  s2_lead_slot;
  logic        s2_stale;
  logic        s2_near;

  logic        s3_valid;
  logic [1:0]  s3_op;
  logic [6:0]  s3_flow;
  logic [7:0]  s3_head;
  logic [2:0]  s3_port;
  logic        s3_drop;
  logic [7:0]  s3_start;
  logic [31:0] s3_time;
  logic [19:0] s3_spacing;
  logic        s3_write;
  logic        s3_wait;
  logic        s3_fits;
  logic [7:0]  s3_last;
  logic        wait_over;
  logic        defer_now;
  logic        waiting;

  logic        s4_valid;
  logic [1:0]  s4_op;
  logic [6:0]  s4_flow;
  logic [7:0]  s4_head;
  logic [2:0]  s4_port;
  logic        s4_placed;
  logic        s4_defer;
  logic [7:0]  s4_slot;
  logic        s4_write;
  logic [31:0] s4_time;
  logic [31:0] s4_next;
  logic [19:0] s4_spacing;
  logic [63:0] s4_write_data;

  // release state
  logic [SLOTS-1:0] occupied;
  logic [7:0]       release_slot;
  logic [11:0]      pending_slots;
  logic             read_pending;
  logic             defer_valid [DEFERRALS];
  logic [SLOTS-1:0] release_view;
  logic [7:0]       defer_slot [DEFERRALS];

  // departure memory
  logic        departure_ce;
  logic        departure_we;
  logic [6:0]  departure_address;
  logic [63:0] departure_wdata;
  logic [63:0] departure_rdata;

  hmr_sram_128x64 u_departure (
    .clk   (clk),
    .ce    (departure_ce),
    .we    (departure_we),
    .addr  (departure_address),
    .wdata (departure_wdata),
    .rdata (departure_rdata)
  );

  // issue
  logic        sweep_active;
  logic [6:0]  sweep_row;
  logic        write_busy;
  logic        table_busy;
  logic        ring_waited;
  logic [6:0]  scrub_row;
  logic        issue_valid;
  logic [1:0]  issue_op;
  logic [6:0]  issue_flow;
  logic        issue_prefetch;
  logic        issue_reads;
  logic        ring_issue;
  logic        issue_hold;

  function automatic logic hazard(input logic [6:0] flow, input logic valid1, input logic [6:0] flow1,
                                  input logic [1:0] op1, input logic valid2, input logic [6:0] flow2,
                                  input logic [1:0] op2);
    hazard = (valid1 & (op1 != OP_READ) & (flow1 == flow)) | (valid2 & (op2 != OP_READ) & (flow2 == flow));
  endfunction

  assign sweep_active = !sweep_done;
  assign write_busy = s4_valid & s4_write;

  // Nothing is issued while a copy that may wait for the release is in stage 2 or waits in stage 3,
  // because a waiting copy holds stages 2 and 3 and stage 1 cannot be held.
  assign issue_hold = (s2_valid & s2_near) | (s3_valid & s3_wait);

  always_comb begin
    remaining = {queue_entry[queue_read_pointer][32], queue_entry[queue_read_pointer][21],
                 queue_entry[queue_read_pointer][10]} & ~queue_done[queue_read_pointer];
    copy_available = (queue_count != 3'd0) & (remaining != 3'd0);
    copy_index = remaining[0] ? 2'd0 : (remaining[1] ? 2'd1 : 2'd2);
    copy_field = queue_entry[queue_read_pointer][11*copy_index +: 10];
  end

  always_comb begin
    issue_valid = 1'b0;
    issue_op = OP_COPY;
    issue_flow = copy_field[6:0];
    issue_prefetch = 1'b0;
    issue_reads = 1'b0;
    copy_issue = 1'b0;
    ring_issue = 1'b0;

    if (!sweep_active & !issue_hold) begin
      if (table_request & !table_busy & ring_waited & (table_write | !write_busy)) begin
        ring_issue = 1'b1;
      end else if (copy_available & !write_busy &
                   !hazard(copy_field[6:0], s1_valid, s1_flow, s1_op, s2_valid, s2_flow, s2_op)) begin
        copy_issue = 1'b1;
      end else if (prefetch_valid & prefetch_copy_valid & (queue_count == 3'd0) & !write_busy &
                   !hazard(prefetch_flow, s1_valid, s1_flow, s1_op, s2_valid, s2_flow, s2_op)) begin
        issue_prefetch = 1'b1;
      end else if (table_request & !table_busy & (table_write | !write_busy)) begin
        ring_issue = 1'b1;
      end else if (!write_busy & (queue_count == 3'd0) & !prefetch_valid &
                   !hazard(scrub_row, s1_valid, s1_flow, s1_op, s2_valid, s2_flow, s2_op)) begin
        issue_valid = 1'b1;
        issue_op = OP_SCRUB;
        issue_flow = scrub_row;
        issue_reads = 1'b1;
      end

      if (copy_issue) begin
        issue_valid = 1'b1;
        issue_reads = 1'b1;
      end
      if (issue_prefetch) begin
        issue_valid = 1'b1;
        issue_flow = prefetch_flow;
        issue_reads = 1'b1;
      end
      if (ring_issue) begin
        issue_valid = 1'b1;
        issue_op = table_write ? OP_WRITE : OP_READ;
        issue_flow = table_index;
        issue_reads = !table_write;
      end
    end
  end

  always_comb begin
    departure_ce = 1'b0;
    departure_we = 1'b0;
    departure_address = issue_flow;
    departure_wdata = s4_write_data;
    if (sweep_active) begin
      departure_ce = 1'b1;
      departure_we = 1'b1;
      departure_address = sweep_row;
      departure_wdata = 64'd0;
    end else if (write_busy) begin
      departure_ce = 1'b1;
      departure_we = 1'b1;
      departure_address = s4_flow;
    end else if (issue_reads) begin
      departure_ce = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_done <= 1'b0;
      sweep_row <= 7'd0;
      scrub_row <= 7'd0;
      table_busy <= 1'b0;
      ring_waited <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_row <= sweep_row + 7'd1;
        if (sweep_row == 7'd127)
          sweep_done <= 1'b1;
      end
      if (issue_valid & (issue_op == OP_SCRUB))
        scrub_row <= scrub_row + 7'd1;
      if (ring_issue)
        table_busy <= 1'b1;
      else if (table_done)
        table_busy <= 1'b0;
      ring_waited <= table_request & !table_busy & !ring_issue;
    end
  end

  // copies of a prefetched packet
  assign push_done = {2'b00, s1_prefetch & packet_prefetched};

  always_comb begin
    logic [2:0] valid_copies;
    valid_copies = {packet_entry[32], packet_entry[21], packet_entry[10]} & ~push_done;
    queue_push = packet_valid & (valid_copies != 3'd0);
    queue_pop = copy_issue & ((remaining & ~(3'b001 << copy_index)) == 3'd0);
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_head[queue_write_pointer] <= packet_head;
      queue_entry[queue_write_pointer] <= packet_entry;
    end
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (queue_push & (queue_write_pointer == 2'(index)))
        queue_done[index] <= push_done;
      else if (copy_issue & (queue_read_pointer == 2'(index)))
        queue_done[index][copy_index] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= 2'd0;
      queue_read_pointer <= 2'd0;
      queue_count <= 3'd0;
      place_ready <= 1'b0;
    end else begin
      logic [2:0] count_next;
      count_next = queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
      queue_count <= count_next;
      if (queue_push)
        queue_write_pointer <= queue_write_pointer + 2'd1;
      if (queue_pop)
        queue_read_pointer <= queue_read_pointer + 2'd1;
      place_ready <= count_next <= 3'd1;
    end
  end

  // stage 1: departure row in hand
  logic        s1_live;
  logic [7:0]  s1_head_live;
  logic [2:0]  s1_port_live;
  logic [63:0] s1_row;
  logic [31:0] s1_stored;
  logic [19:0] s1_spacing;
  logic [31:0] s1_distance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_prefetch <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
      s1_prefetch <= issue_prefetch;
    end
  end

  always_ff @(posedge clk) begin
    s1_op <= issue_op;
    s1_flow <= issue_flow;
    s1_forward <= s3_valid & (s3_flow == issue_flow);
    s1_head <= queue_head[queue_read_pointer];
    s1_port <= copy_field[9:7];
  end

  assign s1_live = s1_valid & (!s1_prefetch | (packet_valid & packet_prefetched & packet_entry[10]));
  assign s1_head_live = s1_prefetch ? packet_head : s1_head;
  assign s1_port_live = s1_prefetch ? packet_entry[9:7] : s1_port;
  assign s1_row = (write_busy & s1_forward) ? s4_write_data : departure_rdata;
  assign s1_stored = s1_row[31:0];
  assign s1_spacing = s1_row[51:32];
  assign s1_distance = s1_stored - now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      table_done <= 1'b0;
    end else begin
      if (!waiting)
        s2_valid <= s1_live & (s1_op != OP_READ);
      table_done <= (s1_valid & (s1_op == OP_READ)) | (s4_valid & (s4_op == OP_WRITE));
    end
  end

  always_ff @(posedge clk) begin
    if (!waiting) begin
      s2_op <= s1_op;
      s2_flow <= s1_flow;
      s2_head <= s1_head_live;
      s2_port <= s1_port_live;
      s2_stored <= s1_stored;
      s2_spacing <= s1_spacing;
      s2_stored_valid <= s1_row[DEPARTURE_VALID_BIT];
      s2_distance <= s1_distance;
      s2_lead_sign <= 1'(32'(s1_stored - now_lead) >> 31);
      s2_stored_slot <= 9'(s1_stored >> shift);
      s2_limit <= {1'b0, horizon} + {5'd0, s1_spacing};
      s2_now_lead <= now_lead;
      s2_lead_slot <= 9'(now_lead >> shift);
      s2_stale <= s1_row[DEPARTURE_VALID_BIT] & s1_distance[31];
      s2_near <= (s1_op == OP_COPY) & (lead_near | (s1_row[DEPARTURE_VALID_BIT] &
        ((s1_distance & near_mask) == near_mask) & ((s1_distance & horizon_mask) == 32'd0)));
    end
    if (s1_valid & (s1_op == OP_READ))
      table_read_data <= s1_row;
  end

  // stage 2: departure time and start slot
  logic        in_range;
  logic        use_stored;
  logic [31:0] departure;
  logic [8:0]  departure_slot;
  logic        beyond_horizon;
  logic [8:0]  slot_offset;
  logic [12:0] pending_due;
  logic        late;
  logic        fits;
  logic        lag_short;
  logic        wait_release;
  logic [7:0]  start_slot;

  always_comb begin
    in_range = s2_stored_valid & (s2_distance[31:25] == 7'd0) & (s2_distance[24:0] < s2_limit);
    use_stored = in_range & !s2_lead_sign;
    departure = use_stored ? s2_stored : s2_now_lead;
    departure_slot = use_stored ? s2_stored_slot : s2_lead_slot;
    beyond_horizon = use_stored ? ((s2_distance & horizon_mask) != 32'd0) : lead_beyond_horizon;
    slot_offset = departure_slot - current_slot;

    // the count of due slots takes a new current slot a cycle late
    pending_due = {1'b0, pending_slots} + {12'd0, tick};

    // the copy takes the current slot when a slot boundary passed since the row was read
    late = slot_offset[8] & (slot_offset[7:6] == 2'b11);
    if (late) begin
      fits = pending_due <= 13'd256;
      start_slot = (pending_due == 13'd0) ? release_slot : current_slot[7:0];
    end else begin
      fits = ({4'd0, slot_offset} + pending_due) <= 13'd256;
      start_slot = ((pending_due == 13'd0) & (slot_offset == 9'd0)) ? release_slot : departure_slot[7:0];
    end

    // A copy near the horizon can need the next turn of a due slot that the release has still to pass,
    // as its start or by slipping past taken slots, and fits changes while stage 2 is held. So every
    // such copy goes to stage 3 ready to wait while the lag is short. Only a copy flagged in stage 1
    // can wait, because issue stops behind it.
    lag_short = pending_due < 13'(WAIT_LAG);
    wait_release = s2_near & !late & !beyond_horizon & lag_short;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else if (!waiting)
      s3_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    if (!waiting) begin
      s3_op <= s2_op;
      s3_flow <= s2_flow;
      s3_head <= s2_head;
      s3_port <= s2_port;
      s3_drop <= beyond_horizon | (!fits & !wait_release);
      s3_wait <= wait_release;
      s3_fits <= fits;
      s3_last <= current_slot[7:0];
      s3_start <= start_slot;
      s3_time <= (s2_op == OP_COPY) ? departure : s2_stored;
      s3_spacing <= s2_spacing;
      s3_write <= (s2_op == OP_WRITE) | ((s2_op == OP_SCRUB) & s2_stale);
    end
  end

  // stage 3: first free slot from the start slot up to the slot before the release slot
  logic [SLOTS-1:0] from_start;
  logic [SLOTS-1:0] before_release;
  logic [SLOTS-1:0] first_range;
  logic [SLOTS-1:0] second_range;
  logic             first_found;
  logic [7:0]       first_slot;
  logic             second_found;
  logic [7:0]       second_slot;
  logic             slot_found;
  logic [7:0]       free_slot;
  logic             placed;

  logic [SLOTS-1:0] release_at_or_after;

  hmr_slot_range #(
    .AFTER (1'b1)
  ) u_start_range (
    .slot (s3_start),
    .mask (from_start)
  );

  hmr_slot_range #(
    .AFTER (1'b1)
  ) u_release_range (
    .slot (release_slot),
    .mask (release_at_or_after)
  );

  assign before_release = ~release_at_or_after;

  logic [SLOTS-1:0] vacant;

  // the slot taken by the copy in stage 4 is marked at the end of that stage
  always_comb begin
    vacant = ~occupied;
    if (s4_valid & s4_placed)
      vacant[s4_slot] = 1'b0;
    if (s3_start < release_slot) begin
      first_range = vacant & from_start & before_release;
      second_range = '0;
    end else begin
      first_range = vacant & from_start;
      second_range = vacant & before_release;
    end
  end

  hmr_find_first u_first_search (
    .bits  (first_range),
    .found (first_found),
    .index (first_slot)
  );

  hmr_find_first u_second_search (
    .bits  (second_range),
    .found (second_found),
    .index (second_slot)
  );

  // A copy near the horizon takes its start slot at once if that slot is vacant. A start slot beyond
  // the bound of stage 2 also needs a deferral, which hides the slot from the release until the
  // release has passed it. Otherwise the copy waits until the release has taken the slot that was
  // current in stage 2 and read the wheel, so that its range reaches that slot's next turn and no
  // slot in it still holds a copy of this turn. That slot lay less than WAIT_LAG slots ahead of the
  // release slot, and a search moves the release slot at most 32 slots, so the sign of the
  // difference tells when it is passed. A restart ends the wait.
  always_comb begin
    logic [7:0] ahead;
    logic [1:0] free_entries;
    logic       deferral_free;
    logic       start_vacant;
    logic       start_free;
    ahead = s3_last - release_slot;
    wait_over = (ahead[7] & !read_pending) | restart;
    free_entries = 2'd0;
    for (int entry = 0; entry < DEFERRALS; entry++)
      free_entries = free_entries + {1'b0, !defer_valid[entry]};
    deferral_free = free_entries > {1'b0, s4_valid & s4_defer};
    start_vacant = !occupied[s3_start] & !(s4_valid & s4_placed & (s4_slot == s3_start));
    start_free = start_vacant & (s3_fits | deferral_free);
    defer_now = s3_valid & s3_wait & !wait_over & !s3_fits & start_free;
    waiting = s3_valid & s3_wait & !wait_over & !start_free;
  end

  assign slot_found = first_found | second_found;
  assign free_slot = first_found ? first_slot : second_slot;
  assign placed = s3_valid & !waiting & (s3_op == OP_COPY) & !s3_drop & slot_found;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid & !waiting;
  end

  always_ff @(posedge clk) begin
    s4_op <= s3_op;
    s4_flow <= s3_flow;
    s4_head <= s3_head;
    s4_port <= s3_port;
    s4_placed <= placed;
    s4_defer <= defer_now;
    s4_slot <= free_slot;
    s4_write <= placed | s3_write;
    s4_time <= s3_time;
    s4_next <= s3_time + {12'd0, s3_spacing};
    s4_spacing <= s3_spacing;
  end

  // a ring write takes its row from the held request, and a scrub clears only the valid bit
  assign s4_write_data = (s4_op == OP_WRITE) ? table_write_data :
    {11'd0, s4_placed, s4_spacing, s4_placed ? s4_next : s4_time};

  // stage 4: wheel and departure writes, drops counted off
  logic s4_drop;

  assign s4_drop = s4_valid & (s4_op == OP_COPY) & !s4_placed;
  assign count_slot_drop = s4_drop;

  // release: search the due slots, read the wheel, hand the copy to the egress list
  localparam logic [1:0] RELEASE_IDLE = 2'd0;
  localparam logic [1:0] RELEASE_RESULT = 2'd1;
  localparam logic [1:0] RELEASE_SETTLE = 2'd2;

  logic [1:0]       release_state;
  logic [5:0]       window_last;
  logic [5:0]       window_span;
  logic [31:0]      window;
  logic [31:0]      window_due;
  logic             window_found;
  logic [4:0]       window_index;
  logic             result_found;
  logic [4:0]       result_index;
  logic [5:0]       result_span;
  logic [7:0]       result_slot;
  logic [7:0]       read_slot;
  logic             read_wait;
  logic             hold_valid;
  logic [7:0]       hold_head;
  logic [6:0]       hold_flow;
  logic [2:0]       hold_port;
  logic             release_search;
  logic             release_apply;
  logic             wheel_read;
  logic             wheel_write;
  // the upper entry bits are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      wheel_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]       applied_span;
  logic             hold_countoff;
  logic             hold_checked;

  // each search looks at the group of sixteen slots holding the release slot and the next group
  always_ff @(posedge clk) begin
    logic [5:0] room;
    logic [5:0] span;
    room = 6'd32 - {2'd0, release_slot[3:0]};
    span = (pending_slots >= {6'd0, room}) ? room : pending_slots[5:0];
    window_span <= span;
    window_last <= {2'd0, release_slot[3:0]} + span - 6'd1;
  end

  // deferred slots are hidden from the release until it has passed them
  always_comb begin
    release_view = occupied;
    for (int entry = 0; entry < DEFERRALS; entry++)
      if (defer_valid[entry])
        release_view[defer_slot[entry]] = 1'b0;
  end

  always_comb begin
    logic [3:0] group;
    logic [3:0] next_group;
    group = release_slot[7:4];
    next_group = group + 4'd1;
    window = {release_view[16*next_group +: 16], release_view[16*group +: 16]};

    // The copy that stage 4 writes in this cycle is added, since occupied takes it a cycle late.
    // It is placed in the window by its group, which keeps the decode beside the group select.
    if (s4_valid & s4_placed & !s4_defer) begin
      if (s4_slot[7:4] == group)
        window[s4_slot[3:0]] = 1'b1;
      if (s4_slot[7:4] == next_group)
        window[5'd16 + {1'b0, s4_slot[3:0]}] = 1'b1;
    end
    for (int position = 0; position < 32; position++) begin
      window_due[position] = window[position] & (5'(position) >= {1'b0, release_slot[3:0]}) &
        (6'(position) <= window_last);
    end
  end

  hmr_find_first #(
    .WIDTH (32)
  ) u_window_search (
    .bits  (window_due),
    .found (window_found),
    .index (window_index)
  );

  // the span is a cycle old, and an empty span would wrap window_last and open the whole window
  assign release_search = (release_state == RELEASE_IDLE) & !read_pending & (window_span != 6'd0) &
    !restart;
  assign release_apply = (release_state == RELEASE_RESULT) & !(s2_valid & (s2_op == OP_COPY) & !waiting) &
    !restart;
  assign result_slot = {release_slot[7:4], 4'd0} + {3'd0, result_index};

  // A copy written after the search, or placed by stage 3 in the cycle of the apply, can take a
  // searched slot ahead of the result. The apply stops short of the first such slot, from stage
  // 3's start slot, and the next search finds the copy.
  logic [5:0] written_span;
  logic [7:0] written_offset;
  logic [7:0] start_offset;
  logic       written_now;
  logic       start_now;
  logic [5:0] apply_limit;
  logic [5:0] found_offset;
  logic       release_take;

  assign written_offset = s4_slot - release_slot;
  assign start_offset = s3_start - release_slot;
  assign written_now = s4_valid & s4_placed & !s4_defer & (written_offset[7:6] == 2'd0);
  assign start_now = s3_valid & !waiting & (s3_op == OP_COPY) & !s3_drop & (start_offset[7:6] == 2'd0);

  always_comb begin
    apply_limit = written_span;
    if (written_now & (written_offset[5:0] < apply_limit))
      apply_limit = written_offset[5:0];
    if (start_now & (start_offset[5:0] < apply_limit))
      apply_limit = start_offset[5:0];
  end

  always_ff @(posedge clk) begin
    if (release_search)
      written_span <= 6'h3F;
    else if (written_now & (written_offset[5:0] < written_span))
      written_span <= written_offset[5:0];
  end

  assign found_offset = {1'b0, result_index} - {2'd0, release_slot[3:0]};
  assign release_take = result_found & (found_offset < apply_limit);
  assign applied_span = release_take ? {3'd0, found_offset} + 9'd1 :
    {3'd0, (apply_limit < result_span) ? apply_limit : result_span};
  assign wheel_write = s4_valid & s4_placed;
  assign wheel_read = read_pending & !wheel_write & !hold_valid & !read_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_state <= RELEASE_IDLE;
      release_slot <= 8'd0;
      pending_slots <= 12'd0;
      read_pending <= 1'b0;
      read_wait <= 1'b0;
      hold_valid <= 1'b0;
      hold_checked <= 1'b0;
      occupied <= '0;
      for (int entry = 0; entry < DEFERRALS; entry++)
        defer_valid[entry] <= 1'b0;
    end else begin
      logic [11:0] pending_next;
      pending_next = pending_slots;
      if (tick & (pending_slots != 12'hFFF))
        pending_next = pending_next + 12'd1;

      case (release_state)
        RELEASE_IDLE: if (release_search) release_state <= RELEASE_RESULT;
        RELEASE_RESULT: if (release_apply | restart) release_state <= RELEASE_SETTLE;
        default: release_state <= RELEASE_IDLE;
      endcase

      if (release_apply) begin
        pending_next = (pending_next > {3'd0, applied_span}) ? pending_next - {3'd0, applied_span} : 12'd0;
        release_slot <= release_slot + applied_span[7:0];
        if (release_take) begin
          read_pending <= 1'b1;
          read_slot <= result_slot;
        end
      end

      // the release slot follows the current slot until the sweep ends or after a new slot length
      if (restart) begin
        pending_next = 12'd0;
        release_slot <= current_slot[7:0] + 8'd1;
      end
      pending_slots <= pending_next;

      if (wheel_read)
        read_pending <= 1'b0;
      read_wait <= wheel_read;
      if (read_wait)
        hold_valid <= 1'b1;
      else if (release_valid | hold_countoff)
        hold_valid <= 1'b0;
      hold_checked <= hold_valid & !release_valid & !hold_countoff;

      if (wheel_write)
        occupied[s4_slot] <= 1'b1;
      if (wheel_read)
        occupied[read_slot] <= 1'b0;

      // a deferral ends once the release has passed its slot
      for (int entry = 0; entry < DEFERRALS; entry++) begin
        logic [7:0] ahead;
        ahead = defer_slot[entry] - release_slot;
        if (ahead[7] | restart)
          defer_valid[entry] <= 1'b0;
      end
      if (wheel_write & s4_defer) begin
        logic taken;
        taken = 1'b0;
        for (int entry = 0; entry < DEFERRALS; entry++)
          if (!defer_valid[entry] & !taken) begin
            defer_valid[entry] <= 1'b1;
            defer_slot[entry] <= s4_slot;
            taken = 1'b1;
          end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_search) begin
      result_found <= window_found;
      result_index <= window_index;
      result_span <= window_span;
    end
    if (read_wait) begin
      hold_head <= wheel_rdata[7:0];
      hold_flow <= wheel_rdata[14:8];
      hold_port <= wheel_rdata[17:15];
    end
  end

  hmr_sram_256x32 u_wheel (
    .clk   (clk),
    .ce    (wheel_write | wheel_read),
    .we    (wheel_write),
    .addr  (wheel_write ? s4_slot : read_slot),
    .wdata ({14'd0, s4_port, s4_flow, s4_head}),
    .rdata (wheel_rdata)
  );

  // A bad packet's copy is counted off instead of sent, with the bad flag a cycle after the hold
  // is loaded. A good copy waits in the hold while the egress cannot take it. A drop in stage 4 takes
  // the count-off port first.
  assign bad_query_head = hold_head;
  assign hold_countoff = hold_checked & bad_query & !s4_drop;
  assign release_valid = hold_checked & !bad_query & release_ready;
  assign release_port = hold_port;
  assign release_flow = hold_flow;
  assign release_head = hold_head;

  assign countoff_valid = s4_drop | hold_countoff;
  assign countoff_head = s4_drop ? s4_head : hold_head;

endmodule
