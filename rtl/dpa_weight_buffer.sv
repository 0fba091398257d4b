// Weight block of one lane: four parity-protected words and the block exponent.
module dpa_weight_buffer (
  input  logic        clk,
  input  logic        freeze,
  input  logic        test_enable,
  input  logic        write,
  input  logic [1:0]  write_word,
  input  logic [63:0] write_data,
  input  logic [7:0]  write_par,
  input  logic [7:0]  write_exp,
  input  logic        write_exp_par,
  input  logic [1:0]  read_word,
  input  logic        read_flip,             // inverts bit 0 of the word as read
  output logic [63:0] read_data,
  output logic [7:0]  read_exp,
  output logic        read_exp_par,
  output logic        parity_error
);

  // WORD STORAGE
  logic [3:0][63:0] word_data;
  logic [3:0][7:0]  word_par;

  for (genvar word = 0; word < 4; word++) begin : g_word
    logic        word_clk;
    logic [63:0] data;
    logic [7:0]  parity;

    dpa_clock_gate u_gate (
      .clk         (clk),
      .enable      (~freeze & write & (write_word == 2'(word))),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      data   <= write_data;
      parity <= write_par;
    end

    assign word_data[word] = data;
    assign word_par[word]  = parity;
  end

  // EXPONENT STORAGE
  logic exp_clk;

  dpa_clock_gate u_gate_exp (
    .clk         (clk),
    .enable      (~freeze & write & (write_word == 2'd0)),
    .test_enable (test_enable),
    .gated_clk   (exp_clk)
  );

  always_ff @(posedge exp_clk) begin
    read_exp     <= write_exp;
    read_exp_par <= write_exp_par;
  end

  // READ AND PARITY CHECK
  logic [7:0] byte_ok;
  logic [7:0] read_par;

  assign read_data = word_data[read_word] ^ {63'b0, read_flip};
  assign read_par  = word_par[read_word];

  for (genvar element = 0; element < 8; element++) begin : g_parity
    assign byte_ok[element] = ^{read_data[8*element +: 8], read_par[element]};
  end

  assign parity_error = ~(&byte_ok) | ~(^{read_exp, read_exp_par});

endmodule
