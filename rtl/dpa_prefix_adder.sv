// Kogge-Stone adder with a carry in and a carry out.
module dpa_prefix_adder #(
  parameter int WIDTH = 47
) (
  input  logic [WIDTH-1:0] left,
  input  logic [WIDTH-1:0] right,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  function automatic int levels_for(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_for(WIDTH);

  logic [WIDTH-1:0] carry_from;        // carry out of each bit

  // Each pass doubles the span of the group generate and propagate. The carry in is folded into the generate of
  // bit 0, so spans that would reach below bit 0 need no propagate and shift in zeros there.
  always_comb begin
    logic [WIDTH-1:0] group_generate;
    logic [WIDTH-1:0] group_propagate;

    group_generate     = left & right;
    group_propagate    = left ^ right;
    group_generate[0]  = group_generate[0] | (group_propagate[0] & carry_in);
    for (int level = 0; level < LEVELS; level++) begin
      group_generate  = group_generate | (group_propagate & (group_generate << (1 << level)));
      group_propagate = group_propagate & (group_propagate << (1 << level));
    end
    carry_from = group_generate;
  end

  assign sum       = left ^ right ^ {carry_from[WIDTH-2:0], carry_in};
  assign carry_out = carry_from[WIDTH-1];

endmodule
