module hmr_cell_writer
  import hmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [15:0] word_keep,
  input  logic        word_last,
  input  logic        word_error,
  output logic        word_take,

  input  logic        context_valid,
  input  logic        context_store,
  input  logic        context_standby,
  input  logic [7:0]  context_head,
  input  logic        header_taken,
  input  logic        header_deciding,
  input  logic        head_cell_valid,
  input  logic [7:0]  head_cell,
  output logic        head_busy,
  output logic        packet_end,
  output logic        packet_bad,
  output logic        packet_cut,

  output logic        write_request,
  output logic        write_first,
  output logic [1:0]  stream_bank,
  input  logic [1:0]  start_bank,
  output logic [1:0]  write_bank,
  output logic [7:0]  write_cell,
  input  logic        write_grant,

  input  logic        spare_valid,
  input  logic [7:0]  spare_cell,
  input  logic        cells_exhausted,
  output logic        spare_take,
  output logic        spare_standby,

  output logic        descriptor_request,
  output logic [7:0]  descriptor_cell,
  output logic [33:0] descriptor_data,
  input  logic        descriptor_grant,
  input  logic        standby_discard,
  input  logic        standby_placed,

  output logic        tail_valid,
  output logic [7:0]  tail_head,
  output logic        tail_bad
);

  logic        in_packet;
  logic        cutting;
  logic [7:0]  head;
  logic [7:0]  fill_cell;
  logic [1:0]  index;
  logic [1:0]  rotation;

  // descriptor queue of two entries
  logic [1:0]       pending;
  logic             read_pointer;
  logic             write_slot;
  logic [1:0]       pending_standby;
  logic [1:0]       pending_tail;
  logic [1:0][7:0]  pending_head;
  logic [1:0][7:0]  pending_cell;
  logic [1:0][33:0] pending_data;

  logic        ready;
  logic        early_ready;
  logic        early_take;
  logic        decided_take;
  logic        store;
  logic [7:0]  current_cell;
  logic [7:0]  current_head;
  logic [1:0]  current_index;
  logic [1:0]  current_rotation;
  logic        completes;
  logic        needs_spare;
  logic        cut_now;
  logic        stall;
  logic        take;
  logic        load;
  logic        cancel_first;
  logic        cancel_second;
  logic        first_leaves;
  logic        first_stays;
  logic        second_stays;

  assign ready = word_valid & context_valid;
  assign store = context_store & !cutting;
  assign current_cell = in_packet ? fill_cell : (context_valid ? context_head : head_cell);
  assign current_head = in_packet ? head : (context_valid ? context_head : head_cell);
  assign current_index = in_packet ? index : 2'd0;
  assign current_rotation = in_packet ? rotation : start_bank;
  assign completes = word_last | (current_index == 2'(WORDS_PER_CELL - 1));
  assign needs_spare = !word_last & (current_index == 2'(WORDS_PER_CELL - 1));
  assign cut_now = needs_spare & !spare_valid & cells_exhausted;

  // a completed cell waits for room in the queue, and a full cell for its successor
  assign stall = (completes & pending[1]) | (needs_spare & !spare_valid & !cells_exhausted);

  // The first two words go to the path's head spare without waiting for their header, so a header
  // that waits a cycle behind the other path's does not stop the path. Later words wait until the loop
  // has taken the header, so a header that the loop holds also holds its path. A cell completes only
  // with the context, so a packet that is not stored leaves its words in a free spare.
  assign early_ready = word_valid & !context_valid & !completes & (in_packet | head_cell_valid);
  assign early_take = early_ready & write_grant & ((current_index < 2'd2) | header_taken | header_deciding);

  assign head_busy = in_packet & !context_valid;

  assign write_request = (ready & store & !stall) | early_ready;
  assign write_first = !in_packet;
  assign write_bank = current_index + current_rotation;
  assign stream_bank = index + rotation;
  assign write_cell = current_cell;
  assign decided_take = ready & (store ? write_grant : 1'b1);
  assign take = decided_take | early_take;
  assign word_take = take;

  assign spare_take = decided_take & store & needs_spare & spare_valid;
  assign spare_standby = context_standby;

  assign packet_end = decided_take & word_last;
  assign packet_bad = word_error | cutting | cut_now;
  assign packet_cut = cutting | cut_now;

  assign load = decided_take & store & completes;
  assign write_slot = read_pointer ^ pending[0];
  assign cancel_first = standby_discard & pending[0] & pending_standby[read_pointer];
  assign cancel_second = standby_discard & pending[1] & pending_standby[!read_pointer];
  assign first_leaves = descriptor_grant | cancel_first;
  assign first_stays = pending[0] & !first_leaves;
  assign second_stays = pending[1] & !cancel_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      cutting <= 1'b0;
      pending <= 2'b00;
      read_pointer <= 1'b0;
    end else begin
      if (take) begin
        in_packet <= !word_last;
        if (word_last)
          cutting <= 1'b0;
        else if (store & cut_now)
          cutting <= 1'b1;
      end
      pending[0] <= first_stays | second_stays | load;
      pending[1] <= (first_stays & second_stays) | ((first_stays | second_stays) & load);
      if (first_leaves)
        read_pointer <= !read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      head <= current_head;
      rotation <= current_rotation;
      if (spare_take) begin
        fill_cell <= spare_cell;
        index <= 2'd0;
      end else begin
        fill_cell <= current_cell;
        index <= current_index + 2'd1;
      end
    end
    // the placement arrives a cycle after the context changes, so it also clears a cell queued in between
    if (standby_placed)
      pending_standby <= 2'b00;
    if (load) begin
      pending_standby[write_slot] <= context_standby;
      pending_tail[write_slot] <= word_last | cut_now;
      pending_head[write_slot] <= current_head;
      pending_cell[write_slot] <= current_cell;
      pending_data[write_slot] <= {4'd0, current_rotation, word_error | cut_now, word_keep, current_index,
        word_last | cut_now, spare_take ? spare_cell : 8'd0};
    end
  end

  assign descriptor_request = pending[0] & !cancel_first;
  assign descriptor_cell = pending_cell[read_pointer];
  assign descriptor_data = pending_data[read_pointer];

  assign tail_valid = descriptor_grant & pending_tail[read_pointer];
  assign tail_head = pending_head[read_pointer];
  assign tail_bad = pending_data[read_pointer][DESCRIPTOR_ERROR_BIT];

endmodule
