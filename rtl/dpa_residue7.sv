// Residue of a binary value modulo 7, from a tree of end-around-carry adders.
module dpa_residue7 #(
  parameter int WIDTH  = 48,
  parameter bit SIGNED = 1'b1
) (
  input  logic [WIDTH-1:0] value,
  output logic [2:0]       residue
);

  localparam int LEAVES = (WIDTH + 5) / 6;
  localparam int NODES  = 2 * LEAVES - 1;

  function automatic logic [2:0] end_around_add(input logic [2:0] left, input logic [2:0] right);
    logic [3:0] total;
    total = {1'b0, left} + {1'b0, right};
    return total[2:0] + {2'b0, total[3]};
  endfunction

  // LEAVES
  // Fields of three bits weigh one modulo 7, and a leaf adds two of them. A signed value is sign extended to whole
  // leaves, and its unsigned reading is then too large by 2^(6*LEAVES), which is one modulo 7.
  logic [6*LEAVES-1:0] extended;
  logic                negative;

  assign negative = SIGNED & value[WIDTH-1];

  if (6 * LEAVES > WIDTH) begin : g_extend
    assign extended = {{(6 * LEAVES - WIDTH){negative}}, value};
  end else begin : g_whole
    assign extended = value;
  end

  logic [2:0] node [NODES];

  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      node[LEAVES-1+leaf] = end_around_add(extended[6*leaf +: 3], extended[6*leaf+3 +: 3]);
    end
    if (negative) begin
      node[NODES-1] = end_around_add(node[NODES-1], 3'd6);
    end

    // TREE
    // Node i adds nodes 2i+1 and 2i+2.
    for (int index = LEAVES - 2; index >= 0; index--) begin
      node[index] = end_around_add(node[2*index+1], node[2*index+2]);
    end
  end

  // The all-ones code is the second form of zero.
  assign residue = (node[0] == 3'd7) ? 3'd0 : node[0];

endmodule
