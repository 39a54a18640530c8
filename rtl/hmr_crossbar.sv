module hmr_crossbar (
  input  logic          clk,
  input  logic          ring_clk,
  input  logic          scan_en,
  input  logic          core_rst_n,
  input  logic          ring_rst_n,
  input  logic [31:0]   pacing_time,
  output logic [7:0]    slice_rst_n,
  output logic [7:0]    slice_ring_rst_n,
  output logic [255:0]  slice_time,
  input  logic [1023:0] slice_egr_tdata,
  input  logic [127:0]  slice_egr_tkeep,
  input  logic [87:0]   slice_egr_tuser,
  input  logic [23:0]   slice_egr_tdest,
  input  logic [7:0]    slice_egr_tlast,
  input  logic [7:0]    slice_egr_tvalid,
  output logic [7:0]    slice_egr_tready,
  output logic [63:0]   slice_port_busy,
  output logic [1023:0] egr_tdata,
  output logic [127:0]  egr_tkeep,
  output logic [87:0]   egr_tuser,
  output logic [7:0]    egr_tlast,
  output logic [7:0]    egr_tvalid,
  input  logic [7:0]    egr_tready
);

  logic [8:0]             reset_chain;
  logic [8:0]             ring_reset_chain;
  logic [8:0][31:0]       time_chain;
  logic [7:0]             band_rst_n;
  logic [7:0][158:0]      slice_word;
  logic [7:0]             source_valid;
  logic [7:0]             source_ready;
  logic [7:0][158:0]      source_word;
  logic [7:0][7:0]        tap_valid;
  logic [7:0][7:0][158:0] tap_word;
  logic [7:0][7:0]        tap_take;
  logic [7:0]             port_busy;
  logic [7:0][2:0]        port_owner;
  logic [7:0][155:0]      egr_word;
  logic [7:0][7:0]        busy_view;
  logic [7:0][7:0][2:0]   owner_view;
  logic [7:0][7:0]        foreign_busy;

  // heads of the bus registers, by slice and position
  logic                   head_valid [8][8];
  logic [158:0]           head_word [8][8];
  logic                   head_ready [8][8];
  logic                   head_to_east [8][8];
  logic                   head_to_west [8][8];
  logic                   stage_ready [8][8];

  assign reset_chain[0] = core_rst_n;
  assign ring_reset_chain[0] = ring_rst_n;
  assign time_chain[0] = pacing_time;

  // stations
  for (genvar station = 0; station < 8; station++) begin : g_station
    assign slice_word[station] = {
      slice_egr_tdest[3*station +: 3],
      slice_egr_tlast[station],
      slice_egr_tuser[11*station +: 11],
      slice_egr_tkeep[16*station +: 16],
      slice_egr_tdata[128*station +: 128]
    };

    assign slice_rst_n[station] = reset_chain[station+1];
    assign slice_ring_rst_n[station] = ring_reset_chain[station+1];
    assign slice_time[32*station +: 32] = time_chain[station+1];
    assign slice_port_busy[8*station +: 8] = foreign_busy[station];

    assign egr_tdata[128*station +: 128] = egr_word[station][127:0];
    assign egr_tkeep[16*station +: 16] = egr_word[station][143:128];
    assign egr_tuser[11*station +: 11] = egr_word[station][154:144];
    assign egr_tlast[station] = egr_word[station][155];
  end

  hmr_station #(
    .POSITION (0)
  ) u_station0 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .scan_en          (scan_en),
    .reset_in_n       (reset_chain[0]),
    .reset_out_n      (reset_chain[1]),
    .band_rst_n       (band_rst_n[0]),
    .ring_reset_in_n  (ring_reset_chain[0]),
    .ring_reset_out_n (ring_reset_chain[1]),
    .time_in          (time_chain[0]),
    .time_out         (time_chain[1]),
    .slice_valid      (slice_egr_tvalid[0]),
    .slice_ready      (slice_egr_tready[0]),
    .slice_word       (slice_word[0]),
    .source_valid     (source_valid[0]),
    .source_ready     (source_ready[0]),
    .source_word      (source_word[0]),
    .tap_valid        (tap_valid[0]),
    .tap_word         (tap_word[0]),
    .tap_take         (tap_take[0]),
    .port_busy        (port_busy[0]),
    .port_owner       (port_owner[0]),
    .egr_tvalid       (egr_tvalid[0]),
    .egr_tready       (egr_tready[0]),
    .egr_word         (egr_word[0])
  );

  hmr_station #(
    .POSITION (1)
  ) u_station1 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .scan_en          (scan_en),
    .reset_in_n       (reset_chain[1]),
    .reset_out_n      (reset_chain[2]),
    .band_rst_n       (band_rst_n[1]),
    .ring_reset_in_n  (ring_reset_chain[1]),
    .ring_reset_out_n (ring_reset_chain[2]),
    .time_in          (time_chain[1]),
    .time_out         (time_chain[2]),
    .slice_valid      (slice_egr_tvalid[1]),
    .slice_ready      (slice_egr_tready[1]),
    .slice_word       (slice_word[1]),
    .source_valid     (source_valid[1]),
    .source_ready     (source_ready[1]),
    .source_word      (source_word[1]),
    .tap_valid        (tap_valid[1]),
    .tap_word         (tap_word[1]),
    .tap_take         (tap_take[1]),
    .port_busy        (port_busy[1]),
    .port_owner       (port_owner[1]),
    .egr_tvalid       (egr_tvalid[1]),
    .egr_tready       (egr_tready[1]),
    .egr_word         (egr_word[1])
  );

  hmr_station #(
    .POSITION (2)
  ) u_station2 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .scan_en          (scan_en),
    .reset_in_n       (reset_chain[2]),
    .reset_out_n      (reset_chain[3]),
    .band_rst_n       (band_rst_n[2]),
    .ring_reset_in_n  (ring_reset_chain[2]),
    .ring_reset_out_n (ring_reset_chain[3]),
    .time_in          (time_chain[2]),
    .time_out         (time_chain[3]),
    .slice_valid      (slice_egr_tvalid[2]),
    .slice_ready      (slice_egr_tready[2]),
    .slice_word       (slice_word[2]),
    .source_valid     (source_valid[2]),
    .source_ready     (source_ready[2]),
    .source_word      (source_word[2]),
    .tap_valid        (tap_valid[2]),
    .tap_word         (tap_word[2]),
    .tap_take         (tap_take[2]),
    .port_busy        (port_busy[2]),
    .port_owner       (port_owner[2]),
    .egr_tvalid       (egr_tvalid[2]),
    .egr_tready       (egr_tready[2]),
    .egr_word         (egr_word[2])
  );

  hmr_station #(
    .POSITION (3)
  ) u_station3 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .scan_en          (scan_en),
    .reset_in_n       (reset_chain[3]),
    .reset_out_n      (reset_chain[4]),
    .band_rst_n       (band_rst_n[3]),
    .ring_reset_in_n  (ring_reset_chain[3]),
    .ring_reset_out_n (ring_reset_chain[4]),
    .time_in          (time_chain[3]),
    .time_out         (time_chain[4]),
    .slice_valid      (slice_egr_tvalid[3]),
    .slice_ready      (slice_egr_tready[3]),
    .slice_word       (slice_word[3]),
    .source_valid     (source_valid[3]),
    .source_ready     (source_ready[3]),
    .source_word      (source_word[3]),
    .tap_valid        (tap_valid[3]),
    .tap_word         (tap_word[3]),
    .tap_take         (tap_take[3]),
    .port_busy        (port_busy[3]),
    .port_owner       (port_owner[3]),
    .egr_tvalid       (egr_tvalid[3]),
    .egr_tready       (egr_tready[3]),
    .egr_word         (egr_word[3])
  );

  hmr_station #(
    .POSITION (4)
  ) u_station4 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .scan_en          (scan_en),
    .reset_in_n       (reset_chain[4]),
    .reset_out_n      (reset_chain[5]),
    .band_rst_n       (band_rst_n[4]),
    .ring_reset_in_n  (ring_reset_chain[4]),
    .ring_reset_out_n (ring_reset_chain[5]),
    .time_in          (time_chain[4]),
    .time_out         (time_chain[5]),
    .slice_valid      (slice_egr_tvalid[4]),
    .slice_ready      (slice_egr_tready[4]),
    .slice_word       (slice_word[4]),
    .source_valid     (source_valid[4]),
    .source_ready     (source_ready[4]),
    .source_word      (source_word[4]),
    .tap_valid        (tap_valid[4]),
    .tap_word         (tap_word[4]),
    .tap_take         (tap_take[4]),
    .port_busy        (port_busy[4]),
    .port_owner       (port_owner[4]),
    .egr_tvalid       (egr_tvalid[4]),
    .egr_tready       (egr_tready[4]),
    .egr_word         (egr_word[4])
  );

  hmr_station #(
    .POSITION (5)
  ) u_station5 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .scan_en          (scan_en),
    .reset_in_n       (reset_chain[5]),
    .reset_out_n      (reset_chain[6]),
    .band_rst_n       (band_rst_n[5]),
    .ring_reset_in_n  (ring_reset_chain[5]),
    .ring_reset_out_n (ring_reset_chain[6]),
    .time_in          (time_chain[5]),
    .time_out         (time_chain[6]),
    .slice_valid      (slice_egr_tvalid[5]),
    .slice_ready      (slice_egr_tready[5]),
    .slice_word       (slice_word[5]),
    .source_valid     (source_valid[5]),
    .source_ready     (source_ready[5]),
    .source_word      (source_word[5]),
    .tap_valid        (tap_valid[5]),
    .tap_word         (tap_word[5]),
    .tap_take         (tap_take[5]),
    .port_busy        (port_busy[5]),
    .port_owner       (port_owner[5]),
    .egr_tvalid       (egr_tvalid[5]),
    .egr_tready       (egr_tready[5]),
    .egr_word         (egr_word[5])
  );

  hmr_station #(
    .POSITION (6)
  ) u_station6 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .scan_en          (scan_en),
    .reset_in_n       (reset_chain[6]),
    .reset_out_n      (reset_chain[7]),
    .band_rst_n       (band_rst_n[6]),
    .ring_reset_in_n  (ring_reset_chain[6]),
    .ring_reset_out_n (ring_reset_chain[7]),
    .time_in          (time_chain[6]),
    .time_out         (time_chain[7]),
    .slice_valid      (slice_egr_tvalid[6]),
    .slice_ready      (slice_egr_tready[6]),
    .slice_word       (slice_word[6]),
    .source_valid     (source_valid[6]),
    .source_ready     (source_ready[6]),
    .source_word      (source_word[6]),
    .tap_valid        (tap_valid[6]),
    .tap_word         (tap_word[6]),
    .tap_take         (tap_take[6]),
    .port_busy        (port_busy[6]),
    .port_owner       (port_owner[6]),
    .egr_tvalid       (egr_tvalid[6]),
    .egr_tready       (egr_tready[6]),
    .egr_word         (egr_word[6])
  );

  hmr_station #(
    .POSITION (7)
  ) u_station7 (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .scan_en          (scan_en),
    .reset_in_n       (reset_chain[7]),
    .reset_out_n      (reset_chain[8]),
    .band_rst_n       (band_rst_n[7]),
    .ring_reset_in_n  (ring_reset_chain[7]),
    .ring_reset_out_n (ring_reset_chain[8]),
    .time_in          (time_chain[7]),
    .time_out         (time_chain[8]),
    .slice_valid      (slice_egr_tvalid[7]),
    .slice_ready      (slice_egr_tready[7]),
    .slice_word       (slice_word[7]),
    .source_valid     (source_valid[7]),
    .source_ready     (source_ready[7]),
    .source_word      (source_word[7]),
    .tap_valid        (tap_valid[7]),
    .tap_word         (tap_word[7]),
    .tap_take         (tap_take[7]),
    .port_busy        (port_busy[7]),
    .port_owner       (port_owner[7]),
    .egr_tvalid       (egr_tvalid[7]),
    .egr_tready       (egr_tready[7]),
    .egr_word         (egr_word[7])
  );

  // bus registers
  // a word goes east or west toward its port through a register every second position;
  // each register serves the next two ports out and passes farther words on
  for (genvar bus = 0; bus < 8; bus++) begin : g_bus
    for (genvar position = 0; position < 8; position++) begin : g_position
      localparam int DISTANCE = position - bus;
      localparam int UPPER = position > bus ? position + 2 : position < bus ? position : bus + 2;
      localparam int LOWER = position < bus ? position - 2 : position > bus ? position : bus - 2;
      localparam bit EAST_NEXT = position >= bus && position + 3 <= 7;
      localparam bit WEST_NEXT = position <= bus && position - 3 >= 0;
      localparam bit EAST_STAGE = DISTANCE > 0 && DISTANCE % 2 == 0 && position + 1 <= 7;
      localparam bit WEST_STAGE = DISTANCE < 0 && DISTANCE % 2 == 0 && position - 1 >= 0;

      if (DISTANCE == 0) begin : g_source
        assign head_valid[bus][position] = source_valid[bus];
        assign head_word[bus][position] = source_word[bus];
        assign source_ready[bus] = head_ready[bus][position];
      end else if (EAST_STAGE) begin : g_east
        hmr_skid_register #(
          .WIDTH (159)
        ) u_stage (
          .clk       (clk),
          .rst_n     (band_rst_n[position]),
          .scan_en   (scan_en),
          .in_valid  (head_to_east[bus][position-2]),
          .in_ready  (stage_ready[bus][position]),
          .in_data   (head_word[bus][position-2]),
          .out_valid (head_valid[bus][position]),
          .out_ready (head_ready[bus][position]),
          .out_data  (head_word[bus][position])
        );
      end else if (WEST_STAGE) begin : g_west
        hmr_skid_register #(
          .WIDTH (159)
        ) u_stage (
          .clk       (clk),
          .rst_n     (band_rst_n[position]),
          .scan_en   (scan_en),
          .in_valid  (head_to_west[bus][position+2]),
          .in_ready  (stage_ready[bus][position]),
          .in_data   (head_word[bus][position+2]),
          .out_valid (head_valid[bus][position]),
          .out_ready (head_ready[bus][position]),
          .out_data  (head_word[bus][position])
        );
      end

      if (DISTANCE == 0 || EAST_STAGE || WEST_STAGE) begin : g_head
        logic [2:0] dest;
        logic       beyond_east;
        logic       beyond_west;
        logic       east_ready;
        logic       west_ready;

        assign dest = head_word[bus][position][158:156];

        if (EAST_NEXT) begin : g_east_next
          assign beyond_east = dest > 3'(UPPER);
          assign east_ready = stage_ready[bus][position+2];
        end else begin : g_east_end
          assign beyond_east = 1'b0;
          assign east_ready = 1'b0;
        end

        if (WEST_NEXT) begin : g_west_next
          assign beyond_west = dest < 3'(LOWER);
          assign west_ready = stage_ready[bus][position-2];
        end else begin : g_west_end
          assign beyond_west = 1'b0;
          assign west_ready = 1'b0;
        end

        // only the ports that this register feeds can take its word, so the ready is a
        // choice among the stations within two pitches and never crosses the die
        logic [7:0] local_take;

        for (genvar port = 0; port < 8; port++) begin : g_take
          localparam int TAP = port > bus + 2 ? bus + 2 * ((port - bus - 1) / 2)
                             : port < bus - 2 ? bus - 2 * ((bus - port - 1) / 2)
                             : bus;

          if (TAP == position) begin : g_served
            assign local_take[port] = dest == 3'(port) && tap_take[port][bus];
          end else begin : g_passed
            assign local_take[port] = 1'b0;
          end
        end

        assign head_to_east[bus][position] = head_valid[bus][position] && beyond_east;
        assign head_to_west[bus][position] = head_valid[bus][position] && beyond_west;
        assign head_ready[bus][position] = beyond_east ? east_ready
                                         : beyond_west ? west_ready
                                         : |local_take;
      end
    end

    // what each port sees of this slice
    for (genvar port = 0; port < 8; port++) begin : g_tap
      localparam int TAP = port > bus + 2 ? bus + 2 * ((port - bus - 1) / 2)
                         : port < bus - 2 ? bus - 2 * ((bus - port - 1) / 2)
                         : bus;

      assign tap_valid[port][bus] = head_valid[bus][TAP];
      assign tap_word[port][bus] = head_word[bus][TAP];
    end
  end

  // port busy vector for every slice
  // the view passed along the band keeps each port's owner, and a slice sees as busy only
  // the ports held by packets of other slices, so it can send back to back on its own port
  for (genvar station = 0; station < 8; station++) begin : g_busy
    logic [7:0]      busy_next;
    logic [7:0][2:0] owner_next;
    logic [7:0]      foreign_next;

    for (genvar port = 0; port < 8; port++) begin : g_port
      if (port == station) begin : g_own
        assign busy_next[port] = port_busy[station];
        assign owner_next[port] = port_owner[station];
      end else if (port < station) begin : g_from_west
        assign busy_next[port] = busy_view[station-1][port];
        assign owner_next[port] = owner_view[station-1][port];
      end else begin : g_from_east
        assign busy_next[port] = busy_view[station+1][port];
        assign owner_next[port] = owner_view[station+1][port];
      end
      assign foreign_next[port] = busy_next[port] && owner_next[port] != 3'(station);
    end

    always_ff @(posedge clk) begin
      if (!band_rst_n[station]) begin
        busy_view[station] <= 8'd0;
        foreign_busy[station] <= 8'd0;
      end else begin
        busy_view[station] <= busy_next;
        foreign_busy[station] <= foreign_next;
      end
    end

    always_ff @(posedge clk) begin
      owner_view[station] <= owner_next;
    end
  end

endmodule
