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
    end else begin
      pacing_time <= pacing_time + 32'd1;
      sync_previous <= sync_sample;
    end
  end

  // offset at the rising edge of time_sync
  // only the edge loads the offset, so a pulse held for several cycles sets media time
  // once and does not hold it still
  assign sync_edge = sync_sample && !sync_previous;
  assign offset_load = sync_edge || !rst_n;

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
      time_offset <= time_load - pacing_time;
    end
  end

endmodule
