package dpa_reference_pkg;

  localparam int TILES = 8;
  localparam int LANES = 3;
  localparam int WORDS = 4;
  localparam int BLOCK_RESULTS = 32;
  localparam longint RAIL = 64'sh0000_7FFF_FFFF_FFFF;   // 2^47 - 1

  typedef logic signed [127:0] wide_t;

  // PARTIAL SUM OF EIGHT PRODUCTS
  function automatic int partial_sum(input logic [63:0] activation, input logic [63:0] weight);
    int sum;
    sum = 0;
    for (int i = 0; i < 8; i++) begin
      sum += int'($signed(activation[8*i +: 8])) * int'($signed(weight[8*i +: 8]));
    end
    return sum;
  endfunction

  // ALIGNMENT BY s = ea + ew - E
  function automatic longint align(input int partial, input int shift, output bit saturated);
    wide_t value;
    saturated = 1'b0;
    value = partial;
    if (shift < 0) begin
      value = value >>> (shift < -100 ? 100 : -shift);
      return longint'(value);
    end
    if (partial == 0) begin
      return 0;
    end

    // Shifts past 64 saturate every nonzero sum, so the wide value never wraps.
    if (shift > 64) begin
      saturated = 1'b1;
      return partial > 0 ? RAIL : -RAIL;
    end
    value = value <<< shift;
    if (value > wide_t'(RAIL)) begin
      saturated = 1'b1;
      return RAIL;
    end
    if (value < -wide_t'(RAIL)) begin
      saturated = 1'b1;
      return -RAIL;
    end
    return longint'(value);
  endfunction

  // SATURATING ACCUMULATION
  function automatic longint accumulate(input longint sum, input longint addend, output bit saturated);
    longint total;
    total = sum + addend;
    saturated = 1'b0;
    if (total > RAIL) begin
      saturated = 1'b1;
      return RAIL;
    end
    if (total < -RAIL) begin
      saturated = 1'b1;
      return -RAIL;
    end
    return total;
  endfunction

  // FP32 READOUT OF A x 2^(E - 254)
  function automatic logic [31:0] to_fp32(input longint value, input int ref_exp);
    logic sign;
    logic [63:0] magnitude;
    logic [63:0] kept;
    logic [63:0] rest;
    logic [63:0] half;
    int top;
    int exponent;
    if (value == 0) begin
      return 32'd0;
    end
    sign = value < 0;
    magnitude = sign ? 64'(-value) : 64'(value);
    top = 63;
    while (!magnitude[top]) begin
      top--;
    end

    // round to 24 significant bits, nearest even
    if (top <= 23) begin
      kept = magnitude << (23 - top);
    end else begin
      kept = magnitude >> (top - 23);
      rest = magnitude & ((64'd1 << (top - 23)) - 64'd1);
      half = 64'd1 << (top - 24);
      if (rest > half || (rest == half && kept[0])) begin
        kept = kept + 64'd1;
      end
      if (kept[24]) begin
        kept = kept >> 1;
        top++;
      end
    end

    // flush and overflow on the rounded exponent
    exponent = top + ref_exp - 127;
    if (exponent < 1) begin
      return 32'd0;
    end
    if (exponent > 254) begin
      return {sign, 8'hFF, 23'd0};
    end
    return {sign, exponent[7:0], kept[22:0]};
  endfunction

  // QUANTIZER: {res_exp, res_data} OF 32 RESULTS
  function automatic logic [263:0] quantize(input logic [31:0] results [BLOCK_RESULTS]);
    logic [263:0] block;
    logic [63:0] significand;
    logic [63:0] quotient;
    logic [63:0] rest;
    logic [63:0] half;
    int largest;
    int shared;
    int exponent;
    int shift;
    int element;
    largest = 0;
    for (int j = 0; j < BLOCK_RESULTS; j++) begin
      exponent = int'(results[j][30:23]);
      if (exponent > largest) begin
        largest = exponent;
      end
    end
    shared = largest > 6 ? largest - 6 : 0;
    block = '0;
    block[263:256] = shared[7:0];

    for (int j = 0; j < BLOCK_RESULTS; j++) begin
      exponent = int'(results[j][30:23]);
      if (exponent == 255) begin
        element = 127;
      end else if (exponent == 0) begin
        element = 0;
      end else begin
        significand = {40'd0, 1'b1, results[j][22:0]};
        shift = 23 - (exponent - shared);
        if (shift > 40) begin
          quotient = 64'd0;
        end else begin
          quotient = significand >> shift;
          rest = significand & ((64'd1 << shift) - 64'd1);
          half = 64'd1 << (shift - 1);
          if (rest > half || (rest == half && quotient[0])) begin
            quotient = quotient + 64'd1;
          end
        end
        element = quotient > 64'd127 ? 127 : int'(quotient);
      end
      if (results[j][31]) begin
        element = -element;
      end
      block[8*j +: 8] = element[7:0];
    end
    return block;
  endfunction

  // ODD BYTE PARITY OF AN OPERAND BEAT
  function automatic logic [8:0] beat_parity(input logic [63:0] data, input logic [7:0] exponent);
    logic [8:0] parity;
    for (int i = 0; i < 8; i++) begin
      parity[i] = ~^data[8*i +: 8];
    end
    parity[8] = ~^exponent;
    return parity;
  endfunction

endpackage
