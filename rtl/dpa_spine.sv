// Spine register T1 at the south end of the spine, with its hold and freeze registers.
module dpa_spine (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rpl_any,
  input  logic        freeze_global,

  input  logic        t0_good,
  input  logic [63:0] t0_data,
  input  logic [7:0]  t0_exp,
  input  logic [8:0]  t0_par,
  input  logic        t0_load,
  input  logic [2:0]  t0_tile,
  input  logic [1:0]  t0_lane,
  input  logic [1:0]  t0_word,
  input  logic        t0_first,
  input  logic        t0_last,

  output logic        t1_valid,
  output logic [63:0] t1_data,
  output logic [7:0]  t1_exp,
  output logic [8:0]  t1_par,
  output logic        t1_load,
  output logic [2:0]  t1_tile,
  output logic [1:0]  t1_lane,
  output logic [1:0]  t1_word,
  output logic        t1_first,
  output logic        t1_last
);

  logic hold;
  logic freeze;
  logic advance;
  logic t1_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold   <= 1'b0;
      freeze <= 1'b0;
    end else begin
      hold   <= rpl_any;
      freeze <= freeze_global;
    end
  end

  assign advance = ~hold & ~freeze;

  // A beat with a parity error stops here.
  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid <= 1'b0;
    end else if (advance) begin
      t1_valid <= t0_good;
    end
  end

  dpa_clock_gate u_gate_t1 (
    .clk         (clk),
    .enable      (advance & t0_good),
    .test_enable (scan_en),
    .gated_clk   (t1_clk)
  );

  always_ff @(posedge t1_clk) begin
    t1_data  <= t0_data;
    t1_exp   <= t0_exp;
    t1_par   <= t0_par;
    t1_load  <= t0_load;
    t1_tile  <= t0_tile;
    t1_lane  <= t0_lane;
    t1_word  <= t0_word;
    t1_first <= t0_first;
    t1_last  <= t0_last;
  end

endmodule
