module hmr_slot_range #(
  parameter bit AFTER = 1'b1
) (
  input  logic [7:0]   slot,
  output logic [255:0] mask
);

  // built from two 16-entry compares instead of 256 full compares
  logic [15:0] high_above;
  logic [15:0] high_equal;
  logic [15:0] low_inside;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      high_above[group] = 4'(group) > slot[7:4];
      high_equal[group] = 4'(group) == slot[7:4];
      low_inside[group] = AFTER ? (4'(group) >= slot[3:0]) : (4'(group) <= slot[3:0]);
    end

    for (int index = 0; index < 256; index++) begin
      if (AFTER)
        mask[index] = high_above[index / 16] | (high_equal[index / 16] & low_inside[index % 16]);
      else
        mask[index] = !high_above[index / 16] & (!high_equal[index / 16] | low_inside[index % 16]);
    end
  end

endmodule
