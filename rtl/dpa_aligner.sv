// Alignment shifter of the partial sum, with its saturation and its predicted residues.
module dpa_aligner (
  input  logic [18:0] partial_sum,
  input  logic        shift_left,        // first shift amount, direction
  input  logic [5:0]  shift_amount,      // first shift amount, magnitude clamped to 63
  input  logic [5:0]  select_flip,       // stage selects inverted at their drivers
  input  logic        check_left,        // second shift amount
  input  logic [5:0]  check_amount,
  input  logic [18:0] upper_mask,        // bits at and above the kept or tested position
  input  logic [18:0] kept,              // partial sum less the bits that a right shift drops
  input  logic        right_beyond,      // right shift of 19 or more
  input  logic        odd_shift,
  output logic [47:0] aligned,
  output logic [1:0]  aligned_res3,
  output logic [2:0]  kept_res7,         // modulo 7, before the power of two and the special cases
  output logic        saturated,
  output logic        select_error
);

  localparam logic [47:0] RAIL_POSITIVE = {1'b0, {47{1'b1}}};
  localparam logic [47:0] RAIL_NEGATIVE = {1'b1, {46{1'b0}}, 1'b1};

  logic sign;

  assign sign = partial_sum[18];

  // STAGE SELECTS
  // The check taps each select at the multiplexers it drives, after the injection point.
  logic [5:0] select;

  assign select       = shift_amount ^ select_flip;
  assign select_error = (select != check_amount) | (shift_left != check_left);

  // SHIFTERS
  // Stages shift by 1, 2, 4, 8, 16 and 32, left into 48 bits and right with floor rounding.
  logic [47:0] left_value;
  logic [18:0] right_value;

  always_comb begin
    left_value  = {{29{sign}}, partial_sum};
    right_value = partial_sum;
    for (int stage = 0; stage < 6; stage++) begin
      if (select[stage]) begin
        left_value  = left_value << (1 << stage);
        right_value = 19'($signed(right_value) >>> (1 << stage));
      end
    end
  end

  // SATURATION
  // A left shift by s fits when |P| < 2^(47-s). The mask marks bits 47-s and up, which must all equal the sign,
  // and a negative run also needs a one below it, so that -2^(47-s) saturates as well.
  logic high_zero;
  logic high_ones;
  logic low_any;

  assign high_zero = ~|(partial_sum & upper_mask);
  assign high_ones = &(partial_sum | ~upper_mask);
  assign low_any   = |(partial_sum & ~upper_mask);
  assign saturated = shift_left & ~(high_zero | (high_ones & low_any));

  // ALIGNED VALUE
  always_comb begin
    if (saturated) begin
      aligned = sign ? RAIL_NEGATIVE : RAIL_POSITIVE;
    end else if (shift_left) begin
      aligned = left_value;
    end else begin
      aligned = {{29{right_value[18]}}, right_value};
    end
  end

  // PREDICTED RESIDUES
  // A right shift by k gives (r(P) - r(D)) x 2^-k, where P - D is the partial sum with its k dropped bits cleared.
  // A left shift by s gives r(P) x 2^s.
  logic [1:0] kept_res3;

  dpa_residue3 #(
    .WIDTH   (19),
    .SIGNED  (1'b1),
    .ONE_HOT (1'b0)
  ) u_kept_res3 (
    .value   (kept),
    .residue (kept_res3)
  );

  dpa_residue7 #(
    .WIDTH  (19),
    .SIGNED (1'b1)
  ) u_kept_res7 (
    .value   (kept),
    .residue (kept_res7)
  );

  // Doubling swaps residues 1 and 2 modulo 3. The modulo-7 prediction is finished by the next stage.
  always_comb begin
    if (saturated) begin
      aligned_res3 = sign ? 2'd2 : 2'd1;
    end else if (right_beyond) begin
      aligned_res3 = sign ? 2'd2 : 2'd0;
    end else begin
      aligned_res3 = odd_shift ? {kept_res3[0], kept_res3[1]} : kept_res3;
    end
  end

endmodule
