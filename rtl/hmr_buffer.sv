module hmr_buffer
  import hmr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [8:0]        admit_cells,

  input  logic [1:0]        word_valid,
  input  logic [1:0][127:0] word_data,
  input  logic [1:0][15:0]  word_keep,
  input  logic [1:0]        word_last,
  input  logic [1:0]        word_error,
  input  logic [1:0]        word_can_wait,
  output logic [1:0]        word_take,

  input  logic [1:0]        context_valid,
  input  logic [1:0]        context_store,
  input  logic [1:0]        context_standby,
  input  logic [1:0][7:0]   context_head,
  input  logic [1:0]        header_take,
  output logic [1:0]        packet_end,
  output logic [1:0]        packet_bad,
  output logic [1:0]        packet_cut,

  output logic              head_cell_valid,
  output logic [7:0]        head_cell,
  output logic              admit_ok,
  input  logic              head_cell_take,

  input  logic              packet_valid,
  input  logic [7:0]        packet_head,
  input  logic [1:0]        packet_copies,
  input  logic              standby_new,
  input  logic              standby_new_path,
  input  logic [7:0]        standby_new_head,
  input  logic              standby_placed,
  input  logic              standby_placed_path,
  input  logic [1:0]        standby_discard,

  input  logic              countoff_valid,
  input  logic [7:0]        countoff_head,
  input  logic              start_valid,
  input  logic [7:0]        start_head,
  output logic              start_freeing,
  input  logic [7:0]        bad_query_head,
  output logic              bad_query,

  input  logic              read_request,
  input  logic              read_behind,
  output logic              read_grant,
  input  logic [1:0]        read_bank,
  input  logic [7:0]        read_cell,
  input  logic              read_free,
  output logic [127:0]      read_data,
  input  logic              descriptor_read,
  input  logic [7:0]        descriptor_cell,
  output logic              descriptor_grant,
  output logic [33:0]       descriptor_data,
  input  logic              active_valid,
  input  logic [7:0]        active_head,
  input  logic              queue_request,
  input  logic              queue_write,
  input  logic [7:0]        queue_cell,
  input  logic [33:0]       queue_data,
  output logic              queue_grant,
  input  logic              record_wanted,
  output logic              record_valid,
  output logic [7:0]        record_cell,
  input  logic              record_take,
  input  logic [1:0]        record_free,
  input  logic [1:0][7:0]   record_free_cell,
  input  logic              copy_settled,
  input  logic [PORTS-1:0]  queue_ports,

  output logic [8:0]        free_count
);

  // free cells and spares
  logic [CELLS-1:0] free_cells;
  logic [1:0][CELLS-1:0] standby_cells;
  logic [1:0][8:0]  standby_count;
  logic             head_taken;
  logic             candidate_valid;
  logic [7:0]       candidate;
  logic [1:0]       head_valid;
  logic [1:0][7:0]  head_spare;
  logic [1:0]       head_take;
  logic [1:0]       spare_valid;
  logic [1:0][7:0]  spare_cell;
  logic [1:0]       spare_take;
  logic [1:0]       spare_standby;
  logic [1:0]       give_head;
  logic [1:0]       give_spare;
  logic             give_record;
  logic             give;
  logic [1:0]       reclaim;
  logic [1:0]       refill;
  logic [7:0]       refill_cell;
  logic             exhausted;


  hmr_find_first u_free_search (
    .bits  (free_cells),
    .found (candidate_valid),
    .index (candidate)
  );

  // Cells kept in the vector for the records of copies that have not yet reached the egress list
  // or a queue, and for the empty tails of the ports they may join. Packets take a cell only
  // while the vector and the record spare hold more than that.
  logic [8:0] reserve_count;
  logic [3:0] tailless_ports;
  logic [8:0] tail_reserve;
  logic [9:0] reserve_needed;
  logic [9:0] reserve_held;
  logic       packet_cell_valid;
  logic [1:0] standby_held;

  always_comb begin
    tailless_ports = 4'd0;
    for (int port = 0; port < PORTS; port++)
      tailless_ports = tailless_ports + {3'd0, !queue_ports[port]};
  end

  assign standby_held[0] = standby_count[0] != 9'd0;
  assign standby_held[1] = standby_count[1] != 9'd0;
  assign tail_reserve = (reserve_count < {5'd0, tailless_ports}) ? reserve_count : {5'd0, tailless_ports};
  assign reserve_needed = {1'b0, reserve_count} + {1'b0, tail_reserve} + {7'd0, standby_held[0], standby_held[0]} +
    {7'd0, standby_held[1], standby_held[1]} + {8'd0, standby_held[0]} + {8'd0, standby_held[1]};
  assign reserve_held = {1'b0, free_count} - {9'd0, head_valid[0]} - {9'd0, head_valid[1]} -
    {9'd0, spare_valid[0]} - {9'd0, spare_valid[1]} - {9'd0, head_taken};
  assign packet_cell_valid = candidate_valid & (reserve_held > reserve_needed);

  // a head spare for each path, refilled before the paths' spares
  assign give_head[0] = packet_cell_valid & !head_valid[0];
  assign give_head[1] = packet_cell_valid & head_valid[0] & !head_valid[1];
  assign give_spare[0] = packet_cell_valid & (&head_valid) & !spare_valid[0];
  assign give_spare[1] = packet_cell_valid & (&head_valid) & spare_valid[0] & !spare_valid[1];
  assign give_record = candidate_valid & !(|give_head) & !(|give_spare) & !record_valid & record_wanted;
  assign give = (|give_head) | (|give_spare) | give_record;

  // with no cell left for packets and admission open, the paths' spares refill the head spares,
  // because the free count includes them
  assign reclaim[1] = !packet_cell_valid & admit_ok & !(&head_valid) & spare_valid[1] & !spare_take[1];
  assign reclaim[0] = !packet_cell_valid & admit_ok & !(&head_valid) & spare_valid[0] & !spare_take[0] &
    !reclaim[1];
  assign refill[0] = give_head[0] | ((|reclaim) & !head_valid[0]);
  assign refill[1] = give_head[1] | ((|reclaim) & head_valid[0] & !head_valid[1]);
  assign refill_cell = packet_cell_valid ? candidate : spare_cell[reclaim[1]];

  // copies handed to the pacer and not yet in the egress list, a queue, or counted off
  always_ff @(posedge clk) begin
    if (!rst_n)
      reserve_count <= 9'd0;
    else
      reserve_count <= reserve_count + (packet_valid ? {7'd0, packet_copies} : 9'd0) -
        {8'd0, countoff_valid} - {8'd0, copy_settled};
  end

  // a cut waits for a vector seen without a cell for packets in the previous cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      exhausted <= 1'b0;
    else
      exhausted <= !packet_cell_valid;
  end

  // headers in the loop's decision stage, one cycle after they are taken
  logic [1:0] header_deciding;

  always_ff @(posedge clk) begin
    if (!rst_n)
      header_deciding <= 2'b00;
    else
      header_deciding <= header_take;
  end

  // the header in the decision stage takes its own path's head spare, or the other path's while that
  // one holds no words, so that a packet is admitted whenever a cell is free
  logic       deciding_path;
  logic       own_valid;
  logic       taken_path;
  logic [1:0] head_busy;
  logic [1:0] head_open;

  assign deciding_path = header_deciding[1];
  assign own_valid = head_valid[deciding_path];
  assign taken_path = deciding_path ^ !own_valid;
  assign head_cell_valid = own_valid | (head_valid[!deciding_path] & !head_busy[!deciding_path]);
  assign head_cell = head_spare[taken_path];
  assign head_take = {head_cell_take & taken_path, head_cell_take & !taken_path};

  // no first word goes to a spare that may be lent in this cycle
  assign head_open[0] = head_valid[0] & !(header_deciding[1] & !head_valid[1]);
  assign head_open[1] = head_valid[1] & !(header_deciding[0] & !head_valid[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 2'b00;
      spare_valid <= 2'b00;
    end else begin
      head_valid <= refill | (head_valid & ~head_take);
      for (int path = 0; path < 2; path++) begin
        if (give_spare[path])
          spare_valid[path] <= 1'b1;
        else if (spare_take[path] | reclaim[path])
          spare_valid[path] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int path = 0; path < 2; path++) begin
      if (refill[path])
        head_spare[path] <= refill_cell;
      if (give_spare[path])
        spare_cell[path] <= candidate;
    end
    if (give_record)
      record_cell <= candidate;
  end

  // a record spare for the egress's waiting copies, taken only while a copy waits to join
  always_ff @(posedge clk) begin
    if (!rst_n)
      record_valid <= 1'b0;
    else if (give_record)
      record_valid <= 1'b1;
    else if (record_take)
      record_valid <= 1'b0;
  end

  // cell writers
  logic [1:0]       write_request;
  logic [1:0]       write_first;
  logic [1:0][1:0]  start_bank;
  logic [1:0][1:0]  write_bank;
  logic [1:0][1:0]  stream_bank;
  logic [1:0][7:0]  write_cell;
  logic [1:0]       write_grant;
  logic [1:0]       writer_descriptor_request;
  logic [1:0][7:0]  writer_descriptor_cell;
  logic [1:0][33:0] writer_descriptor_data;
  logic [1:0]       writer_descriptor_grant;
  logic [1:0]       tail_valid;
  logic [1:0][7:0]  tail_head;
  logic [1:0]       tail_bad;

  for (genvar path = 0; path < 2; path++) begin : g_writer
    hmr_cell_writer u_writer (
      .clk                (clk),
      .rst_n              (rst_n),
      .word_valid         (word_valid[path]),
      .word_keep          (word_keep[path]),
      .word_last          (word_last[path]),
      .word_error         (word_error[path]),
      .word_take          (word_take[path]),
      .context_valid      (context_valid[path]),
      .context_store      (context_store[path]),
      .context_standby    (context_standby[path]),
      .context_head       (context_head[path]),
      .header_taken       (header_take[path]),
      .header_deciding    (header_deciding[path]),
      .head_cell_valid    (head_open[path]),
      .head_cell          (head_spare[path]),
      .head_busy          (head_busy[path]),
      .packet_end         (packet_end[path]),
      .packet_bad         (packet_bad[path]),
      .packet_cut         (packet_cut[path]),
      .write_request      (write_request[path]),
      .write_first        (write_first[path]),
      .stream_bank        (stream_bank[path]),
      .start_bank         (start_bank[path]),
      .write_bank         (write_bank[path]),
      .write_cell         (write_cell[path]),
      .write_grant        (write_grant[path]),
      .spare_valid        (spare_valid[path]),
      .spare_cell         (spare_cell[path]),
      .cells_exhausted    (exhausted),
      .spare_take         (spare_take[path]),
      .spare_standby      (spare_standby[path]),
      .descriptor_request (writer_descriptor_request[path]),
      .descriptor_cell    (writer_descriptor_cell[path]),
      .descriptor_data    (writer_descriptor_data[path]),
      .descriptor_grant   (writer_descriptor_grant[path]),
      .standby_discard    (standby_discard[path]),
      .standby_placed     (standby_placed & (standby_placed_path == 1'(path))),
      .tail_valid         (tail_valid[path]),
      .tail_head          (tail_head[path]),
      .tail_bad           (tail_bad[path])
    );
  end

  // A packet starts in a bank that neither the egress read nor the other path's packet uses in this
  // cycle. Every stream then steps one bank a cycle, so streams under way never meet again.
  function automatic logic [1:0] free_bank(input logic [3:0] used);
    free_bank = 2'd0;
    for (int bank = 3; bank >= 0; bank--)
      if (!used[bank])
        free_bank = 2'(bank);
  endfunction

  always_comb begin
    logic [3:0] read_used;
    logic [3:0] red_used;
    logic [3:0] blue_used;
    read_used = read_request ? 4'(1) << read_bank : 4'd0;
    blue_used = (write_request[1] & !write_first[1]) ? 4'(1) << stream_bank[1] : 4'd0;
    start_bank[0] = free_bank(read_used | blue_used);
    red_used = write_request[0] ? 4'(1) << write_bank[0] : 4'd0;
    start_bank[1] = free_bank(read_used | red_used);
  end

  // bank access: a packet under way wins over the egress read, the paths take turns on a shared bank
  logic [3:0]        bank_read;
  logic [3:0][1:0]   bank_grant;
  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_address;
  logic [3:0][127:0] bank_wdata;
  logic [3:0][127:0] bank_rdata;
  logic              blue_turn;
  logic              bank_conflict;
  logic [1:0]        read_bank_q;

  // A first word never takes the read's bank, so only a packet under way can meet the read. The read
  // keeps the bank unless the word it meets would close its path's tready by waiting, and then it
  // waits a cycle, unless more copies wait.
  assign read_grant = read_request & (read_behind |
    !(write_request[0] & !write_first[0] & !word_can_wait[0] & (stream_bank[0] == read_bank)) &
    !(write_request[1] & !write_first[1] & !word_can_wait[1] & (stream_bank[1] == read_bank)));

  always_comb begin
    bank_conflict = 1'b0;
    write_grant = 2'b00;
    for (int bank = 0; bank < 4; bank++) begin
      logic red_wants;
      logic blue_wants;
      bank_read[bank] = read_grant & (read_bank == 2'(bank));
      red_wants = write_request[0] & (write_bank[0] == 2'(bank));
      blue_wants = write_request[1] & (write_bank[1] == 2'(bank));
      bank_grant[bank][0] = !bank_read[bank] & red_wants & !(blue_wants & blue_turn);
      bank_grant[bank][1] = !bank_read[bank] & blue_wants & !(red_wants & !blue_turn);
      if (!bank_read[bank] & red_wants & blue_wants)
        bank_conflict = 1'b1;
      write_grant = write_grant | bank_grant[bank];
      bank_ce[bank] = bank_read[bank] | red_wants | blue_wants;
      bank_we[bank] = !bank_read[bank];
      bank_address[bank] = bank_read[bank] ? read_cell : (bank_grant[bank][1] ? write_cell[1] : write_cell[0]);
      bank_wdata[bank] = (blue_wants & (!red_wants | blue_turn)) ? word_data[1] : word_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      blue_turn <= 1'b0;
    else if (bank_conflict)
      blue_turn <= !blue_turn;
    read_bank_q <= read_bank;
  end

  hmr_sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_address[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  hmr_sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_address[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  hmr_sram_256x128 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_address[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  hmr_sram_256x128 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_address[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  assign read_data = bank_rdata[read_bank_q];

  // descriptors: egress read, then the writers in turn, then the waiting copies, then the freeing walk
  logic [CELLS-1:0] descriptor_valid;
  logic             walk_request;
  logic             walk_grant;
  logic             descriptor_blue_turn;
  logic             descriptor_ce;
  logic             descriptor_we;
  logic [7:0]       descriptor_address;
  logic [33:0]      descriptor_wdata;
  logic [7:0]       walk_cell;

  always_comb begin
    descriptor_grant = descriptor_read & descriptor_valid[descriptor_cell];
    writer_descriptor_grant = 2'b00;
    if (!descriptor_grant) begin
      if (writer_descriptor_request[1] & (descriptor_blue_turn | !writer_descriptor_request[0]))
        writer_descriptor_grant[1] = 1'b1;
      else if (writer_descriptor_request[0])
        writer_descriptor_grant[0] = 1'b1;
    end
    queue_grant = queue_request & !descriptor_grant & !(|writer_descriptor_request);
    walk_grant = walk_request & !descriptor_grant & !(|writer_descriptor_request) & !queue_request;

    descriptor_ce = descriptor_grant | (|writer_descriptor_request) | queue_grant | walk_grant;
    descriptor_we = (|writer_descriptor_grant) | (queue_grant & queue_write);
    if (queue_grant)
      descriptor_wdata = queue_data;
    else
      descriptor_wdata = writer_descriptor_grant[1] ? writer_descriptor_data[1] : writer_descriptor_data[0];
    if (descriptor_grant)
      descriptor_address = descriptor_cell;
    else if (writer_descriptor_grant[1])
      descriptor_address = writer_descriptor_cell[1];
    else if (writer_descriptor_grant[0])
      descriptor_address = writer_descriptor_cell[0];
    else if (queue_grant)
      descriptor_address = queue_cell;
    else
      descriptor_address = walk_cell;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      descriptor_blue_turn <= 1'b0;
    else if (&writer_descriptor_request & !descriptor_grant)
      descriptor_blue_turn <= !descriptor_blue_turn;
  end

  hmr_sram_256x34 u_descriptors (
    .clk   (clk),
    .ce    (descriptor_ce),
    .we    (descriptor_we),
    .addr  (descriptor_address),
    .wdata (descriptor_wdata),
    .rdata (descriptor_data)
  );

  // freeing walk
  logic       walk_active;
  logic       walk_wait;
  logic       walk_free;
  logic       pick_valid;
  logic [7:0] pick;
  logic       search_valid;
  logic [7:0] search;
  logic [CELLS-1:0] walk_pending;
  logic [CELLS-1:0] tail_written;
  logic [CELLS-1:0] walk_eligible;

  always_comb begin
    walk_eligible = walk_pending & tail_written;
    if (active_valid)
      walk_eligible[active_head] = 1'b0;
  end

  hmr_find_first u_walk_search (
    .bits  (walk_eligible),
    .found (search_valid),
    .index (search)
  );

  logic walk_start;

  assign walk_request = walk_active & !walk_wait;
  assign walk_free = walk_active & walk_wait;
  // a pick stays eligible because its copies are gone and no copy can start on it
  assign walk_start = !walk_active & pick_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_wait <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= search_valid & !walk_start;
      if (walk_start) begin
        walk_active <= 1'b1;
        walk_wait <= 1'b0;
      end else if (walk_free) begin
        walk_active <= !descriptor_data[DESCRIPTOR_LAST_BIT];
        walk_wait <= 1'b0;
      end else if (walk_grant) begin
        walk_wait <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pick <= search;
    if (walk_start)
      walk_cell <= pick;
    else if (walk_free)
      walk_cell <= descriptor_data[7:0];
  end

  // standby cells per path
  logic [1:0]            standby_clear;
  logic [CELLS-1:0]      released_standby;
  logic [8:0]            released_count;
  logic [1:0]            standby_release;

  // a discarded standby returns its cells one cycle later, from registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      standby_release <= 2'b00;
    else
      standby_release <= standby_discard;
  end

  always_comb begin
    released_standby = '0;
    released_count = 9'd0;
    for (int path = 0; path < 2; path++) begin
      standby_clear[path] = standby_release[path] | (standby_placed & (standby_placed_path == 1'(path)));
      if (standby_release[path]) begin
        released_standby = released_standby | standby_cells[path];
        released_count = released_count + standby_count[path];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      standby_cells <= '0;
      standby_count <= '0;
    end else begin
      for (int path = 0; path < 2; path++) begin
        logic [CELLS-1:0] added;
        logic [1:0]       added_count;
        added = '0;
        added_count = 2'd0;
        if (standby_new & (standby_new_path == 1'(path))) begin
          added[standby_new_head] = 1'b1;
          added_count = added_count + 2'd1;
        end
        if (spare_take[path] & spare_standby[path]) begin
          added[spare_cell[path]] = 1'b1;
          added_count = added_count + 2'd1;
        end
        standby_cells[path] <= (standby_clear[path] ? '0 : standby_cells[path]) | added;
        standby_count[path] <= (standby_clear[path] ? 9'd0 : standby_count[path]) + {7'd0, added_count};
      end
    end
  end

  // free vector and count
  logic [8:0] taken_count;
  logic [8:0] returned_count;

  // the head cell taken by the merge loop is counted one cycle later, off the loop path
  always_ff @(posedge clk) begin
    if (!rst_n)
      head_taken <= 1'b0;
    else
      head_taken <= head_cell_take;
  end

  always_comb begin
    taken_count = {8'd0, head_taken} + {8'd0, spare_take[0]} + {8'd0, spare_take[1]} + {8'd0, record_take};
    returned_count = {8'd0, read_free} + {8'd0, walk_free} + {8'd0, record_free[0]} + {8'd0, record_free[1]} +
      released_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cells <= '1;
      free_count <= 9'd256;
      admit_ok <= 1'b0;
    end else begin
      logic [CELLS-1:0] next_free;
      next_free = free_cells | released_standby;
      if (give)
        next_free[candidate] = 1'b0;
      if (read_free)
        next_free[read_cell] = 1'b1;
      if (walk_free)
        next_free[walk_cell] = 1'b1;
      for (int index = 0; index < 2; index++)
        if (record_free[index])
          next_free[record_free_cell[index]] = 1'b1;
      free_cells <= next_free;
      free_count <= free_count - taken_count + returned_count;
      admit_ok <= {1'b0, free_count} >= {1'b0, reserve_count} + {1'b0, admit_cells};
    end
  end

  // per-cell state
  logic [CELLS-1:0]      bad_packet;
  logic [CELLS-1:0][1:0] copies;
  logic [1:0]            countoff_copies;
  logic [1:0]            start_copies;
  logic                  same_head;
  logic                  countoff_zero;
  logic                  start_zero;

  assign countoff_copies = copies[countoff_head];
  assign start_copies = copies[start_head];
  assign same_head = countoff_valid & start_valid & (countoff_head == start_head);
  // a packet still arriving is freed by the walk, because its tail cell is still being linked
  assign start_freeing = start_valid & (start_copies == 2'd1) & !same_head & tail_written[start_head];
  assign countoff_zero = countoff_valid & (countoff_copies == (same_head ? 2'd2 : 2'd1));
  assign start_zero = start_valid & !start_freeing & (start_copies == (same_head ? 2'd2 : 2'd1));
  always_ff @(posedge clk) begin
    bad_query <= bad_packet[bad_query_head];
  end

  // a count that reached zero marks its packet for the walk a cycle later, off the count path
  logic       countoff_mark;
  logic [7:0] countoff_mark_head;
  logic       start_mark;
  logic [7:0] start_mark_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      countoff_mark <= 1'b0;
      start_mark <= 1'b0;
    end else begin
      countoff_mark <= countoff_zero;
      start_mark <= start_zero;
    end
    countoff_mark_head <= countoff_head;
    start_mark_head <= start_head;
  end

  // tails are recorded one cycle after their descriptor is written
  logic       tail_seen;
  logic [7:0] tail_seen_head;
  logic       tail_seen_bad;

  always_ff @(posedge clk) begin
    if (!rst_n)
      tail_seen <= 1'b0;
    else
      tail_seen <= |tail_valid;
    tail_seen_head <= tail_valid[1] ? tail_head[1] : tail_head[0];
    tail_seen_bad <= tail_valid[1] ? tail_bad[1] : tail_bad[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_valid <= '0;
      tail_written <= '0;
      bad_packet <= '0;
      walk_pending <= '0;
    end else begin
      for (int path = 0; path < 2; path++) begin
        if (writer_descriptor_grant[path])
          descriptor_valid[writer_descriptor_cell[path]] <= 1'b1;
      end
      if (tail_seen) begin
        tail_written[tail_seen_head] <= 1'b1;
        bad_packet[tail_seen_head] <= tail_seen_bad;
      end
      if (packet_valid & (packet_copies == 2'd0))
        walk_pending[packet_head] <= 1'b1;
      if (countoff_mark)
        walk_pending[countoff_mark_head] <= 1'b1;
      if (start_mark)
        walk_pending[start_mark_head] <= 1'b1;
      if (walk_start)
        walk_pending[pick] <= 1'b0;
      if (give) begin
        descriptor_valid[candidate] <= 1'b0;
        tail_written[candidate] <= 1'b0;
        bad_packet[candidate] <= 1'b0;
        walk_pending[candidate] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < CELLS; index++) begin
      logic [1:0] decrement;
      decrement = {1'b0, countoff_valid & (countoff_head == 8'(index))} +
        {1'b0, start_valid & (start_head == 8'(index))};
      if (packet_valid & (packet_head == 8'(index)))
        copies[index] <= packet_copies;
      else if (standby_new & (standby_new_head == 8'(index)))
        copies[index] <= 2'd0;
      else
        copies[index] <= copies[index] - decrement;
    end
  end

endmodule
