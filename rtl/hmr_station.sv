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
  logic [7:0] grant_onehot;
  logic [7:0] granted;
  logic [7:0] last;
  logic       port_valid;
  logic       port_ready;
  logic       finish;
  logic       arbitrate;
  logic [7:0] candidate;
  logic [7:0] above_grant;
  logic [7:0] after_grant;
  logic [7:0] pool;
  logic [7:0] pick;
  logic       below_pick;
  logic       pick_found;

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      request[slice] = tap_valid[slice] && tap_word[slice][158:156] == 3'(POSITION);
    end
  end

  assign granted = request & grant_onehot;
  assign port_valid = |granted;

  always_comb begin
    for (int slice = 0; slice < 8; slice++) begin
      last[slice] = tap_word[slice][155];
    end
  end

  assign finish = port_ready && |(granted & last);

  assign arbitrate = finish || (parked && !port_valid);

  // round robin, starting after the last grant
  // the granted slice never competes, because a new grant is taken only after its last
  // word or while it shows none, so the choice does not wait for the transfer
  assign above_grant[0] = 1'b0;

  for (genvar slice = 1; slice < 8; slice++) begin : g_above
    assign above_grant[slice] = |grant_onehot[slice-1:0];
  end

  assign candidate = request & ~grant_onehot;
  assign after_grant = candidate & above_grant;
  assign pool = |after_grant ? after_grant : candidate;
  assign pick_found = |candidate;

  always_comb begin
    below_pick = 1'b0;
    for (int slice = 0; slice < 8; slice++) begin
      pick[slice] = pool[slice] && !below_pick;
      below_pick = below_pick | pool[slice];
    end
  end

  always_ff @(posedge clk) begin
    if (!band_rst_n) begin
      parked <= 1'b1;
      grant_onehot <= 8'd1;
    end else begin
      if (arbitrate && pick_found) begin
        grant_onehot <= pick;
      end
      if (finish) begin
        parked <= 1'b1;
      end else if (port_valid && port_ready) begin
        parked <= 1'b0;
      end
    end
  end

  // grant index for the word multiplexer and the owner
  always_comb begin
    grant = 3'd0;
    for (int slice = 0; slice < 8; slice++) begin
      grant = grant | ({3{grant_onehot[slice]}} & 3'(slice));
    end
  end

  assign tap_take = grant_onehot & {8{port_ready}};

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
