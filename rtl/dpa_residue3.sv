// Residue of a binary value modulo 3, one-hot, from a tree of one-hot adders.
module dpa_residue3 #(
  parameter int WIDTH   = 48,
  parameter bit SIGNED  = 1'b1,
  parameter bit ONE_HOT = 1'b1     // one-hot code, else the residue as a two-bit number
) (
  input  logic [WIDTH-1:0]   value,
  output logic [ONE_HOT+1:0] residue
);

  localparam int LEAVES = (WIDTH + 1) / 2;
  localparam int NODES  = 2 * LEAVES - 1;

  function automatic logic [2:0] one_hot_add(input logic [2:0] left, input logic [2:0] right);
    logic [2:0] total;
    total[0] = (left[0] & right[0]) | (left[1] & right[2]) | (left[2] & right[1]);
    total[1] = (left[0] & right[1]) | (left[1] & right[0]) | (left[2] & right[2]);
    total[2] = (left[0] & right[2]) | (left[2] & right[0]) | (left[1] & right[1]);
    return total;
  endfunction

  // LEAVES
  // Pairs of bits weigh one modulo 3. A signed value is sign extended to whole pairs, and its unsigned reading is
  // then too large by 2^(2*LEAVES), which is one modulo 3.
  logic [2*LEAVES-1:0] extended;
  logic                negative;

  assign negative = SIGNED & value[WIDTH-1];

  if (2 * LEAVES > WIDTH) begin : g_extend
    assign extended = {negative, value};
  end else begin : g_whole
    assign extended = value;
  end

  logic [2:0] node [NODES];

  always_comb begin
    for (int leaf = 0; leaf < LEAVES; leaf++) begin
      node[LEAVES-1+leaf][0] = ~(extended[2*leaf] ^ extended[2*leaf+1]);
      node[LEAVES-1+leaf][1] = extended[2*leaf] & ~extended[2*leaf+1];
      node[LEAVES-1+leaf][2] = extended[2*leaf+1] & ~extended[2*leaf];
    end
    if (negative) begin
      node[NODES-1] = {node[NODES-1][0], node[NODES-1][2:1]};
    end

    // TREE
    // Node i adds nodes 2i+1 and 2i+2.
    for (int index = LEAVES - 2; index >= 0; index--) begin
      node[index] = one_hot_add(node[2*index+1], node[2*index+2]);
    end
  end

  if (ONE_HOT) begin : g_one_hot
    assign residue = node[0];
  end else begin : g_number
    assign residue = node[0][2:1];
  end

endmodule
