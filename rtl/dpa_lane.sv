// One dot-product lane: eight INT8 products aligned into a checked, saturating 48-bit accumulator.
module dpa_lane
  import dpa_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        issue_valid,
  input  logic [63:0] issue_act,
  input  logic [7:0]  issue_act_exp,
  input  logic        issue_act_exp_par,
  input  logic [63:0] issue_wgt,
  input  logic [7:0]  issue_wgt_exp,
  input  logic        issue_wgt_exp_par,
  input  logic        issue_first,
  input  logic        issue_inject,
  input  logic [8:0]  cfg_ref_exp,
  input  logic [3:0]  cfg_inj_site,
  input  logic        flush,
  input  logic        restore,
  input  logic [47:0] restore_acc,
  input  logic [1:0]  restore_acc_res,
  input  logic        restore_sat,
  output logic        done_valid,
  output logic        done_fail,
  output logic [3:0]  done_kind,
  output logic [47:0] done_acc,
  output logic [1:0]  done_acc_res,
  output logic        done_sat
);

  // Constant part of the correction row, the -2^(8+2d) of every sign-inverted Booth row modulo 2^19
  localparam logic [18:0] ROW_CONSTANTS = 19'(-(8 * (256 + 1024 + 4096 + 16384)));

  // Residues modulo 3 are kept as two-bit numbers in registers and as one-hot codes in logic.
  function automatic logic [2:0] one_hot(input logic [1:0] residue);
    return {residue[1], residue[0], ~residue[1] & ~residue[0]};
  endfunction

  function automatic logic one_hot_match(input logic [2:0] left, input logic [2:0] right);
    return |(left & right);
  endfunction

  // VALID PIPELINE
  // A flush empties every stage, including the one that would take an issue at the same edge.
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic valid_5;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1    <= 1'b0;
      valid_2    <= 1'b0;
      valid_3    <= 1'b0;
      valid_4    <= 1'b0;
      valid_5    <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      valid_1    <= issue_valid & ~flush;
      valid_2    <= valid_1 & ~flush;
      valid_3    <= valid_2 & ~flush;
      valid_4    <= valid_3 & ~flush;
      valid_5    <= valid_4 & ~flush;
      done_valid <= valid_5 & ~flush;
    end
  end

  // STAGE 1: BOOTH ENCODING, OPERAND RESIDUES, SHIFT AMOUNTS
  logic             inject_exponent;
  logic             inject_shift;
  logic [7:0]       act_exp;
  logic             exp_error_next;
  logic [10:0]      shift_first_next;
  logic [10:0]      act_less_ref_next;
  logic [7:0][3:0]  negate_next;
  logic [7:0][3:0]  times_one_next;
  logic [7:0][3:0]  times_two_next;
  logic [7:0][1:0]  product_res_next;
  logic [3:0]       negative_weights_next;

  // Injection at the lane input
  assign inject_exponent = issue_inject & (cfg_inj_site == INJ_EXPONENT);
  assign inject_shift    = issue_inject & (cfg_inj_site == INJ_SHIFT_COPY);

  // Exponent parity, checked on the bits that feed both shift adders
  assign act_exp        = issue_act_exp ^ {7'b0, inject_exponent};
  assign exp_error_next = ~(^{act_exp, issue_act_exp_par}) | ~(^{issue_wgt_exp, issue_wgt_exp_par});

  // The two shift amounts are added in a different order, and the second one finishes in the next stage, so that
  // neither shares a partial result with the other. The first one is ea + ew + ~E + 1 through a carry-save layer,
  // with the injected increment as the carry in.
  logic [10:0] operand_act;
  logic [10:0] operand_wgt;
  logic [10:0] operand_ref;
  logic [10:0] exp_sum_bits;
  logic [9:0]  exp_majority;
  logic [10:0] exp_carry_bits;
  logic [9:0]  low_shift_first;
  logic        carry_10;

  assign operand_act    = {3'b0, act_exp};
  assign operand_wgt    = {3'b0, issue_wgt_exp};
  assign operand_ref    = ~{2'b0, cfg_ref_exp};
  assign exp_sum_bits   = operand_act ^ operand_wgt ^ operand_ref;
  assign exp_majority   = (operand_act[9:0] & operand_wgt[9:0]) | (operand_act[9:0] & operand_ref[9:0]) |
                          (operand_wgt[9:0] & operand_ref[9:0]);
  assign exp_carry_bits = {exp_majority, 1'b1};

  dpa_prefix_adder #(
    .WIDTH (10)
  ) u_shift_first (
    .left      (exp_sum_bits[9:0]),
    .right     (exp_carry_bits[9:0]),
    .carry_in  (inject_shift),
    .sum       (low_shift_first),
    .carry_out (carry_10)
  );

  assign shift_first_next  = {exp_sum_bits[10] ^ exp_carry_bits[10] ^ carry_10, low_shift_first};
  assign act_less_ref_next = {3'b0, act_exp} - {2'b0, cfg_ref_exp};

  // Booth digits and residue products
  for (genvar product = 0; product < 8; product++) begin : g_encode
    logic [1:0] act_res;
    logic [1:0] wgt_res;

    dpa_booth_encoder u_booth (
      .multiplier (issue_wgt[8*product +: 8]),
      .negate     (negate_next[product]),
      .times_one  (times_one_next[product]),
      .times_two  (times_two_next[product])
    );

    dpa_residue3 #(
      .WIDTH   (8),
      .SIGNED  (1'b1),
      .ONE_HOT (1'b0)
    ) u_act_res (
      .value   (issue_act[8*product +: 8]),
      .residue (act_res)
    );

    dpa_residue3 #(
      .WIDTH   (8),
      .SIGNED  (1'b1),
      .ONE_HOT (1'b0)
    ) u_wgt_res (
      .value   (issue_wgt[8*product +: 8]),
      .residue (wgt_res)
    );

    assign product_res_next[product][0] = (act_res[0] & wgt_res[0]) | (act_res[1] & wgt_res[1]);
    assign product_res_next[product][1] = (act_res[0] & wgt_res[1]) | (act_res[1] & wgt_res[0]);
  end

  // The last Booth row of a product is negated exactly when its weight is negative.
  logic [3:0][1:0] negative_pairs;
  logic [1:0][2:0] negative_quads;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign negative_pairs[pair] = {1'b0, issue_wgt[16*pair+7]} + {1'b0, issue_wgt[16*pair+15]};
  end

  assign negative_quads[0]     = {1'b0, negative_pairs[0]} + {1'b0, negative_pairs[1]};
  assign negative_quads[1]     = {1'b0, negative_pairs[2]} + {1'b0, negative_pairs[3]};
  assign negative_weights_next = {1'b0, negative_quads[0]} + {1'b0, negative_quads[1]};

  // Stage 1 registers
  logic             stage_1_clk;
  logic [63:0]      multiplicand_1;
  logic [7:0][3:0]  negate_1;
  logic [7:0][3:0]  times_one_1;
  logic [7:0][3:0]  times_two_1;
  logic [7:0][1:0]  product_res_1;
  logic [3:0]       negative_weights_1;
  logic [10:0]      shift_first_1;
  logic [10:0]      act_less_ref_1;
  logic [7:0]       wgt_exp_1;
  logic             exp_error_1;
  logic             first_1;
  logic             inject_1;

  dpa_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (test_enable),
    .gated_clk   (stage_1_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    multiplicand_1     <= issue_act;
    negate_1           <= negate_next;
    times_one_1        <= times_one_next;
    times_two_1        <= times_two_next;
    product_res_1      <= product_res_next;
    negative_weights_1 <= negative_weights_next;
    shift_first_1      <= shift_first_next;
    act_less_ref_1     <= act_less_ref_next;
    wgt_exp_1          <= issue_wgt_exp;
    exp_error_1        <= exp_error_next;
    first_1            <= issue_first;
    inject_1           <= issue_inject;
  end

  // STAGE 2: PARTIAL PRODUCTS AND COMPRESSION, TREE PREDICTION, SHIFT MAGNITUDES
  logic [32:0][18:0] tree_rows;
  logic [3:0][18:0]  tree_out;
  logic [1:0]        tree_pred_next;

  // Partial products, with the injected fault in product 0
  logic [7:0] flip_product;

  assign flip_product = {7'b0, inject_1 & (cfg_inj_site == INJ_PRODUCT)};

  for (genvar product = 0; product < 8; product++) begin : g_product
    dpa_partial_products u_rows (
      .multiplicand (multiplicand_1[8*product +: 8]),
      .negate       (negate_1[product]),
      .times_one    (times_one_1[product]),
      .times_two    (times_two_1[product]),
      .flip_bit0    (flip_product[product]),
      .rows         (tree_rows[4*product +: 4])
    );
  end

  assign tree_rows[32] = ROW_CONSTANTS | {9'b0, negative_weights_1, 6'b0};

  // The tree stops at four rows, and its last two levels run in the next stage to balance the two.
  dpa_compressor_tree #(
    .ROWS     (33),
    .WIDTH    (19),
    .OUT_ROWS (4)
  ) u_tree (
    .rows    (tree_rows),
    .reduced (tree_out)
  );

  // Tree prediction. Digits placed two bits apart add up modulo 3.
  dpa_residue3 #(
    .WIDTH   (16),
    .SIGNED  (1'b0),
    .ONE_HOT (1'b0)
  ) u_tree_pred (
    .value   (product_res_1),
    .residue (tree_pred_next)
  );

  // Shift magnitudes. They clamp to 63, the reach of the six stages, beyond which the aligner saturates or
  // returns the sign anyway.
  logic        shift_mismatch_next;
  logic [10:0] first_magnitude;
  logic [10:0] shift_second;
  logic [10:0] second_magnitude;
  logic [5:0]  first_amount_next;
  logic [5:0]  second_amount_next;

  assign shift_second        = act_less_ref_1 + {3'b0, wgt_exp_1};
  assign shift_mismatch_next = shift_first_1 != shift_second;
  assign first_magnitude     = shift_first_1[10] ? -shift_first_1 : shift_first_1;
  assign second_magnitude    = shift_second[10] ? -shift_second : shift_second;
  assign first_amount_next   = (|first_magnitude[10:6]) ? 6'd63 : first_magnitude[5:0];
  assign second_amount_next  = (|second_magnitude[10:6]) ? 6'd63 : second_magnitude[5:0];

  // Stage 2 registers
  logic             stage_2_clk;
  logic [3:0][18:0] tree_out_2;
  logic [1:0]       tree_pred_2;
  logic             shift_mismatch_2;
  logic             first_left_2;
  logic [5:0]       first_amount_2;
  logic             second_left_2;
  logic [5:0]       second_amount_2;
  logic             exp_error_2;
  logic             first_2;
  logic             inject_2;

  dpa_clock_gate u_gate_2 (
    .clk         (clk),
    .enable      (valid_1),
    .test_enable (test_enable),
    .gated_clk   (stage_2_clk)
  );

  always_ff @(posedge stage_2_clk) begin
    tree_out_2       <= tree_out;
    tree_pred_2      <= tree_pred_next;
    shift_mismatch_2 <= shift_mismatch_next;
    first_left_2     <= ~shift_first_1[10];
    first_amount_2   <= first_amount_next;
    second_left_2    <= ~shift_second[10];
    second_amount_2  <= second_amount_next;
    exp_error_2      <= exp_error_1;
    first_2          <= first_1;
    inject_2         <= inject_1;
  end

  // STAGE 3: LAST COMPRESSION AND CARRY-PROPAGATE ADD, ALIGNER SET-UP
  logic [1:0][18:0] final_rows;
  logic [17:0]      low_partial_sum;
  logic             carry_18;
  logic             inject_partial_sum;
  logic             partial_sum_top;
  logic [18:0]      partial_sum_next;

  dpa_compressor_tree #(
    .ROWS     (4),
    .WIDTH    (19),
    .OUT_ROWS (2)
  ) u_final_rows (
    .rows    (tree_out_2),
    .reduced (final_rows)
  );

  dpa_prefix_adder #(
    .WIDTH (18)
  ) u_carry_propagate (
    .left      (final_rows[0][17:0]),
    .right     (final_rows[1][17:0]),
    .carry_in  (1'b0),
    .sum       (low_partial_sum),
    .carry_out (carry_18)
  );

  // The partial sum always fits 19 bits, so the carry out of bit 18 is dropped.
  assign inject_partial_sum = inject_2 & (cfg_inj_site == INJ_PARTIAL_SUM);
  assign partial_sum_top    = final_rows[0][18] ^ final_rows[1][18] ^ carry_18;
  assign partial_sum_next   = {partial_sum_top, low_partial_sum} ^ {14'b0, inject_partial_sum, 4'b0};

  logic [18:0] upper_mask_next;
  logic [18:0] kept_next;
  logic        right_beyond_next;
  logic [5:0]  mask_position;
  logic [1:0]  amount_res3;
  logic [1:0]  rotate7_next;

  // Aligner set-up. One mask serves both directions. Bits k and up survive a right shift by k, and bits 47-s and up
  // must equal the sign for a left shift by s to fit. A left shift by 29 or less always fits, and one by 47 or more
  // fits only zero.
  always_comb begin
    if (!first_left_2) begin
      mask_position = first_amount_2;
    end else if (first_amount_2 <= 6'd29) begin
      mask_position = 6'd18;
    end else if (first_amount_2 >= 6'd47) begin
      mask_position = 6'd0;
    end else begin
      mask_position = 6'd47 - first_amount_2;
    end
  end

  for (genvar position = 0; position < 19; position++) begin : g_mask
    assign upper_mask_next[position] = mask_position <= 6'(position);
  end

  assign right_beyond_next = ~first_left_2 & (first_amount_2 >= 6'd19);
  assign kept_next         = first_left_2 ? partial_sum_next : partial_sum_next & upper_mask_next;

  dpa_residue3 #(
    .WIDTH   (6),
    .SIGNED  (1'b0),
    .ONE_HOT (1'b0)
  ) u_amount_res (
    .value   (first_amount_2),
    .residue (amount_res3)
  );

  // Power of two modulo 7 that the shift multiplies by, where 2^-k is 2^(-k mod 3)
  assign rotate7_next = first_left_2 ? amount_res3 : {amount_res3[0], amount_res3[1]};

  // Stage 3 registers
  logic        stage_3_clk;
  logic [18:0] partial_sum_3;
  logic [1:0]  tree_pred_3;
  logic [18:0] upper_mask_3;
  logic [18:0] kept_3;
  logic        right_beyond_3;
  logic [1:0]  rotate7_3;
  logic        shift_mismatch_3;
  logic        first_left_3;
  logic [5:0]  first_amount_3;
  logic        second_left_3;
  logic [5:0]  second_amount_3;
  logic        exp_error_3;
  logic        first_3;
  logic        inject_3;

  dpa_clock_gate u_gate_3 (
    .clk         (clk),
    .enable      (valid_2),
    .test_enable (test_enable),
    .gated_clk   (stage_3_clk)
  );

  always_ff @(posedge stage_3_clk) begin
    partial_sum_3    <= partial_sum_next;
    tree_pred_3      <= tree_pred_2;
    upper_mask_3     <= upper_mask_next;
    kept_3           <= kept_next;
    right_beyond_3   <= right_beyond_next;
    rotate7_3        <= rotate7_next;
    shift_mismatch_3 <= shift_mismatch_2;
    first_left_3     <= first_left_2;
    first_amount_3   <= first_amount_2;
    second_left_3    <= second_left_2;
    second_amount_3  <= second_amount_2;
    exp_error_3      <= exp_error_2;
    first_3          <= first_2;
    inject_3         <= inject_2;
  end

  // STAGE 4: ALIGNMENT, TREE CHECK
  logic [5:0]  select_flip;
  logic [47:0] aligned_next;
  logic [1:0]  aligned_res3_next;
  logic [2:0]  kept_res7_next;
  logic        aligned_sat_next;
  logic        select_error;
  logic [2:0]  partial_sum_res3;
  logic        tree_error_next;

  // Injection at the stage selects
  for (genvar stage = 0; stage < 6; stage++) begin : g_flip
    assign select_flip[stage] = inject_3 & (cfg_inj_site == INJ_SELECT_0 + 4'(stage));
  end

  dpa_aligner u_aligner (
    .partial_sum  (partial_sum_3),
    .shift_left   (first_left_3),
    .shift_amount (first_amount_3),
    .select_flip  (select_flip),
    .check_left   (second_left_3),
    .check_amount (second_amount_3),
    .upper_mask   (upper_mask_3),
    .kept         (kept_3),
    .right_beyond (right_beyond_3),
    .odd_shift    (first_amount_3[0]),
    .aligned      (aligned_next),
    .aligned_res3 (aligned_res3_next),
    .kept_res7    (kept_res7_next),
    .saturated    (aligned_sat_next),
    .select_error (select_error)
  );

  // Tree check
  dpa_residue3 #(
    .WIDTH  (19),
    .SIGNED (1'b1)
  ) u_partial_sum_res (
    .value   (partial_sum_3),
    .residue (partial_sum_res3)
  );

  assign tree_error_next = ~one_hot_match(partial_sum_res3, one_hot(tree_pred_3));

  // Second saturation decision of the aligner, from the length of |P| and the second shift amount. A left shift
  // by s fits exactly when |P| < 2^(47-s), so a lane whose aligner saturated wrongly, or failed to, is caught.
  logic [18:0] magnitude_3;
  logic [4:0]  magnitude_length;
  logic [6:0]  check_reach;
  logic        aligned_sat_check_next;

  assign magnitude_3 = partial_sum_3[18] ? 19'(-partial_sum_3) : partial_sum_3;

  always_comb begin
    magnitude_length = 5'd0;
    for (int position = 0; position < 19; position++) begin
      if (magnitude_3[position]) begin
        magnitude_length = 5'(position + 1);
      end
    end
  end

  assign check_reach            = {1'b0, second_amount_3} + {2'b0, magnitude_length};
  assign aligned_sat_check_next = second_left_3 & (magnitude_length != 5'd0) & (check_reach > 7'd47);

  // Stage 4 registers
  logic        stage_4_clk;
  logic [47:0] aligned_4;
  logic [1:0]  aligned_res3_4;
  logic [2:0]  kept_res7_4;
  logic [1:0]  rotate7_4;
  logic        right_beyond_4;
  logic        sign_4;
  logic        aligned_sat_4;
  logic        aligned_sat_check_4;
  logic        tree_error_4;
  logic        shift_error_4;
  logic        exp_error_4;
  logic        first_4;
  logic        inject_4;

  dpa_clock_gate u_gate_4 (
    .clk         (clk),
    .enable      (valid_3),
    .test_enable (test_enable),
    .gated_clk   (stage_4_clk)
  );

  always_ff @(posedge stage_4_clk) begin
    aligned_4      <= aligned_next;
    aligned_res3_4 <= aligned_res3_next;
    kept_res7_4    <= kept_res7_next;
    rotate7_4      <= rotate7_3;
    right_beyond_4 <= right_beyond_3;
    sign_4         <= partial_sum_3[18];
    aligned_sat_4       <= aligned_sat_next;
    aligned_sat_check_4 <= aligned_sat_check_next;
    tree_error_4   <= tree_error_next;
    shift_error_4  <= select_error | shift_mismatch_3;
    exp_error_4    <= exp_error_3;
    first_4        <= first_3;
    inject_4       <= inject_3;
  end

  // STAGE 5: ACCUMULATE, ALIGNER RESIDUES
  logic [47:0] acc;
  logic [1:0]  acc_res;
  logic        acc_sat;
  logic [48:0] sum_5;
  logic [1:0]  sum_res_5;
  logic [1:0]  clamp_decision_5;
  logic [1:0]  check_decision_5;

  dpa_accumulator u_accumulator (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (test_enable),
    .beat_valid      (valid_4 & ~flush),
    .beat_first      (first_4),
    .aligned         (aligned_4),
    .aligned_res3    (aligned_res3_4),
    .aligned_sat     (aligned_sat_4),
    .flip_sum_bit    (inject_4 & (cfg_inj_site == INJ_SUM)),
    .flip_acc_bit    (inject_4 & (cfg_inj_site == INJ_ACCUMULATOR)),
    .flip_decision   (inject_4 & (cfg_inj_site == INJ_OVERFLOW)),
    .restore         (restore),
    .restore_acc     (restore_acc),
    .restore_acc_res (restore_acc_res),
    .restore_sat     (restore_sat),
    .acc             (acc),
    .acc_res         (acc_res),
    .sat             (acc_sat),
    .sum             (sum_5),
    .sum_res         (sum_res_5),
    .clamp_decision  (clamp_decision_5),
    .check_decision  (check_decision_5)
  );

  // The modulo-7 prediction is needed only by the verdict, so it is finished here, from the partial sum's own sign.
  // The rails 2^47 - 1 and -(2^47 - 1) are 3 and 4 modulo 7, and a right shift of 19 or more leaves 0 or -1.
  logic [2:0] aligned_res7;

  always_comb begin
    if (aligned_sat_4) begin
      aligned_res7 = sign_4 ? 3'd4 : 3'd3;
    end else if (right_beyond_4) begin
      aligned_res7 = sign_4 ? 3'd6 : 3'd0;
    end else begin
      case (rotate7_4)
        2'd1:    aligned_res7 = {kept_res7_4[1:0], kept_res7_4[2]};
        2'd2:    aligned_res7 = {kept_res7_4[0], kept_res7_4[2:1]};
        default: aligned_res7 = kept_res7_4;
      endcase
    end
  end

  // The aligner check is split over two stages. Slices of 12 bits weigh one modulo 3 and 7, so their residues add.
  logic [3:0][1:0] slice_res3;
  logic [3:0][2:0] slice_res7;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    dpa_residue3 #(
      .WIDTH   (12),
      .SIGNED  (slice == 3),
      .ONE_HOT (1'b0)
    ) u_slice_res3 (
      .value   (aligned_4[12*slice +: 12]),
      .residue (slice_res3[slice])
    );

    dpa_residue7 #(
      .WIDTH  (12),
      .SIGNED (slice == 3)
    ) u_slice_res7 (
      .value   (aligned_4[12*slice +: 12]),
      .residue (slice_res7[slice])
    );
  end

  // Stage 5 registers
  logic            stage_5_clk;
  logic [3:0][1:0] slice_res3_5;
  logic [3:0][2:0] slice_res7_5;
  logic [1:0]      aligned_res3_5;
  logic [2:0]      aligned_res7_5;
  logic            aligned_sat_5;
  logic            aligned_sat_check_5;
  logic            tree_error_5;
  logic            shift_error_5;
  logic            exp_error_5;

  dpa_clock_gate u_gate_5 (
    .clk         (clk),
    .enable      (valid_4),
    .test_enable (test_enable),
    .gated_clk   (stage_5_clk)
  );

  always_ff @(posedge stage_5_clk) begin
    slice_res3_5   <= slice_res3;
    slice_res7_5   <= slice_res7;
    aligned_res3_5 <= aligned_res3_4;
    aligned_res7_5      <= aligned_res7;
    aligned_sat_5       <= aligned_sat_4;
    aligned_sat_check_5 <= aligned_sat_check_4;
    tree_error_5   <= tree_error_4;
    shift_error_5  <= shift_error_4;
    exp_error_5    <= exp_error_4;
  end

  // STAGE 6: ALIGNER, ADDER, CLAMP AND OVERFLOW CHECKS, VERDICT
  // The accumulator still holds this beat's value until the edge that closes the stage.
  logic [2:0] aligned_actual3;
  logic [2:0] aligned_actual7;
  logic [2:0] sum_actual3;
  logic [2:0] acc_actual3;
  logic       no_clamp;
  logic       clamp_ok;
  logic [8:1] failed;
  logic [3:0] kind_next;

  dpa_residue3 #(
    .WIDTH  (8),
    .SIGNED (1'b0)
  ) u_aligned_res3 (
    .value   (slice_res3_5),
    .residue (aligned_actual3)
  );

  dpa_residue7 #(
    .WIDTH  (12),
    .SIGNED (1'b0)
  ) u_aligned_res7 (
    .value   (slice_res7_5),
    .residue (aligned_actual7)
  );

  dpa_residue3 #(
    .WIDTH  (49),
    .SIGNED (1'b1)
  ) u_sum_res (
    .value   (sum_5),
    .residue (sum_actual3)
  );

  dpa_residue3 #(
    .WIDTH  (48),
    .SIGNED (1'b1)
  ) u_acc_res (
    .value   (acc),
    .residue (acc_actual3)
  );

  // Clamp check. The rails 2^47 - 1 and -(2^47 - 1) have residues 1 and 2.
  assign no_clamp = ~clamp_decision_5[1] & ~clamp_decision_5[0];
  assign clamp_ok = (clamp_decision_5[1] & acc_actual3[1]) | (clamp_decision_5[0] & acc_actual3[2]) |
                    (no_clamp & one_hot_match(acc_actual3, sum_actual3));

  // Verdict, lowest failing kind first
  assign failed[ERR_TREE]       = tree_error_5;
  assign failed[ERR_ALIGN3]     = ~one_hot_match(aligned_actual3, one_hot(aligned_res3_5));
  assign failed[ERR_ALIGN7]     = aligned_actual7 != aligned_res7_5;
  assign failed[ERR_SHIFT]      = shift_error_5;
  assign failed[ERR_ADD]        = ~one_hot_match(sum_actual3, one_hot(sum_res_5));
  assign failed[ERR_CLAMP]      = ~clamp_ok;
  assign failed[ERR_OVERFLOW]   = (clamp_decision_5 != check_decision_5) | (aligned_sat_5 != aligned_sat_check_5);
  assign failed[ERR_EXP_PARITY] = exp_error_5;

  always_comb begin
    kind_next = ERR_NONE;
    for (int kind = 8; kind >= 1; kind--) begin
      if (failed[kind]) begin
        kind_next = 4'(kind);
      end
    end
  end

  // Stage 6 registers
  logic stage_6_clk;

  dpa_clock_gate u_gate_6 (
    .clk         (clk),
    .enable      (valid_5),
    .test_enable (test_enable),
    .gated_clk   (stage_6_clk)
  );

  always_ff @(posedge stage_6_clk) begin
    done_fail    <= |failed;
    done_kind    <= kind_next;
    done_acc     <= acc;
    done_acc_res <= acc_res;
    done_sat     <= acc_sat;
  end

endmodule
