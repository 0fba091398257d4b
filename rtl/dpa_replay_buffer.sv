// Activation replay buffer holding every RUN beat from its arrival until its verdict passes.
module dpa_replay_buffer
  import dpa_pkg::*;
(
  input  logic        clk,                   // free-running, for the entry gates
  input  logic        tile_clk,              // behind the freeze gate
  input  logic        rst,
  input  logic        freeze,
  input  logic        test_enable,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic [7:0]  push_exp,
  input  logic [8:0]  push_par,
  input  logic [1:0]  push_lane,
  input  logic [1:0]  push_word,
  input  logic        push_first,
  input  logic        push_last,
  input  logic        push_inject,
  input  logic        push_spar,
  input  logic        push_flip,             // inverts bit 0 of the stored data
  input  logic        pop,
  output logic [3:0]  head,
  output logic [3:0]  count_next,
  output logic        head_last,
  output logic        head_inject,
  output logic        holds_inject,          // an unverified entry carries the injection mark
  input  logic [3:0]  read_slot,
  output logic [63:0] read_data,
  output logic [7:0]  read_exp,
  output logic        read_exp_par,
  output logic [1:0]  read_word,
  output logic        read_first,
  output logic        read_inject,
  output logic        parity_error
);

  localparam int DEPTH = REPLAY_DEPTH;

  // POINTERS
  logic [3:0] tail;
  logic [3:0] count;

  function automatic logic [3:0] next_slot(input logic [3:0] slot);
    return (slot == 4'(DEPTH - 1)) ? 4'd0 : slot + 4'd1;
  endfunction

  assign count_next = count + {3'b0, push} - {3'b0, pop};

  always_ff @(posedge tile_clk) begin
    if (rst) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        head <= next_slot(head);
      end
      if (push) begin
        tail <= next_slot(tail);
      end
      count <= count_next;
    end
  end

  // ENTRIES
  logic [DEPTH-1:0][63:0] entry_data;
  logic [DEPTH-1:0][7:0]  entry_exp;
  logic [DEPTH-1:0][8:0]  entry_par;
  logic [DEPTH-1:0][1:0]  entry_lane;
  logic [DEPTH-1:0][1:0]  entry_word;
  logic [DEPTH-1:0]       entry_first;
  logic [DEPTH-1:0]       entry_last;
  logic [DEPTH-1:0]       entry_inject;
  logic [DEPTH-1:0]       entry_spar;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;
    logic [7:0]  exponent;
    logic [8:0]  parity;
    logic [1:0]  lane;
    logic [1:0]  word;
    logic        first;
    logic        last;
    logic        inject;
    logic        sideband_parity;

    dpa_clock_gate u_gate (
      .clk         (clk),
      .enable      (~freeze & push & (tail == 4'(slot))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data            <= push_data ^ {63'b0, push_flip};
      exponent        <= push_exp;
      parity          <= push_par;
      lane            <= push_lane;
      word            <= push_word;
      first           <= push_first;
      last            <= push_last;
      inject          <= push_inject;
      sideband_parity <= push_spar;
    end

    assign entry_data[slot]   = data;
    assign entry_exp[slot]    = exponent;
    assign entry_par[slot]    = parity;
    assign entry_lane[slot]   = lane;
    assign entry_word[slot]   = word;
    assign entry_first[slot]  = first;
    assign entry_last[slot]   = last;
    assign entry_inject[slot] = inject;
    assign entry_spar[slot]   = sideband_parity;
  end

  // VERDICT TAGS
  // Verdicts arrive in beat order and a pass releases the head, so every verdict belongs to the head entry.
  assign head_last   = entry_last[head];
  assign head_inject = entry_inject[head];

  // MARKED ENTRIES
  logic [DEPTH-1:0] entry_valid;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_valid
    logic [3:0] offset;

    assign offset            = (4'(slot) >= head) ? 4'(slot) - head : 4'(slot) + 4'(DEPTH) - head;
    assign entry_valid[slot] = offset < count;
  end

  assign holds_inject = |(entry_valid & entry_inject);

  // REISSUE READ
  logic [8:0] read_par;
  logic [1:0] read_lane;
  logic       read_last;
  logic       read_spar;
  logic [7:0] byte_ok;

  assign read_data    = entry_data[read_slot];
  assign read_exp     = entry_exp[read_slot];
  assign read_par     = entry_par[read_slot];
  assign read_exp_par = read_par[8];
  assign read_lane    = entry_lane[read_slot];
  assign read_word    = entry_word[read_slot];
  assign read_first   = entry_first[read_slot];
  assign read_last    = entry_last[read_slot];
  assign read_inject  = entry_inject[read_slot];
  assign read_spar    = entry_spar[read_slot];

  for (genvar element = 0; element < 8; element++) begin : g_parity
    assign byte_ok[element] = ^{read_data[8*element +: 8], read_par[element]};
  end

  // A stored entry is always a RUN beat, so its load bit is zero under the sideband parity.
  assign parity_error = ~(&byte_ok)
                      | ~(^{read_exp, read_par[8]})
                      | ~(^{1'b0, read_lane, read_word, read_first, read_last, read_inject, read_spar});

  // CHECKS
  // The checks start at the first reset, so that a random power-up state before it is not judged.
  logic checks_armed = 1'b0;

  always_ff @(posedge tile_clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge tile_clk) disable iff (rst || !checks_armed) !(push && !pop && count == 4'(DEPTH)))
    else $error("replay buffer holds more than %0d unverified beats", DEPTH);

  assert property (@(posedge tile_clk) disable iff (rst || !checks_armed) !(pop && count == 4'd0))
    else $error("replay buffer released an empty entry");

endmodule
