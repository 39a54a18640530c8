module hmr_slice
  import hmr_pkg::*;
#(
  parameter int SKID_DEPTH = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  input  logic [127:0]           red_tdata,
  input  logic [15:0]            red_tkeep,
  input  logic [23:0]            red_tuser,
  input  logic                   red_tlast,
  input  logic                   red_tvalid,
  output logic                   red_tready,
  input  logic [127:0]           blu_tdata,
  input  logic [15:0]            blu_tkeep,
  input  logic [23:0]            blu_tuser,
  input  logic                   blu_tlast,
  input  logic                   blu_tvalid,
  output logic                   blu_tready,

  output logic [127:0]           egr_tdata,
  output logic [15:0]            egr_tkeep,
  output logic [10:0]            egr_tuser,
  output logic [2:0]             egr_tdest,
  output logic                   egr_tlast,
  output logic                   egr_tvalid,
  input  logic                   egr_tready,
  input  logic [7:0]             egr_port_busy,

  input  logic [31:0]            time_now,
  input  logic [2:0]             slice_id,

  input  logic [31:0]            ring_in_data,
  input  logic                   ring_in_valid,
  input  logic                   ring_in_first,
  output logic [31:0]            ring_out_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_first,

  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  input  logic                   scan_ring_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,
  output logic                   scan_ring_out
);

  // the reset is registered here for its fanout, while the ports close on the input itself
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // configuration
  logic        page;
  logic [3:0]  slot_shift;
  logic [19:0] lead;
  logic [8:0]  admit_cells;
  logic [7:0]  restart_limit;
  logic [8:0]  free_count;
  logic        merge_sweep_done;
  logic        departure_sweep_done;
  logic        ingress_enable;

  always_ff @(posedge clk) begin
    if (!reset_n)
      ingress_enable <= 1'b0;
    else
      ingress_enable <= merge_sweep_done & departure_sweep_done;
  end

  // ingress
  logic [1:0]        header_arrive;
  logic [1:0]        header_valid;
  logic [1:0][6:0]   header_flow;
  logic [1:0][15:0]  header_sequence;
  logic [1:0]        header_take;
  logic [1:0]        word_valid;
  logic [1:0][127:0] word_data;
  logic [1:0][15:0]  word_keep;
  logic [1:0]        word_last;
  logic [1:0]        word_error;
  logic [1:0]        word_can_wait;
  logic [1:0]        word_take;

  hmr_ingress #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_ingress_red (
    .clk             (clk),
    .rst_n           (reset_n),
    .port_open       (rst_n),
    .scan_en         (scan_en),
    .enable          (ingress_enable),
    .tdata           (red_tdata),
    .tkeep           (red_tkeep),
    .tuser           (red_tuser),
    .tlast           (red_tlast),
    .tvalid          (red_tvalid),
    .tready          (red_tready),
    .header_arrive   (header_arrive[0]),
    .header_valid    (header_valid[0]),
    .header_flow     (header_flow[0]),
    .header_sequence (header_sequence[0]),
    .header_take     (header_take[0]),
    .word_valid      (word_valid[0]),
    .word_data       (word_data[0]),
    .word_keep       (word_keep[0]),
    .word_last       (word_last[0]),
    .word_error      (word_error[0]),
    .word_can_wait   (word_can_wait[0]),
    .word_take       (word_take[0])
  );

  hmr_ingress #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_ingress_blue (
    .clk             (clk),
    .rst_n           (reset_n),
    .port_open       (rst_n),
    .scan_en         (scan_en),
    .enable          (ingress_enable),
    .tdata           (blu_tdata),
    .tkeep           (blu_tkeep),
    .tuser           (blu_tuser),
    .tlast           (blu_tlast),
    .tvalid          (blu_tvalid),
    .tready          (blu_tready),
    .header_arrive   (header_arrive[1]),
    .header_valid    (header_valid[1]),
    .header_flow     (header_flow[1]),
    .header_sequence (header_sequence[1]),
    .header_take     (header_take[1]),
    .word_valid      (word_valid[1]),
    .word_data       (word_data[1]),
    .word_keep       (word_keep[1]),
    .word_last       (word_last[1]),
    .word_error      (word_error[1]),
    .word_can_wait   (word_can_wait[1]),
    .word_take       (word_take[1])
  );

  // merge
  logic [1:0]       context_valid;
  logic [1:0]       context_store;
  logic [1:0]       context_standby;
  logic [1:0][7:0]  context_head;
  logic [1:0]       packet_end;
  logic [1:0]       packet_bad;
  logic [1:0]       packet_cut;
  logic             head_cell_valid;
  logic [7:0]       head_cell;
  logic             admit_ok;
  logic             head_cell_take;
  logic             place_ready;
  logic             replication_read;
  logic [6:0]       replication_flow;
  logic             prefetch_valid;
  logic             packet_valid;
  logic [7:0]       packet_head;
  logic             packet_prefetched;
  logic             standby_new;
  logic             standby_new_path;
  logic [7:0]       standby_new_head;
  logic             standby_placed;
  logic             standby_placed_path;
  logic [1:0]       standby_discard;
  logic             count_kept;
  logic             count_duplicate;
  logic             count_standby;
  logic             count_refused;
  logic             count_bad;
  logic             count_slot_drop;
  logic             count_sent;

  logic             table_write;
  logic [7:0]       table_index;
  logic [63:0]      table_write_data;
  logic             merge_request;
  logic             merge_done;
  logic [63:0]      merge_read_data;
  logic             replication_request;
  logic             replication_done;
  logic [63:0]      replication_read_data;
  logic             departure_request;
  logic             departure_done;
  logic [63:0]      departure_read_data;
  logic             header_a_request;
  logic             header_a_done;
  logic [63:0]      header_a_read_data;
  logic             header_b_request;
  logic             header_b_done;
  logic [63:0]      header_b_read_data;

  hmr_merge u_merge (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .restart_limit       (restart_limit),
    .sweep_done          (merge_sweep_done),
    .red_header_arrive   (header_arrive[0]),
    .red_header_valid    (header_valid[0]),
    .red_header_flow     (header_flow[0]),
    .red_header_sequence (header_sequence[0]),
    .red_header_take     (header_take[0]),
    .blue_header_arrive  (header_arrive[1]),
    .blue_header_valid   (header_valid[1]),
    .blue_header_flow    (header_flow[1]),
    .blue_header_sequence(header_sequence[1]),
    .blue_header_take    (header_take[1]),
    .context_valid       (context_valid),
    .context_store       (context_store),
    .context_standby     (context_standby),
    .context_head        (context_head),
    .packet_end          (packet_end),
    .packet_bad          (packet_bad),
    .packet_cut          (packet_cut),
    .head_cell_valid     (head_cell_valid),
    .head_cell           (head_cell),
    .admit_ok            (admit_ok),
    .head_cell_take      (head_cell_take),
    .place_ready         (place_ready),
    .replication_read    (replication_read),
    .replication_flow    (replication_flow),
    .prefetch_valid      (prefetch_valid),
    .packet_valid        (packet_valid),
    .packet_head         (packet_head),
    .packet_prefetched   (packet_prefetched),
    .standby_new         (standby_new),
    .standby_new_path    (standby_new_path),
    .standby_new_head    (standby_new_head),
    .standby_placed      (standby_placed),
    .standby_placed_path (standby_placed_path),
    .standby_discard     (standby_discard),
    .count_kept          (count_kept),
    .count_duplicate     (count_duplicate),
    .count_standby       (count_standby),
    .count_refused       (count_refused),
    .count_bad           (count_bad),
    .table_request       (merge_request),
    .table_write         (table_write),
    .table_index         (table_index[6:0]),
    .table_write_data    (table_write_data),
    .table_done          (merge_done),
    .table_read_data     (merge_read_data)
  );

  // replication
  logic        first_copy_valid;
  logic [6:0]  first_copy_flow;
  logic [32:0] replication_entry;
  logic [1:0]  packet_copies;

  hmr_replicate u_replicate (
    .clk              (clk),
    .rst_n            (reset_n),
    .page             (page),
    .read             (replication_read),
    .read_flow        (replication_flow),
    .first_copy_valid (first_copy_valid),
    .first_copy_flow  (first_copy_flow),
    .entry            (replication_entry),
    .table_request    (replication_request),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .table_done       (replication_done),
    .table_read_data  (replication_read_data)
  );

  assign packet_copies = {1'b0, replication_entry[10]} + {1'b0, replication_entry[21]} +
    {1'b0, replication_entry[32]};

  // buffer
  logic         countoff_valid;
  logic [7:0]   countoff_head;
  logic         start_valid;
  logic [7:0]   start_head;
  logic         start_freeing;
  logic [7:0]   bad_query_head;
  logic         bad_query;
  logic         read_request;
  logic         read_grant;
  logic         read_behind;
  logic [1:0]   read_bank;
  logic [7:0]   read_cell;
  logic         read_free;
  logic [127:0] read_data;
  logic         descriptor_read;
  logic [7:0]   descriptor_cell;
  logic         descriptor_grant;
  logic [33:0]  descriptor_data;
  logic         active_valid;
  logic [7:0]   active_head;
  logic         queue_request;
  logic         queue_write;
  logic [7:0]   queue_cell;
  logic [33:0]  queue_data;
  logic         queue_grant;
  logic         record_wanted;
  logic         record_valid;
  logic [7:0]   record_cell;
  logic         record_take;
  logic [1:0]   record_free;
  logic [1:0][7:0] record_free_cell;
  logic         copy_settled;
  logic [7:0]   queue_ports;

  hmr_buffer u_buffer (
    .clk                 (clk),
    .rst_n               (reset_n),
    .admit_cells         (admit_cells),
    .word_valid          (word_valid),
    .word_data           (word_data),
    .word_keep           (word_keep),
    .word_last           (word_last),
    .word_error          (word_error),
    .word_can_wait       (word_can_wait),
    .word_take           (word_take),
    .context_valid       (context_valid),
    .context_store       (context_store),
    .context_standby     (context_standby),
    .context_head        (context_head),
    .header_take         (header_take),
    .packet_end          (packet_end),
    .packet_bad          (packet_bad),
    .packet_cut          (packet_cut),
    .head_cell_valid     (head_cell_valid),
    .head_cell           (head_cell),
    .admit_ok            (admit_ok),
    .head_cell_take      (head_cell_take),
    .packet_valid        (packet_valid),
    .packet_head         (packet_head),
    .packet_copies       (packet_copies),
    .standby_new         (standby_new),
    .standby_new_path    (standby_new_path),
    .standby_new_head    (standby_new_head),
    .standby_placed      (standby_placed),
    .standby_placed_path (standby_placed_path),
    .standby_discard     (standby_discard),
    .countoff_valid      (countoff_valid),
    .countoff_head       (countoff_head),
    .start_valid         (start_valid),
    .start_head          (start_head),
    .start_freeing       (start_freeing),
    .bad_query_head      (bad_query_head),
    .bad_query           (bad_query),
    .read_request        (read_request),
    .read_behind         (read_behind),
    .read_grant          (read_grant),
    .read_bank           (read_bank),
    .read_cell           (read_cell),
    .read_free           (read_free),
    .read_data           (read_data),
    .descriptor_read     (descriptor_read),
    .descriptor_cell     (descriptor_cell),
    .descriptor_grant    (descriptor_grant),
    .descriptor_data     (descriptor_data),
    .active_valid        (active_valid),
    .active_head         (active_head),
    .queue_request       (queue_request),
    .queue_write         (queue_write),
    .queue_cell          (queue_cell),
    .queue_data          (queue_data),
    .queue_grant         (queue_grant),
    .record_wanted       (record_wanted),
    .record_valid        (record_valid),
    .record_cell         (record_cell),
    .record_take         (record_take),
    .record_free         (record_free),
    .record_free_cell    (record_free_cell),
    .copy_settled        (copy_settled),
    .queue_ports         (queue_ports),
    .free_count          (free_count)
  );

  // pacer
  logic       release_valid;
  logic [2:0] release_port;
  logic [6:0] release_flow;
  logic [7:0] release_head;
  logic       release_ready;

  hmr_pacer u_pacer (
    .clk              (clk),
    .rst_n            (reset_n),
    .time_now         (time_now),
    .slot_shift       (slot_shift),
    .lead             (lead),
    .sweep_done       (departure_sweep_done),
    .prefetch_valid   (prefetch_valid),
    .prefetch_copy_valid (first_copy_valid),
    .prefetch_flow    (first_copy_flow),
    .packet_valid     (packet_valid),
    .packet_head      (packet_head),
    .packet_entry     (replication_entry),
    .packet_prefetched(packet_prefetched),
    .place_ready      (place_ready),
    .countoff_valid   (countoff_valid),
    .countoff_head    (countoff_head),
    .bad_query_head   (bad_query_head),
    .bad_query        (bad_query),
    .release_valid    (release_valid),
    .release_port     (release_port),
    .release_flow     (release_flow),
    .release_head     (release_head),
    .release_ready    (release_ready),
    .count_slot_drop  (count_slot_drop),
    .table_request    (departure_request),
    .table_write      (table_write),
    .table_index      (table_index[6:0]),
    .table_write_data (table_write_data),
    .table_done       (departure_done),
    .table_read_data  (departure_read_data)
  );

  // egress
  hmr_egress u_egress (
    .clk                (clk),
    .rst_n              (reset_n),
    .port_open       (rst_n),
    .scan_en            (scan_en),
    .slice_id           (slice_id),
    .release_valid      (release_valid),
    .release_port       (release_port),
    .release_flow       (release_flow),
    .release_head       (release_head),
    .release_ready      (release_ready),
    .port_busy          (egr_port_busy),
    .start_valid        (start_valid),
    .start_head         (start_head),
    .start_freeing      (start_freeing),
    .read_request       (read_request),
    .read_behind        (read_behind),
    .read_grant         (read_grant),
    .read_bank          (read_bank),
    .read_cell          (read_cell),
    .read_free          (read_free),
    .read_data          (read_data),
    .descriptor_read    (descriptor_read),
    .descriptor_cell    (descriptor_cell),
    .descriptor_grant   (descriptor_grant),
    .descriptor_data    (descriptor_data),
    .active_valid       (active_valid),
    .active_head        (active_head),
    .queue_request      (queue_request),
    .queue_write        (queue_write),
    .queue_cell         (queue_cell),
    .queue_data         (queue_data),
    .queue_grant        (queue_grant),
    .record_wanted      (record_wanted),
    .record_valid       (record_valid),
    .record_cell        (record_cell),
    .record_take        (record_take),
    .record_free        (record_free),
    .record_free_cell   (record_free_cell),
    .copy_settled       (copy_settled),
    .queue_ports        (queue_ports),
    .egr_tdata          (egr_tdata),
    .egr_tkeep          (egr_tkeep),
    .egr_tuser          (egr_tuser),
    .egr_tdest          (egr_tdest),
    .egr_tlast          (egr_tlast),
    .egr_tvalid         (egr_tvalid),
    .egr_tready         (egr_tready),
    .count_sent         (count_sent),
    .table_a_request    (header_a_request),
    .table_a_write      (table_write),
    .table_a_index      (table_index[6:0]),
    .table_a_write_data (table_write_data),
    .table_a_done       (header_a_done),
    .table_a_read_data  (header_a_read_data),
    .table_b_request    (header_b_request),
    .table_b_write      (table_write),
    .table_b_index      (table_index[6:0]),
    .table_b_write_data (table_write_data),
    .table_b_done       (header_b_done),
    .table_b_read_data  (header_b_read_data)
  );

  // ring node and register block
  logic        cfg_valid;
  logic        cfg_write;
  logic [15:0] cfg_address;
  logic [63:0] cfg_write_data;
  logic        cfg_done;
  logic [63:0] cfg_read_data;

  hmr_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_n          (reset_n),
    .node_id        ({1'b0, slice_id}),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_address    (cfg_address),
    .cfg_write_data (cfg_write_data),
    .cfg_done       (cfg_done),
    .cfg_read_data  (cfg_read_data)
  );

  hmr_slice_regs u_regs (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .cfg_valid             (cfg_valid),
    .cfg_write             (cfg_write),
    .cfg_address           (cfg_address),
    .cfg_write_data        (cfg_write_data),
    .cfg_done              (cfg_done),
    .cfg_read_data         (cfg_read_data),
    .page                  (page),
    .slot_shift            (slot_shift),
    .lead                  (lead),
    .admit_cells           (admit_cells),
    .restart_limit         (restart_limit),
    .count_kept            (count_kept),
    .count_duplicate       (count_duplicate),
    .count_standby         (count_standby),
    .count_slot_drop       (count_slot_drop),
    .count_refused         (count_refused),
    .count_bad             (count_bad),
    .count_sent            (count_sent),
    .free_count            (free_count),
    .table_write           (table_write),
    .table_index           (table_index),
    .table_write_data      (table_write_data),
    .merge_request         (merge_request),
    .merge_done            (merge_done),
    .merge_read_data       (merge_read_data),
    .replication_request   (replication_request),
    .replication_done      (replication_done),
    .replication_read_data (replication_read_data),
    .departure_request     (departure_request),
    .departure_done        (departure_done),
    .departure_read_data   (departure_read_data),
    .header_a_request      (header_a_request),
    .header_a_done         (header_a_done),
    .header_a_read_data    (header_a_read_data),
    .header_b_request      (header_b_request),
    .header_b_done         (header_b_done),
    .header_b_read_data    (header_b_read_data)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;
  assign scan_ring_out = 1'b0;

endmodule
