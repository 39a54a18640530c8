module hmr_skid_register #(
  parameter int WIDTH = 8,
  parameter int RESET_WIDTH = 0,
  parameter bit CLOSED_IN_RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             main_open;
  logic             main_load;
  logic             skid_load;
  logic             main_clk;
  logic             skid_clk;

  // main takes the skid word first, then the input
  assign main_open = out_ready || !main_valid;
  assign main_load = main_open && (skid_valid || in_valid);
  assign skid_load = !main_open && !skid_valid && in_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_open) begin
        main_valid <= skid_valid || in_valid;
        skid_valid <= 1'b0;
      end else if (in_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // with reset bits the main register also clocks in reset, so its control bits leave reset known
  logic main_enable;

  if (RESET_WIDTH > 0) begin : g_reset_enable
    assign main_enable = main_load | !rst_n;
  end else begin : g_load_enable
    assign main_enable = main_load;
  end

  hmr_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_enable),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  hmr_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  logic [WIDTH-1:0] main_next;

  assign main_next = skid_valid ? skid_data : in_data;

  if (RESET_WIDTH > 0) begin : g_reset
    always_ff @(posedge main_clk) begin
      if (!rst_n)
        main_data[WIDTH-1 -: RESET_WIDTH] <= '0;
      else
        main_data[WIDTH-1 -: RESET_WIDTH] <= main_next[WIDTH-1 -: RESET_WIDTH];
      main_data[WIDTH-RESET_WIDTH-1:0] <= main_next[WIDTH-RESET_WIDTH-1:0];
    end
  end else begin : g_plain
    always_ff @(posedge main_clk) begin
      main_data <= main_next;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  // a source that is reset with this register may leave the reset out of its ready
  if (CLOSED_IN_RESET) begin : g_closed
    assign in_ready = rst_n && !skid_valid;
  end else begin : g_open
    assign in_ready = !skid_valid;
  end
  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
