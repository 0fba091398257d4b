// Top level of the dot-product array: operand input, broadcast, eight tiles, quantizer and register port.
module rufiji_dpa (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // operand input
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [63:0]  op_data,
  input  logic [7:0]   op_exp,
  input  logic [8:0]   op_par,

  // result output
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  output logic [7:0]   res_exp,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // test
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Lanes per tile, the default of dpa_tile.
  localparam int LANES = 3;

  // SCAN
  // Chains are stitched at insertion.
  assign scan_out = '0;

  // RESETS
  logic rst_sync_n;
  logic rst;
  logic reg_rst_sync_n;
  logic reg_rst;

  dpa_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_sync_n)
  );

  dpa_reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_rst_sync_n)
  );

  // The core reset in reg_clk, so that the register front end learns of it
  // before it can acknowledge an access that the reset undoes.
  logic core_live;

  dpa_reset_sync u_core_rst_reg_sync (
    .clk       (reg_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_live)
  );

  // The core reset is held one edge past the synchronizer's release. Each tile
  // registers its reset once more, so the top must not sample a tile's outputs
  // before their first reset edge, even after the shortest rst_n pulse.
  logic rst_hold;

  always_ff @(posedge clk) begin
    rst_hold <= ~rst_sync_n;
  end

  assign rst     = ~rst_sync_n | rst_hold;
  assign reg_rst = ~reg_rst_sync_n;

  // TILE SIGNALS
  logic        tile_rst    [8];
  logic        bc_valid    [8];
  logic [63:0] bc_data     [8];
  logic [7:0]  bc_exp      [8];
  logic [8:0]  bc_par      [8];
  logic        bc_load     [8];
  logic [1:0]  bc_lane     [8];
  logic [1:0]  bc_word     [8];
  logic        bc_first    [8];
  logic        bc_last     [8];
  logic        bc_inject   [8];
  logic        bc_spar     [8];
  logic [8:0]  cfg_ref_exp [8];
  logic [3:0]  cfg_site    [8];
  logic [1:0]  cfg_lane    [8];
  logic        cfg_persist [8];
  logic        tile_freeze [8];
  logic [7:0]  rpl_req;
  logic [7:0]  tile_fatal;
  logic        tile_busy   [8];
  logic [7:0]  inj_held;
  logic        err_valid   [8];
  logic [3:0]  err_kind    [8];
  logic [1:0]  err_lane    [8];
  logic        rs_valid    [8];
  logic [1:0]  rs_lane     [8];
  logic [31:0] rs_data     [8];
  logic        rs_sat      [8];
  logic [1:0]  tile_scan_out [8];

  // NOTCH OUTPUTS
  logic [7:0]   collect_valid;
  logic [71:0]  collect_index;
  logic [15:0]  collect_lane;
  logic [143:0] collect_entry;
  logic [7:0]   collect_sat;
  logic [7:0]   relay_err_valid;
  logic [31:0]  relay_err_kind;
  logic [15:0]  relay_err_lane;
  logic [7:0]   relay_fatal;
  logic [7:0]   relay_pending;
  logic [7:0]   inject_free;

  // REPLAY GATHER
  // The OR of every rpl_req reaches all hold registers in one cycle.
  logic rpl_any;

  assign rpl_any = |rpl_req;

  // INPUT STAGE
  logic        take_next;
  logic        accept;
  logic        freeze_global;
  logic [7:0]  freeze_own;
  logic        sb_load;
  logic [2:0]  sb_tile;
  logic [1:0]  sb_lane;
  logic [1:0]  sb_word;
  logic        sb_first;
  logic        sb_last;
  logic        t0_valid;
  logic        t0_good;
  logic [63:0] t0_data;
  logic [7:0]  t0_exp;
  logic [8:0]  t0_par;
  logic        t0_load;
  logic [2:0]  t0_tile;
  logic [1:0]  t0_lane;
  logic [1:0]  t0_word;
  logic        t0_first;
  logic        t0_last;
  logic        port_error;

  dpa_input_stage u_input (
    .clk           (clk),
    .rst           (rst),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op_data       (op_data),
    .op_exp        (op_exp),
    .op_par        (op_par),
    .take_next     (take_next),
    .rpl_any       (rpl_any),
    .freeze_global (freeze_global),
    .accept        (accept),
    .sb_load       (sb_load),
    .sb_tile       (sb_tile),
    .sb_lane       (sb_lane),
    .sb_word       (sb_word),
    .sb_first      (sb_first),
    .sb_last       (sb_last),
    .t0_valid      (t0_valid),
    .t0_good       (t0_good),
    .t0_data       (t0_data),
    .t0_exp        (t0_exp),
    .t0_par        (t0_par),
    .t0_load       (t0_load),
    .t0_tile       (t0_tile),
    .t0_lane       (t0_lane),
    .t0_word       (t0_word),
    .t0_first      (t0_first),
    .t0_last       (t0_last),
    .port_error    (port_error)
  );

  // SPINE
  logic        t1_valid;
  logic [63:0] t1_data;
  logic [7:0]  t1_exp;
  logic [8:0]  t1_par;
  logic        t1_load;
  logic [2:0]  t1_tile;
  logic [1:0]  t1_lane;
  logic [1:0]  t1_word;
  logic        t1_first;
  logic        t1_last;

  dpa_spine u_spine (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rpl_any       (rpl_any),
    .freeze_global (freeze_global),
    .t0_good       (t0_good),
    .t0_data       (t0_data),
    .t0_exp        (t0_exp),
    .t0_par        (t0_par),
    .t0_load       (t0_load),
    .t0_tile       (t0_tile),
    .t0_lane       (t0_lane),
    .t0_word       (t0_word),
    .t0_first      (t0_first),
    .t0_last       (t0_last),
    .t1_valid      (t1_valid),
    .t1_data       (t1_data),
    .t1_exp        (t1_exp),
    .t1_par        (t1_par),
    .t1_load       (t1_load),
    .t1_tile       (t1_tile),
    .t1_lane       (t1_lane),
    .t1_word       (t1_word),
    .t1_first      (t1_first),
    .t1_last       (t1_last)
  );

  // SEQUENCER
  logic        job_write;
  logic        err_write;
  logic        inject_write;
  logic        sat_write;
  logic [7:0]  count_write;
  logic [31:0] write_data;
  logic        job_start;
  logic        job_close;
  logic [15:0] job_results;
  logic [8:0]  job_ref_exp;
  logic [7:0]  inject_enable;
  logic [3:0]  inject_site;
  logic [1:0]  inject_lane;
  logic        inject_persist;
  logic [31:0] job_register;
  logic [31:0] inject_register;
  logic        status_active;
  logic        status_queued;
  logic        status_fatal;
  logic        status_hold;
  logic        status_freeze;
  logic        overrun;
  logic [15:0] jobs_done;
  logic        quantizer_busy;

  dpa_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .job_write       (job_write),
    .inject_write    (inject_write),
    .write_data      (write_data),
    .accept          (accept),
    .take_next       (take_next),
    .sb_load         (sb_load),
    .sb_tile         (sb_tile),
    .sb_lane         (sb_lane),
    .sb_word         (sb_word),
    .sb_first        (sb_first),
    .sb_last         (sb_last),
    .t0_valid        (t0_valid),
    .t1_valid        (t1_valid),
    .t1_load         (t1_load),
    .rpl_any         (rpl_any),
    .freeze_global   (freeze_global),
    .notch_pending   (relay_pending),
    .notch_fatal     (relay_fatal),
    .inject_free     (inject_free),
    .port_error      (port_error),
    .quantizer_busy  (quantizer_busy),
    .job_start       (job_start),
    .job_close       (job_close),
    .job_results     (job_results),
    .cfg_ref_exp     (job_ref_exp),
    .inject_enable   (inject_enable),
    .inject_site     (inject_site),
    .inject_lane     (inject_lane),
    .inject_persist  (inject_persist),
    .job_register    (job_register),
    .inject_register (inject_register),
    .status_active   (status_active),
    .status_queued   (status_queued),
    .status_fatal    (status_fatal),
    .status_hold     (status_hold),
    .status_freeze   (status_freeze),
    .overrun         (overrun),
    .jobs_done       (jobs_done)
  );

  // TILE 0
  dpa_notch #(
    .LANES (LANES),
    .TILE  (0)
  ) u_notch_0 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .t1_valid        (t1_valid),
    .t1_data         (t1_data),
    .t1_exp          (t1_exp),
    .t1_par          (t1_par),
    .t1_load         (t1_load),
    .t1_tile         (t1_tile),
    .t1_lane         (t1_lane),
    .t1_word         (t1_word),
    .t1_first        (t1_first),
    .t1_last         (t1_last),
    .rpl_any         (rpl_any),
    .freeze_global   (freeze_global),
    .freeze_own      (freeze_own[0]),
    .inject_enable   (inject_enable[0]),
    .job_start       (job_start),
    .job_ref_exp     (job_ref_exp),
    .inject_site     (inject_site),
    .inject_lane     (inject_lane),
    .inject_persist  (inject_persist),
    .tile_rst        (tile_rst[0]),
    .bc_valid        (bc_valid[0]),
    .bc_data         (bc_data[0]),
    .bc_exp          (bc_exp[0]),
    .bc_par          (bc_par[0]),
    .bc_load         (bc_load[0]),
    .bc_lane         (bc_lane[0]),
    .bc_word         (bc_word[0]),
    .bc_first        (bc_first[0]),
    .bc_last         (bc_last[0]),
    .bc_inject       (bc_inject[0]),
    .bc_spar         (bc_spar[0]),
    .cfg_ref_exp     (cfg_ref_exp[0]),
    .cfg_inj_site    (cfg_site[0]),
    .cfg_inj_lane    (cfg_lane[0]),
    .cfg_inj_persist (cfg_persist[0]),
    .tile_freeze     (tile_freeze[0]),
    .tile_rpl_req    (rpl_req[0]),
    .tile_fatal      (tile_fatal[0]),
    .tile_busy       (tile_busy[0]),
    .tile_inj_held   (inj_held[0]),
    .tile_err_valid  (err_valid[0]),
    .tile_err_kind   (err_kind[0]),
    .tile_err_lane   (err_lane[0]),
    .tile_rs_valid   (rs_valid[0]),
    .tile_rs_lane    (rs_lane[0]),
    .tile_rs_data    (rs_data[0]),
    .tile_rs_sat     (rs_sat[0]),
    .res_valid       (collect_valid[0]),
    .res_index       (collect_index[0 +: 9]),
    .res_lane        (collect_lane[0 +: 2]),
    .res_entry       (collect_entry[0 +: 18]),
    .res_sat         (collect_sat[0]),
    .err_valid       (relay_err_valid[0]),
    .err_kind        (relay_err_kind[0 +: 4]),
    .err_lane        (relay_err_lane[0 +: 2]),
    .fatal           (relay_fatal[0]),
    .pending         (relay_pending[0]),
    .inject_free     (inject_free[0])
  );

  dpa_tile u_tile_0 (
    .clk             (clk),
    .rst             (tile_rst[0]),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (tile_scan_out[0]),
    .bc_valid        (bc_valid[0]),
    .bc_data         (bc_data[0]),
    .bc_exp          (bc_exp[0]),
    .bc_par          (bc_par[0]),
    .bc_load         (bc_load[0]),
    .bc_lane         (bc_lane[0]),
    .bc_word         (bc_word[0]),
    .bc_first        (bc_first[0]),
    .bc_last         (bc_last[0]),
    .bc_inject       (bc_inject[0]),
    .bc_spar         (bc_spar[0]),
    .cfg_ref_exp     (cfg_ref_exp[0]),
    .cfg_inj_site    (cfg_site[0]),
    .cfg_inj_lane    (cfg_lane[0]),
    .cfg_inj_persist (cfg_persist[0]),
    .freeze          (tile_freeze[0]),
    .rpl_req         (rpl_req[0]),
    .fatal           (tile_fatal[0]),
    .busy            (tile_busy[0]),
    .inj_held        (inj_held[0]),
    .err_valid       (err_valid[0]),
    .err_kind        (err_kind[0]),
    .err_lane        (err_lane[0]),
    .rs_valid        (rs_valid[0]),
    .rs_lane         (rs_lane[0]),
    .rs_data         (rs_data[0]),
    .rs_sat          (rs_sat[0])
  );

  // TILE 1
  dpa_notch #(
    .LANES (LANES),
    .TILE  (1)
  ) u_notch_1 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .t1_valid        (t1_valid),
    .t1_data         (t1_data),
    .t1_exp          (t1_exp),
    .t1_par          (t1_par),
    .t1_load         (t1_load),
    .t1_tile         (t1_tile),
    .t1_lane         (t1_lane),
    .t1_word         (t1_word),
    .t1_first        (t1_first),
    .t1_last         (t1_last),
    .rpl_any         (rpl_any),
    .freeze_global   (freeze_global),
    .freeze_own      (freeze_own[1]),
    .inject_enable   (inject_enable[1]),
    .job_start       (job_start),
    .job_ref_exp     (job_ref_exp),
    .inject_site     (inject_site),
    .inject_lane     (inject_lane),
    .inject_persist  (inject_persist),
    .tile_rst        (tile_rst[1]),
    .bc_valid        (bc_valid[1]),
    .bc_data         (bc_data[1]),
    .bc_exp          (bc_exp[1]),
    .bc_par          (bc_par[1]),
    .bc_load         (bc_load[1]),
    .bc_lane         (bc_lane[1]),
    .bc_word         (bc_word[1]),
    .bc_first        (bc_first[1]),
    .bc_last         (bc_last[1]),
    .bc_inject       (bc_inject[1]),
    .bc_spar         (bc_spar[1]),
    .cfg_ref_exp     (cfg_ref_exp[1]),
    .cfg_inj_site    (cfg_site[1]),
    .cfg_inj_lane    (cfg_lane[1]),
    .cfg_inj_persist (cfg_persist[1]),
    .tile_freeze     (tile_freeze[1]),
    .tile_rpl_req    (rpl_req[1]),
    .tile_fatal      (tile_fatal[1]),
    .tile_busy       (tile_busy[1]),
    .tile_inj_held   (inj_held[1]),
    .tile_err_valid  (err_valid[1]),
    .tile_err_kind   (err_kind[1]),
    .tile_err_lane   (err_lane[1]),
    .tile_rs_valid   (rs_valid[1]),
    .tile_rs_lane    (rs_lane[1]),
    .tile_rs_data    (rs_data[1]),
    .tile_rs_sat     (rs_sat[1]),
    .res_valid       (collect_valid[1]),
    .res_index       (collect_index[9 +: 9]),
    .res_lane        (collect_lane[2 +: 2]),
    .res_entry       (collect_entry[18 +: 18]),
    .res_sat         (collect_sat[1]),
    .err_valid       (relay_err_valid[1]),
    .err_kind        (relay_err_kind[4 +: 4]),
    .err_lane        (relay_err_lane[2 +: 2]),
    .fatal           (relay_fatal[1]),
    .pending         (relay_pending[1]),
    .inject_free     (inject_free[1])
  );

  dpa_tile u_tile_1 (
    .clk             (clk),
    .rst             (tile_rst[1]),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (tile_scan_out[1]),
    .bc_valid        (bc_valid[1]),
    .bc_data         (bc_data[1]),
    .bc_exp          (bc_exp[1]),
    .bc_par          (bc_par[1]),
    .bc_load         (bc_load[1]),
    .bc_lane         (bc_lane[1]),
    .bc_word         (bc_word[1]),
    .bc_first        (bc_first[1]),
    .bc_last         (bc_last[1]),
    .bc_inject       (bc_inject[1]),
    .bc_spar         (bc_spar[1]),
    .cfg_ref_exp     (cfg_ref_exp[1]),
    .cfg_inj_site    (cfg_site[1]),
    .cfg_inj_lane    (cfg_lane[1]),
    .cfg_inj_persist (cfg_persist[1]),
    .freeze          (tile_freeze[1]),
    .rpl_req         (rpl_req[1]),
    .fatal           (tile_fatal[1]),
    .busy            (tile_busy[1]),
    .inj_held        (inj_held[1]),
    .err_valid       (err_valid[1]),
    .err_kind        (err_kind[1]),
    .err_lane        (err_lane[1]),
    .rs_valid        (rs_valid[1]),
    .rs_lane         (rs_lane[1]),
    .rs_data         (rs_data[1]),
    .rs_sat          (rs_sat[1])
  );

  // TILE 2
  dpa_notch #(
    .LANES (LANES),
    .TILE  (2)
  ) u_notch_2 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .t1_valid        (t1_valid),
    .t1_data         (t1_data),
    .t1_exp          (t1_exp),
    .t1_par          (t1_par),
    .t1_load         (t1_load),
    .t1_tile         (t1_tile),
    .t1_lane         (t1_lane),
    .t1_word         (t1_word),
    .t1_first        (t1_first),
    .t1_last         (t1_last),
    .rpl_any         (rpl_any),
    .freeze_global   (freeze_global),
    .freeze_own      (freeze_own[2]),
    .inject_enable   (inject_enable[2]),
    .job_start       (job_start),
    .job_ref_exp     (job_ref_exp),
    .inject_site     (inject_site),
    .inject_lane     (inject_lane),
    .inject_persist  (inject_persist),
    .tile_rst        (tile_rst[2]),
    .bc_valid        (bc_valid[2]),
    .bc_data         (bc_data[2]),
    .bc_exp          (bc_exp[2]),
    .bc_par          (bc_par[2]),
    .bc_load         (bc_load[2]),
    .bc_lane         (bc_lane[2]),
    .bc_word         (bc_word[2]),
    .bc_first        (bc_first[2]),
    .bc_last         (bc_last[2]),
    .bc_inject       (bc_inject[2]),
    .bc_spar         (bc_spar[2]),
    .cfg_ref_exp     (cfg_ref_exp[2]),
    .cfg_inj_site    (cfg_site[2]),
    .cfg_inj_lane    (cfg_lane[2]),
    .cfg_inj_persist (cfg_persist[2]),
    .tile_freeze     (tile_freeze[2]),
    .tile_rpl_req    (rpl_req[2]),
    .tile_fatal      (tile_fatal[2]),
    .tile_busy       (tile_busy[2]),
    .tile_inj_held   (inj_held[2]),
    .tile_err_valid  (err_valid[2]),
    .tile_err_kind   (err_kind[2]),
    .tile_err_lane   (err_lane[2]),
    .tile_rs_valid   (rs_valid[2]),
    .tile_rs_lane    (rs_lane[2]),
    .tile_rs_data    (rs_data[2]),
    .tile_rs_sat     (rs_sat[2]),
    .res_valid       (collect_valid[2]),
    .res_index       (collect_index[18 +: 9]),
    .res_lane        (collect_lane[4 +: 2]),
    .res_entry       (collect_entry[36 +: 18]),
    .res_sat         (collect_sat[2]),
    .err_valid       (relay_err_valid[2]),
    .err_kind        (relay_err_kind[8 +: 4]),
    .err_lane        (relay_err_lane[4 +: 2]),
    .fatal           (relay_fatal[2]),
    .pending         (relay_pending[2]),
    .inject_free     (inject_free[2])
  );

  dpa_tile u_tile_2 (
    .clk             (clk),
    .rst             (tile_rst[2]),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (tile_scan_out[2]),
    .bc_valid        (bc_valid[2]),
    .bc_data         (bc_data[2]),
    .bc_exp          (bc_exp[2]),
    .bc_par          (bc_par[2]),
    .bc_load         (bc_load[2]),
    .bc_lane         (bc_lane[2]),
    .bc_word         (bc_word[2]),
    .bc_first        (bc_first[2]),
    .bc_last         (bc_last[2]),
    .bc_inject       (bc_inject[2]),
    .bc_spar         (bc_spar[2]),
    .cfg_ref_exp     (cfg_ref_exp[2]),
    .cfg_inj_site    (cfg_site[2]),
    .cfg_inj_lane    (cfg_lane[2]),
    .cfg_inj_persist (cfg_persist[2]),
    .freeze          (tile_freeze[2]),
    .rpl_req         (rpl_req[2]),
    .fatal           (tile_fatal[2]),
    .busy            (tile_busy[2]),
    .inj_held        (inj_held[2]),
    .err_valid       (err_valid[2]),
    .err_kind        (err_kind[2]),
    .err_lane        (err_lane[2]),
    .rs_valid        (rs_valid[2]),
    .rs_lane         (rs_lane[2]),
    .rs_data         (rs_data[2]),
    .rs_sat          (rs_sat[2])
  );

  // TILE 3
  dpa_notch #(
    .LANES (LANES),
    .TILE  (3)
  ) u_notch_3 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .t1_valid        (t1_valid),
    .t1_data         (t1_data),
    .t1_exp          (t1_exp),
    .t1_par          (t1_par),
    .t1_load         (t1_load),
    .t1_tile         (t1_tile),
    .t1_lane         (t1_lane),
    .t1_word         (t1_word),
    .t1_first        (t1_first),
    .t1_last         (t1_last),
    .rpl_any         (rpl_any),
    .freeze_global   (freeze_global),
    .freeze_own      (freeze_own[3]),
    .inject_enable   (inject_enable[3]),
    .job_start       (job_start),
    .job_ref_exp     (job_ref_exp),
    .inject_site     (inject_site),
    .inject_lane     (inject_lane),
    .inject_persist  (inject_persist),
    .tile_rst        (tile_rst[3]),
    .bc_valid        (bc_valid[3]),
    .bc_data         (bc_data[3]),
    .bc_exp          (bc_exp[3]),
    .bc_par          (bc_par[3]),
    .bc_load         (bc_load[3]),
    .bc_lane         (bc_lane[3]),
    .bc_word         (bc_word[3]),
    .bc_first        (bc_first[3]),
    .bc_last         (bc_last[3]),
    .bc_inject       (bc_inject[3]),
    .bc_spar         (bc_spar[3]),
    .cfg_ref_exp     (cfg_ref_exp[3]),
    .cfg_inj_site    (cfg_site[3]),
    .cfg_inj_lane    (cfg_lane[3]),
    .cfg_inj_persist (cfg_persist[3]),
    .tile_freeze     (tile_freeze[3]),
    .tile_rpl_req    (rpl_req[3]),
    .tile_fatal      (tile_fatal[3]),
    .tile_busy       (tile_busy[3]),
    .tile_inj_held   (inj_held[3]),
    .tile_err_valid  (err_valid[3]),
    .tile_err_kind   (err_kind[3]),
    .tile_err_lane   (err_lane[3]),
    .tile_rs_valid   (rs_valid[3]),
    .tile_rs_lane    (rs_lane[3]),
    .tile_rs_data    (rs_data[3]),
    .tile_rs_sat     (rs_sat[3]),
    .res_valid       (collect_valid[3]),
    .res_index       (collect_index[27 +: 9]),
    .res_lane        (collect_lane[6 +: 2]),
    .res_entry       (collect_entry[54 +: 18]),
    .res_sat         (collect_sat[3]),
    .err_valid       (relay_err_valid[3]),
    .err_kind        (relay_err_kind[12 +: 4]),
    .err_lane        (relay_err_lane[6 +: 2]),
    .fatal           (relay_fatal[3]),
    .pending         (relay_pending[3]),
    .inject_free     (inject_free[3])
  );

  dpa_tile u_tile_3 (
    .clk             (clk),
    .rst             (tile_rst[3]),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (tile_scan_out[3]),
    .bc_valid        (bc_valid[3]),
    .bc_data         (bc_data[3]),
    .bc_exp          (bc_exp[3]),
    .bc_par          (bc_par[3]),
    .bc_load         (bc_load[3]),
    .bc_lane         (bc_lane[3]),
    .bc_word         (bc_word[3]),
    .bc_first        (bc_first[3]),
    .bc_last         (bc_last[3]),
    .bc_inject       (bc_inject[3]),
    .bc_spar         (bc_spar[3]),
    .cfg_ref_exp     (cfg_ref_exp[3]),
    .cfg_inj_site    (cfg_site[3]),
    .cfg_inj_lane    (cfg_lane[3]),
    .cfg_inj_persist (cfg_persist[3]),
    .freeze          (tile_freeze[3]),
    .rpl_req         (rpl_req[3]),
    .fatal           (tile_fatal[3]),
    .busy            (tile_busy[3]),
    .inj_held        (inj_held[3]),
    .err_valid       (err_valid[3]),
    .err_kind        (err_kind[3]),
    .err_lane        (err_lane[3]),
    .rs_valid        (rs_valid[3]),
    .rs_lane         (rs_lane[3]),
    .rs_data         (rs_data[3]),
    .rs_sat          (rs_sat[3])
  );

  // TILE 4
  dpa_notch #(
    .LANES (LANES),
    .TILE  (4)
  ) u_notch_4 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .t1_valid        (t1_valid),
    .t1_data         (t1_data),
    .t1_exp          (t1_exp),
    .t1_par          (t1_par),
    .t1_load         (t1_load),
    .t1_tile         (t1_tile),
    .t1_lane         (t1_lane),
    .t1_word         (t1_word),
    .t1_first        (t1_first),
    .t1_last         (t1_last),
    .rpl_any         (rpl_any),
    .freeze_global   (freeze_global),
    .freeze_own      (freeze_own[4]),
    .inject_enable   (inject_enable[4]),
    .job_start       (job_start),
    .job_ref_exp     (job_ref_exp),
    .inject_site     (inject_site),
    .inject_lane     (inject_lane),
    .inject_persist  (inject_persist),
    .tile_rst        (tile_rst[4]),
    .bc_valid        (bc_valid[4]),
    .bc_data         (bc_data[4]),
    .bc_exp          (bc_exp[4]),
    .bc_par          (bc_par[4]),
    .bc_load         (bc_load[4]),
    .bc_lane         (bc_lane[4]),
    .bc_word         (bc_word[4]),
    .bc_first        (bc_first[4]),
    .bc_last         (bc_last[4]),
    .bc_inject       (bc_inject[4]),
    .bc_spar         (bc_spar[4]),
    .cfg_ref_exp     (cfg_ref_exp[4]),
    .cfg_inj_site    (cfg_site[4]),
    .cfg_inj_lane    (cfg_lane[4]),
    .cfg_inj_persist (cfg_persist[4]),
    .tile_freeze     (tile_freeze[4]),
    .tile_rpl_req    (rpl_req[4]),
    .tile_fatal      (tile_fatal[4]),
    .tile_busy       (tile_busy[4]),
    .tile_inj_held   (inj_held[4]),
    .tile_err_valid  (err_valid[4]),
    .tile_err_kind   (err_kind[4]),
    .tile_err_lane   (err_lane[4]),
    .tile_rs_valid   (rs_valid[4]),
    .tile_rs_lane    (rs_lane[4]),
    .tile_rs_data    (rs_data[4]),
    .tile_rs_sat     (rs_sat[4]),
    .res_valid       (collect_valid[4]),
    .res_index       (collect_index[36 +: 9]),
    .res_lane        (collect_lane[8 +: 2]),
    .res_entry       (collect_entry[72 +: 18]),
    .res_sat         (collect_sat[4]),
    .err_valid       (relay_err_valid[4]),
    .err_kind        (relay_err_kind[16 +: 4]),
    .err_lane        (relay_err_lane[8 +: 2]),
    .fatal           (relay_fatal[4]),
    .pending         (relay_pending[4]),
    .inject_free     (inject_free[4])
  );

  dpa_tile u_tile_4 (
    .clk             (clk),
    .rst             (tile_rst[4]),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (tile_scan_out[4]),
    .bc_valid        (bc_valid[4]),
    .bc_data         (bc_data[4]),
    .bc_exp          (bc_exp[4]),
    .bc_par          (bc_par[4]),
    .bc_load         (bc_load[4]),
    .bc_lane         (bc_lane[4]),
    .bc_word         (bc_word[4]),
    .bc_first        (bc_first[4]),
    .bc_last         (bc_last[4]),
    .bc_inject       (bc_inject[4]),
    .bc_spar         (bc_spar[4]),
    .cfg_ref_exp     (cfg_ref_exp[4]),
    .cfg_inj_site    (cfg_site[4]),
    .cfg_inj_lane    (cfg_lane[4]),
    .cfg_inj_persist (cfg_persist[4]),
    .freeze          (tile_freeze[4]),
    .rpl_req         (rpl_req[4]),
    .fatal           (tile_fatal[4]),
    .busy            (tile_busy[4]),
    .inj_held        (inj_held[4]),
    .err_valid       (err_valid[4]),
    .err_kind        (err_kind[4]),
    .err_lane        (err_lane[4]),
    .rs_valid        (rs_valid[4]),
    .rs_lane         (rs_lane[4]),
    .rs_data         (rs_data[4]),
    .rs_sat          (rs_sat[4])
  );

  // TILE 5
  dpa_notch #(
    .LANES (LANES),
    .TILE  (5)
  ) u_notch_5 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .t1_valid        (t1_valid),
    .t1_data         (t1_data),
    .t1_exp          (t1_exp),
    .t1_par          (t1_par),
    .t1_load         (t1_load),
    .t1_tile         (t1_tile),
    .t1_lane         (t1_lane),
    .t1_word         (t1_word),
    .t1_first        (t1_first),
    .t1_last         (t1_last),
    .rpl_any         (rpl_any),
    .freeze_global   (freeze_global),
    .freeze_own      (freeze_own[5]),
    .inject_enable   (inject_enable[5]),
    .job_start       (job_start),
    .job_ref_exp     (job_ref_exp),
    .inject_site     (inject_site),
    .inject_lane     (inject_lane),
    .inject_persist  (inject_persist),
    .tile_rst        (tile_rst[5]),
    .bc_valid        (bc_valid[5]),
    .bc_data         (bc_data[5]),
    .bc_exp          (bc_exp[5]),
    .bc_par          (bc_par[5]),
    .bc_load         (bc_load[5]),
    .bc_lane         (bc_lane[5]),
    .bc_word         (bc_word[5]),
    .bc_first        (bc_first[5]),
    .bc_last         (bc_last[5]),
    .bc_inject       (bc_inject[5]),
    .bc_spar         (bc_spar[5]),
    .cfg_ref_exp     (cfg_ref_exp[5]),
    .cfg_inj_site    (cfg_site[5]),
    .cfg_inj_lane    (cfg_lane[5]),
    .cfg_inj_persist (cfg_persist[5]),
    .tile_freeze     (tile_freeze[5]),
    .tile_rpl_req    (rpl_req[5]),
    .tile_fatal      (tile_fatal[5]),
    .tile_busy       (tile_busy[5]),
    .tile_inj_held   (inj_held[5]),
    .tile_err_valid  (err_valid[5]),
    .tile_err_kind   (err_kind[5]),
    .tile_err_lane   (err_lane[5]),
    .tile_rs_valid   (rs_valid[5]),
    .tile_rs_lane    (rs_lane[5]),
    .tile_rs_data    (rs_data[5]),
    .tile_rs_sat     (rs_sat[5]),
    .res_valid       (collect_valid[5]),
    .res_index       (collect_index[45 +: 9]),
    .res_lane        (collect_lane[10 +: 2]),
    .res_entry       (collect_entry[90 +: 18]),
    .res_sat         (collect_sat[5]),
    .err_valid       (relay_err_valid[5]),
    .err_kind        (relay_err_kind[20 +: 4]),
    .err_lane        (relay_err_lane[10 +: 2]),
    .fatal           (relay_fatal[5]),
    .pending         (relay_pending[5]),
    .inject_free     (inject_free[5])
  );

  dpa_tile u_tile_5 (
    .clk             (clk),
    .rst             (tile_rst[5]),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (tile_scan_out[5]),
    .bc_valid        (bc_valid[5]),
    .bc_data         (bc_data[5]),
    .bc_exp          (bc_exp[5]),
    .bc_par          (bc_par[5]),
    .bc_load         (bc_load[5]),
    .bc_lane         (bc_lane[5]),
    .bc_word         (bc_word[5]),
    .bc_first        (bc_first[5]),
    .bc_last         (bc_last[5]),
    .bc_inject       (bc_inject[5]),
    .bc_spar         (bc_spar[5]),
    .cfg_ref_exp     (cfg_ref_exp[5]),
    .cfg_inj_site    (cfg_site[5]),
    .cfg_inj_lane    (cfg_lane[5]),
    .cfg_inj_persist (cfg_persist[5]),
    .freeze          (tile_freeze[5]),
    .rpl_req         (rpl_req[5]),
    .fatal           (tile_fatal[5]),
    .busy            (tile_busy[5]),
    .inj_held        (inj_held[5]),
    .err_valid       (err_valid[5]),
    .err_kind        (err_kind[5]),
    .err_lane        (err_lane[5]),
    .rs_valid        (rs_valid[5]),
    .rs_lane         (rs_lane[5]),
    .rs_data         (rs_data[5]),
    .rs_sat          (rs_sat[5])
  );

  // TILE 6
  dpa_notch #(
    .LANES (LANES),
    .TILE  (6)
  ) u_notch_6 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .t1_valid        (t1_valid),
    .t1_data         (t1_data),
    .t1_exp          (t1_exp),
    .t1_par          (t1_par),
    .t1_load         (t1_load),
    .t1_tile         (t1_tile),
    .t1_lane         (t1_lane),
    .t1_word         (t1_word),
    .t1_first        (t1_first),
    .t1_last         (t1_last),
    .rpl_any         (rpl_any),
    .freeze_global   (freeze_global),
    .freeze_own      (freeze_own[6]),
    .inject_enable   (inject_enable[6]),
    .job_start       (job_start),
    .job_ref_exp     (job_ref_exp),
    .inject_site     (inject_site),
    .inject_lane     (inject_lane),
    .inject_persist  (inject_persist),
    .tile_rst        (tile_rst[6]),
    .bc_valid        (bc_valid[6]),
    .bc_data         (bc_data[6]),
    .bc_exp          (bc_exp[6]),
    .bc_par          (bc_par[6]),
    .bc_load         (bc_load[6]),
    .bc_lane         (bc_lane[6]),
    .bc_word         (bc_word[6]),
    .bc_first        (bc_first[6]),
    .bc_last         (bc_last[6]),
    .bc_inject       (bc_inject[6]),
    .bc_spar         (bc_spar[6]),
    .cfg_ref_exp     (cfg_ref_exp[6]),
    .cfg_inj_site    (cfg_site[6]),
    .cfg_inj_lane    (cfg_lane[6]),
    .cfg_inj_persist (cfg_persist[6]),
    .tile_freeze     (tile_freeze[6]),
    .tile_rpl_req    (rpl_req[6]),
    .tile_fatal      (tile_fatal[6]),
    .tile_busy       (tile_busy[6]),
    .tile_inj_held   (inj_held[6]),
    .tile_err_valid  (err_valid[6]),
    .tile_err_kind   (err_kind[6]),
    .tile_err_lane   (err_lane[6]),
    .tile_rs_valid   (rs_valid[6]),
    .tile_rs_lane    (rs_lane[6]),
    .tile_rs_data    (rs_data[6]),
    .tile_rs_sat     (rs_sat[6]),
    .res_valid       (collect_valid[6]),
    .res_index       (collect_index[54 +: 9]),
    .res_lane        (collect_lane[12 +: 2]),
    .res_entry       (collect_entry[108 +: 18]),
    .res_sat         (collect_sat[6]),
    .err_valid       (relay_err_valid[6]),
    .err_kind        (relay_err_kind[24 +: 4]),
    .err_lane        (relay_err_lane[12 +: 2]),
    .fatal           (relay_fatal[6]),
    .pending         (relay_pending[6]),
    .inject_free     (inject_free[6])
  );

  dpa_tile u_tile_6 (
    .clk             (clk),
    .rst             (tile_rst[6]),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (tile_scan_out[6]),
    .bc_valid        (bc_valid[6]),
    .bc_data         (bc_data[6]),
    .bc_exp          (bc_exp[6]),
    .bc_par          (bc_par[6]),
    .bc_load         (bc_load[6]),
    .bc_lane         (bc_lane[6]),
    .bc_word         (bc_word[6]),
    .bc_first        (bc_first[6]),
    .bc_last         (bc_last[6]),
    .bc_inject       (bc_inject[6]),
    .bc_spar         (bc_spar[6]),
    .cfg_ref_exp     (cfg_ref_exp[6]),
    .cfg_inj_site    (cfg_site[6]),
    .cfg_inj_lane    (cfg_lane[6]),
    .cfg_inj_persist (cfg_persist[6]),
    .freeze          (tile_freeze[6]),
    .rpl_req         (rpl_req[6]),
    .fatal           (tile_fatal[6]),
    .busy            (tile_busy[6]),
    .inj_held        (inj_held[6]),
    .err_valid       (err_valid[6]),
    .err_kind        (err_kind[6]),
    .err_lane        (err_lane[6]),
    .rs_valid        (rs_valid[6]),
    .rs_lane         (rs_lane[6]),
    .rs_data         (rs_data[6]),
    .rs_sat          (rs_sat[6])
  );

  // TILE 7
  dpa_notch #(
    .LANES (LANES),
    .TILE  (7)
  ) u_notch_7 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .t1_valid        (t1_valid),
    .t1_data         (t1_data),
    .t1_exp          (t1_exp),
    .t1_par          (t1_par),
    .t1_load         (t1_load),
    .t1_tile         (t1_tile),
    .t1_lane         (t1_lane),
    .t1_word         (t1_word),
    .t1_first        (t1_first),
    .t1_last         (t1_last),
    .rpl_any         (rpl_any),
    .freeze_global   (freeze_global),
    .freeze_own      (freeze_own[7]),
    .inject_enable   (inject_enable[7]),
    .job_start       (job_start),
    .job_ref_exp     (job_ref_exp),
    .inject_site     (inject_site),
    .inject_lane     (inject_lane),
    .inject_persist  (inject_persist),
    .tile_rst        (tile_rst[7]),
    .bc_valid        (bc_valid[7]),
    .bc_data         (bc_data[7]),
    .bc_exp          (bc_exp[7]),
    .bc_par          (bc_par[7]),
    .bc_load         (bc_load[7]),
    .bc_lane         (bc_lane[7]),
    .bc_word         (bc_word[7]),
    .bc_first        (bc_first[7]),
    .bc_last         (bc_last[7]),
    .bc_inject       (bc_inject[7]),
    .bc_spar         (bc_spar[7]),
    .cfg_ref_exp     (cfg_ref_exp[7]),
    .cfg_inj_site    (cfg_site[7]),
    .cfg_inj_lane    (cfg_lane[7]),
    .cfg_inj_persist (cfg_persist[7]),
    .tile_freeze     (tile_freeze[7]),
    .tile_rpl_req    (rpl_req[7]),
    .tile_fatal      (tile_fatal[7]),
    .tile_busy       (tile_busy[7]),
    .tile_inj_held   (inj_held[7]),
    .tile_err_valid  (err_valid[7]),
    .tile_err_kind   (err_kind[7]),
    .tile_err_lane   (err_lane[7]),
    .tile_rs_valid   (rs_valid[7]),
    .tile_rs_lane    (rs_lane[7]),
    .tile_rs_data    (rs_data[7]),
    .tile_rs_sat     (rs_sat[7]),
    .res_valid       (collect_valid[7]),
    .res_index       (collect_index[63 +: 9]),
    .res_lane        (collect_lane[14 +: 2]),
    .res_entry       (collect_entry[126 +: 18]),
    .res_sat         (collect_sat[7]),
    .err_valid       (relay_err_valid[7]),
    .err_kind        (relay_err_kind[28 +: 4]),
    .err_lane        (relay_err_lane[14 +: 2]),
    .fatal           (relay_fatal[7]),
    .pending         (relay_pending[7]),
    .inject_free     (inject_free[7])
  );

  dpa_tile u_tile_7 (
    .clk             (clk),
    .rst             (tile_rst[7]),
    .scan_en         (scan_en),
    .scan_in         (2'b00),
    .scan_out        (tile_scan_out[7]),
    .bc_valid        (bc_valid[7]),
    .bc_data         (bc_data[7]),
    .bc_exp          (bc_exp[7]),
    .bc_par          (bc_par[7]),
    .bc_load         (bc_load[7]),
    .bc_lane         (bc_lane[7]),
    .bc_word         (bc_word[7]),
    .bc_first        (bc_first[7]),
    .bc_last         (bc_last[7]),
    .bc_inject       (bc_inject[7]),
    .bc_spar         (bc_spar[7]),
    .cfg_ref_exp     (cfg_ref_exp[7]),
    .cfg_inj_site    (cfg_site[7]),
    .cfg_inj_lane    (cfg_lane[7]),
    .cfg_inj_persist (cfg_persist[7]),
    .freeze          (tile_freeze[7]),
    .rpl_req         (rpl_req[7]),
    .fatal           (tile_fatal[7]),
    .busy            (tile_busy[7]),
    .inj_held        (inj_held[7]),
    .err_valid       (err_valid[7]),
    .err_kind        (err_kind[7]),
    .err_lane        (err_lane[7]),
    .rs_valid        (rs_valid[7]),
    .rs_lane         (rs_lane[7]),
    .rs_data         (rs_data[7]),
    .rs_sat          (rs_sat[7])
  );

  // QUANTIZER
  dpa_quantizer #(
    .LANES (LANES)
  ) u_quantizer (
    .clk           (clk),
    .rst           (rst),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .res_valid     (collect_valid),
    .res_index     (collect_index),
    .res_lane      (collect_lane),
    .res_entry     (collect_entry),
    .tile_rpl_req  (rpl_req),
    .job_start     (job_start),
    .job_close     (job_close),
    .job_results   (job_results),
    .fatal         (status_fatal),
    .busy          (quantizer_busy),
    .freeze_global (freeze_global),
    .freeze_own    (freeze_own),
    .out_valid     (res_valid),
    .out_ready     (res_ready),
    .out_data      (res_data),
    .out_exp       (res_exp)
  );

  // ERROR LOG
  logic [3:0]   err_bits;
  logic [31:0]  err_first;
  logic [31:0]  err_last;
  logic [7:0]   sat_bits;
  logic [127:0] rpl_count;
  logic [7:0]   status_rpl_req;
  logic [7:0]   status_tile_fatal;

  dpa_error_log u_error_log (
    .clk            (clk),
    .rst            (rst),
    .err_valid      (relay_err_valid),
    .err_kind       (relay_err_kind),
    .err_lane       (relay_err_lane),
    .tile_fatal     (relay_fatal),
    .tile_rpl_req   (rpl_req),
    .sat            (collect_sat),
    .port_error     (port_error),
    .overrun        (overrun),
    .err_write      (err_write),
    .sat_write      (sat_write),
    .count_write    (count_write),
    .write_data     (write_data[7:0]),
    .err_bits       (err_bits),
    .err_first      (err_first),
    .err_last       (err_last),
    .sat_bits       (sat_bits),
    .rpl_count      (rpl_count),
    .status_rpl_req (status_rpl_req),
    .status_fatal   (status_tile_fatal)
  );

  // REGISTER PORT
  logic        core_req;
  logic        core_ack;
  logic        held_we;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic [31:0] core_rdata;

  dpa_reg_front u_reg_front (
    .reg_clk        (reg_clk),
    .reg_rst        (reg_rst),
    .reg_rst_sync_n (reg_rst_sync_n),
    .core_live      (core_live),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_req       (core_req),
    .held_we        (held_we),
    .held_addr      (held_addr),
    .held_wdata     (held_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata)
  );

  dpa_reg_file #(
    .LANES (LANES)
  ) u_reg_file (
    .clk               (clk),
    .rst               (rst),
    .core_req          (core_req),
    .held_we           (held_we),
    .held_addr         (held_addr),
    .held_wdata        (held_wdata),
    .core_ack          (core_ack),
    .core_rdata        (core_rdata),
    .job_write         (job_write),
    .err_write         (err_write),
    .inject_write      (inject_write),
    .sat_write         (sat_write),
    .count_write       (count_write),
    .write_data        (write_data),
    .job_register      (job_register),
    .inject_register   (inject_register),
    .status_active     (status_active),
    .status_queued     (status_queued),
    .status_fatal      (status_fatal),
    .status_hold       (status_hold),
    .status_freeze     (status_freeze),
    .status_rpl_req    (status_rpl_req),
    .status_tile_fatal (status_tile_fatal),
    .err_bits          (err_bits),
    .err_first         (err_first),
    .err_last          (err_last),
    .sat_bits          (sat_bits),
    .rpl_count         (rpl_count),
    .jobs_done         (jobs_done)
  );

endmodule
