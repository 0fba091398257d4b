// Output quantizer: block buffers, freeze decision, INT8 conversion and the result FIFO.
module dpa_quantizer #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // results from the notches
  input  logic [7:0]   res_valid,
  input  logic [71:0]  res_index,         // nine bits a tile
  input  logic [15:0]  res_lane,          // two bits a tile
  input  logic [143:0] res_entry,         // eighteen bits a tile
  input  logic [7:0]   tile_rpl_req,

  // job boundaries
  input  logic         job_start,
  input  logic         job_close,
  input  logic [15:0]  job_results,
  input  logic         fatal,             // no block is formed after a fatal error

  output logic         busy,
  output logic         freeze_global,
  output logic [7:0]   freeze_own,

  // result port
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [7:0]   out_exp
);

  localparam int RUN_RESULTS = 8 * LANES;
  localparam int LOOKAHEAD   = 4;                          // positions captured but not yet written
  localparam int OWN_BLOCKS  = (3 + LANES - 1) / LANES;    // RUN blocks covering three positions

  // RUN BLOCK GEOMETRY
  function automatic logic [8:0] first_ahead(int tile);
    return 9'((RUN_RESULTS * (LOOKAHEAD / LANES) + LANES * tile + LOOKAHEAD % LANES) % 512);
  endfunction

  // INPUT REGISTERS
  logic [7:0]   in_valid;
  logic [71:0]  in_index;
  logic [15:0]  in_lane;
  logic [143:0] in_entry;
  logic         in_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
    end else begin
      in_valid <= res_valid;
    end
  end

  dpa_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (|res_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_index <= res_index;
    in_lane  <= res_lane;
    in_entry <= res_entry;
  end

  assign busy = |in_valid;

  // JOB BLOCK NUMBERS
  // Block numbers are kept modulo 16, which covers the at most eight blocks
  // between the oldest buffer and any lookahead.
  logic [3:0]  job_base;
  logic [3:0]  next_base;
  logic [3:0]  base;
  logic        job_has_results;
  logic [1:0]  last_slot;
  logic [4:0]  last_fill;
  logic [20:0] job_total;
  logic [3:0]  job_blocks;

  // Only the block count modulo 16 and the fill of the last block are kept.
  assign job_total  = 21'(job_results) * 21'(RUN_RESULTS);
  assign job_blocks = 4'((job_total + 21'd31) >> 5);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_base        <= '0;
      next_base       <= '0;
      job_has_results <= 1'b0;
      last_slot       <= '0;
      last_fill       <= '0;
    end else if (job_start) begin
      job_has_results <= job_results != 16'd0;
      if (job_results != 16'd0) begin
        job_base   <= next_base;
        next_base  <= next_base + job_blocks;
        last_slot  <= next_base[1:0] + job_blocks[1:0] - 2'd1;
        last_fill  <= job_total[4:0];
      end
    end else if (job_close) begin
      job_has_results <= 1'b0;
    end
  end

  // FREEZE DECISION
  // A tile can still deliver the results captured in the two edges before the
  // freeze takes effect, besides those in the collector and input registers,
  // so the lookahead index is the result four positions after the last one
  // written. The global freeze covers tiles that do not replay. A replaying
  // tile follows its own freeze, which looks three positions further, because
  // after rpl_req falls the notch follows the global freeze for two edges
  // before rpl_seen has caught up.
  logic [7:0] rpl_seen;
  logic [7:0] needs_global;
  logic [7:0] needs_own;

  for (genvar t = 0; t < 8; t++) begin : g_lookahead
    logic [8:0] ahead_index;
    logic [1:0] ahead_lane;
    logic [3:0] own_index;
    logic [3:0] ahead_block;
    logic [3:0] own_block;

    always_ff @(posedge clk) begin
      if (rst | job_start) begin
        ahead_index <= first_ahead(t);
        ahead_lane  <= 2'(LOOKAHEAD % LANES);
      end else if (in_valid[t]) begin
        if (ahead_lane == 2'(LANES - 1)) begin
          ahead_index <= ahead_index + 9'(RUN_RESULTS - LANES + 1);
          ahead_lane  <= '0;
        end else begin
          ahead_index <= ahead_index + 9'd1;
          ahead_lane  <= ahead_lane + 2'd1;
        end
      end
    end

    assign own_index   = 4'((ahead_index + 9'(RUN_RESULTS * OWN_BLOCKS)) >> 5);
    assign ahead_block = job_base + ahead_index[8:5] - base;
    assign own_block   = job_base + own_index - base;

    assign needs_global[t] = job_has_results & (ahead_block >= 4'd4);
    assign needs_own[t]    = job_has_results & (own_block >= 4'd4);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rpl_seen      <= '0;
      freeze_global <= 1'b0;
      freeze_own    <= '0;
    end else begin
      rpl_seen      <= tile_rpl_req;
      freeze_global <= |(needs_global & ~rpl_seen);
      freeze_own    <= needs_own;
    end
  end

  // BLOCK BUFFERS
  logic [39:0]  write_position;
  logic [15:0]  write_phase;
  logic [7:0]   slot_valid [4];
  logic [143:0] read_entry [4];
  logic [7:0]   read_filled [4];
  logic [143:0] convert_entry;
  logic [7:0]   convert_filled;
  logic [7:0]   max_exp [4];
  logic [3:0]   complete;
  logic [3:0]   free;
  logic [3:0]   pad_set;
  logic [1:0]   convert_quarter;
  logic [1:0]   read_quarter;

  for (genvar t = 0; t < 8; t++) begin : g_route
    logic [1:0] slot;
    logic [6:0] column_offset;

    assign slot = job_base[1:0] + in_index[9*t + 5 +: 2];
    assign write_position[5*t +: 5] = in_index[9*t +: 5];

    // Result r of tile t is in column r mod 24 = 3t + lane and at position
    // r mod 32, so (column - position) mod 24 is 8 times the block number
    // modulo 3.
    assign column_offset = 7'(LANES * t) + 7'(in_lane[2*t +: 2]) + 7'd48 - 7'(in_index[9*t +: 5]);

    always_comb begin
      case (column_offset)
        7'd32, 7'd56: write_phase[2*t +: 2] = 2'd1;
        7'd40, 7'd64: write_phase[2*t +: 2] = 2'd2;
        default:      write_phase[2*t +: 2] = 2'd0;
      endcase
    end

    for (genvar s = 0; s < 4; s++) begin : g_slot
      assign slot_valid[s][t] = in_valid[t] & (slot == 2'(s));
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_buffer
    assign pad_set[s] = job_close & job_has_results & (last_slot == 2'(s)) & (last_fill != 5'd0);

    dpa_block_buffer #(
      .LANES (LANES)
    ) u_buffer (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .write_valid    (slot_valid[s]),
      .write_lane     (in_lane),
      .write_position (write_position),
      .write_phase    (write_phase),
      .write_entry    (in_entry),
      .free           (free[s]),
      .pad_set        (pad_set[s]),
      .pad_from       (last_fill),
      .read_select    (base[1:0] == 2'(s)),
      .read_quarter   (read_quarter),
      .read_entry     (read_entry[s]),
      .read_filled    (read_filled[s]),
      .max_exp        (max_exp[s]),
      .complete       (complete[s])
    );
  end

  // CONVERSION
  // The oldest block starts once it is complete and its FIFO entry is free.
  // The shared exponent is registered first, then eight elements go out a cycle.
  // Each quarter is read one cycle ahead of its conversion into the read
  // register, the first in the cycle that starts the block, so the buffers'
  // read multiplexer and the element take a cycle each. read_quarter is
  // therefore convert_quarter + 1 while converting, and 0 otherwise.
  logic        converting;
  logic [7:0]  shared_exp;
  logic [8:0]  shift_base;
  logic [7:0]  oldest_max;
  logic        fifo_space;
  logic        start;
  logic        last_quarter;
  logic [63:0] quarter_data;

  assign oldest_max   = max_exp[base[1:0]];
  assign start        = ~converting & complete[base[1:0]] & fifo_space & ~fatal;
  assign last_quarter = converting & (convert_quarter == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      converting      <= 1'b0;
      convert_quarter <= '0;
      read_quarter    <= '0;
      shared_exp      <= '0;
      shift_base      <= '0;
      base            <= '0;
    end else begin
      if (start) begin
        converting      <= 1'b1;
        convert_quarter <= '0;
        read_quarter    <= 2'd1;
        shared_exp      <= (oldest_max > 8'd6) ? oldest_max - 8'd6 : 8'd0;
        shift_base      <= (oldest_max > 8'd6) ? {1'b0, oldest_max} + 9'd1 : 9'd7;
      end else if (converting) begin
        convert_quarter <= convert_quarter + 2'd1;
        if (read_quarter != 2'd0) begin
          read_quarter <= read_quarter + 2'd1;
        end
        if (last_quarter) begin
          converting <= 1'b0;
          base       <= base + 4'd1;
        end
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_free
    assign free[s] = last_quarter & (base[1:0] == 2'(s));
  end

  // READ REGISTER
  logic read_clk;

  dpa_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (start | (read_quarter != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    convert_entry  <= read_entry[0] | read_entry[1] | read_entry[2] | read_entry[3];
    convert_filled <= read_filled[0] | read_filled[1] | read_filled[2] | read_filled[3];
  end

  for (genvar e = 0; e < 8; e++) begin : g_element
    dpa_quant_element u_element (
      .entry      (convert_entry[18*e +: 18]),
      .filled     (convert_filled[e]),
      .shift_base (shift_base),
      .element    (quarter_data[8*e +: 8])
    );
  end

  // OUTPUT FIFO
  dpa_result_fifo u_fifo (
    .clk           (clk),
    .rst           (rst),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .space         (fifo_space),
    .write_valid   (converting),
    .write_quarter (convert_quarter),
    .write_data    (quarter_data),
    .write_exp     (shared_exp),
    .write_done    (last_quarter),
    .res_valid     (out_valid),
    .res_ready     (out_ready),
    .res_data      (out_data),
    .res_exp       (out_exp)
  );

  // CHECKS
  // The checks start at the first reset, so that a random power-up state before it is not judged.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_check
    logic [3:0] distance;

    assign distance = job_base + in_index[9*t + 5 +: 4] - base;

    assert property (@(posedge clk) disable iff (rst || !checks_armed) !in_valid[t] || distance < 4'd4)
      else $error("result for an output block with no buffer");
  end

endmodule
