// Two-entry output FIFO of result blocks: a tail filled a quarter block at a time and the output register.
module dpa_result_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_sync_n,        // reset synchronizer output, low from the pin's assertion
  input  logic         scan_en,

  // writer
  output logic         space,             // the tail is free after this edge
  input  logic         write_valid,
  input  logic [1:0]   write_quarter,
  input  logic [63:0]  write_data,
  input  logic [7:0]   write_exp,
  input  logic         write_done,        // the last quarter is written at this edge

  // result port
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  output logic [7:0]   res_exp
);

  logic       head_full;
  logic       tail_full;
  logic       take;
  logic       move;
  logic       head_clk;
  logic [7:0] tail_exp;

  // The output register takes the tail whenever it is empty or being taken,
  // so res_data comes straight from a register.
  assign take  = head_full & res_ready;
  assign move  = tail_full & (~head_full | take);
  assign space = ~tail_full | move;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_full <= 1'b0;
      tail_full <= 1'b0;
    end else begin
      head_full <= move | (head_full & ~take);
      tail_full <= write_done | (tail_full & ~move);
    end
  end

  // TAIL
  logic [255:0] tail_data;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic        quarter_clk;
    logic [63:0] quarter;

    dpa_clock_gate u_gate_quarter (
      .clk         (clk),
      .enable      (write_valid & (write_quarter == 2'(q))),
      .test_enable (scan_en),
      .gated_clk   (quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      quarter <= write_data;
    end

    assign tail_data[64*q +: 64] = quarter;
  end

  always_ff @(posedge clk) begin
    if (write_valid && write_quarter == 2'd0) begin
      tail_exp <= write_exp;
    end
  end

  // OUTPUT REGISTER
  dpa_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    res_data <= tail_data;
    res_exp  <= tail_exp;
  end

  // The reset synchronizer asserts at once, so res_valid drops with rst_n.
  assign res_valid = head_full & rst_sync_n;

endmodule
