module tnr_lane_csa #(
  parameter int WIDTH = 32,
  parameter int ROWS = 3,
  parameter int OUT_ROWS = 2
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] result [OUT_ROWS]
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > OUT_ROWS) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int FINAL = rows_at(LEVELS);

  // greedy 3:2 layers
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_inputs
      for (genvar index = 0; index < COUNT; index++) begin : g_row
        assign row[index] = rows[index];
      end
    end else begin : g_adders
      localparam int PREV = rows_at(level - 1);
      for (genvar group = 0; group < PREV / 3; group++) begin : g_full
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;
        assign a = g_level[level-1].row[3*group];
        assign b = g_level[level-1].row[3*group+1];
        assign c = g_level[level-1].row[3*group+2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign row[2*group] = a ^ b ^ c;
        assign row[2*group+1] = {majority[WIDTH-2:0], 1'b0};
      end
      for (genvar index = 0; index < PREV % 3; index++) begin : g_pass
        assign row[2*(PREV/3)+index] = g_level[level-1].row[3*(PREV/3)+index];
      end
    end
  end

  for (genvar index = 0; index < OUT_ROWS; index++) begin : g_result
    if (index < FINAL) begin : g_row
      assign result[index] = g_level[LEVELS].row[index];
    end else begin : g_zero
      assign result[index] = '0;
    end
  end

endmodule
