module carry_save_tree #(
  parameter int WIDTH = 33,
  parameter int INPUTS = 9,
  parameter int OUTPUTS = 2
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  function automatic int rows_after(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = INPUTS;
    for (int step = 0; step < level; step++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = INPUTS;
    levels = 0;
    while (count > OUTPUTS) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // level 0 holds the inputs, and each later level adds the previous
  // level's rows in groups of three into a sum row and a carry row
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [COUNT-1:0][WIDTH-1:0] current;

    if (level == 0) begin : g_inputs
      assign current = rows;
    end else begin : g_adders
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;

        assign a = g_level[level - 1].current[3 * group];
        assign b = g_level[level - 1].current[3 * group + 1];
        assign c = g_level[level - 1].current[3 * group + 2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign current[2 * group] = a ^ b ^ c;
        assign current[2 * group + 1] = majority << 1;
      end

      for (genvar row = 3 * GROUPS; row < PREVIOUS; row++) begin : g_pass
        assign current[row - GROUPS] = g_level[level - 1].current[row];
      end
    end
  end

  for (genvar row = 0; row < OUTPUTS; row++) begin : g_output
    if (row < rows_at(LEVELS)) begin : g_used
      assign reduced[row] = g_level[LEVELS].current[row];
    end else begin : g_zero
      assign reduced[row] = '0;
    end
  end

endmodule
