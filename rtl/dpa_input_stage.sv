// Operand input register T0 with its parity check and the op_ready register.
module dpa_input_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_sync_n,         // reset synchronizer output, low from the pin's assertion
  input  logic        scan_en,

  // operand port
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [63:0] op_data,
  input  logic [7:0]  op_exp,
  input  logic [8:0]  op_par,

  // control
  input  logic        take_next,          // the sequencer will take a beat after this edge
  input  logic        rpl_any,
  input  logic        freeze_global,
  output logic        accept,

  // sideband of the accepted beat
  input  logic        sb_load,
  input  logic [2:0]  sb_tile,
  input  logic [1:0]  sb_lane,
  input  logic [1:0]  sb_word,
  input  logic        sb_first,
  input  logic        sb_last,

  // register T0
  output logic        t0_valid,
  output logic        t0_good,            // valid with correct parity
  output logic [63:0] t0_data,
  output logic [7:0]  t0_exp,
  output logic [8:0]  t0_par,
  output logic        t0_load,
  output logic [2:0]  t0_tile,
  output logic [1:0]  t0_lane,
  output logic [1:0]  t0_word,
  output logic        t0_first,
  output logic        t0_last,
  output logic        port_error          // a beat with bad parity left T0
);

  // HOLD, FREEZE AND READY
  // op_ready switches on the same edge as the hold and freeze registers, so a
  // beat is accepted only on an edge at which T0 moves on.
  logic hold;
  logic freeze;
  logic ready;
  logic t0_advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold   <= 1'b0;
      freeze <= 1'b0;
      ready  <= 1'b0;
    end else begin
      hold   <= rpl_any;
      freeze <= freeze_global;
      ready  <= take_next & ~rpl_any & ~freeze_global;
    end
  end

  // The reset synchronizer asserts at once, so op_ready drops with rst_n.
  assign op_ready   = ready & rst_sync_n;
  assign accept     = op_valid & ready;
  assign t0_advance = ~hold & ~freeze;

  // REGISTER T0
  logic t0_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      t0_valid <= 1'b0;
    end else if (t0_advance) begin
      t0_valid <= accept;
    end
  end

  dpa_clock_gate u_gate_t0 (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (t0_clk)
  );

  always_ff @(posedge t0_clk) begin
    t0_data  <= op_data;
    t0_exp   <= op_exp;
    t0_par   <= op_par;
    t0_load  <= sb_load;
    t0_tile  <= sb_tile;
    t0_lane  <= sb_lane;
    t0_word  <= sb_word;
    t0_first <= sb_first;
    t0_last  <= sb_last;
  end

  // PARITY CHECK
  logic [8:0] byte_ok;

  for (genvar i = 0; i < 8; i++) begin : g_parity
    assign byte_ok[i] = ^{t0_data[8*i +: 8], t0_par[i]};
  end

  assign byte_ok[8]  = ^{t0_exp, t0_par[8]};
  assign t0_good     = t0_valid & (&byte_ok);
  assign port_error  = t0_valid & ~(&byte_ok) & t0_advance;

endmodule
