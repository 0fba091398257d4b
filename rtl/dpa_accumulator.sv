// Saturating 48-bit accumulator with its predicted residue and a duplicated overflow decision.
module dpa_accumulator (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic [47:0] aligned,
  input  logic [1:0]  aligned_res3,
  input  logic        aligned_sat,
  input  logic        flip_sum_bit,       // sum bit 3
  input  logic        flip_acc_bit,       // clamped value bit 40
  input  logic        flip_decision,      // second overflow decision
  input  logic        restore,
  input  logic [47:0] restore_acc,
  input  logic [1:0]  restore_acc_res,
  input  logic        restore_sat,
  output logic [47:0] acc,
  output logic [1:0]  acc_res,
  output logic        sat,
  output logic [48:0] sum,                // unsaturated sum of the last beat
  output logic [1:0]  sum_res,            // its predicted residue
  output logic [1:0]  clamp_decision,     // {positive, negative}, the decision that drove the clamp
  output logic [1:0]  check_decision      // the second decision, from the registered sum
);

  localparam logic [47:0] RAIL_POSITIVE = {1'b0, {47{1'b1}}};
  localparam logic [47:0] RAIL_NEGATIVE = {1'b1, {46{1'b0}}, 1'b1};

  // ADDER
  // The low 47 bits are added on their own, so that the carry into bit 47 settles the clamp without the sum's top bits.
  logic [47:0] acc_in;
  logic [1:0]  res_in;
  logic [46:0] low_sum;
  logic        carry_47;
  logic [48:0] sum_now;

  assign acc_in   = beat_first ? '0 : acc;
  assign res_in   = beat_first ? '0 : acc_res;

  dpa_prefix_adder #(
    .WIDTH (47)
  ) u_adder (
    .left      (acc_in[46:0]),
    .right     (aligned[46:0]),
    .carry_in  (1'b0),
    .sum       (low_sum),
    .carry_out (carry_47)
  );

  assign sum_now[46:0] = low_sum[46:0] ^ {43'b0, flip_sum_bit, 3'b0};
  assign sum_now[47]   = acc_in[47] ^ aligned[47] ^ carry_47;
  assign sum_now[48]   = (acc_in[47] & aligned[47]) | ((acc_in[47] | aligned[47]) & ~carry_47);

  // FIRST OVERFLOW DECISION
  // Only operands of one sign can overflow. The sum equals -2^47 exactly when its low 47 bits are zero, which is found
  // from the operands without the carry chain.
  logic [46:0] zero_term;
  logic        low_zero_fast;
  logic        both_positive;
  logic        both_negative;
  logic        positive_first;
  logic        negative_first;

  assign zero_term[0] = ~(acc_in[0] ^ aligned[0]);

  for (genvar position = 1; position < 47; position++) begin : g_zero
    assign zero_term[position] = (acc_in[position] ^ aligned[position]) == (acc_in[position-1] | aligned[position-1]);
  end

  assign low_zero_fast  = &zero_term;
  assign both_positive  = ~acc_in[47] & ~aligned[47];
  assign both_negative  = acc_in[47] & aligned[47];
  assign positive_first = both_positive & carry_47;
  assign negative_first = both_negative & (~carry_47 | low_zero_fast);

  // CLAMP AND RESIDUE
  // After a clamp the prediction continues from the rail.
  logic [47:0] clamped;
  logic [1:0]  res_sum;
  logic [1:0]  res_next;

  always_comb begin
    if (positive_first) begin
      clamped = RAIL_POSITIVE;
    end else if (negative_first) begin
      clamped = RAIL_NEGATIVE;
    end else begin
      clamped = sum_now[47:0];
    end
  end

  always_comb begin
    case ({res_in, aligned_res3})
      4'b00_01, 4'b01_00, 4'b10_10: res_sum = 2'd1;
      4'b00_10, 4'b10_00, 4'b01_01: res_sum = 2'd2;
      default:                      res_sum = 2'd0;
    endcase
  end

  always_comb begin
    if (positive_first) begin
      res_next = 2'd1;
    end else if (negative_first) begin
      res_next = 2'd2;
    end else begin
      res_next = res_sum;
    end
  end

  // REGISTERS
  logic       gated_clk;
  logic [1:0] operand_signs;
  logic       decision_flip;

  dpa_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst | restore | beat_valid),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      acc     <= '0;
      acc_res <= '0;
      sat     <= 1'b0;
    end else if (restore) begin
      acc     <= restore_acc;
      acc_res <= restore_acc_res;
      sat     <= restore_sat;
    end else begin
      acc     <= clamped ^ {7'b0, flip_acc_bit, 40'b0};
      acc_res <= res_next;
      sat     <= (sat & ~beat_first) | aligned_sat | positive_first | negative_first;
    end
  end

  always_ff @(posedge gated_clk) begin
    sum            <= sum_now;
    sum_res        <= res_sum;
    clamp_decision <= {positive_first, negative_first};
    operand_signs  <= {acc_in[47], aligned[47]};
    decision_flip  <= flip_decision;
  end

  // SECOND OVERFLOW DECISION
  // Taken one cycle later from the registered sum and the operand signs, with its own zero test, so that a fault in the
  // clamp control cannot hide behind the rail.
  logic low_zero_slow;
  logic positive_second;
  logic negative_second;

  assign low_zero_slow   = ~|sum[46:0];
  assign positive_second = ~operand_signs[1] & ~operand_signs[0] & sum[47];
  assign negative_second = operand_signs[1] & operand_signs[0] & (~sum[47] | low_zero_slow);
  assign check_decision  = {positive_second, negative_second} ^ {2{decision_flip}};

endmodule
