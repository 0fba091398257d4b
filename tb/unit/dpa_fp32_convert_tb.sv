// Unit testbench of the FP32 converter against an integer model of the rounding.
module dpa_fp32_convert_tb;

  localparam int     LATENCY = 2;
  localparam real    PERIOD  = 1.0;
  localparam longint RAIL    = (longint'(1) <<< 47) - 1;

  logic        clk;
  logic        rst;
  logic        in_valid;
  logic [47:0] in_acc;
  logic [8:0]  in_ref_exp;
  logic [1:0]  in_lane;
  logic        out_valid;
  logic [31:0] out_fp32;
  logic [1:0]  out_lane;

  dpa_fp32_convert dut (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_acc     (in_acc),
    .in_ref_exp (in_ref_exp),
    .in_lane    (in_lane),
    .out_valid  (out_valid),
    .out_fp32   (out_fp32),
    .out_lane   (out_lane)
  );

  initial clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // REFERENCE MODEL
  // Rounds the magnitude to 24 significant bits first, then judges the exponent.
  function automatic logic [31:0] convert(input longint value, input int ref_exp, output int biased);
    longint magnitude;
    longint kept;
    longint dropped;
    longint half;
    int     leading;
    int     shift;
    bit     sign;
    biased = 0;
    if (value == 0) begin
      return 32'h0;
    end
    sign      = value < 0;
    magnitude = sign ? -value : value;
    leading   = 0;
    for (int position = 0; position < 48; position++) begin
      if (magnitude[position]) begin
        leading = position;
      end
    end
    if (leading <= 23) begin
      kept = magnitude <<< (23 - leading);
    end else begin
      shift   = leading - 23;
      kept    = magnitude >>> shift;
      dropped = magnitude & ((longint'(1) <<< shift) - 1);
      half    = longint'(1) <<< (shift - 1);
      if (dropped > half || (dropped == half && kept[0])) begin
        kept++;
      end
      if (kept == (longint'(1) <<< 24)) begin
        kept = kept >>> 1;
        leading++;
      end
    end
    biased = leading + ref_exp - 127;
    if (biased < 1) begin
      return 32'h0;
    end
    if (biased > 254) begin
      return {sign, 8'hFF, 23'b0};
    end
    return {sign, 8'(biased), kept[22:0]};
  endfunction

  // STIMULUS
  // Every value lies between -2^47 and 2^47 - 1.
  function automatic longint random_value();
    int     length;
    longint value;
    case ($urandom_range(11))
      0:       return 0;
      1:       return RAIL;
      2:       return -RAIL;
      3:       return -(RAIL + 1);
      4:       return (longint'(1) <<< $urandom_range(46)) * (($urandom_range(1) == 1) ? -1 : 1);
      5:       return ((longint'(1) <<< $urandom_range(46)) + longint'($urandom_range(2)) - 1) * (($urandom_range(1) == 1) ? -1 : 1);
      6: begin
        // Ties and near ties at the rounding point
        length = $urandom_range(25, 46);
        value  = (longint'(1) <<< length) | (longint'($urandom) << (length - 24)) | (longint'(1) <<< (length - 25));
        value  = value & ((longint'(1) <<< (length + 1)) - 1);
        if ($urandom_range(1) == 1) begin
          value = value + longint'($urandom_range(2)) - 1;
        end
        return ($urandom_range(1) == 1) ? -value : value;
      end
      7: begin
        // All ones below the leading bit, which rounds up into the next power of two
        length = $urandom_range(24, 47);
        value  = (longint'(1) <<< length) - 1;
        return ($urandom_range(1) == 1) ? -value : value;
      end
      default: begin
        length = $urandom_range(1, 47);
        value  = {$urandom, $urandom};
        value  = value & ((longint'(1) <<< length) - 1);
        return ($urandom_range(1) == 1) ? -value : value;
      end
    endcase
  endfunction

  // References that put the result near the underflow and overflow limits now and then.
  function automatic int random_ref_exp(input longint value);
    int leading;
    longint magnitude;
    magnitude = (value < 0) ? -value : value;
    leading   = 0;
    for (int position = 0; position < 48; position++) begin
      if (magnitude[position]) begin
        leading = position;
      end
    end
    case ($urandom_range(5))
      0: return 127 - leading + int'($urandom_range(3)) - 1;
      1: return 381 - leading + int'($urandom_range(3)) - 1;
      2: return (127 - leading < 0) ? 0 : 127 - leading;
      default: return $urandom_range(511);
    endcase
  endfunction

  // CHECKING
  typedef struct {
    logic [31:0] expected;
    logic [1:0]  lane;
    int          biased;
    longint      value;
    int          ref_exp;
  } result_t;

  result_t pending [$];
  int      errors;
  int      checked;
  int      underflows;
  int      overflows;
  int      valid_history;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  task automatic check_output();
    result_t     entry;
    if (!out_valid) begin
      return;
    end
    if (pending.size() == 0) begin
      fail("a result with no conversion in flight");
      return;
    end
    entry = pending.pop_front();
    checked++;
    if (out_fp32 !== entry.expected || out_lane !== entry.lane) begin
      fail($sformatf("A %0d E %0d gave %h lane %0d, expected %h lane %0d", entry.value, entry.ref_exp, out_fp32, out_lane,
                     entry.expected, entry.lane));
    end
    if (entry.biased < 1) begin
      underflows++;
    end
    if (entry.biased > 254) begin
      overflows++;
    end
  endtask

  initial begin
    longint  value;
    int      ref_exp;
    result_t entry;
    errors        = 0;
    checked       = 0;
    underflows    = 0;
    overflows     = 0;
    valid_history = 0;
    rst           = 1'b1;
    in_valid      = 1'b0;
    in_acc        = '0;
    in_ref_exp    = '0;
    in_lane       = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    for (int cycle = 0; cycle < 200000; cycle++) begin
      @(negedge clk);
      check_output();
      // The result of a conversion leaves exactly LATENCY edges after it was taken.
      if (out_valid != valid_history[LATENCY-1]) begin
        fail("result valid out of step with the input");
      end
      in_valid = $urandom_range(3) != 0;
      if (in_valid) begin
        value          = random_value();
        ref_exp        = random_ref_exp(value);
        in_acc         = 48'(value);
        in_ref_exp     = 9'(ref_exp);
        in_lane        = 2'($urandom);
        entry.value    = value;
        entry.ref_exp  = ref_exp;
        entry.lane     = in_lane;
        entry.expected = convert(value, ref_exp, entry.biased);
        pending.push_back(entry);
      end else begin
        in_acc = 48'({$urandom, $urandom});
      end
      valid_history = (valid_history << 1) | int'(in_valid);
    end
    repeat (LATENCY + 1) begin
      @(negedge clk);
      check_output();
      in_valid = 1'b0;
    end
    if (pending.size() != 0) begin
      fail("conversions left in flight");
    end

    $display("%0d conversions checked, %0d underflows, %0d overflows", checked, underflows, overflows);
    if (underflows == 0 || overflows == 0) begin
      fail("a limit was never reached");
    end
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors == 0) begin
      $display("CONVERT TEST PASS");
    end else begin
      $display("CONVERT TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
