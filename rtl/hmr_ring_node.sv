module hmr_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  node_id,
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  output logic [31:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [15:0] cfg_address,
  output logic [63:0] cfg_write_data,
  input  logic        cfg_done,
  input  logic [63:0] cfg_read_data
);

  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_TAKE,
    RING_REQUEST,
    RING_RESPOND,
    RING_RESPOND_DATA
  } ring_state_t;

  ring_state_t ring_state;

  logic        stage_valid;
  logic        stage_first;
  logic [31:0] stage_data;
  logic        out_valid;
  logic        out_first;
  logic [31:0] out_data;

  logic        held_write;
  logic [7:0]  held_tag;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic [31:0] write_staging;
  logic [31:0] read_staging;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic        drop_data;
  logic        clear_data;
  logic        request;

  logic        ring_clear;
  logic        ring_clear_in_core;
  logic        ring_clear_seen;
  logic        ring_clear_echo;
  logic        core_clear;
  logic        core_clear_in_ring;
  logic        core_clear_seen;
  logic        core_clear_echo;

  logic        request_in_core;
  logic        access;
  logic        release_wait;
  logic        acknowledge;
  logic        acknowledge_in_ring;
  logic [63:0] read_hold;

  // crossings
  hmr_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_in_core)
  );

  hmr_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_in_ring)
  );

  hmr_sync u_ring_clear_sync (
    .clk (clk),
    .d   (ring_clear),
    .q   (ring_clear_in_core)
  );

  hmr_sync u_ring_clear_echo_sync (
    .clk (ring_clk),
    .d   (ring_clear_seen),
    .q   (ring_clear_echo)
  );

  hmr_sync u_core_clear_sync (
    .clk (ring_clk),
    .d   (core_clear),
    .q   (core_clear_in_ring)
  );

  hmr_sync u_core_clear_echo_sync (
    .clk (clk),
    .d   (core_clear_seen),
    .q   (core_clear_echo)
  );

  // reset notices
  // each reset is held as a clear flag until the other domain echoes it, so a reset
  // shorter than the other clock's period is still seen there
  always_ff @(posedge ring_clk) begin
    ring_clear <= !ring_rst_n || (ring_clear && !ring_clear_echo);
    core_clear_seen <= core_clear_in_ring;
  end

  always_ff @(posedge clk) begin
    core_clear <= !rst_n || (core_clear && !core_clear_echo);
  end

  // ring input stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    stage_first <= ring_in_first;
    stage_data <= ring_in_data;
  end

  // head decode
  logic ring_blocked;
  logic addressed;
  logic take;
  logic refuse;
  logic insert;
  logic table_access;
  logic local_half;

  assign ring_blocked = !ring_rst_n || ring_clear || ring_clear_echo || core_clear_in_ring;
  assign addressed = stage_valid && stage_first && !stage_data[31] && stage_data[29:26] == node_id;
  assign take = addressed && !ring_blocked && ring_state == RING_IDLE;
  assign refuse = addressed && !take;
  assign insert = ring_state == RING_RESPOND && !stage_valid && !ring_in_valid;
  assign table_access = held_address[15:12] != 4'd0;
  assign local_half = table_access && held_address[0];

  // ring output stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      drop_data <= 1'b0;
      clear_data <= 1'b0;
    end else begin
      out_valid <= (stage_valid && !take && !drop_data) || insert || ring_state == RING_RESPOND_DATA;
      drop_data <= take;
      clear_data <= refuse;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (insert) begin
      out_first <= 1'b1;
      out_data <= {KIND_RESPONSE, node_id, response_status, held_tag, held_address};
    end else if (ring_state == RING_RESPOND_DATA) begin
      out_first <= 1'b0;
      out_data <= response_data;
    end else if (refuse) begin
      out_first <= 1'b1;
      out_data <= {KIND_RESPONSE, stage_data[29:26], ring_blocked ? STATUS_ERROR : STATUS_BUSY, stage_data[23:0]};
    end else if (clear_data) begin
      out_first <= stage_first;
      out_data <= 32'd0;
    end else begin
      out_first <= stage_first;
      out_data <= stage_data;
    end
  end

  assign ring_out_valid = out_valid;
  assign ring_out_first = out_first;
  assign ring_out_data = out_data;

  // held request
  always_ff @(posedge ring_clk) begin
    if (take) begin
      held_write <= stage_data[30];
      held_tag <= stage_data[23:16];
      held_address <= stage_data[15:0];
    end
    if (ring_state == RING_TAKE) begin
      held_data <= stage_data;
    end
  end

  // ring sequence
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (take) begin
            ring_state <= RING_TAKE;
          end
        end
        RING_TAKE: begin
          if (local_half || core_clear_in_ring) begin
            ring_state <= RING_RESPOND;
          end else begin
            ring_state <= RING_REQUEST;
          end
        end
        RING_REQUEST: begin
          if (request && acknowledge_in_ring) begin
            request <= 1'b0;
            ring_state <= RING_RESPOND;
          end else if (core_clear_in_ring) begin
            request <= 1'b0;
            ring_state <= RING_RESPOND;
          end else if (!acknowledge_in_ring) begin
            request <= 1'b1;
          end
        end
        RING_RESPOND: begin
          if (insert) begin
            ring_state <= RING_RESPOND_DATA;
          end
        end
        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // response and staging
  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_TAKE) begin
      if (local_half) begin
        response_status <= STATUS_DONE;
        response_data <= held_write ? 32'd0 : read_staging;
      end else begin
        response_status <= STATUS_ERROR;
        response_data <= 32'd0;
      end
    end else if (ring_state == RING_REQUEST && request && acknowledge_in_ring) begin
      response_status <= STATUS_DONE;
      response_data <= held_write ? 32'd0 : read_hold[31:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_TAKE && local_half && held_write) begin
      write_staging <= stage_data;
    end
    if (ring_state == RING_REQUEST && request && acknowledge_in_ring && table_access && !held_write) begin
      read_staging <= read_hold[63:32];
    end
  end

  // core side
  // an access in progress is finished before a ring reset is echoed, because the
  // register block expects cfg_valid to stay high until cfg_done
  logic core_blocked;

  assign core_blocked = !rst_n || core_clear;

  always_ff @(posedge clk) begin
    if (core_blocked) begin
      access <= 1'b0;
      release_wait <= 1'b1;
      acknowledge <= 1'b0;
    end else if (access) begin
      if (cfg_done) begin
        access <= 1'b0;
        release_wait <= 1'b1;
        acknowledge <= !ring_clear_in_core;
      end
    end else if (ring_clear_in_core) begin
      release_wait <= 1'b1;
      acknowledge <= 1'b0;
    end else if (release_wait) begin
      if (!request_in_core) begin
        release_wait <= 1'b0;
        acknowledge <= 1'b0;
      end
    end else if (request_in_core) begin
      access <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    ring_clear_seen <= ring_clear_in_core && !access;
  end

  always_ff @(posedge clk) begin
    if (access && cfg_done) begin
      read_hold <= cfg_read_data;
    end
  end

  assign cfg_valid = access && rst_n;
  assign cfg_write = held_write;
  assign cfg_address = held_address;
  assign cfg_write_data = {write_staging, held_data};

endmodule
