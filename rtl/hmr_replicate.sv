module hmr_replicate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        page,

  input  logic        read,
  input  logic [6:0]  read_flow,
  output logic        first_copy_valid,
  output logic [6:0]  first_copy_flow,
  output logic [32:0] entry,

  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_index,
  input  logic [63:0] table_write_data,
  output logic        table_done,
  output logic [63:0] table_read_data
);

  logic        ce;
  logic        we;
  logic [7:0]  address;
  logic [63:0] rdata;
  logic        table_access;
  logic        table_busy;
  logic        merge_read_q;
  logic        table_read_q;

  assign table_access = table_request & !table_busy & !read;
  assign ce = read | table_access;
  assign we = !read & table_write;
  assign address = read ? {page, read_flow} : table_index;

  hmr_sram_256x64 u_replication_list (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (address),
    .wdata (table_write_data),
    .rdata (rdata)
  );

  assign first_copy_valid = rdata[10];
  assign first_copy_flow = rdata[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_read_q <= 1'b0;
      table_read_q <= 1'b0;
      table_busy <= 1'b0;
      table_done <= 1'b0;
    end else begin
      merge_read_q <= read;
      table_read_q <= table_access;
      table_done <= table_read_q;
      if (table_access)
        table_busy <= 1'b1;
      else if (table_done)
        table_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_read_q)
      entry <= rdata[32:0];
    if (table_read_q)
      table_read_data <= rdata;
  end

endmodule
