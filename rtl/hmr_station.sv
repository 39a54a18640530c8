module hmr_station #(
  parameter int POSITION = 0
) (
  input  logic             clk,
  input  logic             ring_clk,
  input  logic             scan_en,
  input  logic             reset_in_n,
  output logic             reset_out_n,
  output logic             band_rst_n,
  input  logic             ring_reset_in_n,
  output logic             ring_reset_out_n,
  input  logic [31:0]      time_in,
  output logic [31:0]      time_out,
  input  logic             slice_valid,
  output logic             slice_ready,
  input  logic [158:0]     slice_word,
  output logic             source_valid,
  input  logic             source_ready,
  output logic [158:0]     source_word,
  input  logic [7:0]       tap_valid,
  input  logic [7:0][158:0] tap_word,
  output logic [7:0]       tap_take,
  output logic             port_busy,
  output logic [2:0]       port_owner,
  output logic             egr_tvalid,
  input  logic             egr_tready,
  output logic [155:0]     egr_word
);

  localparam int ALIGN_STAGES = 8 - POSITION;

  // reset and time pipelines
  // every station takes its band reset at the same depth, after the last slice, so a
  // packet in flight is cleared everywhere in the same cycle
  logic [ALIGN_STAGES-1:0] align;

  always_ff @(posedge clk) begin
    reset_out_n <= reset_in_n;
    align <= ALIGN_STAGES'({align, reset_out_n});
    time_out <= time_in;
  end

  assign band_rst_n = align[ALIGN_STAGES-1];

  always_ff @(posedge ring_clk) begin
    ring_reset_out_n <= ring_reset_in_n;
  end

  // slice egress register
  hmr_skid_register #(
    .WIDTH (159)
  ) u_source (
    .clk       (clk),
    .rst_n     (band_rst_n),
    .scan_en   (scan_en),
    .in_valid  (slice_valid),
    .in_ready  (slice_ready),
    .in_data   (slice_word),
    .out_valid (source_valid),
    .out_ready (source_ready),
    .out_data  (source_word)
  );

  // port arbitration
  // the grant stays parked on the last slice when nobody else asks, so one slice can send
  // packets back to back; a parked grant moves as soon as its slice shows no word here
  logic [7:0] request;
  logic       parked;
  logic [2:0] grant;
  logic       port_valid;
  logic       port_ready;
  logic       transfer;
  logic       finish;
  logic       arbitrate;
  logic [7:0] candidate;
  logic [7:0] after_grant;
  logic       pick_found;
  logic [2:0] pick;

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      request[slice] = tap_valid[slice] && tap_word[slice][158:156] == 3'(POSITION);
    end
  end

  assign port_valid = request[grant];
  assign transfer = port_valid && port_ready;
  assign finish = transfer && tap_word[grant][155];
  assign arbitrate = finish || (parked && !request[grant]);

  always_comb begin
    candidate = request;
    if (finish) begin
      candidate[grant] = 1'b0;
    end
    for (int slice = 0; slice < 8; slice++) begin
      after_grant[slice] = candidate[slice] && 3'(slice) > grant;
    end
  end

  // round robin, starting after the last grant
  always_comb begin
    pick_found = 1'b0;
    pick = 3'd0;
    for (int slice = 7; slice >= 0; slice--) begin
      if (candidate[slice]) begin
        pick_found = 1'b1;
        pick = 3'(slice);
      end
    end
    for (int slice = 7; slice >= 0; slice--) begin
      if (after_grant[slice]) begin
        pick = 3'(slice);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!band_rst_n) begin
      parked <= 1'b1;
      grant <= 3'd0;
    end else begin
      if (arbitrate && pick_found) begin
        grant <= pick;
      end
      if (finish) begin
        parked <= 1'b1;
      end else if (transfer) begin
        parked <= 1'b0;
      end
    end
  end

  always_comb begin
    tap_take = 8'd0;
    tap_take[grant] = port_ready;
  end

  assign port_busy = !parked;
  assign port_owner = grant;

  // port output register
  hmr_skid_register #(
    .WIDTH       (156),
    .RESET_WIDTH (28)
  ) u_port (
    .clk       (clk),
    .rst_n     (band_rst_n),
    .scan_en   (scan_en),
    .in_valid  (port_valid),
    .in_ready  (port_ready),
    .in_data   (tap_word[grant][155:0]),
    .out_valid (egr_tvalid),
    .out_ready (egr_tready),
    .out_data  (egr_word)
  );

endmodule
