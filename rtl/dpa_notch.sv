// Per-tile broadcast register, hold and freeze control, result collector and error relay.
module dpa_notch #(
  parameter int LANES = 3,
  parameter int TILE  = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // spine register T1
  input  logic        t1_valid,
  input  logic [63:0] t1_data,
  input  logic [7:0]  t1_exp,
  input  logic [8:0]  t1_par,
  input  logic        t1_load,
  input  logic [2:0]  t1_tile,
  input  logic [1:0]  t1_lane,
  input  logic [1:0]  t1_word,
  input  logic        t1_first,
  input  logic        t1_last,

  // array control
  input  logic        rpl_any,            // OR of every tile's rpl_req
  input  logic        freeze_global,
  input  logic        freeze_own,
  input  logic        inject_enable,
  input  logic        job_start,
  input  logic [8:0]  job_ref_exp,
  input  logic [3:0]  inject_site,
  input  logic [1:0]  inject_lane,
  input  logic        inject_persist,

  // tile ports
  output logic        tile_rst,
  output logic        bc_valid,
  output logic [63:0] bc_data,
  output logic [7:0]  bc_exp,
  output logic [8:0]  bc_par,
  output logic        bc_load,
  output logic [1:0]  bc_lane,
  output logic [1:0]  bc_word,
  output logic        bc_first,
  output logic        bc_last,
  output logic        bc_inject,
  output logic        bc_spar,
  output logic [8:0]  cfg_ref_exp,
  output logic [3:0]  cfg_inj_site,
  output logic [1:0]  cfg_inj_lane,
  output logic        cfg_inj_persist,
  output logic        tile_freeze,
  input  logic        tile_rpl_req,
  input  logic        tile_fatal,
  input  logic        tile_busy,
  input  logic        tile_inj_held,
  input  logic        tile_err_valid,
  input  logic [3:0]  tile_err_kind,
  input  logic [1:0]  tile_err_lane,
  input  logic        tile_rs_valid,
  input  logic [1:0]  tile_rs_lane,
  input  logic [31:0] tile_rs_data,
  input  logic        tile_rs_sat,

  // towards the south strip
  output logic        res_valid,
  output logic [8:0]  res_index,          // result number modulo 512
  output logic [1:0]  res_lane,
  output logic [17:0] res_entry,
  output logic        res_sat,
  output logic        err_valid,
  output logic [3:0]  err_kind,
  output logic [1:0]  err_lane,
  output logic        fatal,
  output logic        pending,
  output logic        inject_free         // the tile has taken the armed INJECT fields
);

  localparam int RUN_RESULTS = 8 * LANES;

  // HOLD AND FREEZE
  // The tile freeze register selects the tile's own freeze while it replays,
  // so a replaying tile is stopped only when its next results have no buffer.
  logic hold;
  logic broadcast_freeze;
  logic advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold             <= 1'b0;
      broadcast_freeze <= 1'b0;
      tile_freeze      <= 1'b0;
      tile_rst         <= 1'b1;
    end else begin
      hold             <= rpl_any;
      broadcast_freeze <= freeze_global;
      tile_freeze      <= tile_rpl_req ? freeze_own : freeze_global;
      tile_rst         <= 1'b0;
    end
  end

  assign advance = ~hold & ~broadcast_freeze;

  // BROADCAST REGISTER T2
  logic        t2_valid;
  logic        t2_clk;
  logic [63:0] t2_data;
  logic [7:0]  t2_exp;
  logic [8:0]  t2_par;
  logic        t2_load;
  logic [2:0]  t2_tile;
  logic [1:0]  t2_lane;
  logic [1:0]  t2_word;
  logic        t2_first;
  logic        t2_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      t2_valid <= 1'b0;
    end else if (advance) begin
      t2_valid <= t1_valid;
    end
  end

  dpa_clock_gate u_gate_t2 (
    .clk         (clk),
    .enable      (advance & t1_valid),
    .test_enable (scan_en),
    .gated_clk   (t2_clk)
  );

  always_ff @(posedge t2_clk) begin
    t2_data  <= t1_data;
    t2_exp   <= t1_exp;
    t2_par   <= t1_par;
    t2_load  <= t1_load;
    t2_tile  <= t1_tile;
    t2_lane  <= t1_lane;
    t2_word  <= t1_word;
    t2_first <= t1_first;
    t2_last  <= t1_last;
  end

  // SIDEBAND DECODE
  // A LOAD beat reaches only its own tile. The hold and freeze registers mask
  // bc_valid here, so no tile captures a beat that T2 does not release.
  logic for_this_tile;
  logic released;

  assign for_this_tile = ~t2_load | (t2_tile == 3'(TILE));
  assign released      = t2_valid & advance;

  assign bc_valid  = released & for_this_tile;
  assign bc_data   = t2_data;
  assign bc_exp    = t2_exp;
  assign bc_par    = t2_par;
  assign bc_load   = t2_load;
  assign bc_lane   = t2_lane;
  assign bc_word   = t2_word;
  assign bc_first  = t2_first;
  assign bc_last   = t2_last;
  assign bc_spar   = ~^{bc_load, bc_lane, bc_word, bc_first, bc_last, bc_inject};

  // INJECTION MARK
  // An arm reaches the notch two edges after its write, one edge after its
  // fields. The mark waits until the tile has taken those fields, at an edge
  // with no marked beat in its replay buffer, and then goes on the next RUN
  // beat released. The sequencer keeps the same state to clear a one-shot arm.
  logic inject_armed;
  logic inject_used;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_armed <= 1'b0;
      inject_free  <= 1'b0;
      inject_used  <= 1'b0;
    end else begin
      inject_armed <= inject_enable;
      if (!inject_armed) begin
        inject_free <= 1'b0;
        inject_used <= 1'b0;
      end else begin
        if (!tile_inj_held) begin
          inject_free <= 1'b1;
        end
        if (inject_free & released & ~t2_load) begin
          inject_used <= 1'b1;
        end
      end
    end
  end

  assign bc_inject = inject_armed & inject_free & (cfg_inj_persist | ~inject_used) & ~t2_load;

  // JOB CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ref_exp     <= '0;
      cfg_inj_site    <= '0;
      cfg_inj_lane    <= '0;
      cfg_inj_persist <= 1'b0;
    end else begin
      cfg_ref_exp     <= job_ref_exp;
      cfg_inj_site    <= inject_site;
      cfg_inj_lane    <= inject_lane;
      cfg_inj_persist <= inject_persist;
    end
  end

  // RESULT COLLECTOR
  // Results are taken only on the edges that clock the tile, so a result held
  // through a freeze is taken once.
  logic        capture;
  logic        collect_clk;
  logic [8:0]  next_base;
  logic [8:0]  capture_index;
  logic [1:0]  capture_lane;
  logic [31:0] result_data;
  logic        result_sat;

  assign capture = ~tile_freeze;

  always_ff @(posedge clk) begin
    if (rst | job_start) begin
      next_base <= 9'(LANES * TILE);
    end else if (capture & tile_rs_valid & (tile_rs_lane == 2'(LANES - 1))) begin
      next_base <= next_base + 9'(RUN_RESULTS);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= capture & tile_rs_valid;
    end
  end

  dpa_clock_gate u_gate_collect (
    .clk         (clk),
    .enable      (capture & tile_rs_valid),
    .test_enable (scan_en),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    capture_index <= next_base + 9'(tile_rs_lane);
    capture_lane  <= tile_rs_lane;
    result_data   <= tile_rs_data;
    result_sat    <= tile_rs_sat;
  end

  assign res_index = capture_index;
  assign res_lane  = capture_lane;
  assign res_sat   = res_valid & result_sat;

  // Block entry: sign, exponent, hidden bit with seven fraction bits, sticky.
  assign res_entry = {result_data[31],
                      result_data[30:23],
                      (result_data[30:23] != 8'd0),
                      result_data[22:16],
                      (result_data[15:0] != 16'd0)};

  // ERROR AND STATUS RELAY
  // Reports are taken on edges that clock the tile, except the report of a fatal error, which is taken in the
  // first cycle of the fatal state. A replaying tile's own freeze can take hold on the edge of its fatal error
  // and then never lifts, so the report would be lost. It is not taken again once the tile runs.
  logic fatal_report;
  logic fatal_report_taken;

  assign fatal_report = ~capture & tile_err_valid & tile_fatal & ~fatal & ~fatal_report_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      fatal_report_taken <= 1'b0;
    end else if (capture) begin
      fatal_report_taken <= 1'b0;
    end else if (fatal_report) begin
      fatal_report_taken <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid <= 1'b0;
      err_kind  <= '0;
      err_lane  <= '0;
      fatal     <= 1'b0;
      pending   <= 1'b0;
    end else begin
      err_valid <= (capture & tile_err_valid & ~fatal_report_taken) | fatal_report;
      err_kind  <= tile_err_kind;
      err_lane  <= tile_err_lane;
      fatal     <= tile_fatal;
      pending   <= tile_busy | tile_rs_valid | res_valid | tile_rpl_req | t2_valid;
    end
  end

endmodule
