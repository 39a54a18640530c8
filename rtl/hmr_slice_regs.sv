module hmr_slice_regs
  import hmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:0] cfg_address,
  input  logic [63:0] cfg_write_data,
  output logic        cfg_done,
  output logic [63:0] cfg_read_data,

  output logic        page,
  output logic [3:0]  slot_shift,
  output logic [19:0] lead,
  output logic [8:0]  admit_cells,
  output logic [7:0]  restart_limit,

  input  logic        count_kept,
  input  logic        count_duplicate,
  input  logic        count_standby,
  input  logic        count_slot_drop,
  input  logic        count_refused,
  input  logic        count_bad,
  input  logic        count_sent,
  input  logic [8:0]  free_count,

  output logic        table_write,
  output logic [7:0]  table_index,
  output logic [63:0] table_write_data,
  output logic        merge_request,
  input  logic        merge_done,
  input  logic [63:0] merge_read_data,
  output logic        replication_request,
  input  logic        replication_done,
  input  logic [63:0] replication_read_data,
  output logic        departure_request,
  input  logic        departure_done,
  input  logic [63:0] departure_read_data,
  output logic        header_a_request,
  input  logic        header_a_done,
  input  logic [63:0] header_a_read_data,
  output logic        header_b_request,
  input  logic        header_b_done,
  input  logic [63:0] header_b_read_data
);

  logic [3:0]  region;
  logic        row_region;
  logic        is_merge;
  logic        is_replication;
  logic        is_departure;
  logic        is_header_a;
  logic        is_header_b;
  logic        is_table;
  logic        answered;
  logic        open;
  logic        table_done;
  logic        local_done;
  logic [31:0] local_data;

  assign region = cfg_address[15:12];
  assign row_region = cfg_address[11:8] == 4'd0;
  assign is_merge = (region == TABLE_MERGE) & row_region;
  assign is_replication = (region == TABLE_REPLICATION) & (cfg_address[11:9] == 3'd0);
  assign is_departure = (region == TABLE_DEPARTURE) & row_region;
  assign is_header_a = (region == TABLE_HEADER_A) & row_region;
  assign is_header_b = (region == TABLE_HEADER_B) & row_region;
  assign is_table = is_merge | is_replication | is_departure | is_header_a | is_header_b;

  assign table_done = merge_done | replication_done | departure_done | header_a_done | header_b_done;
  assign open = cfg_valid & !answered & !table_done;

  assign table_write = cfg_write;
  assign table_index = cfg_address[8:1];
  assign table_write_data = cfg_write_data;
  assign merge_request = open & is_merge;
  assign replication_request = open & is_replication;
  assign departure_request = open & is_departure;
  assign header_a_request = open & is_header_a;
  assign header_b_request = open & is_header_b;

  // registers and counters
  logic [31:0] kept_packets;
  logic [31:0] duplicate_packets;
  logic [31:0] standby_count;
  logic [31:0] slot_drops;
  logic [31:0] refused_packets;
  logic [31:0] bad_packets;
  logic [31:0] sent_copies;
  logic        local_access;
  logic [6:0]  counted;

  assign local_access = cfg_valid & !answered & !is_table & !local_done;

  hmr_event_counter u_kept_packets (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (counted[0]),
    .value       (kept_packets)
  );

  hmr_event_counter u_duplicate_packets (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (counted[1]),
    .value       (duplicate_packets)
  );

  hmr_event_counter u_standby_placed (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (counted[2]),
    .value       (standby_count)
  );

  hmr_event_counter u_slot_drops (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (counted[3]),
    .value       (slot_drops)
  );

  hmr_event_counter u_refused_packets (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (counted[4]),
    .value       (refused_packets)
  );

  hmr_event_counter u_bad_packets (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (counted[5]),
    .value       (bad_packets)
  );

  hmr_event_counter u_sent_copies (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (counted[6]),
    .value       (sent_copies)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answered <= 1'b0;
      local_done <= 1'b0;
      page <= 1'b0;
      slot_shift <= 4'd6;
      lead <= 20'd400;
      admit_cells <= 9'd32;
      restart_limit <= 8'd8;
      counted <= 7'd0;
    end else begin
      counted <= {count_sent, count_bad, count_refused, count_slot_drop, count_standby, count_duplicate, count_kept};
      if (!cfg_valid)
        answered <= 1'b0;
      else if (cfg_done)
        answered <= 1'b1;
      local_done <= local_access;

      if (local_access & cfg_write & (cfg_address[15:4] == 12'd0)) begin
        case (cfg_address[3:0])
          4'h1: page <= cfg_write_data[0];
          4'h2: slot_shift <= cfg_write_data[3:0];
          4'h3: lead <= cfg_write_data[19:0];
          4'h4: admit_cells <= cfg_write_data[8:0];
          4'h5: restart_limit <= cfg_write_data[7:0];
          default: ;
        endcase
      end

    end
  end

  always_ff @(posedge clk) begin
    local_data <= 32'd0;
    if (cfg_address[15:4] == 12'd0) begin
      case (cfg_address[3:0])
        4'h0: local_data <= SLICE_ID_WORD;
        4'h1: local_data <= {31'd0, page};
        4'h2: local_data <= {28'd0, slot_shift};
        4'h3: local_data <= {12'd0, lead};
        4'h4: local_data <= {23'd0, admit_cells};
        4'h5: local_data <= {24'd0, restart_limit};
        4'h8: local_data <= kept_packets;
        4'h9: local_data <= duplicate_packets;
        4'hA: local_data <= standby_count;
        4'hB: local_data <= slot_drops;
        4'hC: local_data <= refused_packets;
        4'hD: local_data <= bad_packets;
        4'hE: local_data <= {23'd0, free_count};
        4'hF: local_data <= sent_copies;
        default: ;
      endcase
    end
  end

  assign cfg_done = local_done | table_done;

  always_comb begin
    cfg_read_data = {32'd0, local_data};
    if (merge_done)
      cfg_read_data = merge_read_data;
    else if (replication_done)
      cfg_read_data = replication_read_data;
    else if (departure_done)
      cfg_read_data = departure_read_data;
    else if (header_a_done)
      cfg_read_data = header_a_read_data;
    else if (header_b_done)
      cfg_read_data = header_b_read_data;
  end

endmodule
