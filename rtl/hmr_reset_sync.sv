module hmr_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic rst_n
);

  hmr_sync #(
    .STAGES (3)
  ) u_sync (
    .clk (clk),
    .d   (reset_pin_n),
    .q   (rst_n)
  );

endmodule
