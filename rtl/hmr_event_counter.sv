module hmr_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_pulse,
  output logic [31:0] value
);

  // the upper half steps on a flag kept from the previous cycle, so no carry runs through all bits
  logic        low_full;
  logic [15:0] low_next;

  assign low_next = value[15:0] + {15'd0, event_pulse};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= 32'd0;
      low_full <= 1'b0;
    end else begin
      value[15:0] <= low_next;
      if (event_pulse & low_full)
        value[31:16] <= value[31:16] + 16'd1;
      low_full <= low_next == 16'hFFFF;
    end
  end

endmodule
