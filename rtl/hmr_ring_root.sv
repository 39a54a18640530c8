module hmr_ring_root (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  output logic [31:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  input  logic [31:0] pacing_time,
  input  logic [31:0] time_offset,
  output logic [31:0] time_load
);

  localparam logic [3:0] ROOT_NODE = 4'd8;

  logic        cfg_valid;
  logic        cfg_write;
  logic [15:0] cfg_address;
  logic [63:0] cfg_write_data;
  logic        cfg_done;
  logic [63:0] cfg_read_data;

  hmr_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .clk            (clk),
    .rst_n          (rst_n),
    .node_id        (ROOT_NODE),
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

  hmr_top_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_address    (cfg_address),
    .cfg_write_data (cfg_write_data),
    .cfg_done       (cfg_done),
    .cfg_read_data  (cfg_read_data),
    .pacing_time    (pacing_time),
    .time_offset    (time_offset),
    .time_load      (time_load)
  );

endmodule
