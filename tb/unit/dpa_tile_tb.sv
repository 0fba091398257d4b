`timescale 1ns / 1ps

module dpa_tile_tb;

  import dpa_pkg::*;

  parameter int LANES = 3;

  // CLOCK AND RESET
  real  period_ns = 0.889;
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic        bc_valid;
  logic [63:0] bc_data;
  logic [7:0]  bc_exp;
  logic [8:0]  bc_par;
  logic        bc_load;
  logic [1:0]  bc_lane;
  logic [1:0]  bc_word;
  logic        bc_first;
  logic        bc_last;
  logic        bc_inject;
  logic        bc_spar;
  logic [8:0]  cfg_ref_exp = 9'd254;
  logic [3:0]  cfg_inj_site = 4'd0;
  logic [1:0]  cfg_inj_lane = 2'd0;
  logic        cfg_inj_persist = 1'b0;
  logic        freeze;
  logic        rpl_req;
  logic        fatal;
  logic        busy;
  logic        inj_held;
  logic        err_valid;
  logic [3:0]  err_kind;
  logic [1:0]  err_lane;
  logic        rs_valid;
  logic [1:0]  rs_lane;
  logic [31:0] rs_data;
  logic        rs_sat;
  logic [1:0]  scan_out;

  dpa_tile #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (scan_out),
    .bc_valid        (bc_valid),
    .bc_data         (bc_data),
    .bc_exp          (bc_exp),
    .bc_par          (bc_par),
    .bc_load         (bc_load),
    .bc_lane         (bc_lane),
    .bc_word         (bc_word),
    .bc_first        (bc_first),
    .bc_last         (bc_last),
    .bc_inject       (bc_inject),
    .bc_spar         (bc_spar),
    .cfg_ref_exp     (cfg_ref_exp),
    .cfg_inj_site    (cfg_inj_site),
    .cfg_inj_lane    (cfg_inj_lane),
    .cfg_inj_persist (cfg_inj_persist),
    .freeze          (freeze),
    .rpl_req         (rpl_req),
    .fatal           (fatal),
    .busy            (busy),
    .inj_held        (inj_held),
    .err_valid       (err_valid),
    .err_kind        (err_kind),
    .err_lane        (err_lane),
    .rs_valid        (rs_valid),
    .rs_lane         (rs_lane),
    .rs_data         (rs_data),
    .rs_sat          (rs_sat)
  );

  // BEATS
  typedef struct {
    bit        load;
    bit [1:0]  lane;
    bit [1:0]  word;
    bit        first;
    bit        last;
    bit        inject;
    bit [63:0] data;
    bit [7:0]  exponent;
    bit [8:0]  parity;
    bit        sideband_parity;
  } beat_t;

  beat_t pending[$];

  // NOTCH
  // T2 keeps its beat while held or frozen; the hold follows rpl_req by one edge, and bc_valid is
  // masked by both registers, so that no beat reaches a tile whose clock is stopped.
  beat_t t2;
  logic  t2_valid;
  logic  hold;
  logic  bc_freeze;
  logic  tile_freeze;
  logic  freeze_request = 1'b0;
  logic  own_freeze_request = 1'b0;
  logic  other_rpl_req = 1'b0;
  int    gap_percent = 0;

  always @(posedge clk) begin
    if (rst) begin
      t2_valid    <= 1'b0;
      hold        <= 1'b0;
      bc_freeze   <= 1'b0;
      tile_freeze <= 1'b0;
    end else begin
      hold        <= rpl_req | other_rpl_req;
      bc_freeze   <= freeze_request;
      tile_freeze <= rpl_req ? own_freeze_request : freeze_request;
      if (!hold && !bc_freeze) begin
        if (pending.size() > 0 && $urandom_range(99) >= gap_percent) begin
          t2       <= pending.pop_front();
          t2_valid <= 1'b1;
        end else begin
          t2_valid <= 1'b0;
        end
      end
    end
  end

  assign bc_valid  = t2_valid & ~hold & ~bc_freeze;
  assign bc_data   = t2.data;
  assign bc_exp    = t2.exponent;
  assign bc_par    = t2.parity;
  assign bc_load   = t2.load;
  assign bc_lane   = t2.lane;
  assign bc_word   = t2.word;
  assign bc_first  = t2.first;
  assign bc_last   = t2.last;
  assign bc_inject = t2.inject;
  assign bc_spar   = t2.sideband_parity;
  assign freeze    = tile_freeze;

  // MODEL
  // Every beat updates a reference accumulator per lane, and a block's last beat queues the results.
  typedef struct {
    bit [31:0] data;
    bit [1:0]  lane;
    bit        sat;
  } result_t;

  bit [63:0] weight [4][4];
  bit [7:0]  weight_exp [4];
  longint    model_acc [4];
  bit        model_sat [4];
  result_t   expected[$];
  int        failures = 0;
  int        results_total = 0;

  function automatic bit sideband_parity(input beat_t beat);
    return ~^{beat.load, beat.lane, beat.word, beat.first, beat.last, beat.inject};
  endfunction

  function automatic beat_t load_beat(input int lane, input int word);
    beat_t beat;
    beat.load     = 1'b1;
    beat.lane     = 2'(lane);
    beat.word     = 2'(word);
    beat.first    = 1'b0;
    beat.last     = 1'b0;
    beat.inject   = 1'b0;
    beat.data     = {$urandom, $urandom};
    beat.exponent = 8'($urandom_range(150, 100));
    beat.parity   = dpa_reference_pkg::beat_parity(beat.data, beat.exponent);
    beat.sideband_parity = sideband_parity(beat);
    return beat;
  endfunction

  // Activation exponents aim at a shift: mostly moderate, sometimes saturating, sometimes far right.
  function automatic bit [7:0] activation_exponent(input int lane_exp, input int ref_exp);
    int choice;
    int shift;
    int exponent;
    choice = $urandom_range(99);
    if (choice < 70) begin
      shift = $urandom_range(30, 0) - 8;
    end else if (choice < 85) begin
      shift = $urandom_range(60, 25);
    end else begin
      shift = -$urandom_range(30, 9);
    end
    exponent = ref_exp - lane_exp + shift;
    if (exponent < 0) begin
      exponent = 0;
    end
    if (exponent > 255) begin
      exponent = 255;
    end
    return 8'(exponent);
  endfunction

  task automatic queue_load();
    for (int lane = 0; lane < 4; lane++) begin
      for (int word = 0; word < 4; word++) begin
        beat_t beat;
        beat = load_beat(lane, word);
        if (lane < LANES) begin
          weight[lane][word] = beat.data;
          if (word == 0) begin
            weight_exp[lane] = beat.exponent;
          end
          pending.push_back(beat);
        end
      end
    end
  endtask

  // A RUN block of four beats; inject_word < 0 marks no beat.
  task automatic queue_block(input bit first, input bit last, input int inject_word);
    for (int word = 0; word < 4; word++) begin
      beat_t beat;
      beat.load     = 1'b0;
      beat.lane     = 2'($urandom_range(3));
      beat.word     = 2'(word);
      beat.first    = first && word == 0;
      beat.last     = last && word == 3;
      beat.inject   = word == inject_word;
      beat.data     = {$urandom, $urandom};
      beat.exponent = activation_exponent(int'(weight_exp[$urandom_range(LANES - 1)]), int'(cfg_ref_exp));
      beat.parity   = dpa_reference_pkg::beat_parity(beat.data, beat.exponent);
      beat.sideband_parity = sideband_parity(beat);
      pending.push_back(beat);

      for (int lane = 0; lane < LANES; lane++) begin
        int     partial;
        int     shift;
        longint aligned;
        bit     align_sat;
        bit     add_sat;
        if (beat.first) begin
          model_acc[lane] = 0;
          model_sat[lane] = 1'b0;
        end
        partial = dpa_reference_pkg::partial_sum(beat.data, weight[lane][word]);
        shift   = int'(beat.exponent) + int'(weight_exp[lane]) - int'(cfg_ref_exp);
        aligned = dpa_reference_pkg::align(partial, shift, align_sat);
        model_acc[lane] = dpa_reference_pkg::accumulate(model_acc[lane], aligned, add_sat);
        model_sat[lane] = model_sat[lane] | align_sat | add_sat;
        if (beat.last) begin
          result_t result;
          result.data = dpa_reference_pkg::to_fp32(model_acc[lane], int'(cfg_ref_exp));
          result.lane = 2'(lane);
          result.sat  = model_sat[lane];
          expected.push_back(result);
        end
      end
    end
  endtask

  task automatic queue_run(input int blocks, input int inject_block, input int inject_word);
    for (int block = 0; block < blocks; block++) begin
      queue_block(1'b1, 1'b1, block == inject_block ? inject_word : -1);
    end
  endtask

  // ERRORS
  typedef struct {
    bit [15:0] kinds;                        // accepted kinds, one bit each
    int        lane;                         // -1 for any lane
  } expected_error_t;

  typedef struct {
    bit [3:0] kind;
    bit [1:0] lane;
  } error_t;

  expected_error_t expected_errors[$];
  error_t          errors[$];
  int              rpl_rises = 0;
  logic            captured = 1'b0;
  logic            rpl_req_last = 1'b0;

  function automatic bit [15:0] kinds_of_site(input int site);
    if (site <= 1) begin
      return 16'(1) << ERR_TREE;
    end
    if (site <= 8) begin
      return (16'(1) << ERR_ALIGN3) | (16'(1) << ERR_ALIGN7) | (16'(1) << ERR_SHIFT);
    end
    case (site)
      9:       return 16'(1) << ERR_ADD;
      10:      return 16'(1) << ERR_CLAMP;
      11:      return 16'(1) << ERR_OVERFLOW;
      default: return 16'(1) << ERR_EXP_PARITY;
    endcase
  endfunction

  task automatic expect_error(input bit [15:0] kinds, input int lane);
    expected_error_t entry;
    entry.kinds = kinds;
    entry.lane  = lane;
    expected_errors.push_back(entry);
  endtask

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  // MONITORS
  // The notch takes a result or an error report at an edge on which the tile's clock runs.
  always @(posedge clk) begin
    if (!rst) begin
      if ($isunknown({rpl_req, fatal, busy, err_valid, rs_valid})) begin
        fail("control output unknown after reset");
      end
      if (bc_valid && freeze) begin
        fail("beat presented to a frozen tile");
      end
      if (captured && !busy) begin
        fail("tile not busy after taking a beat");
      end
      captured <= bc_valid && !freeze;
      if (!freeze && err_valid) begin
        error_t entry;
        entry.kind = err_kind;
        entry.lane = err_lane;
        errors.push_back(entry);
      end
      if (rpl_req && !rpl_req_last) begin
        rpl_rises++;
      end
      rpl_req_last <= rpl_req;
      if (!freeze && rs_valid) begin
        results_total++;
        if (expected.size() == 0) begin
          fail($sformatf("unexpected result lane %0d %h", rs_lane, rs_data));
        end else begin
          result_t want;
          want = expected.pop_front();
          if (rs_data !== want.data || rs_lane !== want.lane || rs_sat !== want.sat) begin
            fail($sformatf("result lane %0d %h sat %0d, expected lane %0d %h sat %0d",
                           rs_lane, rs_data, rs_sat, want.lane, want.data, want.sat));
          end
        end
      end
    end else begin
      captured <= 1'b0;
    end
  end

  // SEQUENCE HELPERS
  task automatic reset_tile();
    @(negedge clk);
    rst = 1'b1;
    pending.delete();
    expected.delete();
    errors.delete();
    expected_errors.delete();
    rpl_rises          = 0;
    freeze_request     = 1'b0;
    own_freeze_request = 1'b0;
    other_rpl_req      = 1'b0;
    gap_percent        = 0;
    cfg_inj_site       = 4'd0;
    cfg_inj_lane       = 2'd0;
    cfg_inj_persist    = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
  endtask

  // Waits for the array to drain: nothing left to send, the tile idle and no replay.
  task automatic drain(input string name);
    int waited;
    waited = 0;
    @(negedge clk);
    while ((pending.size() > 0 || t2_valid || busy || rpl_req) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 2000) begin
      fail($sformatf("%s: tile did not drain (busy %0d rpl_req %0d fatal %0d)", name, busy, rpl_req, fatal));
    end
    repeat (2) @(negedge clk);
  endtask

  task automatic wait_fatal(input string name);
    int waited;
    waited = 0;
    while (!fatal && waited < 500) begin
      @(negedge clk);
      waited++;
    end
    if (!fatal) begin
      fail($sformatf("%s: fatal expected", name));
    end
    repeat (30) @(negedge clk);
    if (!rpl_req) begin
      fail($sformatf("%s: rpl_req fell after fatal", name));
    end
  endtask

  task automatic check_errors(input string name);
    if (errors.size() != expected_errors.size()) begin
      fail($sformatf("%s: %0d error reports, expected %0d", name, errors.size(), expected_errors.size()));
    end
    for (int index = 0; index < errors.size() && index < expected_errors.size(); index++) begin
      if (!expected_errors[index].kinds[errors[index].kind]
          || (expected_errors[index].lane >= 0 && int'(errors[index].lane) != expected_errors[index].lane)) begin
        fail($sformatf("%s: error %0d kind %0d lane %0d not as expected", name, index,
                       errors[index].kind, errors[index].lane));
      end
    end
    errors.delete();
    expected_errors.delete();
  endtask

  task automatic check_results(input string name);
    if (expected.size() != 0) begin
      fail($sformatf("%s: %0d results missing", name, expected.size()));
    end
    expected.delete();
  endtask

  task automatic configure(input int ref_exp, input int site, input int lane, input bit persist);
    @(negedge clk);
    cfg_ref_exp     = 9'(ref_exp);
    cfg_inj_site    = 4'(site);
    cfg_inj_lane    = 2'(lane);
    cfg_inj_persist = persist;
  endtask

  // TESTS
  // RUN stream with gaps, a sustained stream, a carried block across a LOAD, and a reset in mid-traffic.
  task automatic test_run();
    configure(250, 0, 0, 1'b0);
    queue_load();
    drain("load");
    gap_percent = 30;
    queue_run(6, -1, 0);
    drain("run with gaps");
    check_results("run with gaps");

    gap_percent = 0;
    configure(254, 0, 0, 1'b0);
    queue_run(10, -1, 0);
    drain("sustained run");
    check_results("sustained run");

    configure(240, 0, 0, 1'b0);
    queue_block(1'b1, 1'b0, -1);
    drain("carry job");
    queue_load();
    drain("load between");
    configure(246, 0, 0, 1'b0);
    queue_block(1'b0, 1'b1, -1);
    queue_block(1'b1, 1'b1, -1);
    drain("continued job");
    check_results("continued job");

    // A load beat aimed at a lane the tile does not have is ignored.
    if (LANES < 4) begin
      beat_t beat;
      beat = load_beat(3, 0);
      pending.push_back(beat);
      queue_run(1, -1, 0);
      drain("missing lane");
      check_results("missing lane");
    end

    if (rpl_rises != 0 || errors.size() != 0 || fatal) begin
      fail("run: replay or error without a fault");
    end

    queue_run(4, -1, 0);
    repeat (9) @(negedge clk);
    rst = 1'b1;
    pending.delete();
    expected.delete();
    @(negedge clk);
    rst = 1'b0;
    queue_load();
    drain("load after reset");
    queue_run(3, -1, 0);
    drain("run after reset");
    check_results("run after reset");
    check_errors("run");
  endtask

  // One failure for each lane site, which walks the failing beat over every word and every lane.
  task automatic test_replay();
    for (int site = 0; site < 13; site++) begin
      string name;
      int    lane;
      int    word;
      lane = site % LANES;
      word = site % 4;
      name = $sformatf("replay site %0d lane %0d word %0d", site, lane, word);
      reset_tile();
      configure(252, site, lane, 1'b0);
      queue_load();
      drain("load");
      queue_run(4, 1, word);
      expect_error(kinds_of_site(site), lane);
      drain(name);
      check_results(name);
      check_errors(name);
      if (rpl_rises != 1 || fatal) begin
        fail($sformatf("%s: %0d replays, fatal %0d", name, rpl_rises, fatal));
      end
    end
  endtask

  // A persistent fault fails the beat on every issue: the second failure comes during its replay and
  // restarts it, the third makes the tile fatal.
  task automatic test_limit();
    for (int word = 0; word < 4; word += 3) begin
      reset_tile();
      configure(252, 9, 1, 1'b1);
      queue_load();
      drain("load");
      queue_run(3, 1, word);
      expect_error(kinds_of_site(9), 1);
      expect_error(kinds_of_site(9), 1);
      expect_error(16'(1) << ERR_REPLAY_LIMIT, 1);
      wait_fatal("limit");
      if (expected.size() != 2 * LANES) begin
        fail($sformatf("limit: %0d results left, expected the last two blocks", expected.size()));
      end
      check_errors("limit");
    end
  endtask

  // A failure while the array is already held by another tile, and one just as that hold ends.
  task automatic test_hold();
    for (int offset = 0; offset < 12; offset++) begin
      reset_tile();
      configure(250, 1, 0, 1'b0);
      queue_load();
      drain("load");
      fork
        begin
          queue_run(4, 1, 2);
        end
        begin
          repeat (offset) @(negedge clk);
          other_rpl_req = 1'b1;
          repeat (6) @(negedge clk);
          other_rpl_req = 1'b0;
        end
      join
      expect_error(kinds_of_site(1), 0);
      drain($sformatf("hold offset %0d", offset));
      check_results($sformatf("hold offset %0d", offset));
      check_errors($sformatf("hold offset %0d", offset));
    end
  endtask

  // Sites 13 to 15, and port parity and sideband parity errors on RUN and LOAD beats.
  task automatic test_tile_sites();
    beat_t beat;

    reset_tile();
    configure(252, 13, 2 % LANES, 1'b0);
    queue_load();
    drain("load");
    queue_run(3, 1, 1);
    expect_error(16'(1) << ERR_WEIGHT_PARITY, 2 % LANES);
    wait_fatal("site 13");
    check_errors("site 13");

    reset_tile();
    configure(252, 14, 0, 1'b0);
    queue_load();
    drain("load");
    queue_run(3, 1, 2);
    expect_error(16'(1) << ERR_REPLAY_PARITY, 0);
    expect_error(16'(1) << ERR_REPLAY_PARITY, 0);
    wait_fatal("site 14");
    check_errors("site 14");
    if (rpl_rises != 1) begin
      fail("site 14: rpl_req did not rise once");
    end

    reset_tile();
    configure(252, 15, 0, 1'b0);
    queue_load();
    drain("load");
    queue_run(3, 1, 0);
    expect_error(16'(1) << ERR_PORT_PARITY, 0);
    wait_fatal("site 15");
    check_errors("site 15");

    reset_tile();
    configure(252, 0, 0, 1'b0);
    queue_load();
    drain("load");
    queue_run(1, -1, 0);
    beat = pending[0];
    beat.parity[8] = ~beat.parity[8];
    pending[0] = beat;
    expect_error(16'(1) << ERR_PORT_PARITY, 0);
    wait_fatal("run exponent parity");
    check_errors("run exponent parity");

    reset_tile();
    configure(252, 0, 0, 1'b0);
    beat = load_beat(1, 2);
    beat.parity[5] = ~beat.parity[5];
    pending.push_back(beat);
    expect_error(16'(1) << ERR_PORT_PARITY, 0);
    wait_fatal("load byte parity");
    check_errors("load byte parity");

    reset_tile();
    configure(252, 0, 0, 1'b0);
    queue_load();
    drain("load");
    queue_run(1, -1, 0);
    beat = pending[2];
    beat.sideband_parity = ~beat.sideband_parity;
    pending[2] = beat;
    expect_error(16'(1) << ERR_SIDEBAND, 0);
    wait_fatal("run sideband");
    check_errors("run sideband");

    reset_tile();
    configure(252, 0, 0, 1'b0);
    beat = load_beat(0, 3);
    beat.sideband_parity = ~beat.sideband_parity;
    pending.push_back(beat);
    expect_error(16'(1) << ERR_SIDEBAND, 0);
    wait_fatal("load sideband");
    check_errors("load sideband");
  endtask

  // A freeze of one to three cycles starting at every phase of a replay, for the global freeze and
  // for the replaying tile's own freeze. Offset 7 stops the clock on the edge after rpl_req rises.
  task automatic test_freeze();
    for (int own = 0; own < 2; own++) begin
      for (int length = 1; length <= 3; length++) begin
        for (int offset = 0; offset < 34; offset++) begin
          string name;
          name = $sformatf("freeze own %0d length %0d offset %0d", own, length, offset);
          reset_tile();
          configure(250, 0, 1 % LANES, 1'b0);
          queue_load();
          drain("load");
          fork
            begin
              queue_run(4, 1, 1);
            end
            begin
              // beat 5 (block 1 word 1) reaches the port register at the edge after it enters T2
              wait (pending.size() == 16 - 5);
              @(posedge clk);
              repeat (offset) @(negedge clk);
              if (own == 1) begin
                own_freeze_request = 1'b1;
              end else begin
                freeze_request = 1'b1;
              end
              repeat (length) @(negedge clk);
              own_freeze_request = 1'b0;
              freeze_request     = 1'b0;
            end
          join
          expect_error(kinds_of_site(0), 1 % LANES);
          drain(name);
          check_results(name);
          check_errors(name);
        end
      end
    end
  endtask

  // Long random traffic: gaps, freezes, holds from other tiles and one-shot faults on any lane.
  task automatic test_random(input int jobs);
    reset_tile();
    for (int job = 0; job < jobs; job++) begin
      int blocks;
      int faults;
      int last_fault;
      configure($urandom_range(254, 236), $urandom_range(12), $urandom_range(LANES - 1), 1'b0);
      queue_load();
      drain("random load");
      gap_percent = $urandom_range(40);
      blocks = $urandom_range(8, 2);
      faults = 0;
      last_fault = -3;
      for (int block = 0; block < blocks; block++) begin
        int word;
        word = -1;
        // A faulty beat among the beats that a replay reissues never reaches its own verdict.
        if (block - last_fault >= 3 && $urandom_range(99) < 40) begin
          last_fault = block;
          word = $urandom_range(3);
          faults++;
        end
        queue_block(1'b1, 1'b1, word);
      end
      for (int fault = 0; fault < faults; fault++) begin
        expect_error(kinds_of_site(int'(cfg_inj_site)), int'(cfg_inj_lane));
      end
      fork
        begin
          int quiet;
          quiet = 0;
          while ((pending.size() > 0 || busy) && quiet < 400) begin
            @(negedge clk);
            quiet++;
            freeze_request     = $urandom_range(99) < 10;
            own_freeze_request = $urandom_range(99) < 15;
            other_rpl_req      = $urandom_range(99) < 5;
          end
          freeze_request     = 1'b0;
          own_freeze_request = 1'b0;
          other_rpl_req      = 1'b0;
        end
      join
      drain($sformatf("random job %0d", job));
      check_results($sformatf("random job %0d", job));
      check_errors($sformatf("random job %0d", job));
    end
  endtask

  // MAIN
  string test_name;

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    reset_tile();

    if (test_name == "run" || test_name == "all") begin
      test_run();
    end
    if (test_name == "replay" || test_name == "all") begin
      test_replay();
    end
    if (test_name == "limit" || test_name == "all") begin
      test_limit();
    end
    if (test_name == "hold" || test_name == "all") begin
      test_hold();
    end
    if (test_name == "sites" || test_name == "all") begin
      test_tile_sites();
    end
    if (test_name == "freeze" || test_name == "all") begin
      test_freeze();
    end
    if (test_name == "random" || test_name == "all") begin
      test_random(12);
    end

    repeat (4) @(negedge clk);
    $display("results checked: %0d", results_total);
    if (failures == 0 && results_total > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

  // BAD CASE
  // +skew_lane_cycle=N forces the lanes' done flags out of step for one cycle at cycle N, which the
  // tile's lanes-in-step assertion must stop (make tile-checks-bad).
  initial begin
    int skew_cycle;
    if ($value$plusargs("skew_lane_cycle=%d", skew_cycle)) begin
      wait (cycle == skew_cycle);
      @(negedge clk);
      force dut.done_valid = 3'b010;
      @(negedge clk);
      release dut.done_valid;
    end
  end

  // WATCHDOG
  initial begin
    #(period_ns * 2000000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
