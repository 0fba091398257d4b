// Conversion of an accumulator value to FP32, scaled by 2^(E - 254) and rounded to nearest even.
module dpa_fp32_convert (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [47:0] in_acc,
  input  logic [8:0]  in_ref_exp,
  input  logic [1:0]  in_lane,
  output logic        out_valid,
  output logic [31:0] out_fp32,
  output logic [1:0]  out_lane
);

  localparam int LATENCY = 2;

  // VALID AND LANE
  logic [LATENCY-1:0]      valid_pipe;
  logic [LATENCY-1:0][1:0] lane_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    lane_pipe <= {lane_pipe[LATENCY-2:0], in_lane};
  end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_lane  = lane_pipe[LATENCY-1];

  // STAGE 1: MAGNITUDE, LEADING ZEROS, SHIFT BY WHOLE BYTES
  // The leading zeros are counted on the one's complement, beside the increment that completes the magnitude, so
  // a negative power of two comes out one place short. Its normalized magnitude then reaches bit 48 instead of 47.
  logic        negative;
  logic [47:0] ones;
  logic [47:0] magnitude_next;
  logic [5:0]  zeros_next;
  logic [48:0] byte_shifted_next;
  logic        sticky_low_next;
  logic [9:0]  exp_base_next;

  assign negative       = in_acc[47];
  assign ones           = in_acc ^ {48{negative}};
  assign magnitude_next = ones + {47'b0, negative};

  // Sixteen ones below the value keep the count at 48 or less.
  always_comb begin
    logic [63:0]      block_zero;
    logic [63:0][5:0] block_count;
    block_zero  = ~{ones, 16'hFFFF};
    block_count = '0;
    for (int level = 1; level <= 6; level++) begin
      for (int block = 0; block < (64 >> level); block++) begin
        if (block_zero[2*block+1]) begin
          block_count[block] = block_count[2*block] + 6'(1 << (level - 1));
        end else begin
          block_count[block] = block_count[2*block+1];
        end
        block_zero[block] = block_zero[2*block+1] & block_zero[2*block];
      end
    end
    zeros_next = block_count[0];
  end

  // The shift is split between the stages: whole bytes here, the remaining zero to seven places after the register.
  assign byte_shifted_next = {1'b0, magnitude_next} << {zeros_next[5:3], 3'b000};

  // Bits 15 and below stay below the guard bit whatever the remaining shift, so their sticky part is formed here.
  assign sticky_low_next = |byte_shifted_next[15:0];

  // A value with its leading one at bit L has the biased exponent L + E - 127 = E - 80 - zeros.
  assign exp_base_next = {1'b0, in_ref_exp} - 10'd80;

  logic        negative_1;
  logic [48:9] byte_shifted_1;       // the remaining shift moves at most bit 9 up to bit 16
  logic        sticky_low_1;
  logic [5:0]  zeros_1;
  logic [9:0]  exp_base_1;

  always_ff @(posedge clk) begin
    negative_1     <= negative;
    byte_shifted_1 <= byte_shifted_next[48:9];
    sticky_low_1   <= sticky_low_next;
    zeros_1        <= zeros_next;
    exp_base_1     <= exp_base_next;
  end

  // STAGE 2: NORMALIZE, ROUND, EXPONENT
  // Both exponents and their range checks are ready before the rounding decides between them.
  logic [48:16] normalized;           // bits 15 and below only feed the sticky bit
  logic         zero;
  logic [22:0] fraction;
  logic        sticky;
  logic        round_up;
  logic        exp_step;
  logic [10:0] biased;
  logic [10:0] biased_next;
  logic        low;
  logic        low_next;
  logic        high;
  logic        high_next;
  logic [31:0] result;

  assign normalized = 33'((byte_shifted_1 << zeros_1[2:0]) >> 7);
  assign zero       = ~normalized[48] & ~normalized[47];
  assign fraction   = normalized[46:24];
  assign sticky     = sticky_low_1 | (|normalized[22:16]);
  assign round_up   = normalized[23] & (sticky | fraction[0]);

  assign biased      = {exp_base_1[9], exp_base_1} - {5'b0, zeros_1};
  assign biased_next = biased + 11'd1;
  assign low         = biased[10] | (biased == 11'd0);
  assign low_next    = biased_next[10] | (biased_next == 11'd0);
  assign high        = ~biased[10] & (biased >= 11'd255);
  assign high_next   = ~biased_next[10] & (biased_next >= 11'd255);

  // A rounding carry and a negative power of two both leave a zero fraction one exponent higher.
  assign exp_step = (round_up & (&fraction)) | normalized[48];

  always_comb begin
    if (zero || (exp_step ? low_next : low)) begin
      result = 32'h0000_0000;
    end else if (exp_step ? high_next : high) begin
      result = {negative_1, 8'hFF, 23'b0};
    end else begin
      result = {negative_1, exp_step ? biased_next[7:0] : biased[7:0], fraction + {22'b0, round_up}};
    end
  end

  always_ff @(posedge clk) begin
    out_fp32 <= result;
  end

endmodule
