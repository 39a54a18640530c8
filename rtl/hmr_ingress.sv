module hmr_ingress #(
  parameter int SKID_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_open,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [127:0] tdata,
  input  logic [15:0]  tkeep,
  input  logic [23:0]  tuser,
  input  logic         tlast,
  input  logic         tvalid,
  output logic         tready,
  output logic         header_arrive,
  output logic         header_valid,
  output logic [6:0]   header_flow,
  output logic [15:0]  header_sequence,
  input  logic         header_take,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [15:0]  word_keep,
  output logic         word_last,
  output logic         word_error,
  output logic         word_can_wait,
  input  logic         word_take
);

  localparam int POINTER_WIDTH = (SKID_DEPTH > 4) ? 3 : ((SKID_DEPTH > 2) ? 2 : 1);
  localparam int COUNT_WIDTH = POINTER_WIDTH + 1;
  localparam int ENTRY_WIDTH = 146;
  localparam logic [POINTER_WIDTH-1:0] LAST_POINTER = POINTER_WIDTH'(SKID_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(SKID_DEPTH);

  logic accept;
  logic store;
  logic first;

  logic ready;

  // the port closes on the reset input, while the logic behind it follows the registered reset
  assign accept = tvalid & ready;

  // packet framing
  logic resync;
  logic in_packet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resync <= 1'b1;
      in_packet <= 1'b0;
    end else if (accept) begin
      if (tlast)
        resync <= 1'b0;
      in_packet <= !resync & !tlast;
    end
  end

  assign store = accept & !resync;
  assign first = store & !in_packet;

  // header capture
  logic [22:0] header_entry [2];
  logic [1:0]  header_count;
  logic        header_write_pointer;
  logic        header_read_pointer;
  logic [1:0]  header_count_next;
  logic [1:0]  header_gated_clk;

  for (genvar index = 0; index < 2; index++) begin : g_header
    hmr_clock_gate u_gate (
      .clk       (clk),
      .enable    (first & (header_write_pointer == 1'(index))),
      .scan_en   (scan_en),
      .gated_clk (header_gated_clk[index])
    );

    logic [22:0] captured;

    always_ff @(posedge header_gated_clk[index]) begin
      captured <= tuser[22:0];
    end

    assign header_entry[index] = captured;
  end

  always_comb begin
    header_count_next = header_count;
    if (first & !(header_valid & header_take))
      header_count_next = header_count + 2'd1;
    else if (!first & header_valid & header_take)
      header_count_next = header_count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_count <= 2'd0;
      header_write_pointer <= 1'b0;
      header_read_pointer <= 1'b0;
    end else begin
      header_count <= header_count_next;
      if (first)
        header_write_pointer <= !header_write_pointer;
      if (header_valid & header_take)
        header_read_pointer <= !header_read_pointer;
    end
  end

  assign header_arrive = first;
  assign header_valid = header_count != 2'd0;
  assign header_flow = header_entry[header_read_pointer][22:16];
  assign header_sequence = header_entry[header_read_pointer][15:0];

  // skid buffer
  logic [ENTRY_WIDTH-1:0]   skid_entry [SKID_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic                     pop;
  logic [SKID_DEPTH-1:0]    skid_gated_clk;

  for (genvar index = 0; index < SKID_DEPTH; index++) begin : g_skid
    hmr_clock_gate u_gate (
      .clk       (clk),
      .enable    (store & (write_pointer == POINTER_WIDTH'(index))),
      .scan_en   (scan_en),
      .gated_clk (skid_gated_clk[index])
    );

    logic [ENTRY_WIDTH-1:0] stored;

    always_ff @(posedge skid_gated_clk[index]) begin
      stored <= {tuser[23] & tlast, tlast, tkeep, tdata};
    end

    assign skid_entry[index] = stored;
  end

  assign pop = word_valid & word_take;

  always_comb begin
    count_next = count;
    if (store & !pop)
      count_next = count + 1'b1;
    else if (!store & pop)
      count_next = count - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      count <= count_next;
      if (store)
        write_pointer <= (write_pointer == LAST_POINTER) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == LAST_POINTER) ? '0 : read_pointer + 1'b1;
    end
  end

  assign word_valid = count != '0;
  assign word_data = skid_entry[read_pointer][127:0];
  assign word_keep = skid_entry[read_pointer][143:128];
  assign word_last = skid_entry[read_pointer][144];
  assign word_error = skid_entry[read_pointer][145];

  // A word left in the buffer for a cycle keeps tready open only if the buffer still has room for a
  // word accepted in this cycle. tvalid is left out to keep the port off the bank enables.
  assign word_can_wait = (count + COUNT_WIDTH'(ready)) < FULL_COUNT;

  // ready, registered
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= enable & (count_next < FULL_COUNT) & (header_count_next < 2'd2);
  end

  // closed in every cycle of reset, the first seen only at the port and the last only inside
  assign tready = ready & port_open & rst_n;

endmodule
