module leading_one #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]         value,
  output logic [$clog2(WIDTH)-1:0] position
);

  localparam int LEVELS = $clog2(WIDTH);

  // level l finds the highest set bit in each group of 2^l bits
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int GROUPS = WIDTH >> level;

    logic [GROUPS-1:0]                found;
    logic [GROUPS-1:0][LEVELS:0]      offset;

    if (level == 0) begin : g_bits
      assign found = value;
      assign offset = '0;
    end else begin : g_merge
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic upper;

        assign upper = g_level[level - 1].found[2 * group + 1];
        assign found[group] = upper | g_level[level - 1].found[2 * group];
        assign offset[group] = upper
          ? g_level[level - 1].offset[2 * group + 1] | (LEVELS + 1)'(1 << (level - 1))
          : g_level[level - 1].offset[2 * group];
      end
    end
  end

  assign position = g_level[LEVELS].offset[0][LEVELS-1:0];

endmodule
