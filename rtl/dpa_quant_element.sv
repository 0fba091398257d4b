// Converts one block entry to INT8 at the shared exponent, rounding to nearest even.
module dpa_quant_element (
  input  logic [17:0] entry,              // sign, exponent, hidden bit and 7 fraction bits, sticky
  input  logic        filled,
  input  logic [8:0]  shift_base,         // shared exponent plus 7
  output logic [7:0]  element
);

  logic        sign;
  logic [7:0]  exponent;
  logic [7:0]  mantissa;
  logic        sticky;
  logic [9:0]  distance;
  logic [16:0] shifted;
  logic [7:0]  quotient;
  logic        round_up;
  logic [7:0]  magnitude;

  assign sign     = entry[17];
  assign exponent = entry[16:9];
  assign mantissa = entry[8:1];
  assign sticky   = entry[0];

  // The mantissa holds 2^(exponent - 127) x 1.f in units of 2^-7, so the
  // element is the mantissa shifted right by the shared exponent + 7 -
  // exponent, which is at least 1 for every entry of the block.
  assign distance = {1'b0, shift_base} - {2'b00, exponent};
  assign shifted  = (distance > 10'd9) ? 17'd0 : ({mantissa, 9'd0} >> distance[3:0]);
  assign quotient = shifted[16:9];
  assign round_up = shifted[8] & ((|shifted[7:0]) | sticky | quotient[0]);

  always_comb begin
    magnitude = quotient + 8'(round_up);
    if (exponent == 8'd255 || magnitude > 8'd127) begin
      magnitude = 8'd127;
    end
    if (!filled || exponent == 8'd0) begin
      magnitude = 8'd0;
    end
  end

  assign element = sign ? (8'd0 - magnitude) : magnitude;

endmodule
