// Carry-save adder tree that reduces rows of equal weight to a few rows with the same sum.
module dpa_compressor_tree #(
  parameter int ROWS     = 33,
  parameter int WIDTH    = 19,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] reduced
);

  if (ROWS <= OUT_ROWS) begin : g_done
    for (genvar row = 0; row < OUT_ROWS; row++) begin : g_row
      if (row < ROWS) begin : g_pass
        assign reduced[row] = rows[row];
      end else begin : g_empty
        assign reduced[row] = '0;
      end
    end
  end else begin : g_level
    // Each group of three rows gives a sum row and a carry row; the rows left over pass to the next level.
    localparam int GROUPS = ROWS / 3;
    localparam int LEFT   = ROWS % 3;
    localparam int NEXT   = 2 * GROUPS + LEFT;

    logic [NEXT-1:0][WIDTH-1:0] next_rows;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;

      assign first    = rows[3*group];
      assign second   = rows[3*group+1];
      assign third    = rows[3*group+2];
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0]) |
                        (second[WIDTH-2:0] & third[WIDTH-2:0]);

      // Carries out of the top column are dropped, because the sum is taken modulo 2^WIDTH.
      assign next_rows[2*group]   = first ^ second ^ third;
      assign next_rows[2*group+1] = {majority, 1'b0};
    end

    for (genvar rest = 0; rest < LEFT; rest++) begin : g_rest
      assign next_rows[2*GROUPS+rest] = rows[3*GROUPS+rest];
    end

    dpa_compressor_tree #(
      .ROWS     (NEXT),
      .WIDTH    (WIDTH),
      .OUT_ROWS (OUT_ROWS)
    ) u_next (
      .rows    (next_rows),
      .reduced (reduced)
    );
  end

endmodule
