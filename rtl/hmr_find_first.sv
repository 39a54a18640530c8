module hmr_find_first #(
  parameter int WIDTH = 256
) (
  input  logic [WIDTH-1:0]         bits,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int GROUPS = WIDTH / 16;
  localparam int GROUP_BITS = $clog2(GROUPS);

  // the first group of sixteen with a set bit, then the first bit in it
  logic [GROUPS-1:0]     group_any;
  logic [GROUPS-1:0]     group_first;
  logic [15:0]           selected;
  logic [15:0]           bit_first;
  logic [GROUP_BITS-1:0] group_index;
  logic [3:0]            bit_index;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |bits[16*group +: 16];
    end

    for (int group = 0; group < GROUPS; group++) begin
      group_first[group] = group_any[group];
      for (int lower = 0; lower < group; lower++) begin
        if (group_any[lower])
          group_first[group] = 1'b0;
      end
    end

    selected = '0;
    for (int group = 0; group < GROUPS; group++) begin
      selected = selected | (bits[16*group +: 16] & {16{group_first[group]}});
    end

    for (int position = 0; position < 16; position++) begin
      bit_first[position] = selected[position];
      for (int lower = 0; lower < position; lower++) begin
        if (selected[lower])
          bit_first[position] = 1'b0;
      end
    end

    group_index = '0;
    bit_index = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_index = group_index | (group_first[group] ? GROUP_BITS'(group) : '0);
    end
    for (int position = 0; position < 16; position++) begin
      bit_index = bit_index | (bit_first[position] ? 4'(position) : 4'd0);
    end
  end

  assign found = |group_any;
  assign index = {group_index, bit_index};

endmodule
