// Radix-4 Booth digits of one signed byte.
module dpa_booth_encoder (
  input  logic [7:0] multiplier,
  output logic [3:0] negate,
  output logic [3:0] times_one,
  output logic [3:0] times_two
);

  logic [8:0] padded;

  assign padded = {multiplier, 1'b0};

  for (genvar digit = 0; digit < 4; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high   = padded[2*digit+2];
    assign middle = padded[2*digit+1];
    assign low    = padded[2*digit];

    assign negate[digit]    = high;
    assign times_one[digit] = middle ^ low;
    assign times_two[digit] = (high & ~middle & ~low) | (~high & middle & low);
  end

endmodule
