module hmr_top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:0] cfg_address,
  input  logic [63:0] cfg_write_data,
  output logic        cfg_done,
  output logic [63:0] cfg_read_data,
  input  logic [31:0] pacing_time,
  input  logic [31:0] time_offset,
  output logic [31:0] time_load
);

  localparam logic [31:0] BLOCK_ID = 32'h484D_4501;

  logic        access;
  logic        serve;
  logic        load_write;
  logic        load_clk;
  logic        sample_clk;
  logic        read_clk;
  logic [31:0] read_data;

  // an access takes two cycles, the media time sum being split across them
  assign access = cfg_valid && !serve && !cfg_done;
  assign load_write = (access && cfg_write && cfg_address == 16'h0001) || !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      serve <= access;
      cfg_done <= serve;
    end
  end

  // time_load
  hmr_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load_write),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (!rst_n) begin
      time_load <= 32'd0;
    end else begin
      time_load <= cfg_write_data[31:0];
    end
  end

  // media time sampled at the access
  // the halves are summed here and the upper one is chosen by the carry in the next
  // cycle, because a 32-bit sum from the time base misses the cycle once placed
  logic [16:0] media_low;
  logic [15:0] media_high;
  logic [15:0] media_high_carry;

  hmr_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    media_low <= {1'b0, pacing_time[15:0]} + {1'b0, time_offset[15:0]};
    media_high <= pacing_time[31:16] + time_offset[31:16];
    media_high_carry <= pacing_time[31:16] + time_offset[31:16] + 16'd1;
  end

  // read data
  hmr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (serve),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    case (cfg_address)
      16'h0000: read_data <= BLOCK_ID;
      16'h0001: read_data <= time_load;
      16'h0002: read_data <= {media_low[16] ? media_high_carry : media_high, media_low[15:0]};
      16'h0003: read_data <= time_offset;
      default:  read_data <= 32'd0;
    endcase
  end

  assign cfg_read_data = {32'd0, read_data};

endmodule
