module hmr_time_base (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        time_sync,
  input  logic [31:0] time_load,
  output logic [31:0] pacing_time,
  output logic [31:0] time_offset
);

  logic       sync_sample;
  logic       sync_previous;
  logic       sync_edge;
  logic       offset_pending;
  logic       difference_clk;
  logic       offset_load;
  logic       offset_clk;

  always_ff @(posedge clk) begin
    sync_sample <= time_sync;
  end

  // pacing count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pacing_time <= 32'd0;
      sync_previous <= 1'b1;
      offset_pending <= 1'b0;
    end else begin
      pacing_time <= pacing_time + 32'd1;
      sync_previous <= sync_sample;
      offset_pending <= sync_edge;
    end
  end

  // offset at the rising edge of time_sync
  // only the edge loads the offset, so a pulse held for several cycles sets media time
  // once and does not hold it still
  assign sync_edge = sync_sample && !sync_previous;

  // the halves of time_load minus the pacing count are taken at the edge and joined by
  // the borrow a cycle later, because a 32-bit subtraction misses the cycle once placed
  logic [16:0] difference_low;
  logic [15:0] difference_high;
  logic [15:0] difference_high_borrow;

  hmr_clock_gate u_difference_gate (
    .clk       (clk),
    .enable    (sync_edge),
    .scan_en   (scan_en),
    .gated_clk (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference_low <= {1'b0, time_load[15:0]} - {1'b0, pacing_time[15:0]};
    difference_high <= time_load[31:16] - pacing_time[31:16];
    difference_high_borrow <= time_load[31:16] - pacing_time[31:16] - 16'd1;
  end

  assign offset_load = offset_pending || !rst_n;

  hmr_clock_gate u_offset_gate (
    .clk       (clk),
    .enable    (offset_load),
    .scan_en   (scan_en),
    .gated_clk (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (!rst_n) begin
      time_offset <= 32'd0;
    end else begin
      time_offset <= {difference_low[16] ? difference_high_borrow : difference_high, difference_low[15:0]};
    end
  end

endmodule
