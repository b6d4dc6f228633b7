module bethel_fit_csa_tree #(
  parameter int ROWS  = 34,
  parameter int WIDTH = 46
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // rows left after each level of 3:2 compression
  function automatic int level_rows(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = (count / 3) * 2 + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = level_rows(l);
    logic [WIDTH-1:0] row [COUNT];

    if (l == 0) begin : g_inputs
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign row[r] = rows[r];
      end
    end else begin : g_compress
      localparam int ABOVE  = level_rows(l - 1);
      localparam int GROUPS = ABOVE / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        assign x            = g_level[l-1].row[3*g];
        assign y            = g_level[l-1].row[3*g+1];
        assign z            = g_level[l-1].row[3*g+2];
        assign row[2*g]     = x ^ y ^ z;
        assign row[2*g+1]   = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (genvar r = 3 * GROUPS; r < ABOVE; r++) begin : g_pass
        assign row[2*GROUPS+r-3*GROUPS] = g_level[l-1].row[r];
      end
    end
  end

  assign sum   = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
