// Booth partial-product rows of one INT8 product, placed in the 19-bit sum frame.
module dpa_partial_products (
  input  logic [7:0]       multiplicand,
  input  logic [3:0]       negate,
  input  logic [3:0]       times_one,
  input  logic [3:0]       times_two,
  input  logic             flip_bit0,
  output logic [3:0][18:0] rows
);

  // Multiplicand bits -1 to 8, sign extended
  logic [9:0]       extended;
  logic [3:0][18:0] placed;

  assign extended = {multiplicand[7], multiplicand, 1'b0};

  // ROWS
  // Each row has its sign bit inverted, and the lane's correction row takes the constant -2^8 of every row. The
  // negate bit of row d is added in row d+1, whose lowest two columns are free, and the last row's negate bit is
  // counted into the correction row.
  for (genvar digit = 0; digit < 4; digit++) begin : g_row
    logic [8:0] single;
    logic [8:0] double;
    logic [8:0] selected;
    logic [8:0] row_bits;

    assign single   = extended[9:1] & {9{times_one[digit]}};
    assign double   = extended[8:0] & {9{times_two[digit]}};
    assign selected = (single | double) ^ {9{negate[digit]}};

    if (digit == 0) begin : g_low
      assign row_bits  = {~selected[8], selected[7:1], selected[0] ^ flip_bit0};
      assign placed[0] = {10'b0, row_bits};
    end else begin : g_upper
      assign row_bits      = {~selected[8], selected[7:0]};
      assign placed[digit] = (19'(row_bits) << (2 * digit)) | (19'(negate[digit-1]) << (2 * digit - 2));
    end
  end

  assign rows = placed;

endmodule
