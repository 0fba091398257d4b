// One tile of the array: port register, weight and replay buffers, lanes, verdict and readout.
module dpa_tile
  import dpa_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        bc_valid,
  input  logic [63:0] bc_data,
  input  logic [7:0]  bc_exp,
  input  logic [8:0]  bc_par,
  input  logic        bc_load,
  input  logic [1:0]  bc_lane,
  input  logic [1:0]  bc_word,
  input  logic        bc_first,
  input  logic        bc_last,
  input  logic        bc_inject,
  input  logic        bc_spar,
  input  logic [8:0]  cfg_ref_exp,
  input  logic [3:0]  cfg_inj_site,
  input  logic [1:0]  cfg_inj_lane,
  input  logic        cfg_inj_persist,
  input  logic        freeze,
  output logic        rpl_req,
  output logic        fatal,
  output logic        busy,
  output logic        inj_held,
  output logic        err_valid,
  output logic [3:0]  err_kind,
  output logic [1:0]  err_lane,
  output logic        rs_valid,
  output logic [1:0]  rs_lane,
  output logic [31:0] rs_data,
  output logic        rs_sat
);

  // SCAN
  // Chains are stitched at insertion.
  assign scan_out = '0;

  // RESET REGISTERS
  // Only these registers take the rst port, one copy for each lane and one for
  // the rest of the tile, so the tile enters and leaves reset one edge after rst.
  logic             control_rst;
  logic [LANES-1:0] lane_rst;

  always_ff @(posedge clk) begin
    control_rst <= rst;
    lane_rst    <= {LANES{rst}};
  end

  // TILE CLOCK
  // The gate stays open in reset, so that a reset during a freeze still acts.
  logic tile_clk;

  dpa_clock_gate u_gate_tile (
    .clk         (clk),
    .enable      (~freeze | control_rst),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  // JOB CONFIGURATION
  // On the ungated clock, so that cfg_* written during a freeze are taken
  // before the first beat that the freeze releases. The injection fields are
  // held while a marked beat waits for its verdict or replays, because its
  // fault acts at every stage it passes and again at each reissue. inj_held
  // tells the notch, which marks no beat until the tile has taken the fields.
  logic [8:0] ref_exp;
  logic [3:0] inj_site;
  logic [1:0] inj_lane;
  logic       inj_persist;
  logic       holds_inject;

  always_ff @(posedge clk) begin
    ref_exp <= cfg_ref_exp;
    if (!holds_inject) begin
      inj_site    <= cfg_inj_site;
      inj_lane    <= cfg_inj_lane;
      inj_persist <= cfg_inj_persist;
    end
  end

  // inj_held leaves the tile from a register: low after an edge at which the
  // tile took cfg_inj_*.
  always_ff @(posedge clk) begin
    inj_held <= holds_inject;
  end

  // PORT REGISTER
  logic        port_valid;
  logic        port_clk;
  logic [63:0] port_data;
  logic [7:0]  port_exp;
  logic [8:0]  port_par;
  logic        port_load;
  logic [1:0]  port_lane;
  logic [1:0]  port_word;
  logic        port_first;
  logic        port_last;
  logic        port_inject;
  logic        port_spar;
  logic        port_flip;

  always_ff @(posedge tile_clk) begin
    if (control_rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= bc_valid;
    end
  end

  dpa_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (~freeze & bc_valid),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // Site 15 corrupts the data after the parity bits are taken.
  assign port_flip = bc_inject & ~bc_load & (inj_site == INJ_TILE_PORT);

  always_ff @(posedge port_clk) begin
    port_data   <= bc_data ^ {63'b0, port_flip};
    port_exp    <= bc_exp;
    port_par    <= bc_par;
    port_load   <= bc_load;
    port_lane   <= bc_lane;
    port_word   <= bc_word;
    port_first  <= bc_first;
    port_last   <= bc_last;
    port_inject <= bc_inject;
    port_spar   <= bc_spar;
  end

  // PORT CHECKS
  logic [7:0] port_byte_ok;
  logic       port_error;
  logic       sideband_error;

  for (genvar element = 0; element < 8; element++) begin : g_port_parity
    assign port_byte_ok[element] = ^{port_data[8*element +: 8], port_par[element]};
  end

  assign port_error     = port_valid & (~(&port_byte_ok) | ~(^{port_exp, port_par[8]}));
  assign sideband_error = port_valid & ~(^{port_load, port_lane, port_word, port_first, port_last, port_inject, port_spar});

  // REPLAY BUFFER
  logic        push;
  logic        pass;
  logic [3:0]  head;
  logic [3:0]  count_next;
  logic        head_last;
  logic        head_inject;
  logic [3:0]  reissue_slot;
  logic [63:0] stored_data;
  logic [7:0]  stored_exp;
  logic        stored_exp_par;
  logic [1:0]  stored_word;
  logic        stored_first;
  logic        stored_inject;
  logic        stored_error;

  assign push = bc_valid & ~bc_load & ~control_rst;

  dpa_replay_buffer u_replay_buffer (
    .clk          (clk),
    .tile_clk     (tile_clk),
    .rst          (control_rst),
    .freeze       (freeze),
    .test_enable  (scan_en),
    .push         (push),
    .push_data    (bc_data),
    .push_exp     (bc_exp),
    .push_par     (bc_par),
    .push_lane    (bc_lane),
    .push_word    (bc_word),
    .push_first   (bc_first),
    .push_last    (bc_last),
    .push_inject  (bc_inject),
    .push_spar    (bc_spar),
    .push_flip    (bc_inject & (inj_site == INJ_REPLAY_BUFFER)),
    .pop          (pass),
    .head         (head),
    .count_next   (count_next),
    .head_last    (head_last),
    .head_inject  (head_inject),
    .holds_inject (holds_inject),
    .read_slot    (reissue_slot),
    .read_data    (stored_data),
    .read_exp     (stored_exp),
    .read_exp_par (stored_exp_par),
    .read_word    (stored_word),
    .read_first   (stored_first),
    .read_inject  (stored_inject),
    .parity_error (stored_error)
  );

  // ISSUE
  // New beats issue from the port register, and during a replay every beat comes from the buffer.
  logic        reissue;
  logic        issue_valid;
  logic [63:0] issue_data;
  logic [7:0]  issue_exp;
  logic        issue_exp_par;
  logic [1:0]  issue_word;
  logic        issue_first;
  logic        issue_inject;
  logic        replay_error;

  assign issue_valid   = (port_valid & ~port_load & ~rpl_req) | reissue;
  assign issue_data    = reissue ? stored_data : port_data;
  assign issue_exp     = reissue ? stored_exp : port_exp;
  assign issue_exp_par = reissue ? stored_exp_par : port_par[8];
  assign issue_word    = reissue ? stored_word : port_word;
  assign issue_first   = reissue ? stored_first : port_first;
  assign issue_inject  = issue_valid & (reissue ? stored_inject & inj_persist : port_inject);
  assign replay_error  = reissue & stored_error;

  // WEIGHT BUFFERS AND LANES
  logic                   flush;
  logic [LANES-1:0]       weight_error;
  logic [LANES-1:0]       done_valid;
  logic [LANES-1:0]       done_fail;
  logic [LANES-1:0][3:0]  done_kind;
  logic [LANES-1:0][47:0] done_acc;
  logic [LANES-1:0][1:0]  done_acc_res;
  logic [LANES-1:0]       done_sat;
  logic [LANES-1:0][47:0] checkpoint_acc;
  logic [LANES-1:0][1:0]  checkpoint_acc_res;
  logic [LANES-1:0]       checkpoint_sat;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        selected;
    logic [63:0] weight_data;
    logic [7:0]  weight_exp;
    logic        weight_exp_par;
    logic        weight_parity_error;

    assign selected = issue_inject & (inj_lane == 2'(lane));

    dpa_weight_buffer u_weights (
      .clk           (clk),
      .freeze        (freeze),
      .test_enable   (scan_en),
      .write         (port_valid & port_load & (port_lane == 2'(lane))),
      .write_word    (port_word),
      .write_data    (port_data),
      .write_par     (port_par[7:0]),
      .write_exp     (port_exp),
      .write_exp_par (port_par[8]),
      .read_word     (issue_word),
      .read_flip     (selected & (inj_site == INJ_WEIGHT_BUFFER)),
      .read_data     (weight_data),
      .read_exp      (weight_exp),
      .read_exp_par  (weight_exp_par),
      .parity_error  (weight_parity_error)
    );

    assign weight_error[lane] = issue_valid & weight_parity_error;

    dpa_lane u_lane (
      .clk               (tile_clk),
      .rst               (lane_rst[lane]),
      .test_enable       (scan_en),
      .issue_valid       (issue_valid),
      .issue_act         (issue_data),
      .issue_act_exp     (issue_exp),
      .issue_act_exp_par (issue_exp_par),
      .issue_wgt         (weight_data),
      .issue_wgt_exp     (weight_exp),
      .issue_wgt_exp_par (weight_exp_par),
      .issue_first       (issue_first),
      .issue_inject      (selected & (inj_site < INJ_WEIGHT_BUFFER)),
      .cfg_ref_exp       (ref_exp),
      .cfg_inj_site      (inj_site),
      .flush             (flush),
      .restore           (flush),
      .restore_acc       (checkpoint_acc[lane]),
      .restore_acc_res   (checkpoint_acc_res[lane]),
      .restore_sat       (checkpoint_sat[lane]),
      .done_valid        (done_valid[lane]),
      .done_fail         (done_fail[lane]),
      .done_kind         (done_kind[lane]),
      .done_acc          (done_acc[lane]),
      .done_acc_res      (done_acc_res[lane]),
      .done_sat          (done_sat[lane])
    );
  end

  // VERDICT AND REPLAY CONTROL
  dpa_tile_control #(
    .LANES (LANES)
  ) u_control (
    .clk            (tile_clk),
    .rst            (control_rst),
    .done_valid     (done_valid[0]),
    .done_fail      (done_fail),
    .done_kind      (done_kind),
    .head           (head),
    .head_inject    (head_inject),
    .count_next     (count_next),
    .port_error     (port_error),
    .sideband_error (sideband_error),
    .replay_error   (replay_error),
    .weight_error   (weight_error),
    .cfg_inj_site   (inj_site),
    .flush          (flush),
    .pass           (pass),
    .reissue        (reissue),
    .reissue_slot   (reissue_slot),
    .rpl_req        (rpl_req),
    .fatal          (fatal),
    .err_valid      (err_valid),
    .err_kind       (err_kind),
    .err_lane       (err_lane)
  );

  // CHECKPOINT
  logic checkpoint_clk;

  dpa_clock_gate u_gate_checkpoint (
    .clk         (clk),
    .enable      (~freeze & pass),
    .test_enable (scan_en),
    .gated_clk   (checkpoint_clk)
  );

  always_ff @(posedge checkpoint_clk) begin
    checkpoint_acc     <= done_acc;
    checkpoint_acc_res <= done_acc_res;
    checkpoint_sat     <= done_sat;
  end

  // READOUT
  logic readout_pending;

  dpa_readout #(
    .LANES (LANES)
  ) u_readout (
    .clk          (clk),
    .tile_clk     (tile_clk),
    .rst          (control_rst),
    .freeze       (freeze),
    .test_enable  (scan_en),
    .load         (pass & head_last),
    .load_acc     (done_acc),
    .load_sat     (done_sat),
    .ref_exp      (ref_exp),
    .pending_next (readout_pending),
    .rs_valid     (rs_valid),
    .rs_lane      (rs_lane),
    .rs_data      (rs_data),
    .rs_sat       (rs_sat)
  );

  // BUSY
  always_ff @(posedge tile_clk) begin
    if (control_rst) begin
      busy <= 1'b0;
    end else begin
      busy <= bc_valid | (count_next != 4'd0) | readout_pending;
    end
  end

  // CHECKS
  // The checks start after a reset, so that a random power-up state before it is not judged.
  logic checks_armed = 1'b0;

  always_ff @(posedge tile_clk) begin
    if (control_rst) begin
      checks_armed <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // The checks wait for a reset of three edges, the shortest the top gives, because random
  // power-up values in control_rst and the register before it can fill two. The block is kept
  // out of synthesis so that the tile's netlist stays as frozen.
  logic [1:0] reset_edges = 2'd0;
  logic       long_reset  = 1'b0;

  always_ff @(posedge tile_clk) begin
    if (!control_rst) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
    if (control_rst && reset_edges == 2'd2) begin
      long_reset <= 1'b1;
    end
  end

  assert property (@(posedge tile_clk) disable iff (control_rst || !checks_armed || !long_reset) done_valid == {LANES{done_valid[0]}})
    else $error("lanes out of step");

  assert property (@(posedge tile_clk) disable iff (control_rst || !checks_armed || !long_reset) !(bc_valid && rpl_req && $past(rpl_req)))
    else $error("beat presented more than one edge after rpl_req rose");
`endif

endmodule
