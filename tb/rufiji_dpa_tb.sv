module rufiji_dpa_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dpa_reference_pkg::*;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_JOB       = 8'h01;
  localparam logic [7:0] ADDR_STATUS    = 8'h02;
  localparam logic [7:0] ADDR_ERR       = 8'h03;
  localparam logic [7:0] ADDR_ERR_FIRST = 8'h04;
  localparam logic [7:0] ADDR_ERR_LAST  = 8'h05;
  localparam logic [7:0] ADDR_INJECT    = 8'h06;
  localparam logic [7:0] ADDR_SAT       = 8'h07;
  localparam logic [7:0] ADDR_RPL_COUNT = 8'h08;
  localparam logic [7:0] ADDR_JOBS_DONE = 8'h10;
  localparam logic [31:0] ID_VALUE      = 32'h5244_0803;

  // ERROR KINDS
  localparam int KIND_TREE          = 1;
  localparam int KIND_ALIGN3        = 2;
  localparam int KIND_ALIGN7        = 3;
  localparam int KIND_SHIFT         = 4;
  localparam int KIND_ADD           = 5;
  localparam int KIND_CLAMP         = 6;
  localparam int KIND_OVERFLOW      = 7;
  localparam int KIND_EXP_PARITY    = 8;
  localparam int KIND_WEIGHT_PARITY = 9;
  localparam int KIND_REPLAY_PARITY = 10;
  localparam int KIND_PORT_PARITY   = 11;
  localparam int KIND_REPLAY_LIMIT  = 12;

  localparam int LOAD_BEATS = TILES * LANES * WORDS;
  localparam int UNLIMITED = 32'h7FFF_FFFF;
  localparam int REG_TIMEOUT = 100;   // reg_clk cycles for one handshake phase

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         op_valid;
  logic         op_ready;
  logic [63:0]  op_data;
  logic [7:0]   op_exp;
  logic [8:0]   op_par;
  logic         res_valid;
  logic         res_ready;
  logic [255:0] res_data;
  logic [7:0]   res_exp;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  rufiji_dpa dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .op_valid  (op_valid),
    .op_ready  (op_ready),
    .op_data   (op_data),
    .op_exp    (op_exp),
    .op_par    (op_par),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .res_exp   (res_exp),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // VERDICT
  string test_name;
  longint cycle;
  bit failed;

  // The simulation ends with the current time step, so the calling process may run on until then.
  function automatic void fail(input string reason);
    if (!failed) begin
      $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", reason, test_name, cycle, $realtime);
    end
    failed = 1'b1;
    $finish;
  endfunction

  // CLOCKS
  localparam real CLK_START_NS = 0.3;
  localparam real REG_CLK_START_NS = 1.237;

  real period_ns;
  real clk_high_ns;
  real clk_low_ns;

  initial begin
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    clk = 1'b0;
    #(CLK_START_NS);
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  // The register clock starts at an odd phase so that its edges walk across the core clock's.
  initial begin
    reg_clk = 1'b0;
    #(REG_CLK_START_NS);
    forever begin
      reg_clk = 1'b1;
      #(2.5);
      reg_clk = 1'b0;
      #(2.5);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // RANDOM STREAMS
  longint unsigned stimulus_state;
  longint unsigned valid_state;
  longint unsigned ready_state;

  function automatic longint unsigned xorshift(input longint unsigned state);
    longint unsigned next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  function automatic logic [31:0] random_word();
    stimulus_state = xorshift(stimulus_state);
    return stimulus_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic int valid_percent_draw();
    valid_state = xorshift(valid_state);
    return int'(valid_state[63:32] % 32'd100);
  endfunction

  function automatic int ready_percent_draw();
    ready_state = xorshift(ready_state);
    return int'(ready_state[63:32] % 32'd100);
  endfunction

  // JOB WORDS
  function automatic logic [31:0] run_job(input int ref_exp, input int blocks, input bit carry);
    return {16'(blocks), 5'd0, 9'(ref_exp), carry, 1'b0};
  endfunction

  function automatic logic [31:0] load_job();
    return 32'd1;
  endfunction

  function automatic logic [31:0] inject_word(input int tile, input int lane, input int site, input bit persistent);
    return {16'd0, 4'(site), 2'd0, 2'(lane), 1'b0, 3'(tile), 2'd0, persistent, 1'b1};
  endfunction

  function automatic logic [31:0] log_entry(input int kind, input int tile, input int lane);
    return {1'b1, 19'd0, 4'(kind), 1'b0, 3'(tile), 2'd0, 2'(lane)};
  endfunction

  // REFERENCE MODEL
  typedef struct {
    bit load;
    bit carry;
    int ref_exp;
    int blocks;
    int beats;
    int taken;
  } job_t;

  typedef logic [80:0] beat_t;   // {op_par, op_exp, op_data}

  logic [63:0]  model_weight [TILES][LANES][WORDS];
  logic [7:0]   model_weight_exp [TILES][LANES];
  longint       model_acc [TILES][LANES];
  bit           model_sat [TILES][LANES];
  bit           model_carry_open;
  logic [7:0]   model_sat_tiles;
  int           model_jobs_done;
  longint       model_last_job_end;
  bit           model_last_job_load;
  longint       shortest_drain [2];   // after a RUN, after a LOAD
  job_t         model_jobs [$];
  logic [31:0]  model_results [$];
  logic [263:0] expected_blocks [$];

  function automatic void model_clear();
    model_jobs.delete();
    model_results.delete();
    expected_blocks.delete();
    model_carry_open = 1'b0;
    model_sat_tiles = '0;
    model_jobs_done = 0;
    model_last_job_end = -100;
    for (int t = 0; t < TILES; t++) begin
      for (int l = 0; l < LANES; l++) begin
        model_acc[t][l] = 0;
        model_sat[t][l] = 1'b0;
      end
    end
  endfunction

  function automatic void model_add_job(input logic [31:0] word);
    job_t job;
    job.load = word[0];
    job.carry = word[1];
    job.ref_exp = int'(word[10:2]);
    job.blocks = int'(word[31:16]);
    job.beats = job.load ? LOAD_BEATS : 4 * job.blocks;
    job.taken = 0;
    model_jobs.push_back(job);
  endfunction

  function automatic int model_beats_left();
    int left;
    left = 0;
    foreach (model_jobs[i]) begin
      left += model_jobs[i].beats - model_jobs[i].taken;
    end
    return left;
  endfunction

  function automatic void model_retire_empty();
    while (model_jobs.size() != 0 && model_jobs[0].taken == model_jobs[0].beats) begin
      model_jobs.pop_front();
      model_jobs_done++;
    end
  endfunction

  function automatic void model_pack(input bit pad);
    logic [31:0] results [BLOCK_RESULTS];
    while (model_results.size() >= BLOCK_RESULTS || (pad && model_results.size() != 0)) begin
      for (int j = 0; j < BLOCK_RESULTS; j++) begin
        results[j] = model_results.size() != 0 ? model_results.pop_front() : 32'd0;
      end
      expected_blocks.push_back(quantize(results));
    end
  endfunction

  function automatic void model_take_beat(input beat_t beat);
    job_t job;
    logic [63:0] data;
    logic [7:0] exponent;
    int index;
    int block;
    int word;
    int partial;
    int shift;
    longint aligned;
    bit align_saturated;
    bit sum_saturated;
    data = beat[63:0];
    exponent = beat[71:64];
    model_retire_empty();
    if (model_jobs.size() == 0) begin
      fail("an operand beat was taken while no job had beats left");
      return;
    end
    job = model_jobs[0];
    index = job.taken;

    // A job's first beat waits until the job before has drained. That takes at least the broadcast
    // to the tile ports after a LOAD and the verdict pipeline as well after a RUN.
    if (index == 0 && cycle - model_last_job_end < (model_last_job_load ? 4 : 10)) begin
      fail($sformatf("a job's first beat was taken %0d cycles after the last beat of the job before",
                     cycle - model_last_job_end));
    end
    if (index == 0 && cycle - model_last_job_end < shortest_drain[model_last_job_load]) begin
      shortest_drain[model_last_job_load] = cycle - model_last_job_end;
    end

    if (job.load) begin
      model_weight[index / 12][(index / 4) % LANES][index % 4] = data;
      if (index % 4 == 0) begin
        model_weight_exp[index / 12][(index / 4) % LANES] = exponent;
      end
    end else begin
      block = index / 4;
      word = index % 4;
      if (word == 0 && !(block == 0 && model_carry_open)) begin
        for (int t = 0; t < TILES; t++) begin
          for (int l = 0; l < LANES; l++) begin
            model_acc[t][l] = 0;
            model_sat[t][l] = 1'b0;
          end
        end
      end
      if (word == 0) begin
        model_carry_open = 1'b0;
      end
      for (int t = 0; t < TILES; t++) begin
        for (int l = 0; l < LANES; l++) begin
          partial = partial_sum(data, model_weight[t][l][word]);
          shift = int'(exponent) + int'(model_weight_exp[t][l]) - job.ref_exp;
          aligned = align(partial, shift, align_saturated);
          model_acc[t][l] = accumulate(model_acc[t][l], aligned, sum_saturated);
          model_sat[t][l] = model_sat[t][l] | align_saturated | sum_saturated;
        end
      end
      if (word == 3 && block < job.blocks - int'(job.carry)) begin
        for (int t = 0; t < TILES; t++) begin
          for (int l = 0; l < LANES; l++) begin
            model_results.push_back(to_fp32(model_acc[t][l], job.ref_exp));
            if (model_sat[t][l]) begin
              model_sat_tiles[t] = 1'b1;
            end
          end
        end
        model_pack(1'b0);
      end
    end

    job.taken++;
    model_jobs[0] = job;
    if (job.taken == job.beats) begin
      if (!job.load) begin
        model_pack(1'b1);
        model_carry_open = job.carry;
      end
      model_jobs.pop_front();
      model_jobs_done++;
      model_last_job_end = cycle;
      model_last_job_load = job.load;
    end
  endfunction

  // OPERAND DRIVER
  beat_t   beat_queue [$];
  longint  beats_taken;
  longint  beat_limit;
  int      valid_percent;
  int      blocked_cycles;
  bit      ready_seen;
  longint  accept_cycle [$];
  realtime accept_time [$];
  bit      record_accepts;

  initial begin
    op_valid = 1'b0;
    op_data = '0;
    op_exp = '0;
    op_par = '0;
  end

  always @(posedge clk) begin
    if (op_ready) begin
      ready_seen <= 1'b1;
    end
    if (op_valid && op_ready) begin
      if (beat_queue.size() == 0) begin
        fail("operand handshake with an empty beat queue");
      end
      if (beat_parity(beat_queue[0][63:0], beat_queue[0][71:64]) == beat_queue[0][80:72]) begin
        model_take_beat(beat_queue[0]);
      end
      void'(beat_queue.pop_front());
      beats_taken = beats_taken + 1;
      if (record_accepts) begin
        accept_cycle.push_back(cycle);
        accept_time.push_back($realtime);
      end
    end
    if (op_valid && !op_ready) begin
      blocked_cycles <= blocked_cycles + 1;
    end else begin
      blocked_cycles <= 0;
    end
    if (beat_queue.size() != 0 && beats_taken < beat_limit && valid_percent_draw() < valid_percent) begin
      op_valid <= 1'b1;
      {op_par, op_exp, op_data} <= beat_queue[0];
    end else begin
      op_valid <= 1'b0;
    end
  end

  // first beat after reset
  longint first_accept_cycle;
  bit     first_accept_armed;

  always @(posedge clk) begin
    if (!rst_n) begin
      first_accept_armed <= 1'b1;
    end else if (first_accept_armed && op_valid && op_ready) begin
      first_accept_cycle <= cycle;
      first_accept_armed <= 1'b0;
    end
  end

  // RESULT MONITOR
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_LIMIT} ready_mode_t;

  ready_mode_t  ready_mode;
  int           ready_percent;
  longint       ready_limit;   // READY_LIMIT takes blocks until this many have been received
  longint       blocks_received;
  bit           compare_to_vectors;
  logic [263:0] vector_expected [$];
  bit           held_valid;
  logic [263:0] held_block;

  initial begin
    res_ready = 1'b0;
  end

  function automatic string block_difference(input logic [263:0] expected, input logic [263:0] actual);
    string text;
    int shown;
    text = $sformatf("exp %0d/%0d", expected[263:256], actual[263:256]);
    shown = 0;
    for (int j = 0; j < 32; j++) begin
      if (expected[8*j +: 8] != actual[8*j +: 8] && shown < 6) begin
        text = {text, $sformatf(", element %0d %0d/%0d", j, $signed(expected[8*j +: 8]), $signed(actual[8*j +: 8]))};
        shown++;
      end
    end
    return text;
  endfunction

  always @(posedge clk) begin
    if (rst_n && held_valid && !(res_valid && {res_exp, res_data} == held_block)) begin
      fail("res_valid fell or res_data changed before the block was taken");
    end
    held_valid <= rst_n && res_valid && !res_ready;
    held_block <= {res_exp, res_data};

    if (rst_n && res_valid && res_ready) begin
      if (compare_to_vectors) begin
        if (vector_expected.size() == 0) begin
          fail($sformatf("output block %0d is beyond the vector file", blocks_received));
        end else if (vector_expected[0] != {res_exp, res_data}) begin
          fail($sformatf("output block %0d differs from the vectors (expected/actual %s)",
                         blocks_received, block_difference(vector_expected[0], {res_exp, res_data})));
        end else if (expected_blocks.size() == 0 || expected_blocks[0] != vector_expected[0]) begin
          fail($sformatf("reference model disagrees with the vectors at output block %0d", blocks_received));
        end
        void'(vector_expected.pop_front());
      end else if (expected_blocks.size() == 0) begin
        fail($sformatf("unexpected output block %0d (exp %0d)", blocks_received, res_exp));
      end else if (expected_blocks[0] != {res_exp, res_data}) begin
        $display("expected %h", expected_blocks[0]);
        $display("actual   %h", {res_exp, res_data});
        fail($sformatf("output block %0d mismatch (expected/actual %s)",
                       blocks_received, block_difference(expected_blocks[0], {res_exp, res_data})));
      end
      if (expected_blocks.size() != 0) begin
        void'(expected_blocks.pop_front());
      end
      blocks_received = blocks_received + 1;
    end

    case (ready_mode)
      READY_HIGH: res_ready <= 1'b1;
      READY_LOW: res_ready <= 1'b0;
      READY_LIMIT: res_ready <= blocks_received < ready_limit;
      default: res_ready <= ready_percent_draw() < ready_percent;
    endcase
  end

  // RESET CHECKS
  // op_ready and res_valid must be low while rst_n is low and on the two edges after its release.
  logic [1:0] core_reset_history;

  always @(posedge clk) begin
    core_reset_history <= {core_reset_history[0], !rst_n};
    if (cycle > 3 && (!rst_n || core_reset_history != 2'b00)) begin
      if (op_ready) begin
        fail("op_ready high while the core is in reset or on the first edge after it");
      end
      if (res_valid) begin
        fail("res_valid high while the core is in reset or on the first edge after it");
      end
    end
  end

  // REGISTER PORT CHECKS
  logic        previous_req;
  logic        previous_ack;
  logic [31:0] previous_rdata;
  bit          reg_reset_seen;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (reg_reset_seen && reg_ack) begin
        fail("reg_ack high while reg_rst_n is low");
      end
      reg_reset_seen <= 1'b1;
    end else begin
      reg_reset_seen <= 1'b0;
      if (reg_ack && !previous_ack && !previous_req) begin
        fail("reg_ack rose without reg_req");
      end
      if (!reg_ack && previous_ack && previous_req && reg_req) begin
        fail("reg_ack fell while reg_req was still high");
      end
      if (reg_ack && previous_ack && reg_rdata != previous_rdata) begin
        fail("reg_rdata changed while reg_ack was high");
      end
    end
    previous_req <= reg_req;
    previous_ack <= reg_ack;
    previous_rdata <= reg_rdata;
  end

  // REGISTER ACCESS
  bit reg_busy;
  int reg_ack_edges;   // reg_clk edges from reg_req to reg_ack in the last access

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    while (reg_busy) begin
      @(posedge reg_clk);
    end
    reg_busy = 1'b1;
    @(posedge reg_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for the access to 0x%02h", address));
      end
    end while (!reg_ack);
    reg_ack_edges = waited;
    read_data = reg_rdata;
    reg_req <= 1'b0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stayed high after the access to 0x%02h", address));
      end
    end while (reg_ack);
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  // Reads drive ones on reg_wdata, so that a read with a side effect shows.
  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'hFFFF_FFFF, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  // WAITING
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_beats(input longint target, input int limit);
    longint start;
    start = cycle;
    while (beats_taken < target) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("timeout: %0d of %0d beats taken", beats_taken, target));
      end
    end
  endtask

  // Returns when the beat count reaches target or the stream has been refused for a while.
  task automatic wait_beats_or_blocked(input longint target, input int blocked, input int limit);
    longint start;
    start = cycle;
    while (beats_taken < target && blocked_cycles < blocked) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("timeout: %0d of %0d beats taken, stream not blocked", beats_taken, target));
      end
    end
  endtask

  task automatic wait_status_idle(input int limit);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
      if (cycle - start > limit) begin
        fail($sformatf("timeout: STATUS 0x%08h does not return to idle", status));
      end
    end while (status[1:0] != 2'b00);
  endtask

  // Every beat handed over, every expected block received and the job register idle.
  task automatic wait_drained(input int limit);
    longint start;
    start = cycle;
    while (beat_queue.size() != 0 || model_beats_left() != 0 || expected_blocks.size() != 0
           || vector_expected.size() != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("timeout: %0d beats queued, %0d beats owed, %0d output blocks outstanding",
                       beat_queue.size(), model_beats_left(), expected_blocks.size() + vector_expected.size()));
      end
    end
    model_retire_empty();
    wait_status_idle(limit);
  endtask

  // STIMULUS
  function automatic beat_t make_beat(input logic [63:0] data, input logic [7:0] exponent);
    return {beat_parity(data, exponent), exponent, data};
  endfunction

  function automatic logic [63:0] random_data(input int style);
    logic [63:0] data;
    int choice;
    for (int i = 0; i < 8; i++) begin
      choice = random_range(0, 15);
      case (style)
        0: data[8*i +: 8] = 8'(random_word());
        1: data[8*i +: 8] = 8'(random_range(-3, 3));
        default: begin
          if (choice < 3) begin
            data[8*i +: 8] = 8'h80;
          end else if (choice < 5) begin
            data[8*i +: 8] = 8'h7F;
          end else if (choice < 7) begin
            data[8*i +: 8] = 8'h00;
          end else if (choice < 9) begin
            data[8*i +: 8] = 8'(random_range(-2, 2));
          end else begin
            data[8*i +: 8] = 8'(random_word());
          end
        end
      endcase
    end
    return data;
  endfunction

  task automatic submit_job(input logic [31:0] word);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
      if (cycle - start > 20000) begin
        fail("timeout: the job queue stays occupied");
      end
    end while (status[1]);
    model_add_job(word);
    reg_write(ADDR_JOB, word);
  endtask

  // LOAD with weight exponents drawn from exp_low to exp_low + exp_span.
  task automatic submit_load(input int exp_low, input int exp_span, input int style);
    logic [7:0] exponent;

    // carry, ref_exp and blocks of a LOAD job are ignored
    submit_job(style == 2 ? load_job() | (random_word() & 32'hFFFF_07FE) : load_job());
    for (int i = 0; i < LOAD_BEATS; i++) begin
      exponent = i % 4 == 0 ? 8'(random_range(exp_low, exp_low + exp_span)) : 8'(random_word());
      beat_queue.push_back(make_beat(random_data(style), exponent));
    end
  endtask

  task automatic submit_load_words(input logic [63:0] words [TILES][LANES][WORDS], input logic [7:0] exponents [TILES][LANES]);
    submit_job(load_job());
    for (int t = 0; t < TILES; t++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int w = 0; w < WORDS; w++) begin
          beat_queue.push_back(make_beat(words[t][l][w], w == 0 ? exponents[t][l] : 8'(random_word())));
        end
      end
    end
  endtask

  // RUN with activation exponents drawn from exp_low to exp_low + exp_span, a new one every beat.
  task automatic submit_run(input int ref_exp, input int blocks, input bit carry,
                            input int exp_low, input int exp_span, input int style);
    submit_job(run_job(ref_exp, blocks, carry));
    for (int i = 0; i < 4 * blocks; i++) begin
      beat_queue.push_back(make_beat(random_data(style), 8'(random_range(exp_low, exp_low + exp_span))));
    end
  endtask

  // START-UP AND RESET
  task automatic flush_bench();
    beat_queue.delete();
    vector_expected.delete();
    model_clear();
    beat_limit = UNLIMITED;
  endtask

  task automatic check_reset_registers(input string when);
    expect_register(ADDR_ID, ID_VALUE, when);
    expect_register(ADDR_JOB, 32'd0, when);
    expect_register(ADDR_STATUS, 32'd0, when);
    expect_register(ADDR_ERR, 32'd0, when);
    expect_register(ADDR_ERR_FIRST, 32'd0, when);
    expect_register(ADDR_ERR_LAST, 32'd0, when);
    expect_register(ADDR_INJECT, 32'd0, when);
    expect_register(ADDR_SAT, 32'd0, when);
    for (int t = 0; t < TILES; t++) begin
      expect_register(ADDR_RPL_COUNT + 8'(t), 32'd0, when);
    end
    expect_register(ADDR_JOBS_DONE, 32'd0, when);
    expect_register(8'h11, 32'd0, {when, ", unmapped address"});
    expect_register(8'hFF, 32'd0, {when, ", unmapped address"});
  endtask

  // Asserts rst_n between clock edges, holds it for a number of cycles and releases it between edges.
  task automatic core_reset(input int low_cycles);
    @(posedge clk);
    #(0.31);
    rst_n = 1'b0;
    flush_bench();
    wait_cycles(low_cycles);
    #(0.27);
    rst_n = 1'b1;
    expected_rpl_clear();
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ready_mode = READY_HIGH;
    valid_percent = 100;
    flush_bench();
    #(23.0);
    reg_rst_n = 1'b1;
    #(7.1);
    rst_n = 1'b1;
    wait_cycles(4);
  endtask

  // REPLAY BOOKKEEPING
  int expected_rpl [TILES];

  function automatic void expected_rpl_clear();
    for (int t = 0; t < TILES; t++) begin
      expected_rpl[t] = 0;
    end
  endfunction

  task automatic check_replay_counts(input string what);
    for (int t = 0; t < TILES; t++) begin
      expect_register(ADDR_RPL_COUNT + 8'(t), 32'(expected_rpl[t]), $sformatf("%s, RPL_COUNT%0d", what, t));
    end
  endtask

  // The counts add up, so a count on another tile still shows at the next full check.
  task automatic check_replay_count(input int tile, input string what);
    expect_register(ADDR_RPL_COUNT + 8'(tile), 32'(expected_rpl[tile]), $sformatf("%s, RPL_COUNT%0d", what, tile));
  endtask

  int shift_kind;   // exact kind of a shift fault on a crafted beat, 0 where the data leaves it open

  function automatic bit kind_matches_site(input int site, input int kind);
    case (site)
      0, 1: return kind == KIND_TREE;
      2, 3, 4, 5, 6, 7: return shift_kind != 0 ? kind == shift_kind : kind >= KIND_ALIGN3 && kind <= KIND_SHIFT;
      8: return kind == KIND_SHIFT;
      9: return kind == KIND_ADD;
      10: return kind == KIND_CLAMP;
      11: return kind == KIND_OVERFLOW;
      12: return kind == KIND_EXP_PARITY;
      13: return kind == KIND_WEIGHT_PARITY;
      14: return kind == KIND_REPLAY_PARITY;
      default: return kind == KIND_PORT_PARITY;
    endcase
  endfunction

  task automatic check_log_entry(input logic [7:0] address, input int site, input int tile, input int lane,
                                 input bit check_lane, input string what);
    logic [31:0] entry;
    reg_read(address, entry);
    if (!entry[31] || !kind_matches_site(site, int'(entry[11:8])) || entry[6:4] != 3'(tile)
        || (check_lane && entry[1:0] != 2'(lane))) begin
      fail($sformatf("%s: %s reads 0x%08h, expected site %0d's kind for tile %0d lane %0d",
                     what, address == ADDR_ERR_FIRST ? "ERR_FIRST" : "ERR_LAST", entry, site, tile, lane));
    end
  endtask

  bit log_clear_checked;

  task automatic clear_error_log(input string what);
    reg_write(ADDR_ERR, 32'hF);
    if (!log_clear_checked) begin
      expect_register(ADDR_ERR_FIRST, 32'd0, {what, ", ERR_FIRST after clearing"});
      expect_register(ADDR_ERR_LAST, 32'd0, {what, ", ERR_LAST after clearing"});
      log_clear_checked = 1'b1;
    end
  endtask

  task automatic arm_injection(input int tile, input int lane, input int site, input bit persistent);
    reg_write(ADDR_INJECT, inject_word(tile, lane, site, persistent));
  endtask

  task automatic check_injection_spent(input string what);
    logic [31:0] inject;
    reg_read(ADDR_INJECT, inject);
    if (inject[0]) begin
      fail($sformatf("%s: INJECT still armed (0x%08h)", what, inject));
    end
  endtask

  // Holds the stream back from beat `position` on, and returns once the beats before it are taken
  // or the stream has stalled.
  task automatic pause_before(input longint position, input int limit);
    beat_limit = position;
    wait_beats_or_blocked(position, 200, limit);
    wait_cycles(12);
  endtask

  task automatic resume_stream();
    beat_limit = UNLIMITED;
  endtask

  // Beats for shift faults: the faulted lane gets s = 0 or 1 and P = a x w for one weight byte w.
  // With a = 21 a shift by any wrong amount keeps both residues, so only the select comparison sees it.
  // With P prime to 3 and 7 a wrong select of stage 0 shows mod 3 and one of stages 1 to 5 mod 7.
  localparam int SHIFT_BLIND = 1;
  localparam int SHIFT_VISIBLE = 2;

  function automatic beat_t shift_beat(input int tile, input int lane, input int word, input int ref_exp,
                                       input int style, output bit found);
    logic [63:0] data;
    int weight;
    found = 1'b0;
    data = '0;
    for (int i = 0; i < 8 && !found; i++) begin
      weight = int'($signed(model_weight[tile][lane][word][8*i +: 8]));
      if (style == SHIFT_BLIND && weight != 0) begin
        data[8*i +: 8] = 8'd21;
        found = 1'b1;
      end else if (style == SHIFT_VISIBLE && weight % 3 != 0 && weight % 7 != 0) begin
        data[8*i +: 8] = 8'd1;
        found = 1'b1;
      end
    end
    return make_beat(data, 8'(ref_exp - int'(model_weight_exp[tile][lane]) + random_range(0, 1)));
  endfunction

  // One-shot injection on one beat of a RUN job, with the error log and replay counts checked afterwards.
  task automatic replay_case(input int blocks, input int position, input int tile, input int lane, input int site,
                             input ready_mode_t mode, input int style, input string what);
    longint base;
    int ref_exp;
    bit found;
    base = beats_taken;
    ready_mode = mode;
    ready_percent = 50;
    beat_limit = base + position;
    ref_exp = 250 + random_range(0, 8);
    submit_run(ref_exp, blocks, 1'b0, 120, 12, 0);
    shift_kind = 0;
    if (style != 0) begin
      beat_queue[position] = shift_beat(tile, lane, position % 4, ref_exp, style, found);
      if (found && style == SHIFT_BLIND) begin
        shift_kind = KIND_SHIFT;
      end else if (found) begin
        shift_kind = site == 2 ? KIND_ALIGN3 : KIND_ALIGN7;
      end
    end
    pause_before(base + position, 4000);
    arm_injection(tile, lane, site, 1'b0);
    resume_stream();
    expected_rpl[tile]++;
    wait_drained(20000);
    check_injection_spent(what);
    check_replay_count(tile, what);
    expect_register(ADDR_ERR, 32'h1, {what, ", ERR"});
    check_log_entry(ADDR_ERR_FIRST, site, tile, lane, 1'b1, what);
    check_log_entry(ADDR_ERR_LAST, site, tile, lane, 1'b1, what);
    clear_error_log(what);
    shift_kind = 0;
  endtask

  // UNIFORM LANES
  // Every lane of every tile gets weight 1 in element 0 of each word, zero elsewhere, at ew = 127. P is then a0
  // in all 24 lanes, so one crafted beat puts the same case on every tile and lane at once.
  task automatic submit_uniform_load();
    logic [63:0] words [TILES][LANES][WORDS];
    logic [7:0] exponents [TILES][LANES];
    for (int t = 0; t < TILES; t++) begin
      for (int l = 0; l < LANES; l++) begin
        exponents[t][l] = 8'd127;
        for (int w = 0; w < WORDS; w++) begin
          words[t][l][w] = 64'd1;
        end
      end
    end
    submit_load_words(words, exponents);
  endtask

  // A beat that adds a0 x 2^s to every lane at E = ref_exp. Its other bytes meet zero weights.
  function automatic beat_t uniform_beat(input int a0, input int shift, input int ref_exp);
    logic [63:0] data;
    data = {random_word(), random_word()};
    data[7:0] = 8'(a0);
    return make_beat(data, 8'(ref_exp - 127 + shift));
  endfunction

  task automatic push_uniform(input int a0, input int shift, input int ref_exp);
    beat_queue.push_back(uniform_beat(a0, shift, ref_exp));
  endtask

  function automatic int coprime_value();
    int value;
    do begin
      value = random_range(-127, 127);
    end while (value % 3 == 0 || value % 7 == 0);
    return value;
  endfunction

  // Exact kind of a one-shot fault on a uniform beat with s of 0 or 1. With P prime to 21 a wrong select shows
  // mod 3 at stage 0 and mod 7 at stages 1 to 5. A multiple of 21 keeps both residues, so only the select
  // comparison sees it.
  function automatic int uniform_kind(input int site, input bit blind);
    case (site)
      0, 1: return KIND_TREE;
      2: return blind ? KIND_SHIFT : KIND_ALIGN3;
      3, 4, 5, 6, 7: return blind ? KIND_SHIFT : KIND_ALIGN7;
      8: return KIND_SHIFT;
      9: return KIND_ADD;
      10: return KIND_CLAMP;
      11: return KIND_OVERFLOW;
      12: return KIND_EXP_PARITY;
      13: return KIND_WEIGHT_PARITY;
      14: return KIND_REPLAY_PARITY;
      default: return KIND_PORT_PARITY;
    endcase
  endfunction

  function automatic beat_t sweep_beat(input bit blind);
    return uniform_beat(blind ? 21 * random_range(-6, 6) : coprime_value(), random_range(0, 1), 254);
  endfunction

  // Sweep data. SWEEP_ONES and SWEEP_ZEROS make the value that a residue check reads after the fault all ones or all
  // zeros (P for sites 0 and 1, the sum for site 9, the value written for site 10 from word 1 on), so that a fault
  // in any one pair of bits of that residue tree shows.
  localparam int SWEEP_VISIBLE = 0;
  localparam int SWEEP_BLIND = 1;
  localparam int SWEEP_ONES = 2;
  localparam int SWEEP_ZEROS = 3;

  function automatic beat_t pattern_beat(input int style, input int site, input int word);
    bit ones;
    if (style == SWEEP_VISIBLE || style == SWEEP_BLIND) begin
      return sweep_beat(style == SWEEP_BLIND);
    end
    ones = style == SWEEP_ONES;
    case (site)
      0: return uniform_beat(ones ? -2 : 1, 0, 254);
      1: return uniform_beat(ones ? -17 : 16, 0, 254);
      9: return uniform_beat(word != 0 ? 0 : (ones ? -9 : 8), 0, 254);
      default: return uniform_beat(word == 0 ? (ones ? -1 : 1) : (ones && word == 1 ? -1 : 0), word == 0 ? 40 : 0, 254);
    endcase
  endfunction

  // STALL MONITOR
  // Beats taken, counted from stall_base, at the first edge after arming at which op_valid meets a low op_ready.
  bit     stall_armed;
  longint stall_base;
  longint stall_beats;

  always @(posedge clk) begin
    if (stall_armed && op_valid && !op_ready) begin
      stall_beats = beats_taken - stall_base;
      stall_armed = 1'b0;
    end
  end

  task automatic arm_stall_monitor(input longint base);
    stall_base = base;
    stall_beats = -1;
    stall_armed = 1'b1;
  endtask

  // UNIFORM CORNER CASES
  // Each job of uniform beats puts one set of accumulator cases on all 24 lanes. Every block ends at a small
  // integer, so an error of one in any lane changes an element.
  typedef struct packed {
    int a0;
    int shift;
  } term_t;

  task automatic uniform_job(input term_t terms [$], input bit carry);
    submit_job(run_job(254, terms.size() / 4, carry));
    foreach (terms[i]) begin
      push_uniform(terms[i].a0, terms[i].shift, 254);
    end
  endtask

  task automatic expect_sat(input logic [7:0] expected, input string what);
    logic [31:0] value;
    wait_drained(20000);
    if (model_sat_tiles != expected) begin
      fail($sformatf("%s: the reference model gives SAT 0x%02h, the case was built for 0x%02h", what, model_sat_tiles, expected));
    end
    reg_read(ADDR_SAT, value);
    if (value != {24'd0, expected}) begin
      fail($sformatf("%s: SAT 0x%08h, expected 0x%02h", what, value, expected));
    end
    reg_write(ADDR_SAT, 32'hFF);
    reg_write(ADDR_ERR, 32'hF);
    model_sat_tiles = '0;
  endtask

  task automatic uniform_sum_cases();
    term_t terms [$];
    term_t chain [$];
    reg_write(ADDR_SAT, 32'hFF);
    reg_write(ADDR_ERR, 32'hF);
    model_sat_tiles = '0;
    submit_uniform_load();

    // sums just inside the negative rail, and right shifts with negative floors
    terms = '{'{-64, 40}, '{-127, 39}, '{64, 40}, '{127, 39},
              '{-1, 46}, '{-127, 39}, '{1, 46}, '{127, 39},
              '{-5, -2}, '{5, -2}, '{-127, -7}, '{127, -1},
              '{-113, -3}, '{-77, -5}, '{-3, -1}, '{-101, -6},
              '{-127, -9}, '{-99, -11}, '{-65, -13}, '{-1, -17},
              '{-128, -19}, '{-127, -21}, '{-7, -20}, '{-127, -8}};
    uniform_job(terms, 1'b0);
    expect_sat(8'h00, "sums inside the rail");

    // sums of exactly -2^47, one operand pair per block, and a positive sum of exactly 2^47
    terms = '{'{-64, 40}, '{-64, 40}, '{64, 40}, '{64, 40},
              '{-1, 45}, '{-3, 45}, '{1, 45}, '{3, 45},
              '{-127, 40}, '{-1, 40}, '{127, 40}, '{1, 40},
              '{-1, 46}, '{-1, 46}, '{1, 46}, '{1, 46},
              '{-3, 44}, '{-5, 44}, '{3, 44}, '{5, 44},
              '{64, 40}, '{64, 40}, '{-64, 40}, '{-64, 40}};
    uniform_job(terms, 1'b0);
    expect_sat(8'hFF, "sums of -2^47 and 2^47");

    // 2^47 - 1 exactly over four carried blocks, and back to 1
    chain = '{'{127, 40}, '{127, 33}, '{127, 26}, '{127, 19},
              '{127, 12}, '{127, 5}, '{31, 0}, '{0, 0},
              '{-127, 40}, '{-127, 33}, '{-127, 26}, '{-127, 19},
              '{-127, 12}, '{-127, 5}, '{-31, 0}, '{1, 0}};
    for (int part = 0; part < 4; part++) begin
      terms = chain[4 * part : 4 * part + 3];
      uniform_job(terms, part != 3);
    end
    expect_sat(8'h00, "the positive rail reached exactly");

    // the same down to -(2^47 - 1), then one step past each rail
    for (int part = 0; part < 4; part++) begin
      terms.delete();
      for (int i = 0; i < 4; i++) begin
        terms.push_back('{-chain[4 * part + i].a0, chain[4 * part + i].shift});
      end
      uniform_job(terms, part != 3);
    end
    expect_sat(8'h00, "the negative rail reached exactly");
    chain[7] = '{1, 0};
    chain[15] = '{0, 0};
    for (int part = 0; part < 4; part++) begin
      terms = chain[4 * part : 4 * part + 3];
      uniform_job(terms, part != 3);
    end
    expect_sat(8'hFF, "one past the positive rail");
    for (int part = 0; part < 4; part++) begin
      terms.delete();
      for (int i = 0; i < 4; i++) begin
        terms.push_back('{-chain[4 * part + i].a0, chain[4 * part + i].shift});
      end
      uniform_job(terms, part != 3);
    end
    expect_sat(8'hFF, "one past the negative rail");
  endtask

  // FP32 ties on all 24 lanes. With the leading one at bit L, bit L - 7 is the quantizer's round bit and bit
  // L - 24 the converter's, so a sticky bit far below decides 65 against 64 in the output block. L from 32 to 46
  // moves the bits across every byte boundary of the converter.
  task automatic uniform_tie_cases();
    term_t terms [$];
    submit_uniform_load();
    for (int top = 32; top <= 46; top++) begin
      terms.delete();
      for (int sign = 1; sign >= -1; sign -= 2) begin
        terms.push_back('{sign, top});
        terms.push_back('{sign, top - 7});
        terms.push_back('{sign, top - 24});
        terms.push_back('{sign, top - 32});
        terms.push_back('{sign, top});
        terms.push_back('{sign, top - 7});
        terms.push_back('{sign, top - 24});
        terms.push_back('{0, 0});
        terms.push_back('{sign, top});
        terms.push_back('{sign, top - 7});
        terms.push_back('{sign, top - 23});
        terms.push_back('{sign, top - 24});
        terms.push_back('{sign, top});
        terms.push_back('{sign, top - 7});
        terms.push_back('{sign, top - 31 + (top % 4)});
        terms.push_back('{-sign, top - 32});
      end

      // a negative power of two, and one with a tie just below it
      terms.push_back('{-1, top});
      terms.push_back('{0, 0});
      terms.push_back('{0, 0});
      terms.push_back('{0, 0});
      terms.push_back('{-1, top});
      terms.push_back('{-1, top - 24});
      terms.push_back('{0, 0});
      terms.push_back('{0, 0});
      uniform_job(terms, 1'b0);
    end
    wait_drained(40000);
  endtask

  // Every left shift from 1 to 47 and every right shift from 1 to 24 on all 24 lanes. A left shift by s is
  // cancelled by two at s - 1, so a wrong distance at either leaves a large value, and each block ends at 1.
  // Right shifts of -127, 127 and -1 floor to -2 together, where truncation toward zero would give 0 or -1.
  task automatic uniform_shift_cases();
    term_t terms [$];
    submit_uniform_load();
    for (int shift = 1; shift <= 47; shift++) begin
      terms.push_back('{shift >= 46 ? 1 : (random_range(0, 1) ? 1 : -1) * random_range(1, 3), shift});
      terms.push_back('{-terms[terms.size() - 1].a0, shift - 1});
      terms.push_back('{-terms[terms.size() - 2].a0, shift - 1});
      terms.push_back('{1, 0});
    end
    terms.push_back('{0, 0});
    terms.push_back('{0, 0});
    terms.push_back('{0, 0});
    terms.push_back('{1, 0});
    uniform_job(terms, 1'b0);
    terms.delete();
    for (int distance = 1; distance <= 24; distance++) begin
      terms.push_back('{-127, -distance});
      terms.push_back('{127, -distance});
      terms.push_back('{-1, -distance});
      terms.push_back('{random_range(-1, 1), 0});
    end
    uniform_job(terms, 1'b0);
    wait_drained(40000);
  endtask

  // QUANTIZER BLOCK MAXIMUM
  // Pattern d of a LOAD is byte d mod 8 of weight word d / 8 in every lane, at ew = 127. A RUN block whose only
  // nonzero activation is a 1 in that byte gives each lane c x 2^(ea - 127), with biased exponent ea plus the bit
  // length of c less one. In the test lane the winner (and a tie partner) reaches H = ea + 6, the other tiles of
  // that cycle H - 1 or H - 2, and the rest of the output block stays below H - 2, so res_exp is H - 6 only where
  // every compare between the tiles of that one cycle is right.
  localparam int MAXIMUM_REF_EXP = 234;
  localparam int MAXIMUM_PERIODS = 16;
  localparam int MAXIMUM_PATTERNS = 2 * MAXIMUM_PERIODS;
  localparam int MAXIMUM_TOPS_SET [8] = '{130, 131, 127, 126, 134, 135, 122, 123};     // bit 1 set
  localparam int MAXIMUM_TOPS_CLEAR [8] = '{128, 129, 132, 133, 124, 125, 136, 121};

  typedef struct {
    int winner;
    int partner;   // a second tile at H, or -1
    int lane;
    int top;       // H
  } maximum_case_t;

  function automatic int maximum_value(input maximum_case_t test, input int pattern, input int tile, input int lane);
    int magnitude;
    if (lane != test.lane) begin
      magnitude = (3 * tile + 5 * lane + pattern) % 16;
    end else if (tile == test.winner || tile == test.partner) begin
      magnitude = 64 + (7 * pattern + 3 * tile) % 64;
    end else if ((tile + pattern) % 2 == 0) begin
      magnitude = 32 + (5 * tile + 3 * pattern) % 32;
    end else begin
      magnitude = 16 + (3 * tile + pattern) % 16;
    end
    return (tile + lane + pattern) % 3 == 0 ? -magnitude : magnitude;
  endfunction

  function automatic logic [63:0] pattern_word(input int pattern, input int word);
    logic [63:0] data;
    data = '0;
    if (word == pattern / 8) begin
      data[8 * (pattern % 8) +: 8] = 8'd1;
    end
    return data;
  endfunction

  // Each group of four RUN blocks fills three output blocks. Blocks 0 and 3 of the group carry the two cases at
  // full scale and lie wholly in the first and third output block, blocks 1 and 2 repeat them 16 times smaller.
  // Winners 0 to 3 take the first case and 4 to 7 the second, so that each winner meets every output block index
  // modulo 4 once. The loops run over dynamic arrays, because Verilator unrolls constant bounds and this task
  // then doubles the bench's build time.
  task automatic quantizer_maximum_cases();
    maximum_case_t cases [];
    bit ties [];
    int patterns [];
    int activation_exp [];
    logic [63:0] words [TILES][LANES][WORDS];
    logic [7:0] exponents [TILES][LANES];
    int results [$];
    int top;
    int block;
    int pattern;
    int first;
    int lane;
    int tile;
    bit saturated;
    logic [31:0] result;
    ties = new[2];
    ties[1] = 1'b1;
    foreach (ties[job]) begin

      // cases, with tie partners in the second job
      cases = new[MAXIMUM_PATTERNS];
      patterns = new[2 * MAXIMUM_PATTERNS];
      activation_exp = new[2 * MAXIMUM_PATTERNS];
      foreach (cases[d]) begin
        cases[d].winner = 4 * (d % 2) + d / 8;
        cases[d].partner = ties[job] ? (cases[d].winner + 1 + (d / 2 + d % 2) % 7) % 8 : -1;
        cases[d].lane = (d / 2 + d % 2) % 3;
        cases[d].top = ties[job] ? MAXIMUM_TOPS_CLEAR[(d / 2 + 3 * (d % 2)) % 8] : MAXIMUM_TOPS_SET[(d / 2 + 3 * (d % 2)) % 8];
        patterns[4 * (d / 2) + 3 * (d % 2)] = d;
        patterns[4 * (d / 2) + 1 + d % 2] = d;
        activation_exp[4 * (d / 2) + 3 * (d % 2)] = cases[d].top - 6;
        activation_exp[4 * (d / 2) + 1 + d % 2] = cases[d].top - 10;
      end

      // weights
      for (int index = 0; index < TILES * LANES * WORDS; index++) begin
        words[index / 12][(index / 4) % LANES][index % 4] = '0;
        exponents[index / 12][(index / 4) % LANES] = 8'd127;
      end
      for (int index = 0; index < TILES * LANES * cases.size(); index++) begin
        pattern = index % cases.size();
        tile = index / cases.size() / LANES;
        lane = index / cases.size() % LANES;
        words[tile][lane][pattern / 8][8 * (pattern % 8) +: 8] = 8'(maximum_value(cases[pattern], pattern, tile, lane));
      end

      // exponents of every result, in result order
      results.delete();
      for (int r = 0; r < TILES * LANES * patterns.size(); r++) begin
        pattern = patterns[r / 24];
        result = to_fp32(align(partial_sum(pattern_word(pattern, pattern / 8), words[(r % 24) / 3][r % 3][pattern / 8]),
                               activation_exp[r / 24] + 127 - MAXIMUM_REF_EXP, saturated), MAXIMUM_REF_EXP);
        results.push_back(int'(result[30:23]));
      end

      // The test cycle must hold its output block's largest exponent.
      foreach (cases[d]) begin
        block = 4 * (d / 2) + 3 * (d % 2);
        first = 96 * (d / 2) + 64 * (d % 2);
        top = cases[d].top;
        for (int r = first; r < first + 32; r++) begin
          tile = (r % 24) / 3;
          lane = r % 3;
          if (r / 24 == block && lane == cases[d].lane && (tile == cases[d].winner || tile == cases[d].partner)) begin
            if (results[r] != top) begin
              fail($sformatf("maximum case %0d: result %0d has exponent %0d, the case was built for %0d", d, r, results[r], top));
            end
          end else if (r / 24 == block && lane == cases[d].lane) begin
            if (results[r] != top - 1 && results[r] != top - 2) begin
              fail($sformatf("maximum case %0d: result %0d has exponent %0d, the case was built for %0d or %0d",
                             d, r, results[r], top - 1, top - 2));
            end
          end else if (results[r] > top - 3) begin
            fail($sformatf("maximum case %0d: result %0d has exponent %0d, the case was built for at most %0d",
                           d, r, results[r], top - 3));
          end
        end
      end

      submit_load_words(words, exponents);
      submit_job(run_job(MAXIMUM_REF_EXP, patterns.size(), 1'b0));
      for (int index = 0; index < WORDS * patterns.size(); index++) begin
        beat_queue.push_back(make_beat(pattern_word(patterns[index / 4], index % 4), 8'(activation_exp[index / 4])));
      end
    end
    wait_drained(40000);
  endtask

  // ALIGNMENT BOUNDARIES
  // Elements 0 to 6 of every weight word are -128 and element 7 is 1, so P = -128 x (a0 + ... + a6) + a7 reaches
  // any value from -113792 to 114815. For every s from 30 to 46 and m = 47 - s, every partial sum -2^m + 2^k fits
  // and every -2^j and 2^j from bit m up saturates, on all 24 lanes. Each block then comes back to 0.
  function automatic bit boundary_fits(input int partial);
    return partial >= -889 * 128 && partial <= 896 * 128 + 127;
  endfunction

  function automatic beat_t boundary_beat(input int partial, input int shift);
    logic [63:0] data;
    int low;
    int rest;
    int part;
    low = partial & 127;
    rest = -((partial - low) / 128);
    for (int i = 0; i < 7; i++) begin
      part = rest / (7 - i);
      part = part > 127 ? 127 : (part < -128 ? -128 : part);
      data[8*i +: 8] = 8'(part);
      rest -= part;
    end
    data[63:56] = 8'(low);
    return make_beat(data, 8'(127 + shift));
  endfunction

  task automatic push_boundary_block(input int first, input int shift, input int middle, input int last, input int last_shift);
    beat_queue.push_back(boundary_beat(first, shift));
    beat_queue.push_back(boundary_beat(middle, shift));
    beat_queue.push_back(boundary_beat(middle, shift));
    beat_queue.push_back(boundary_beat(last, last_shift));
  endtask

  task automatic boundary_cases();
    logic [63:0] words [TILES][LANES][WORDS];
    logic [7:0] exponents [TILES][LANES];
    int blocks;
    int top;
    for (int t = 0; t < TILES; t++) begin
      for (int l = 0; l < LANES; l++) begin
        exponents[t][l] = 8'd127;
        for (int w = 0; w < WORDS; w++) begin
          words[t][l][w] = 64'h0180_8080_8080_8080;
        end
      end
    end
    submit_load_words(words, exponents);
    wait_drained(20000);

    blocks = 0;
    for (int shift = 30; shift <= 46; shift++) begin
      top = 47 - shift;
      for (int k = 0; k < top; k++) begin
        if (boundary_fits(-(1 << top) + (1 << k))) begin
          blocks++;
        end
        if (boundary_fits((1 << top) - (1 << k))) begin
          blocks++;
        end
      end
      for (int j = top; j <= 17; j++) begin
        if (boundary_fits(1 << j)) begin
          blocks += 2;
        end
      end
    end
    submit_job(run_job(254, blocks, 1'b0));
    for (int shift = 30; shift <= 46; shift++) begin
      top = 47 - shift;
      for (int k = 0; k < top; k++) begin
        if (boundary_fits(-(1 << top) + (1 << k))) begin
          push_boundary_block(-(1 << top) + (1 << k), shift, 1 << (top - 1), -(1 << k), shift);
        end
        if (boundary_fits((1 << top) - (1 << k))) begin
          push_boundary_block((1 << top) - (1 << k), shift, -(1 << (top - 1)), 1 << k, shift);
        end
      end
      for (int j = top; j <= 17; j++) begin
        if (boundary_fits(1 << j)) begin
          push_boundary_block(-(1 << j), shift, 1 << (top - 1), -1, 0);
          push_boundary_block(1 << j, shift, -(1 << (top - 1)), 1, 0);
        end
      end
    end
    wait_drained(40000);
    $display("saturate: %0d alignment boundary blocks on every lane", blocks);
  endtask

  // TEST: DIRECTED VECTORS
  logic [31:0]  vector_jobs [0:4095];
  logic [83:0]  vector_beats [0:65535];
  logic [263:0] vector_results [0:16383];
  logic [31:0]  vector_sat [0:4095];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic test_arith();
    int job_count;
    int beat_count;
    int result_count;
    int next_beat;
    int beats;
    logic [31:0] word;
    if (!file_exists("tests/cases/arith_jobs.hex") || !file_exists("tests/cases/arith_beats.hex")
        || !file_exists("tests/cases/arith_results.hex") || !file_exists("tests/cases/arith_status.hex")) begin
      fail("tests/cases/arith_*.hex are missing");
    end
    $readmemh("tests/cases/arith_jobs.hex", vector_jobs);
    $readmemh("tests/cases/arith_beats.hex", vector_beats);
    $readmemh("tests/cases/arith_results.hex", vector_results);
    $readmemh("tests/cases/arith_status.hex", vector_sat);
    job_count = int'(vector_jobs[0]);
    beat_count = int'(vector_beats[0]);
    result_count = int'(vector_results[0]);
    if (job_count == 0 || job_count > 4095 || beat_count > 65535 || result_count > 16383
        || vector_sat[0] != vector_jobs[0]) begin
      fail($sformatf("vector counts out of range: %0d jobs, %0d beats, %0d blocks", job_count, beat_count, result_count));
    end

    beats = 0;
    for (int i = 1; i <= job_count; i++) begin
      beats += vector_jobs[i][0] ? LOAD_BEATS : 4 * int'(vector_jobs[i][31:16]);
    end
    if (beats != beat_count) begin
      fail($sformatf("the jobs file asks for %0d beats, the beats file holds %0d", beats, beat_count));
    end

    start_up();
    compare_to_vectors = 1'b1;
    for (int k = 1; k <= result_count; k++) begin
      vector_expected.push_back(vector_results[k]);
    end
    next_beat = 1;
    for (int i = 1; i <= job_count; i++) begin
      word = vector_jobs[i];
      submit_job(word);
      beats = word[0] ? LOAD_BEATS : 4 * int'(word[31:16]);
      for (int b = 0; b < beats; b++) begin
        beat_queue.push_back(vector_beats[next_beat][80:0]);
        next_beat++;
      end
    end
    wait_drained(200000);
    expect_register(ADDR_JOBS_DONE, 32'(job_count), "JOBS_DONE after the vectors");
    if (vector_sat[job_count] != {24'd0, model_sat_tiles}) begin
      fail($sformatf("reference model disagrees with the vectors on SAT: 0x%02h, file 0x%02h", model_sat_tiles, vector_sat[job_count]));
    end
    expect_register(ADDR_SAT, vector_sat[job_count], "SAT after the vectors");
    expect_register(ADDR_ERR, vector_sat[job_count] != 0 ? 32'h8 : 32'h0, "ERR after the vectors");
    $display("arith: %0d jobs, %0d beats, %0d output blocks matched", job_count, beat_count, blocks_received);

    // rounding ties on every tile and lane, against the reference model
    compare_to_vectors = 1'b0;
    uniform_tie_cases();
    uniform_shift_cases();
    $display("arith: rounding ties and every shift distance on every lane, %0d output blocks matched", blocks_received);
    quantizer_maximum_cases();
    $display("arith: block maximum across the tiles of one cycle, %0d output blocks matched", blocks_received);
  endtask

  // TEST: RANDOM JOBS
  task automatic test_random(input int seed);
    int jobs;
    int injections;
    int kind;
    int blocks;
    int ref_exp;
    int weight_low;
    int activation_low;
    logic [31:0] inject;
    logic [31:0] count;
    int total;
    bit loaded;
    bit carry;
    stimulus_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    valid_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 17);
    ready_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 29);
    for (int i = 0; i < 8; i++) begin
      void'(random_word());
    end
    start_up();
    ready_mode = READY_RANDOM;
    injections = 0;
    loaded = 1'b0;
    jobs = 0;
    weight_low = 127;
    for (int n = 0; n < 70; n++) begin
      ready_percent = random_range(20, 100);
      valid_percent = random_range(40, 100);
      kind = !loaded || random_range(0, 3) == 0 ? 1 : 0;
      if (kind == 1) begin
        weight_low = random_range(0, 3) == 0 ? random_range(0, 240) : random_range(110, 140);
        submit_load(weight_low, random_range(0, 15), random_range(0, 2));
        loaded = 1'b1;
      end else begin
        blocks = random_range(0, 9) == 0 ? 0 : random_range(1, 7);
        carry = random_range(0, 4) == 0;
        activation_low = random_range(0, 3) == 0 ? random_range(0, 240) : random_range(110, 140);
        ref_exp = activation_low + weight_low + random_range(-40, 60);
        ref_exp = ref_exp < 0 ? 0 : (ref_exp > 511 ? 511 : ref_exp);
        submit_run(ref_exp, blocks, carry, activation_low, random_range(0, 15), random_range(0, 2));
      end
      jobs++;

      // An occasional one-shot fault. A pending arm is never overwritten, so that every arm counts once.
      if (random_range(0, 2) == 0) begin
        reg_read(ADDR_INJECT, inject);
        if (!inject[0]) begin
          arm_injection(random_range(0, 7), random_range(0, 2), random_range(0, 12), 1'b0);
          injections++;
        end
      end
    end

    // last clean job
    submit_run(254, 2, 1'b0, 120, 14, 0);
    jobs++;
    ready_mode = READY_HIGH;
    wait_drained(100000);
    check_injection_spent("random");
    total = 0;
    for (int t = 0; t < TILES; t++) begin
      reg_read(ADDR_RPL_COUNT + 8'(t), count);
      total += int'(count);
    end
    if (total != injections) begin
      fail($sformatf("%0d failed verdicts counted for %0d injections", total, injections));
    end
    expect_register(ADDR_JOBS_DONE, 32'(jobs), "JOBS_DONE after the random jobs");
    $display("random: seed %0d, %0d jobs, %0d injections, %0d output blocks matched", seed, jobs, injections, blocks_received);
  endtask

  // TEST: POWER-VIRUS WORKLOAD
  task automatic test_workload();
    localparam int BLOCKS = 400;
    localparam int SETTLE = 64;
    longint first;
    longint last;
    real macs;
    stimulus_state = 64'h0123_4567_89AB_CDEF;
    valid_state = 64'h1;
    ready_state = 64'h2;
    start_up();

    // s = ea + ew - E stays within 0 to 28, so no lane saturates by alignment
    submit_load(127, 4, 0);
    wait_drained(20000);
    record_accepts = 1'b1;
    accept_cycle.delete();
    accept_time.delete();
    submit_run(242, BLOCKS, 1'b0, 115, 24, 0);
    wait_drained(40000);
    record_accepts = 1'b0;

    if (accept_cycle.size() != 4 * BLOCKS) begin
      fail($sformatf("workload took %0d beats, expected %0d", accept_cycle.size(), 4 * BLOCKS));
    end
    first = accept_cycle[SETTLE];
    last = accept_cycle[4 * BLOCKS - SETTLE];
    macs = 192.0 * real'(4 * BLOCKS - 2 * SETTLE) / real'(last - first);
    $display("FIGURE macs_per_cycle %0.2f", macs);
    $display("FIGURE workload_start_ns %0.3f", accept_time[SETTLE]);
    $display("FIGURE workload_end_ns %0.3f", accept_time[4 * BLOCKS - SETTLE]);
    $display("FIGURE cycles %0d", accept_cycle[4 * BLOCKS - 1] - accept_cycle[0] + 1);
    expect_register(ADDR_ERR, 32'd0, "ERR after the workload");
    check_replay_counts("workload");
    $display("workload: %0d beats, %0d output blocks matched", 4 * BLOCKS, blocks_received);
  endtask

  // Every site from first_site to last_site on every tile and lane, one-shot, in a running stream of uniform beats
  // of one sweep style. Consecutive faults hit different tiles, so each one changes ERR_LAST, which is polled until
  // it does.
  task automatic kind_sweep(input int style, input int first_site, input int last_site, input int blocks, input int aim);
    longint job_base;
    longint target;
    logic [31:0] entry;
    logic [31:0] expected;
    logic [31:0] previous;
    logic [31:0] first_entry;
    int polls;
    int count;
    bit blind;
    string what;
    string names [4] = '{"visible", "blind", "all-ones", "all-zeros"};
    blind = style == SWEEP_BLIND;
    ready_mode = READY_HIGH;
    valid_percent = aim < 0 ? 15 : 25;
    clear_error_log("kind sweep");
    previous = 32'd0;
    first_entry = 32'd0;
    count = 0;
    job_base = beats_taken + beat_queue.size();
    submit_job(run_job(254, blocks, 1'b0));
    for (int i = 0; i < 4 * blocks; i++) begin
      beat_queue.push_back(pattern_beat(style, first_site, i % WORDS));
    end

    for (int site = first_site; site <= last_site; site++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int tile = 0; tile < TILES; tile++) begin
          what = $sformatf("%s site %0d on tile %0d lane %0d", names[style], site, tile, lane);

          // an aimed fault waits for a pause in front of the next beat of word `aim`
          if (aim >= 0) begin
            target = beats_taken + 1;
            while ((target - job_base) % WORDS != aim) begin
              target++;
            end
            pause_before(target, 4000);
          end
          arm_injection(tile, lane, site, 1'b0);
          resume_stream();
          expected = log_entry(uniform_kind(site, blind), tile, lane);
          polls = 0;
          do begin
            reg_read(ADDR_ERR_LAST, entry);
            polls++;
            if (polls > 40 || model_beats_left() == 0) begin
              fail($sformatf("%s: ERR_LAST stays 0x%08h", what, entry));
            end
          end while (entry == previous);
          if (entry != expected) begin
            fail($sformatf("%s: ERR_LAST 0x%08h, expected 0x%08h", what, entry, expected));
          end
          if (count == 0) begin
            first_entry = expected;
          end
          previous = entry;
          count++;
          expected_rpl[tile]++;
        end
      end
    end

    valid_percent = 100;
    wait_drained(40000);
    check_injection_spent("kind sweep");
    check_replay_counts($sformatf("after the %s kind sweep", names[style]));
    expect_register(ADDR_ERR, 32'h1, "ERR after the kind sweep");
    expect_register(ADDR_ERR, 32'h1, "ERR read twice after the kind sweep");
    expect_register(ADDR_ERR_FIRST, first_entry, "ERR_FIRST after the kind sweep");
    clear_error_log("kind sweep");
    $display("replay: %0d %s faults, each logged with its exact kind, tile and lane", count, names[style]);
  endtask

  // A RUN job of uniform beats whose stream starts `offset` cycles after a reg_clk edge, with the fault armed from
  // `edges` reg_clk edges after that one. The fault then meets a beat at a fixed distance into a gapless stream.
  task automatic gapless_case(input int offset, input int edges, input int tile, input int lane, input int site,
                              input ready_mode_t mode, input int blocks, output longint stalled);
    longint base;
    string what;
    what = $sformatf("gapless stream, offset %0d, %0d edges, site %0d on tile %0d lane %0d", offset, edges, site, tile, lane);
    base = beats_taken;
    ready_mode = mode;
    valid_percent = 100;
    beat_limit = base;
    submit_job(run_job(254, blocks, 1'b0));
    for (int i = 0; i < 4 * blocks; i++) begin
      beat_queue.push_back(sweep_beat(1'b0));
    end
    while (!op_ready) begin
      @(posedge clk);
    end
    @(posedge reg_clk);
    wait_cycles(offset);
    arm_stall_monitor(base);
    resume_stream();
    repeat (edges) @(posedge reg_clk);
    arm_injection(tile, lane, site, 1'b0);
    wait_beats_or_blocked(base + 4 * blocks, 60, 4000);
    stalled = stall_beats;
    ready_mode = READY_HIGH;
    expected_rpl[tile]++;
    wait_drained(20000);
    check_injection_spent(what);
    check_replay_count(tile, what);
    expect_register(ADDR_ERR_LAST, log_entry(uniform_kind(site, 1'b0), tile, lane), what);
    clear_error_log(what);
  endtask

  // Replays on every word of a gapless stream. The hold stops the stream a fixed number of beats after the faulted
  // one, which a paused case with a known beat measures, so each gapless case tells which word it hit.
  task automatic gapless_words();
    longint base;
    longint stalled;
    longint distance;
    longint faulted;
    bit [3:0] words_hit;
    int index;

    base = beats_taken;
    ready_mode = READY_HIGH;
    valid_percent = 100;
    beat_limit = base + 13;
    submit_job(run_job(254, 8, 1'b0));
    for (int i = 0; i < 32; i++) begin
      beat_queue.push_back(sweep_beat(1'b0));
    end
    pause_before(base + 13, 4000);
    arm_injection(4, 1, 9, 1'b0);
    arm_stall_monitor(base);
    resume_stream();
    wait_drained(20000);
    expected_rpl[4]++;
    check_replay_count(4, "paused fault on beat 13");
    expect_register(ADDR_ERR_LAST, log_entry(KIND_ADD, 4, 1), "paused fault on beat 13");
    clear_error_log("paused fault on beat 13");
    if (stall_beats < 14) begin
      fail($sformatf("the hold after a fault on beat 13 stopped the stream after %0d beats", stall_beats));
    end
    distance = stall_beats - 13;

    words_hit = '0;
    index = 0;
    for (int edges = 1; edges <= 2; edges++) begin
      for (int offset = 0; offset < 6; offset++) begin
        gapless_case(offset, edges, index % TILES, index % LANES, index % 13, READY_HIGH, 16, stalled);
        faulted = stalled - distance;
        $display("replay: gapless case %0d, offset %0d, %0d edges: fault on beat %0d", index, offset, edges, faulted);
        if (stalled < 0 || faulted < 0) begin
          fail($sformatf("gapless case %0d: the stream never stalled", index));
        end
        words_hit[faulted % 4] = 1'b1;
        index++;
      end
    end
    if (words_hit != 4'hF) begin
      fail($sformatf("the gapless cases hit words 0x%h only", words_hit));
    end
    $display("replay: the hold stops a gapless stream %0d beats after the faulted one; %0d gapless cases hit every word",
             distance, index);
  endtask

  // A 12-block job with res_ready low from its start. The stream stalls on the freeze, then res_ready rises.
  task automatic frozen_job(input longint position, input int tile, input int lane, input int site, input bit inject,
                            output longint stalled, input string what);
    longint base;
    logic [31:0] status;
    base = beats_taken;
    ready_mode = READY_LOW;
    valid_percent = 100;
    beat_limit = inject ? base + position : UNLIMITED;
    submit_run(252, 12, 1'b0, 120, 10, 0);
    arm_stall_monitor(base);
    if (inject) begin
      wait_beats_or_blocked(base + position, 60, 4000);
      wait_cycles(4);
      arm_injection(tile, lane, site, 1'b0);
      resume_stream();
    end
    wait_beats_or_blocked(base + 48, 60, 4000);
    stalled = beats_taken - base;
    if (blocked_cycles >= 60) begin
      reg_read(ADDR_STATUS, status);
      if (inject ? (status & 32'h11) != 32'h11 : status != 32'h11) begin
        fail($sformatf("%s: STATUS 0x%08h while the output is stalled", what, status));
      end
    end
    ready_mode = READY_HIGH;
    if (inject) begin
      expected_rpl[tile]++;
    end
    wait_drained(20000);
    if (inject) begin
      check_injection_spent(what);
      check_replay_count(tile, what);
      check_log_entry(ADDR_ERR_LAST, site, tile, lane, 1'b1, what);
      clear_error_log(what);
    end
  endtask

  // TEST: REPLAY
  task automatic test_replay();
    int aims [11] = '{24, 26, 28, 32, 26, 27, 28, 29, 30, 31, 32};
    longint base;
    longint armed;
    int position;
    int early;
    logic [31:0] status;
    int other;
    longint settled;
    longint stalled;
    int index;
    int residue_sites [4] = '{0, 1, 9, 10};
    stimulus_state = 64'h5EED_0000_0000_0003;
    valid_state = 64'h3;
    ready_state = 64'h4;
    start_up();
    expected_rpl_clear();
    submit_load(125, 5, 0);
    wait_drained(20000);

    // each word position of a block
    for (int w = 0; w < 4; w++) begin
      replay_case(6, 8 + w, w + 1, w % 3, 0, READY_HIGH, 0, $sformatf("word %0d", w));
    end
    replay_case(6, 11, 5, 2, 1, READY_RANDOM, 0, "word 3, res_ready toggling");
    replay_case(6, 15, 0, 0, 10, READY_RANDOM, 0, "word 3 of a later block, res_ready toggling");

    // every replayed site
    for (int site = 0; site <= 12; site++) begin
      replay_case(5, random_range(0, 15), site % 8, site % 3, site, site % 2 ? READY_RANDOM : READY_HIGH, 0,
                  $sformatf("site %0d", site));
    end
    check_replay_counts("after the site cases");

    // shift faults that both residues miss, and that one of them sees
    for (int site = 2; site <= 7; site++) begin
      replay_case(4, random_range(0, 15), (site + 3) % 8, (site + 1) % 3, site, READY_HIGH, SHIFT_BLIND,
                  $sformatf("site %0d with P a multiple of 21", site));
      replay_case(4, random_range(0, 15), (site + 5) % 8, site % 3, site, READY_HIGH, SHIFT_VISIBLE,
                  $sformatf("site %0d with P prime to 21", site));
    end
    check_replay_counts("after the shift cases");

    // a second tile armed once the first tile's beat is in flight, and in the last round
    // the same tile again while it replays
    for (int delay = 1; delay <= 4; delay++) begin
      other = delay == 4 ? 3 : (3 + delay) % 8;
      base = beats_taken;
      ready_mode = READY_HIGH;
      submit_run(254, 16, 1'b0, 120, 12, 0);
      pause_before(base + 9, 4000);
      arm_injection(3, 0, 0, 1'b0);
      resume_stream();
      wait_beats(base + 10, 2000);
      repeat (delay - 1) @(posedge reg_clk);
      arm_injection(other, 1, 9, 1'b0);
      expected_rpl[3]++;
      expected_rpl[other]++;
      wait_drained(20000);
      check_injection_spent($sformatf("second injection %0d", delay));
      check_replay_count(3, $sformatf("second injection %0d", delay));
      check_replay_count(other, $sformatf("second injection %0d", delay));
      check_log_entry(ADDR_ERR_FIRST, 0, 3, 0, 1'b1, $sformatf("second injection %0d", delay));
      check_log_entry(ADDR_ERR_LAST, 9, other, 1, 1'b1, $sformatf("second injection %0d", delay));
      clear_error_log("second injection");
    end
    check_replay_counts("after the second injections");

    // full output FIFO and buffers while tile 2 fails near the freeze: the stream settles at beat 20,
    // then stops again at the aimed beat unless the freeze comes first. Letting one output block leave
    // early moves the freeze four beats later.
    for (int index = 0; index < 11; index++) begin
      early = index >= 4;
      position = aims[index];
      base = beats_taken;
      ready_mode = READY_LIMIT;
      ready_limit = blocks_received + (early ? 1 : 0);
      beat_limit = base + 20;
      submit_run(252, 12, 1'b0, 120, 10, 0);
      pause_before(base + 20, 4000);
      pause_before(base + position, 4000);
      armed = beats_taken - base;
      arm_injection(2, position % 3, position % 2 ? 0 : 9, 1'b0);
      resume_stream();
      wait_beats_or_blocked(base + 48, 60, 4000);
      $display("replay: %0d block(s) taken early, tile 2 armed after beat %0d, the stream stalls after beat %0d",
               early, armed, beats_taken - base);
      if (blocked_cycles >= 60) begin
        reg_read(ADDR_STATUS, status);
        if (!status[4]) begin
          fail($sformatf("STATUS 0x%08h lacks freeze while the output is stalled", status));
        end
      end
      wait_cycles(position % 5);
      ready_mode = position % 2 ? READY_RANDOM : READY_HIGH;
      ready_percent = 40;
      expected_rpl[2]++;
      wait_drained(20000);
      check_injection_spent($sformatf("freeze with failure at beat %0d", position));
      check_replay_count(2, $sformatf("freeze with failure at beat %0d", position));
      clear_error_log("freeze");
    end
    check_replay_counts("after the freeze cases");

    // arm in a running stream
    for (int position = 12; position <= 28; position += 4) begin
      base = beats_taken;
      ready_mode = READY_LOW;
      submit_run(252, 12, 1'b0, 120, 10, 0);
      wait_beats_or_blocked(base + position, 60, 4000);
      armed = beats_taken - base;
      arm_injection(2, 1, 5, 1'b0);
      $display("replay: tile 2 armed in the stream between beats %0d and %0d", armed, beats_taken - base);
      wait_beats_or_blocked(base + 48, 60, 4000);
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      expected_rpl[2]++;
      wait_drained(20000);
      check_injection_spent($sformatf("running arm at beat %0d", position));
      check_replay_count(2, $sformatf("running arm at beat %0d", position));
      clear_error_log("running arm");
    end
    check_replay_counts("after the running arms");

    // stall after a failure
    for (int delay = 0; delay <= 12; delay += 4) begin
      base = beats_taken;
      ready_mode = READY_HIGH;
      submit_run(252, 14, 1'b0, 120, 10, 0);
      pause_before(base + 20, 4000);
      arm_injection(6, 2, 3, 1'b0);
      resume_stream();
      wait_beats(base + 21, 2000);
      wait_cycles(delay);
      ready_mode = READY_LOW;
      wait_beats_or_blocked(base + 56, 60, 4000);
      ready_mode = READY_HIGH;
      expected_rpl[6]++;
      wait_drained(20000);
      check_injection_spent($sformatf("stall %0d cycles after a failure", delay));
      check_replay_count(6, $sformatf("stall %0d cycles after a failure", delay));
      clear_error_log("stall after failure");
    end
    check_replay_counts("after the stalls");

    // res_ready low from the start of a 12-block job, without a fault and with one on word 3 of a block
    frozen_job(0, 0, 0, 0, 1'b0, settled, "res_ready low, no fault");
    $display("replay: with res_ready low from the start the stream settles after beat %0d", settled);
    for (int position = 3; position < settled + 4; position += 4) begin
      frozen_job(position, (position / 4) % TILES, position % LANES, position % 8 == 3 ? 9 : 0, 1'b1, stalled,
                 $sformatf("res_ready low, fault on beat %0d", position));
    end

    // one fault on tile 2 per job, at beats 24 to 35, then every other tile's own freeze
    for (int position = 24; position <= 35; position++) begin
      frozen_job(position, 2, position % LANES, position % 2 ? 0 : 9, 1'b1, stalled,
                 $sformatf("res_ready low, tile 2 armed at beat %0d", position));
    end
    for (int tile = 0; tile < TILES; tile++) begin
      for (int position = 29; position <= 37 && tile != 2; position += 8) begin
        frozen_job(position, tile, position % LANES, 9, 1'b1, stalled,
                   $sformatf("res_ready low, tile %0d armed at beat %0d", tile, position));
      end
    end
    check_replay_counts("after the frozen jobs");

    // faults on a gapless stream, with the arm swept across the freeze one cycle at a time
    submit_uniform_load();
    wait_drained(20000);
    gapless_words();
    index = 0;
    for (int edges = 3; edges <= 6; edges++) begin
      for (int offset = 0; offset < 6; offset++) begin
        gapless_case(offset, edges, (index + 3) % TILES, index % LANES, index % 13, READY_LOW, 16, stalled);
        $display("replay: res_ready low, offset %0d, %0d edges: stream stalled after beat %0d", offset, edges, stalled);
        index++;
      end
    end
    check_replay_counts("after the gapless cases");

    // every site on every tile and lane
    kind_sweep(SWEEP_VISIBLE, 0, 12, 1300, -1);
    kind_sweep(SWEEP_BLIND, 2, 7, 600, -1);
    foreach (residue_sites[i]) begin
      kind_sweep(SWEEP_ONES, residue_sites[i], residue_sites[i], 300, 1);
      kind_sweep(SWEEP_ZEROS, residue_sites[i], residue_sites[i], 300, 1);
    end
    for (int t = 0; t < TILES; t++) begin
      reg_write(ADDR_RPL_COUNT + 8'(t), 32'hFFFF_FFFF);
      expected_rpl[t] = 0;
    end
    check_replay_counts("after writes to RPL_COUNT");
    $display("replay: %0d output blocks matched", blocks_received);
  endtask

  // TEST: FATAL ERRORS
  task automatic wait_fatal(input string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
      if (cycle - start > 4000) begin
        fail($sformatf("%s: no fatal state (STATUS 0x%08h)", what, status));
      end
    end while (!status[2]);
  endtask

  // After a fatal error op_ready stays low, even for a new job, until rst_n.
  task automatic check_stopped(input string what);
    logic [31:0] status;
    reg_write(ADDR_JOB, run_job(254, 2, 1'b0));
    ready_seen = 1'b0;
    if (beat_queue.size() == 0) begin
      beat_queue.push_back(make_beat(64'd0, 8'd127));
    end
    wait_cycles(300);
    if (ready_seen) begin
      fail($sformatf("%s: op_ready rose after the fatal error", what));
    end
    reg_read(ADDR_STATUS, status);
    if (!status[2]) begin
      fail($sformatf("%s: STATUS fatal bit fell before rst_n (0x%08h)", what, status));
    end
  endtask

  task automatic recover(input string what);
    core_reset(8);
    wait_cycles(4);
    check_reset_registers({what, ", after rst_n"});
    submit_load(126, 3, 0);
    submit_run(254, 3, 1'b0, 124, 6, 0);
    wait_drained(20000);
  endtask

  // Output blocks that reached the FIFO before a fatal error can still be taken.
  task automatic check_fifo_after_fatal(input longint received, input string what);
    ready_mode = READY_HIGH;
    wait_cycles(100);
    if (blocks_received - received < 2) begin
      fail($sformatf("%s: %0d output blocks left the FIFO after the fatal error, expected 2",
                     what, blocks_received - received));
    end
  endtask

  // The fault hits beat 13, after three blocks have filled output blocks 0 and 1, which wait in the FIFO.
  task automatic fatal_case(input int tile, input int lane, input int site, input bit persistent, input string what);
    longint base;
    longint received;
    logic [31:0] status;
    logic [31:0] entry;
    submit_load(126, 3, 0);
    wait_drained(20000);
    base = beats_taken;
    ready_mode = READY_LOW;
    beat_limit = base + 13;
    submit_run(254, 8, 1'b0, 124, 6, 0);
    pause_before(base + 13, 4000);
    arm_injection(tile, lane, site, persistent);
    resume_stream();
    received = blocks_received;
    wait_fatal(what);
    check_fifo_after_fatal(received, what);

    reg_read(ADDR_STATUS, status);
    if (!status[8 + tile] || !status[16 + tile] || !status[3]) begin
      fail($sformatf("%s: STATUS 0x%08h lacks rpl_req, fatal or hold of tile %0d", what, status, tile));
    end
    reg_read(ADDR_ERR, entry);
    if (!entry[1]) begin
      fail($sformatf("%s: ERR 0x%08h lacks the fatal bit", what, entry));
    end
    if (persistent) begin
      check_log_entry(ADDR_ERR_FIRST, site, tile, lane, 1'b1, what);
      reg_read(ADDR_ERR_LAST, entry);
      if (entry != log_entry(KIND_REPLAY_LIMIT, tile, lane)) begin
        fail($sformatf("%s: ERR_LAST 0x%08h, expected REPLAY_LIMIT of tile %0d lane %0d", what, entry, tile, lane));
      end
      expect_register(ADDR_RPL_COUNT + 8'(tile), 32'd3, {what, ", RPL_COUNT"});
    end else begin
      check_log_entry(ADDR_ERR_LAST, site, tile, lane, site == 13, what);
    end
    check_stopped(what);
    recover(what);
  endtask

  // A fatal fault on the first beat of a RUN job of uniform beats, after a reset and a fresh LOAD.
  task automatic fatal_sweep_case(input int tile, input int lane, input int site, input bit persistent);
    logic [31:0] status;
    logic [31:0] first;
    logic [31:0] last;
    string what;
    what = $sformatf("%s site %0d on tile %0d lane %0d", persistent ? "persistent" : "one-shot", site, tile, lane);
    core_reset(4);
    ready_mode = READY_HIGH;
    valid_percent = 100;
    submit_uniform_load();
    arm_injection(tile, lane, site, persistent);
    submit_job(run_job(254, 3, 1'b0));
    for (int i = 0; i < 12; i++) begin
      beat_queue.push_back(sweep_beat(1'b0));
    end
    wait_fatal(what);
    reg_read(ADDR_STATUS, status);
    if (status[23:16] != 8'(1 << tile) || status[15:8] != 8'(1 << tile) || status[3:2] != 2'b11) begin
      fail($sformatf("%s: STATUS 0x%08h", what, status));
    end
    reg_read(ADDR_ERR_FIRST, first);
    reg_read(ADDR_ERR_LAST, last);
    if (persistent) begin
      if (first != log_entry(uniform_kind(site, 1'b0), tile, lane) || last != log_entry(KIND_REPLAY_LIMIT, tile, lane)) begin
        fail($sformatf("%s: ERR_FIRST 0x%08h, ERR_LAST 0x%08h", what, first, last));
      end
      expect_register(ADDR_RPL_COUNT + 8'(tile), 32'd3, {what, ", RPL_COUNT"});
    end else if (site == 13) begin
      if (first != log_entry(KIND_WEIGHT_PARITY, tile, lane) || last != first) begin
        fail($sformatf("%s: ERR_FIRST 0x%08h, ERR_LAST 0x%08h", what, first, last));
      end
    end else begin
      if (!first[31] || first[6:4] != 3'(tile) || !last[31] || last[11:8] != 4'(uniform_kind(site, 1'b0))
          || last[6:4] != 3'(tile)) begin
        fail($sformatf("%s: ERR_FIRST 0x%08h, ERR_LAST 0x%08h", what, first, last));
      end
    end
  endtask

  // A tile's weight parity error and an op_par error a few beats later, so that the two reach the log on
  // nearby edges and, for one distance, on the same one. Two events on one edge may be logged in either order.
  // A bad beat taken once the tile has stopped the array may stay in T0 unlogged, as nothing leaves T0 then.
  task automatic fatal_port_and_tile(input int distance);
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] tile_entry;
    longint base;
    string what;
    what = $sformatf("op_par error %0d beats after a weight parity error", distance);
    core_reset(4);
    ready_mode = READY_HIGH;
    valid_percent = 100;
    submit_uniform_load();
    arm_injection(5, 2, 13, 1'b0);
    base = beats_taken + beat_queue.size();
    submit_job(run_job(254, 4, 1'b0));
    for (int i = 0; i < 16; i++) begin
      beat_queue.push_back(sweep_beat(1'b0));
    end
    beat_queue[distance][72] = ~beat_queue[distance][72];
    wait_fatal(what);
    wait_cycles(20);
    tile_entry = log_entry(KIND_WEIGHT_PARITY, 5, 2);
    reg_read(ADDR_ERR_FIRST, first);
    reg_read(ADDR_ERR_LAST, last);
    $display("fatal: %s, %0d beats taken, ERR_FIRST 0x%08h, ERR_LAST 0x%08h", what, beats_taken - base, first, last);
    if (beats_taken - base <= distance) begin
      if (first != tile_entry || last != tile_entry) begin
        fail($sformatf("%s, not taken: ERR_FIRST 0x%08h, ERR_LAST 0x%08h", what, first, last));
      end
    end else if (!(first == tile_entry && last == tile_entry)
                 && !(first == tile_entry && last[31] && last[11:8] == 4'(KIND_PORT_PARITY))
                 && !(last == tile_entry && first[31] && first[11:8] == 4'(KIND_PORT_PARITY))) begin
      fail($sformatf("%s: ERR_FIRST 0x%08h, ERR_LAST 0x%08h", what, first, last));
    end
  endtask

  // INJECT WRITTEN DURING A FREEZE
  // The arm is written while res_ready low holds the array frozen, and the first RUN beat after the release must
  // carry the new site. INJECT held another site with arm low before, and a tile that kept the old site shows
  // that site's response instead. The steps after the release follow the state seen, fatal or not.
  task automatic frozen_inject_case(input int previous, input int site, input int tile, input int lane);
    localparam int BLOCKS = 60;
    longint base;
    longint start;
    logic [31:0] status;
    logic [31:0] err;
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] count;
    int expected_count;
    bit fatal_site;
    string what;
    what = $sformatf("site %0d armed during a freeze after site %0d, tile %0d lane %0d", site, previous, tile, lane);
    fatal_site = site >= 13;
    reg_write(ADDR_INJECT, inject_word(tile, lane, previous, 1'b0) & ~32'h1);
    wait_cycles(50);
    submit_load(125, 5, 0);
    wait_drained(20000);

    // freeze, then the arm
    base = beats_taken;
    ready_mode = READY_LOW;
    valid_percent = 100;
    submit_run(252, BLOCKS, 1'b0, 120, 10, 0);
    wait_beats_or_blocked(base + 4 * BLOCKS, 200, 4000);
    reg_read(ADDR_STATUS, status);
    if (status != 32'h11) begin
      fail($sformatf("%s: STATUS 0x%08h while the output is stalled", what, status));
    end
    arm_injection(tile, lane, site, 1'b0);
    wait_cycles(30);
    ready_mode = READY_HIGH;

    // job drained or array fatal
    start = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
      if (cycle - start > 4000) begin
        fail($sformatf("%s: STATUS stays 0x%08h", what, status));
      end
    end while (!status[2] && status[1:0] != 2'b00);
    wait_cycles(100);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_ERR, err);
    reg_read(ADDR_ERR_FIRST, first);
    reg_read(ADDR_ERR_LAST, last);
    reg_read(ADDR_RPL_COUNT + 8'(tile), count);
    $display("fatal: %s: STATUS 0x%08h, ERR 0x%08h, ERR_FIRST 0x%08h, ERR_LAST 0x%08h, RPL_COUNT%0d %0d",
             what, status, err, first, last, tile, count);
    if (status[2] && !fatal_site) begin
      fail($sformatf("%s: STATUS 0x%08h, fatal for a replayed site", what, status));
    end
    if (!status[2] && fatal_site) begin
      fail($sformatf("%s: STATUS 0x%08h, no fatal state for a fatal site", what, status));
    end
    check_injection_spent(what);

    // Site 14 logs its forced failure with the kind of its parity error, and both parity kinds go on lane 0.
    check_log_entry(ADDR_ERR_FIRST, site, tile, site >= 14 ? 0 : lane, 1'b1, what);
    check_log_entry(ADDR_ERR_LAST, site, tile, site >= 14 ? 0 : lane, 1'b1, what);

    if (status[2]) begin
      if (status[23:16] != 8'(1 << tile) || status[15:8] != 8'(1 << tile) || status[3:2] != 2'b11) begin
        fail($sformatf("%s: STATUS 0x%08h after the fatal error", what, status));
      end
      if (!err[1]) begin
        fail($sformatf("%s: ERR 0x%08h lacks the fatal bit", what, err));
      end
      expected_count = expected_rpl[tile] + (site == 14 ? 2 : 1);
      if (count != 32'(expected_count)) begin
        fail($sformatf("%s: RPL_COUNT%0d %0d, expected %0d", what, tile, count, expected_count));
      end
      core_reset(6);
      wait_cycles(4);
    end else begin
      expected_rpl[tile]++;
      wait_drained(20000);
      check_replay_count(tile, what);
      expect_register(ADDR_ERR, 32'h1, {what, ", ERR"});
      expect_register(ADDR_STATUS, 32'd0, {what, ", STATUS after the job"});
      clear_error_log(what);
    end
  endtask

  // Every site after its predecessor, then pairs whose old and new sites have the most different responses.
  task automatic frozen_inject_sweep();
    int extra_previous [5] = '{0, 0, 9, 14, 15};
    int extra_site [5] = '{15, 14, 14, 9, 9};
    ready_mode = READY_HIGH;
    for (int site = 0; site < 16; site++) begin
      frozen_inject_case((site + 15) % 16, site, 3, 2);
    end
    foreach (extra_site[i]) begin
      frozen_inject_case(extra_previous[i], extra_site[i], (4 + 3 * i) % TILES, i % LANES);
    end
    check_replay_counts("after the arms during a freeze");
    $display("fatal: INJECT written during a freeze for every site, %0d output blocks matched", blocks_received);
  endtask

  // INJECT REWRITTEN WITH ITS BEAT IN THE TILE
  // The registers read just before the second write tell where the marked beat is: no error logged yet means it
  // waits for its verdict in the tile, and a logged error with the tile's rpl_req still high means it replays.
  localparam int WINDOW_NONE        = 0;
  localparam int WINDOW_PIPELINE    = 1;
  localparam int WINDOW_REPLAY      = 2;
  localparam int REWRITE_EDGES_LOW  = 3;
  localparam int REWRITE_EDGES_HIGH = 5;

  // A gapless RUN job with res_ready low. The stream starts `offset` cycles after a reg_clk edge and the first
  // INJECT is written `edges` reg_clk edges later, so each offset marks an earlier beat. INJECT is read and
  // rewritten with arm low while the array stalls. A used arm must give the first site's response on its own
  // tile and lane, and an unused one no error at all.
  task automatic rewrite_case(input int first_site, input int first_lane, input int second_site, input int second_lane,
                              input int tile, input int offset, input int edges, inout bit loaded, output int window);
    localparam int BLOCKS = 16;
    longint base;
    longint received;
    longint start;
    logic [31:0] inject;
    logic [31:0] status;
    logic [31:0] err;
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] count;
    logic [31:0] expected;
    int expected_count;
    bit used;
    string what;
    string where;
    what = $sformatf("site %0d rewritten to site %0d on tile %0d, offset %0d, %0d edges",
                     first_site, second_site, tile, offset, edges);
    if (!loaded) begin
      submit_load(125, 5, 0);
      wait_drained(20000);
      loaded = 1'b1;
    end

    // first arm in a gapless stream
    base = beats_taken;
    received = blocks_received;
    ready_mode = READY_LOW;
    valid_percent = 100;
    beat_limit = base;
    submit_run(252, BLOCKS, 1'b0, 120, 10, 0);
    while (!op_ready) begin
      @(posedge clk);
    end
    @(posedge reg_clk);
    wait_cycles(offset);
    resume_stream();
    repeat (edges) @(posedge reg_clk);
    arm_injection(tile, first_lane, first_site, 1'b0);
    wait_beats_or_blocked(base + 4 * BLOCKS, 60, 4000);

    // second write during the stall
    reg_read(ADDR_INJECT, inject);
    if (inject[31:1] != inject_word(tile, first_lane, first_site, 1'b0) >> 1) begin
      fail($sformatf("%s: INJECT reads 0x%08h during the stall", what, inject));
    end
    used = !inject[0];
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_ERR, err);
    reg_write(ADDR_INJECT, inject_word(tile, second_lane, second_site, 1'b0) & ~32'h1);
    wait_cycles(30);
    ready_mode = READY_HIGH;
    if (!used || status[2]) begin
      window = WINDOW_NONE;
    end else if (err == 32'd0) begin
      window = WINDOW_PIPELINE;
    end else if (status[8 + tile]) begin
      window = WINDOW_REPLAY;
    end else begin
      window = WINDOW_NONE;
    end
    case (window)
      WINDOW_PIPELINE: where = "marked beat before its verdict";
      WINDOW_REPLAY: where = "marked beat in its replay";
      default: where = used ? "marked beat past its replay" : "arm unused";
    endcase

    // job drained or array fatal
    start = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
      if (cycle - start > 4000) begin
        fail($sformatf("%s: STATUS stays 0x%08h", what, status));
      end
    end while (!status[2] && status[1:0] != 2'b00);
    wait_cycles(20);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_ERR, err);
    reg_read(ADDR_ERR_FIRST, first);
    reg_read(ADDR_ERR_LAST, last);
    reg_read(ADDR_RPL_COUNT + 8'(tile), count);
    $display("fatal: %s, %s: STATUS 0x%08h, ERR 0x%08h, ERR_FIRST 0x%08h, ERR_LAST 0x%08h, RPL_COUNT%0d %0d",
             what, where, status, err, first, last, tile, count);

    // response of the first site only
    if (!used) begin
      if (status[2] || err != 32'd0 || first != 32'd0 || last != 32'd0 || count != 32'(expected_rpl[tile])) begin
        fail($sformatf("%s: an error after an arm that was never used", what));
      end
    end else if (first_site == 14) begin
      expected = log_entry(KIND_REPLAY_PARITY, tile, 0);
      expected_count = expected_rpl[tile] + 2;
      if (!status[2] || status[23:16] != 8'(1 << tile) || status[15:8] != 8'(1 << tile) || !err[1]) begin
        fail($sformatf("%s: STATUS 0x%08h, ERR 0x%08h, expected the fatal state of tile %0d", what, status, err, tile));
      end
      if (first != expected || last != expected) begin
        fail($sformatf("%s: ERR_FIRST 0x%08h, ERR_LAST 0x%08h, expected 0x%08h", what, first, last, expected));
      end
      if (count != 32'(expected_count)) begin
        fail($sformatf("%s: RPL_COUNT%0d %0d, expected %0d", what, tile, count, expected_count));
      end
    end else begin
      expected_count = expected_rpl[tile] + 1;
      if (status[2] || err != 32'h1) begin
        fail($sformatf("%s: STATUS 0x%08h, ERR 0x%08h for one replayed fault", what, status, err));
      end
      if (!first[31] || !kind_matches_site(first_site, int'(first[11:8])) || first[6:4] != 3'(tile)
          || first[1:0] != 2'(first_lane) || last != first) begin
        fail($sformatf("%s: ERR_FIRST 0x%08h, ERR_LAST 0x%08h, expected site %0d's kind on lane %0d",
                       what, first, last, first_site, first_lane));
      end
      if (count != 32'(expected_count)) begin
        fail($sformatf("%s: RPL_COUNT%0d %0d, expected %0d", what, tile, count, expected_count));
      end
    end

    // recovery by the state seen
    if (status[2]) begin
      core_reset(6);
      wait_cycles(4);
      loaded = 1'b0;
    end else begin
      if (used) begin
        expected_rpl[tile]++;
      end
      wait_drained(20000);
      if (blocks_received - received != (BLOCKS * TILES * LANES + BLOCK_RESULTS - 1) / BLOCK_RESULTS) begin
        fail($sformatf("%s: %0d output blocks received", what, blocks_received - received));
      end
      check_injection_spent(what);
      if (err != 32'd0) begin
        clear_error_log(what);
      end
    end
  endtask

  // Each pair sweeps the marked beat over the last beats before the freeze. A pair must freeze it at least once
  // before its verdict and once in its replay.
  task automatic rewrite_sweep();
    int first_site [7] = '{12, 9, 14, 7, 14, 9, 2};
    int first_lane [7] = '{2, 1, 1, 0, 2, 0, 2};
    int second_site [7] = '{14, 14, 0, 9, 9, 0, 12};
    int second_lane [7] = '{0, 2, 2, 2, 0, 1, 1};
    int tiles [7] = '{5, 2, 6, 3, 0, 7, 4};
    int window;
    int cases;
    int frozen;
    int replays;
    int pair_frozen;
    int pair_replays;
    bit loaded;
    ready_mode = READY_HIGH;
    shift_kind = 0;
    loaded = 1'b0;
    cases = 0;
    frozen = 0;
    replays = 0;
    foreach (first_site[i]) begin
      pair_frozen = 0;
      pair_replays = 0;
      for (int edges = REWRITE_EDGES_LOW; edges <= REWRITE_EDGES_HIGH; edges++) begin
        for (int offset = 0; offset < 6; offset++) begin
          rewrite_case(first_site[i], first_lane[i], second_site[i], second_lane[i], tiles[i], offset, edges,
                       loaded, window);
          cases++;
          pair_frozen += int'(window == WINDOW_PIPELINE);
          pair_replays += int'(window == WINDOW_REPLAY);
        end
      end
      if (pair_frozen == 0 || pair_replays == 0) begin
        fail($sformatf("site %0d rewritten to site %0d: %0d cases froze the marked beat before its verdict, %0d in its replay",
                       first_site[i], second_site[i], pair_frozen, pair_replays));
      end
      frozen += pair_frozen + pair_replays;
      replays += pair_replays;
    end
    check_replay_counts("after the rewritten arms");
    $display("fatal: INJECT rewritten while its marked beat is in the tile, %0d cases, %0d with the marked beat frozen in the tile, %0d during its replay",
             cases, frozen, replays);
  endtask

  // INJECT ARMED AGAIN DURING A FREEZE
  // A RUN job with op_valid high about one cycle in three and res_ready low. The first one-shot arm marks one of the
  // last beats taken before the freeze, and a second arm on the same tile is written while the array is frozen. The
  // second arm must give its own site's response on a later beat, whatever the tile still holds from the first.
  localparam int SECOND_BLOCKS   = 60;
  localparam int SECOND_VALID    = 33;
  localparam int SECOND_FROZEN   = 200;
  localparam int SECOND_LEAD_MAX = 28;
  localparam int SECOND_SPAN     = 16;
  localparam int WINDOW_HIDDEN   = 3;
  localparam longint unsigned SECOND_VALID_SEED = 64'h3C;

  function automatic logic [31:0] site_entry(input int site, input int tile, input int lane);
    return log_entry(uniform_kind(site, 1'b0), tile, site >= 14 ? 0 : lane);
  endfunction

  // Errors that one marked beat makes its tile report. Sites 14 and 15 ignore the lane.
  function automatic int site_reports(input int site, input int lane);
    if (site < 14 && lane >= LANES) begin
      return 0;
    end
    return site == 14 ? 2 : 1;
  endfunction

  task automatic wait_ready_low(input int count, input int limit, input string what);
    longint start;
    int low;
    start = cycle;
    low = 0;
    while (low < count) begin
      @(posedge clk);
      low = op_ready ? 0 : low + 1;
      if (cycle - start > limit) begin
        fail($sformatf("%s: op_ready never stays low for %0d cycles", what, count));
      end
    end
  endtask

  // The stream starts a set number of cycles after a reg_clk edge, so that the first INJECT request is raised
  // `request` cycles after the stream starts. From the stream start the job runs the same way in every case until
  // the first failed verdict. A negative request runs the job with neither arm and gives the cycle of the last beat
  // taken before the freeze. The error log, fatal state and replay count must show the first site where its arm
  // was used and faults, then the second site.
  task automatic second_arm_case(input int first_site, input int first_lane, input int second_site,
                                 input int second_lane, input int tile, input int request, inout bit loaded,
                                 output bit used, output int window, output longint last_taken);
    longint base;
    longint received;
    longint start;
    logic [31:0] inject;
    logic [31:0] status;
    logic [31:0] frozen_status;
    logic [31:0] frozen_err;
    logic [31:0] err;
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] count;
    logic [31:0] expected_first;
    logic [31:0] expected_last;
    int first_count;
    int expected_count;
    int edges;
    int offset;
    real ratio;
    bit calibrate;
    bit fatal_site;
    string what;
    string where;
    calibrate = request < 0;
    what = calibrate ? "freeze with no arm"
                     : $sformatf("site %0d lane %0d then site %0d lane %0d on tile %0d, first request at cycle %0d",
                                 first_site, first_lane, second_site, second_lane, tile, request);
    if (!loaded) begin
      submit_load(125, 5, 0);
      wait_drained(20000);
      loaded = 1'b1;
    end
    if (!calibrate) begin
      reg_write(ADDR_RPL_COUNT + 8'(tile), 32'd0);
      expected_rpl[tile] = 0;
    end

    // stream start and first arm
    ratio = 5.0 / period_ns;
    edges = 1;
    offset = 0;
    if (!calibrate) begin
      edges = int'($ceil(real'(request) / ratio));
      if (edges < 1) begin
        edges = 1;
      end
      offset = int'($floor(real'(edges) * ratio - real'(request)));
    end
    base = beats_taken;
    received = blocks_received;
    ready_mode = READY_LOW;
    valid_percent = SECOND_VALID;
    beat_limit = base;
    submit_run(252, SECOND_BLOCKS, 1'b0, 120, 10, 0);
    while (!op_ready) begin
      @(posedge clk);
    end
    @(posedge reg_clk);
    wait_cycles(offset);
    valid_state = SECOND_VALID_SEED;
    accept_cycle.delete();
    accept_time.delete();
    record_accepts = 1'b1;
    resume_stream();
    start = cycle;
    if (!calibrate) begin
      repeat (edges - 1) @(posedge reg_clk);
      arm_injection(tile, first_lane, first_site, 1'b0);
    end

    // freeze
    wait_ready_low(SECOND_FROZEN, 4000, what);
    record_accepts = 1'b0;
    last_taken = accept_cycle.size() != 0 ? accept_cycle[$] - start : -1;
    reg_read(ADDR_STATUS, frozen_status);
    reg_read(ADDR_INJECT, inject);
    reg_read(ADDR_ERR, frozen_err);
    first_count = 0;
    used = 1'b0;
    if (!calibrate) begin
      if (inject[31:1] != inject_word(tile, first_lane, first_site, 1'b0) >> 1) begin
        fail($sformatf("%s: INJECT reads 0x%08h during the freeze", what, inject));
      end
      used = !inject[0];
      first_count = used ? site_reports(first_site, first_lane) : 0;
    end
    if (frozen_status != 32'h11
        && !(first_count != 0 && frozen_status == (32'h19 | (32'h1 << (8 + tile))))) begin
      fail($sformatf("%s: STATUS 0x%08h during the freeze", what, frozen_status));
    end
    if (!used) begin
      window = WINDOW_NONE;
    end else if (first_count == 0) begin
      window = WINDOW_HIDDEN;
    end else if (frozen_err == 32'd0) begin
      window = WINDOW_PIPELINE;
    end else if (frozen_status[8 + tile]) begin
      window = WINDOW_REPLAY;
    end else begin
      window = WINDOW_NONE;
    end
    case (window)
      WINDOW_PIPELINE: where = "marked beat before its verdict";
      WINDOW_REPLAY: where = "marked beat in its replay";
      WINDOW_HIDDEN: where = "marked beat with no fault";
      default: where = used ? "marked beat past its replay" : "first arm unused";
    endcase

    // second arm, then the release
    if (!calibrate) begin
      arm_injection(tile, second_lane, second_site, 1'b0);
    end
    wait_cycles(30);
    ready_mode = READY_HIGH;

    // job drained or array fatal
    start = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
      if (cycle - start > 4000) begin
        fail($sformatf("%s: STATUS stays 0x%08h", what, status));
      end
    end while (!status[2] && status[1:0] != 2'b00);
    wait_cycles(20);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_ERR, err);
    reg_read(ADDR_ERR_FIRST, first);
    reg_read(ADDR_ERR_LAST, last);
    reg_read(ADDR_RPL_COUNT + 8'(tile), count);
    $display("fatal: %s, last beat before the freeze at cycle %0d, %s: STATUS 0x%08h, ERR 0x%08h, ERR_FIRST 0x%08h, ERR_LAST 0x%08h, RPL_COUNT%0d %0d",
             what, last_taken, where, status, err, first, last, tile, count);

    // first site where it faults, then the second site
    if (calibrate) begin
      if (status[2] || err != 32'd0 || first != 32'd0 || last != 32'd0) begin
        fail($sformatf("%s: STATUS 0x%08h, ERR 0x%08h, an error without an arm", what, status, err));
      end
    end else begin
      fatal_site = second_site >= 13;
      expected_last = site_entry(second_site, tile, second_lane);
      expected_first = first_count != 0 ? site_entry(first_site, tile, first_lane) : expected_last;
      expected_count = first_count + site_reports(second_site, second_lane);
      if (fatal_site && (!status[2] || status[23:16] != 8'(1 << tile) || status[15:8] != 8'(1 << tile)
                         || status[3:2] != 2'b11 || err[1:0] != 2'b11)) begin
        fail($sformatf("%s: STATUS 0x%08h, ERR 0x%08h, expected the fatal state of tile %0d", what, status, err, tile));
      end
      if (!fatal_site && (status[2] || err != 32'h1)) begin
        fail($sformatf("%s: STATUS 0x%08h, ERR 0x%08h, expected replays only", what, status, err));
      end
      if (first != expected_first || last != expected_last) begin
        fail($sformatf("%s: ERR_FIRST 0x%08h, ERR_LAST 0x%08h, expected 0x%08h and 0x%08h",
                       what, first, last, expected_first, expected_last));
      end
      if (count != 32'(expected_count)) begin
        fail($sformatf("%s: RPL_COUNT%0d %0d, expected %0d", what, tile, count, expected_count));
      end
      check_injection_spent(what);
    end

    // recovery by the state seen
    if (status[2]) begin
      core_reset(6);
      wait_cycles(4);
      loaded = 1'b0;
    end else begin
      if (!calibrate) begin
        expected_rpl[tile] += expected_count;
      end
      wait_drained(20000);
      if (blocks_received - received != (SECOND_BLOCKS * TILES * LANES + BLOCK_RESULTS - 1) / BLOCK_RESULTS) begin
        fail($sformatf("%s: %0d output blocks received", what, blocks_received - received));
      end
      check_replay_count(tile, what);
      if (err != 32'd0) begin
        clear_error_log(what);
      end
    end
  endtask

  // A persistent arm on lane 3 of tile 1 marks every RUN beat of a gapless job without a fault. After 59 beats a
  // one-shot arm on the same tile is written, and it must give its own site's response.
  task automatic persistent_rewrite_case(input int site, input int lane, input int delay, inout bit loaded);
    localparam int BLOCKS = 100;
    localparam int TILE = 1;
    longint base;
    longint received;
    longint start;
    longint written;
    logic [31:0] status;
    logic [31:0] err;
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] count;
    logic [31:0] expected;
    int expected_count;
    string what;
    what = $sformatf("site %0d lane %0d one-shot after a persistent arm on tile %0d, %0d cycles after beat 59",
                     site, lane, TILE, delay);
    if (!loaded) begin
      submit_load(125, 5, 0);
      wait_drained(20000);
      loaded = 1'b1;
    end
    reg_write(ADDR_RPL_COUNT + 8'(TILE), 32'd0);
    expected_rpl[TILE] = 0;
    arm_injection(TILE, 3, 11, 1'b1);

    // one-shot arm in a gapless stream
    base = beats_taken;
    received = blocks_received;
    ready_mode = READY_HIGH;
    valid_percent = 100;
    submit_run(252, BLOCKS, 1'b0, 120, 10, 0);
    wait_beats(base + 59, 4000);
    wait_cycles(delay);
    arm_injection(TILE, lane, site, 1'b0);
    written = beats_taken - base;

    // job drained or array fatal
    start = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
      if (cycle - start > 4000) begin
        fail($sformatf("%s: STATUS stays 0x%08h", what, status));
      end
    end while (!status[2] && status[1:0] != 2'b00);
    wait_cycles(20);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_ERR, err);
    reg_read(ADDR_ERR_FIRST, first);
    reg_read(ADDR_ERR_LAST, last);
    reg_read(ADDR_RPL_COUNT + 8'(TILE), count);
    $display("fatal: %s, written by beat %0d: STATUS 0x%08h, ERR 0x%08h, ERR_FIRST 0x%08h, ERR_LAST 0x%08h, RPL_COUNT%0d %0d",
             what, written, status, err, first, last, TILE, count);

    // second site only
    expected = site_entry(site, TILE, lane);
    expected_count = site_reports(site, lane);
    if (site >= 13 && (!status[2] || status[23:16] != 8'(1 << TILE) || status[15:8] != 8'(1 << TILE)
                       || status[3:2] != 2'b11 || err[1:0] != 2'b11)) begin
      fail($sformatf("%s: STATUS 0x%08h, ERR 0x%08h, expected the fatal state of tile %0d", what, status, err, TILE));
    end
    if (site < 13 && (status[2] || err != 32'h1)) begin
      fail($sformatf("%s: STATUS 0x%08h, ERR 0x%08h, expected one replay", what, status, err));
    end
    if (first != expected || last != expected) begin
      fail($sformatf("%s: ERR_FIRST 0x%08h, ERR_LAST 0x%08h, expected 0x%08h", what, first, last, expected));
    end
    if (count != 32'(expected_count)) begin
      fail($sformatf("%s: RPL_COUNT%0d %0d, expected %0d", what, TILE, count, expected_count));
    end
    check_injection_spent(what);

    // recovery by the state seen
    if (status[2]) begin
      core_reset(6);
      wait_cycles(4);
      loaded = 1'b0;
    end else begin
      expected_rpl[TILE] += expected_count;
      wait_drained(20000);
      if (blocks_received - received != (BLOCKS * TILES * LANES + BLOCK_RESULTS - 1) / BLOCK_RESULTS) begin
        fail($sformatf("%s: %0d output blocks received", what, blocks_received - received));
      end
      check_replay_count(TILE, what);
      clear_error_log(what);
    end
  endtask

  // Each pair moves the first request later by one cycle until the arm lands after the last beat before the
  // freeze. The first pair starts well ahead, and the others a fixed span ahead of where the first pair's arm went
  // unused. A first arm on lane 3 makes no fault, so where its beat waits is taken from a faulting first arm raised
  // at the same cycle, which marks the same beat. Every pair must freeze the marked beat before its verdict at
  // least once.
  task automatic second_arm_sweep();
    int first_site [5] = '{0, 12, 10, 12, 11};
    int first_lane [5] = '{1, 2, 2, 3, 3};
    int second_site [5] = '{15, 15, 14, 9, 15};
    int second_lane [5] = '{0, 1, 1, 0, 2};
    int tiles [5] = '{2, 5, 6, 0, 7};
    int persistent_site [5] = '{14, 0, 9, 12, 15};
    int seen [int];
    longint last_taken;
    longint case_last;
    int request;
    int first_request;
    int window;
    int cases;
    int used_cases;
    int frozen;
    int placed;
    int replays;
    int pair_used;
    int pair_frozen;
    int persistent_cases;
    bit used;
    bit loaded;
    ready_mode = READY_HIGH;
    shift_kind = 0;
    loaded = 1'b0;
    cases = 0;
    used_cases = 0;
    frozen = 0;
    placed = 0;
    replays = 0;
    second_arm_case(0, 0, 0, 0, 0, -1, loaded, used, window, last_taken);
    if (last_taken < SECOND_LEAD_MAX) begin
      fail($sformatf("the job froze after cycle %0d of its stream, too early to aim an arm", last_taken));
    end

    // first arm swept up to the freeze
    first_request = int'(last_taken) - SECOND_LEAD_MAX;
    foreach (first_site[i]) begin
      pair_used = 0;
      pair_frozen = 0;
      request = first_request;
      do begin
        second_arm_case(first_site[i], first_lane[i], second_site[i], second_lane[i], tiles[i], request, loaded,
                        used, window, case_last);
        if (window == WINDOW_HIDDEN) begin
          window = seen.exists(request) ? seen[request] : WINDOW_NONE;
          placed += int'(window == WINDOW_PIPELINE);
        end else if (used) begin
          seen[request] = window;
        end
        cases++;
        pair_used += int'(used);
        pair_frozen += int'(window == WINDOW_PIPELINE);
        replays += int'(window == WINDOW_REPLAY);
        request++;
      end while (used && request <= int'(last_taken) + SECOND_SPAN);
      if (i == 0) begin
        first_request = request - 1 - SECOND_SPAN;
      end
      if (pair_frozen == 0) begin
        fail($sformatf("site %0d then site %0d on tile %0d: %0d cases used the first arm, none froze its marked beat before its verdict",
                       first_site[i], second_site[i], tiles[i], pair_used));
      end
      used_cases += pair_used;
      frozen += pair_frozen;
    end

    // one-shot arm after a persistent one
    persistent_cases = 0;
    foreach (persistent_site[i]) begin
      for (int delay = 0; delay <= 3; delay += 3) begin
        persistent_rewrite_case(persistent_site[i], 1, delay, loaded);
        persistent_cases++;
      end
    end
    valid_percent = 100;
    ready_mode = READY_HIGH;
    check_replay_counts("after the second arms");
    $display("fatal: INJECT armed again during a freeze, %0d cases, %0d used the first arm, %0d froze its marked beat before its verdict (%0d on lane 3, placed by request), %0d in its replay; %0d one-shot arms after a persistent one",
             cases, used_cases, frozen, placed, replays, persistent_cases);
  endtask

  task automatic test_fatal();
    longint base;
    longint received;
    logic [31:0] entry;
    stimulus_state = 64'hFA7A_1000_0000_0001;
    valid_state = 64'h5;
    ready_state = 64'h6;
    start_up();
    fatal_case(1, 0, 0, 1'b1, "persistent tree fault");
    fatal_case(6, 2, 5, 1'b1, "persistent aligner fault");
    fatal_case(3, 1, 11, 1'b1, "persistent overflow fault");
    fatal_case(4, 2, 13, 1'b0, "weight buffer parity");
    fatal_case(0, 1, 14, 1'b0, "replay buffer parity");
    fatal_case(7, 0, 15, 1'b0, "tile port parity");

    // A gap follows the beat with the op_par error, so that no later beat is in flight.
    submit_load(126, 3, 0);
    wait_drained(20000);
    base = beats_taken;
    ready_mode = READY_LOW;
    beat_limit = base + 13;
    submit_job(run_job(254, 6, 1'b0));
    for (int i = 0; i < 24; i++) begin
      beat_queue.push_back(make_beat(random_data(0), 8'(random_range(124, 130))));
    end
    beat_queue[13][75] = ~beat_queue[13][75];
    wait_beats(base + 13, 4000);
    wait_cycles(40);
    beat_limit = base + 14;
    wait_beats(base + 14, 4000);
    wait_cycles(10);
    resume_stream();
    received = blocks_received;
    wait_fatal("op_par error");
    check_fifo_after_fatal(received, "op_par error");
    reg_read(ADDR_ERR_FIRST, entry);
    if (!entry[31] || entry[11:8] != 4'(KIND_PORT_PARITY)) begin
      fail($sformatf("op_par error: ERR_FIRST 0x%08h, expected PORT_PARITY", entry));
    end
    reg_read(ADDR_ERR, entry);
    if (!entry[1]) begin
      fail($sformatf("op_par error: ERR 0x%08h lacks the fatal bit", entry));
    end
    check_stopped("op_par error");
    recover("op_par error");

    // every fatal cause on every tile and lane
    for (int tile = 0; tile < TILES; tile++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        fatal_sweep_case(tile, lane, 13, 1'b0);
        fatal_sweep_case(tile, lane, (3 * tile + lane) % 13, 1'b1);
      end
      fatal_sweep_case(tile, tile % LANES, 14, 1'b0);
      fatal_sweep_case(tile, (tile + 1) % LANES, 15, 1'b0);
    end
    for (int distance = 3; distance <= 6; distance++) begin
      fatal_port_and_tile(distance);
    end
    recover("the fatal sweep");
    frozen_inject_sweep();
    rewrite_sweep();
    second_arm_sweep();
    $display("fatal: 7 fatal cases recovered, every fatal cause on every tile and lane, %0d output blocks matched", blocks_received);
  endtask

  // TEST: INJECT ARMED AGAIN ACROSS THE FIRST BEAT
  // A one-shot arm waits in an idle array; a RUN job is written with its beats held back; a second
  // one-shot arm of the same tile, with another site and lane, is written, and the job's first beat
  // is released at each offset from reg_req's rise, across the clk edge at which the core performs
  // the write. Each arm makes its own site's fault: the second arm's fault is the latest error, and
  // the first arm's fault comes first where the first arm marked a beat before it was replaced.
  localparam int REARM_OFFSETS = 24;

  task automatic rearm_case(input int first_site, input int first_lane, input int second_site, input int second_lane,
                            input int tile, input int offset, inout bit loaded, output bit both);
    localparam int BLOCKS = 8;
    longint base;
    longint received;
    logic [31:0] inject;
    logic [31:0] status;
    logic [31:0] err;
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] count;
    logic [31:0] first_entry;
    logic [31:0] second_entry;
    string what;
    what = $sformatf("site %0d lane %0d then site %0d lane %0d on tile %0d, first beat %0d cycles after reg_req",
                     first_site, first_lane, second_site, second_lane, tile, offset);
    first_entry = site_entry(first_site, tile, first_lane);
    second_entry = site_entry(second_site, tile, second_lane);
    both = 1'b0;
    if (!loaded) begin
      submit_load(125, 5, 0);
      wait_drained(20000);
      loaded = 1'b1;
    end
    reg_write(ADDR_RPL_COUNT + 8'(tile), 32'd0);
    expected_rpl[tile] = 0;
    ready_mode = READY_HIGH;
    valid_percent = 100;

    // first arm with no RUN beat flowing, then the job with its beats held back
    arm_injection(tile, first_lane, first_site, 1'b0);
    base = beats_taken;
    received = blocks_received;
    beat_limit = base;
    submit_run(252, BLOCKS, 1'b0, 120, 10, 0);
    wait_cycles(20);
    expect_register(ADDR_INJECT, inject_word(tile, first_lane, first_site, 1'b0), {what, ", INJECT before the second arm"});

    // second arm, the first beat released at the offset
    fork
      arm_injection(tile, second_lane, second_site, 1'b0);
      begin
        while (!reg_req) begin
          @(posedge clk);
        end
        wait_cycles(offset);
        resume_stream();
      end
    join

    wait_drained(20000);
    wait_cycles(20);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_ERR, err);
    reg_read(ADDR_ERR_FIRST, first);
    reg_read(ADDR_ERR_LAST, last);
    reg_read(ADDR_RPL_COUNT + 8'(tile), count);
    reg_read(ADDR_INJECT, inject);
    $display("rearm: %s: STATUS 0x%08h, ERR 0x%08h, ERR_FIRST 0x%08h, ERR_LAST 0x%08h, RPL_COUNT%0d %0d, INJECT 0x%08h",
             what, status, err, first, last, tile, count, inject);

    if (status[2] || err[1]) begin
      fail($sformatf("%s: STATUS 0x%08h, ERR 0x%08h, the array turned fatal", what, status, err));
      core_reset(6);
      wait_cycles(4);
      loaded = 1'b0;
      return;
    end
    if (last != second_entry) begin
      fail($sformatf("%s: ERR_LAST 0x%08h, expected the second arm's fault 0x%08h", what, last, second_entry));
    end
    if (first == first_entry && count == 32'd2) begin
      both = 1'b1;
    end else if (!(first == second_entry && count == 32'd1)) begin
      fail($sformatf("%s: ERR_FIRST 0x%08h and RPL_COUNT%0d %0d, expected 0x%08h and 2 or 0x%08h and 1",
                     what, first, tile, count, first_entry, second_entry));
    end
    if (inject != (inject_word(tile, second_lane, second_site, 1'b0) & ~32'h1)) begin
      fail($sformatf("%s: INJECT reads 0x%08h, expected the second value with arm clear", what, inject));
    end
    if (blocks_received - received != (BLOCKS * TILES * LANES + BLOCK_RESULTS - 1) / BLOCK_RESULTS) begin
      fail($sformatf("%s: %0d output blocks received", what, blocks_received - received));
    end
    expected_rpl[tile] = int'(count);
    clear_error_log(what);
  endtask

  task automatic test_rearm();
    int first_site [3] = '{0, 11, 10};
    int first_lane [3] = '{1, 2, 0};
    int second_site [3] = '{12, 0, 11};
    int second_lane [3] = '{2, 1, 2};
    int tiles [3] = '{6, 5, 2};
    int replaced;
    int cases;
    bit both;
    bit loaded;
    stimulus_state = 64'h2EA2_0000_0000_0003;
    valid_state = 64'h9;
    ready_state = 64'hA;
    start_up();
    shift_kind = 0;
    loaded = 1'b0;
    cases = 0;
    foreach (first_site[i]) begin
      replaced = 0;
      for (int offset = 0; offset <= REARM_OFFSETS; offset++) begin
        rearm_case(first_site[i], first_lane[i], second_site[i], second_lane[i], tiles[i], offset, loaded, both);
        replaced += int'(!both);
        cases++;
      end
      // the sweep must straddle the write: early beats take the first arm, late ones find it replaced
      if (replaced == 0 || replaced == REARM_OFFSETS + 1) begin
        fail($sformatf("site %0d then site %0d on tile %0d: the first arm was replaced in %0d of %0d cases",
                       first_site[i], second_site[i], tiles[i], replaced, REARM_OFFSETS + 1));
      end
    end
    check_replay_counts("after the second arms");
    $display("rearm: %0d second one-shot arms of the same tile written across the release of the job's first beat, each made its own fault",
             cases);
  endtask

  // TEST: RESET OF A FATAL ARRAY
  // rst_n falls on each edge around the one at which a fatal error stops the array, and each reset must leave the
  // array in its reset state, able to run. A run of the same case without a reset places the window: it gives the
  // last edge at which op_ready was high, counted from the edge that took the job's first beat.
  localparam int OP_PAR_SITE = 16;   // no INJECT site: an op_par error on the job's first beat
  localparam int FATAL_CAUSES = 5;
  localparam int RESET_LEAD = 12;    // edges before the last op_ready that the window starts

  function automatic string fatal_cause_name(input int site, input int tile, input int lane, input bit persistent);
    if (site == OP_PAR_SITE) begin
      return "op_par error";
    end else if (persistent) begin
      return $sformatf("persistent site %0d on tile %0d lane %0d", site, tile, lane);
    end
    return $sformatf("one-shot site %0d on tile %0d lane %0d", site, tile, lane);
  endfunction

  // A LOAD, the fault, and a RUN job of 16 beats. With offset 0 the case runs on until the array is fatal, and
  // last_ready returns the op_ready edge. Otherwise rst_n falls 0.31 ns after the edge `offset` edges past the one
  // that took the first beat.
  task automatic fatal_reset_case(input int site, input int tile, input int lane, input bit persistent,
                                  input logic [31:0] entry, input int offset, output int last_ready);
    logic [31:0] status;
    logic [31:0] last;
    longint base;
    longint start;
    string what;
    what = fatal_cause_name(site, tile, lane, persistent);
    if (offset != 0) begin
      what = $sformatf("%s, rst_n %0d edges after the first beat", what, offset);
    end
    ready_mode = READY_HIGH;
    valid_percent = 100;
    submit_load(126, 3, 0);
    wait_drained(20000);
    if (site != OP_PAR_SITE) begin
      arm_injection(tile, lane, site, persistent);
    end
    base = beats_taken;
    submit_job(run_job(254, 4, 1'b0));
    for (int i = 0; i < 16; i++) begin
      beat_queue.push_back(make_beat(random_data(0), 8'(random_range(124, 130))));
    end
    if (site == OP_PAR_SITE) begin
      beat_queue[0][75] = ~beat_queue[0][75];
    end

    // first beat
    start = cycle;
    do begin
      @(posedge clk);
      #(0.31);
      if (cycle - start > 2000) begin
        fail($sformatf("%s: the job's first beat was not taken", what));
      end
    end while (beats_taken == base);

    // fatal state without a reset, for the window
    if (offset == 0) begin
      last_ready = 0;
      for (int step = 1; step <= 200; step++) begin
        @(posedge clk);
        #(0.31);
        if (op_ready) begin
          last_ready = step;
        end
      end
      wait_fatal(what);
      reg_read(ADDR_STATUS, status);
      reg_read(ADDR_ERR_LAST, last);
      if (site != OP_PAR_SITE && !status[16 + tile]) begin
        fail($sformatf("%s: STATUS 0x%08h lacks the fatal bit of tile %0d", what, status, tile));
      end
      if (last != entry) begin
        fail($sformatf("%s: ERR_LAST 0x%08h, expected 0x%08h", what, last, entry));
      end
      core_reset(6);
    end else begin
      repeat (offset - 1) @(posedge clk);
      core_reset(6);
    end

    // reset state, read from the first access after rst_n
    expect_register(ADDR_STATUS, 32'd0, {what, ", STATUS after rst_n"});
    expect_register(ADDR_ERR, 32'd0, {what, ", ERR after rst_n"});
    expect_register(ADDR_ERR_FIRST, 32'd0, {what, ", ERR_FIRST after rst_n"});
    expect_register(ADDR_ERR_LAST, 32'd0, {what, ", ERR_LAST after rst_n"});
    expect_register(ADDR_INJECT, 32'd0, {what, ", INJECT after rst_n"});
    expect_register(ADDR_RPL_COUNT + 8'(tile), 32'd0, {what, ", RPL_COUNT after rst_n"});
    expect_register(ADDR_JOBS_DONE, 32'd0, {what, ", JOBS_DONE after rst_n"});
  endtask

  // The replay-buffer parity error comes after the failed verdict that drops op_ready, and the replay limit two
  // replays after it, so their windows reach further past that edge.
  task automatic test_fatal_reset();
    int sites [FATAL_CAUSES] = '{15, 13, 14, 9, OP_PAR_SITE};
    int tiles [FATAL_CAUSES] = '{7, 4, 0, 3, 0};
    int lanes [FATAL_CAUSES] = '{0, 2, 1, 1, 0};
    bit persistent [FATAL_CAUSES] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
    int kinds [FATAL_CAUSES] = '{KIND_PORT_PARITY, KIND_WEIGHT_PARITY, KIND_REPLAY_PARITY, KIND_REPLAY_LIMIT,
                                 KIND_PORT_PARITY};
    int logged_lanes [FATAL_CAUSES] = '{0, 2, 0, 1, 0};
    int trailing [FATAL_CAUSES] = '{3, 3, 8, 24, 3};
    logic [31:0] entry;
    int last_ready;
    int unused;
    int first;
    int resets;
    stimulus_state = 64'hFA7A_2E5E_0000_0005;
    valid_state = 64'hD;
    ready_state = 64'hE;
    start_up();
    resets = 0;
    for (int cause = 0; cause < FATAL_CAUSES; cause++) begin
      entry = log_entry(kinds[cause], tiles[cause], logged_lanes[cause]);
      fatal_reset_case(sites[cause], tiles[cause], lanes[cause], persistent[cause], entry, 0, last_ready);
      first = last_ready > RESET_LEAD ? last_ready - RESET_LEAD : 1;
      for (int offset = first; offset <= last_ready + trailing[cause]; offset++) begin
        fatal_reset_case(sites[cause], tiles[cause], lanes[cause], persistent[cause], entry, offset, unused);
        resets++;
      end
      $display("fatal reset: %s, op_ready last high %0d edges after the first beat, rst_n after edges %0d to %0d",
               fatal_cause_name(sites[cause], tiles[cause], lanes[cause], persistent[cause]), last_ready, first,
               last_ready + trailing[cause]);
    end
    recover("the resets of a fatal array");
    $display("fatal reset: %0d resets around a fatal error, each left the reset state, %0d output blocks matched",
             resets, blocks_received);
  endtask

  // TEST: JOB SEQUENCING
  task automatic test_jobs();
    logic [31:0] job_patterns [3] = '{32'hFFFF_07FF, 32'h5555_0555, 32'hAAAA_02AA};
    logic [31:0] status;
    logic [31:0] err;
    longint base;
    longint start;
    longint received;
    int jobs;
    stimulus_state = 64'h10B5_0000_0000_0007;
    valid_state = 64'h7;
    ready_state = 64'h8;
    start_up();
    jobs = 0;

    // access time, reg_ack seen on the sixth reg_clk edge after reg_req once both resets are five reg_clk cycles past
    wait_cycles(40);
    for (int access = 0; access < 8; access++) begin
      if (access % 2 == 0) begin
        reg_read(ADDR_ID, status);
      end else begin
        reg_write(ADDR_SAT, 32'hFF);
      end
      if (reg_ack_edges > 6) begin
        fail($sformatf("reg_ack %0d reg_clk edges after reg_req, where the access takes 6", reg_ack_edges));
      end
    end

    // last beat alone, next job queued
    // The tiles are idle when the last beat of the first RUN arrives, so no earlier beat keeps them busy while it
    // travels to the ports. It fails its verdict and replays. The second RUN has another ref_exp, and its beats are
    // held back until the first RUN's output block is in, so a drain that ends early shows in that block.
    submit_load(127, 2, 0);
    wait_drained(20000);
    jobs++;
    base = beats_taken;
    beat_limit = base + 3;
    submit_run(254, 1, 1'b0, 125, 4, 0);
    pause_before(base + 3, 4000);
    submit_job(run_job(240, 2, 1'b0));
    arm_injection(2, 0, 0, 1'b0);
    received = blocks_received;
    resume_stream();
    start = cycle;
    while (blocks_received == received) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail("last beat alone: no output block from the first RUN");
      end
    end
    for (int i = 0; i < 8; i++) begin
      beat_queue.push_back(make_beat(random_data(0), 8'(random_range(125, 129))));
    end
    wait_drained(20000);
    jobs += 2;
    expect_register(ADDR_RPL_COUNT + 8'd2, 32'd1, "last beat alone, RPL_COUNT2");
    check_log_entry(ADDR_ERR_FIRST, 0, 2, 0, 1'b1, "last beat alone");
    clear_error_log("last beat alone");

    // failure on the last beat, next job queued
    base = beats_taken;
    beat_limit = base + 11;
    submit_run(254, 3, 1'b0, 125, 4, 0);
    submit_run(244, 3, 1'b0, 125, 4, 0);
    reg_read(ADDR_STATUS, status);
    if (status[1:0] != 2'b11) begin
      fail($sformatf("STATUS 0x%08h with one job active and one queued", status));
    end
    pause_before(base + 11, 4000);
    arm_injection(4, 1, 1, 1'b0);
    resume_stream();
    wait_drained(20000);
    jobs += 2;
    expect_register(ADDR_RPL_COUNT + 8'd4, 32'd1, "failure on the last beat, RPL_COUNT4");
    check_log_entry(ADDR_ERR_FIRST, 1, 4, 1, 1'b1, "failure on the last beat");
    clear_error_log("failure on the last beat");
    expect_register(ADDR_JOBS_DONE, 32'(jobs), "JOBS_DONE after the queued job");

    // alternating LOAD and RUN
    for (int i = 0; i < 3; i++) begin
      submit_load(110 + 10 * i, 8, i);
      submit_run(250 + i, 2 + i, 1'b0, 118, 10, 2);
      jobs += 2;
    end
    wait_drained(20000);

    // carry across a LOAD
    submit_run(254, 2, 1'b1, 124, 6, 0);
    submit_load(120, 6, 0);
    submit_run(246, 3, 1'b0, 124, 6, 0);
    submit_run(250, 1, 1'b1, 124, 6, 0);
    submit_run(240, 1, 1'b0, 124, 6, 0);
    jobs += 5;
    wait_drained(20000);

    // empty RUN job
    submit_job(run_job(254, 0, 1'b0));
    jobs++;
    wait_drained(2000);
    submit_run(254, 2, 1'b0, 124, 6, 0);
    jobs++;
    wait_drained(20000);
    expect_register(ADDR_JOBS_DONE, 32'(jobs), "JOBS_DONE after B = 0");

    // queue overrun
    beat_limit = beats_taken;
    submit_run(254, 2, 1'b0, 124, 6, 0);
    submit_run(252, 2, 1'b0, 124, 6, 0);
    reg_read(ADDR_STATUS, status);
    if (status[1:0] != 2'b11) begin
      fail($sformatf("STATUS 0x%08h ahead of the overrun", status));
    end
    reg_write(ADDR_JOB, run_job(200, 5, 1'b0));
    reg_read(ADDR_ERR, err);
    if (err[2:0] != 3'b100) begin
      fail($sformatf("ERR 0x%08h after a queue overrun, expected bit 2 alone", err));
    end

    // every used bit of JOB reads back from writes that the full queue drops
    foreach (job_patterns[i]) begin
      reg_write(ADDR_JOB, job_patterns[i]);
      expect_register(ADDR_JOB, job_patterns[i], "JOB after a dropped write");
    end
    reg_write(ADDR_ERR, 32'h4);
    reg_read(ADDR_ERR, err);
    if (err[2]) begin
      fail($sformatf("ERR 0x%08h after clearing the overrun bit", err));
    end
    resume_stream();
    jobs += 2;
    wait_drained(20000);
    expect_register(ADDR_JOBS_DONE, 32'(jobs), "JOBS_DONE after the overrun");
    expect_register(ADDR_STATUS, 32'd0, "STATUS when idle");

    expect_register(ADDR_JOB, job_patterns[2], "JOB after the queued jobs ran");

    // unused bits read 0
    submit_job(run_job(254, 0, 1'b0) | 32'h0000_F800);
    jobs++;
    wait_drained(2000);
    expect_register(ADDR_JOB, run_job(254, 0, 1'b0), "JOB with unused bits written");
    reg_write(ADDR_INJECT, 32'hFFFF_FFFE);
    expect_register(ADDR_INJECT, 32'h0000_F372, "INJECT with unused bits written");
    reg_write(ADDR_INJECT, 32'd0);
    reg_write(ADDR_SAT, 32'hFFFF_FFFF);
    reg_write(ADDR_ERR, 32'hFFFF_FFFF);
    expect_register(ADDR_ERR, 32'd0, "ERR after writing ones");
    expect_register(ADDR_ID, ID_VALUE, "ID after a write to it");
    reg_write(ADDR_ID, 32'd0);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write to it");
    expect_register(ADDR_JOBS_DONE, 32'(jobs), "JOBS_DONE at the end");
    $display("jobs: %0d jobs, %0d output blocks matched", jobs, blocks_received);
  endtask

  // TEST: SATURATION
  // Lane weights make P easy to steer: tile 0 sums the activations, tile 1 scales them by -128,
  // tile 2 takes element 0 alone, tile 3 is random and tiles 4 to 7 never saturate.
  task automatic saturate_weights(output logic [63:0] words [TILES][LANES][WORDS], output logic [7:0] exponents [TILES][LANES]);
    for (int t = 0; t < TILES; t++) begin
      for (int l = 0; l < LANES; l++) begin
        exponents[t][l] = 8'(127 + l);
        for (int w = 0; w < WORDS; w++) begin
          case (t)
            0: words[t][l][w] = {8{8'h01}};
            1: words[t][l][w] = {8{8'h80}};
            2: words[t][l][w] = 64'h01;
            3: words[t][l][w] = random_data(0);
            4: words[t][l][w] = 64'd0;
            default: words[t][l][w] = random_data(1) & 64'h0101_0101_0101_0101;
          endcase
        end
        if (t >= 4) begin
          exponents[t][l] = 8'(60 + l);
        end
      end
    end
  endtask

  // Activation bytes whose sum is `target`, within -1024 to 1016.
  function automatic logic [63:0] bytes_summing_to(input int target);
    logic [63:0] data;
    int left;
    int part;
    left = target;
    for (int i = 0; i < 8; i++) begin
      part = left / (8 - i);
      part = part > 127 ? 127 : (part < -128 ? -128 : part);
      data[8*i +: 8] = 8'(part);
      left -= part;
    end
    return data;
  endfunction

  task automatic test_saturate();
    logic [63:0] words [TILES][LANES][WORDS];
    logic [7:0] exponents [TILES][LANES];
    logic [63:0] data;
    logic [31:0] value;
    int shift;
    int boundary;
    int target;
    int ref_exp;
    int sites [3];
    longint base;
    stimulus_state = 64'h5A70_0000_0000_0009;
    valid_state = 64'h9;
    ready_state = 64'hA;
    start_up();
    expected_rpl_clear();
    saturate_weights(words, exponents);
    submit_load_words(words, exponents);
    wait_drained(20000);

    // alignment at s = 29 to 47
    for (int pass = 0; pass < 2; pass++) begin
      reg_write(ADDR_SAT, 32'hFF);
      reg_write(ADDR_ERR, 32'hF);
      model_sat_tiles = '0;
      ref_exp = 200;
      base = beats_taken;
      submit_job(run_job(ref_exp, 19, 1'b0));
      for (int block = 0; block < 19; block++) begin
        shift = 29 + block;
        boundary = shift >= 47 ? 0 : (1 << (47 - shift)) - 1;
        for (int w = 0; w < WORDS; w++) begin
          case (w)
            0: target = boundary;
            1: target = -boundary - (pass == 0 ? 0 : 1);
            2: target = pass == 0 ? 1 : -1;
            default: target = random_range(-1024, 1016);
          endcase
          target = target > 1016 ? 1016 : (target < -1024 ? -1024 : target);
          data = bytes_summing_to(target);
          beat_queue.push_back(make_beat(data, 8'(shift + ref_exp - 127)));
        end
      end

      // faults on saturating beats
      if (pass == 1) begin
        beat_limit = base + 44;
        pause_before(base + 44, 4000);
        arm_injection(1, 0, 11, 1'b0);
        expected_rpl[1]++;
        beat_limit = base + 61;
        pause_before(base + 61, 4000);
        arm_injection(0, 1, 10, 1'b0);
        expected_rpl[0]++;
        beat_limit = base + 70;
        pause_before(base + 70, 4000);
        arm_injection(2, 2, 4, 1'b0);
        expected_rpl[2]++;
        resume_stream();
      end
      wait_drained(20000);
      reg_read(ADDR_SAT, value);
      if (value[7:0] != model_sat_tiles || value[31:8] != 0) begin
        fail($sformatf("alignment sweep %0d: SAT 0x%08h, expected 0x%02h", pass, value, model_sat_tiles));
      end
      reg_read(ADDR_ERR, value);
      if (value[3] != (model_sat_tiles != 0)) begin
        fail($sformatf("alignment sweep %0d: ERR 0x%08h disagrees with the saturation seen", pass, value));
      end
      check_replay_counts($sformatf("alignment sweep %0d", pass));
    end

    // sum saturation and recovery
    sites[0] = 9;
    sites[1] = 10;
    sites[2] = 11;
    for (int pass = 0; pass < 4; pass++) begin
      reg_write(ADDR_SAT, 32'hFF);
      reg_write(ADDR_ERR, 32'hF);
      model_sat_tiles = '0;
      ref_exp = 200;
      base = beats_taken;
      beat_limit = pass == 0 ? UNLIMITED : base + 4 * pass + 2;
      submit_job(run_job(ref_exp, 6, 1'b0));
      for (int block = 0; block < 6; block++) begin
        for (int w = 0; w < WORDS; w++) begin
          shift = w == 3 ? 20 : 40 + block % 3;
          target = w == 3 ? (block % 2 ? 1000 : -1000) : (block % 2 ? -100 - 10 * block : 90 + 11 * block);
          beat_queue.push_back(make_beat(bytes_summing_to(target), 8'(shift + ref_exp - 127)));
        end
      end
      if (pass != 0) begin
        pause_before(base + 4 * pass + 2, 4000);
        arm_injection(pass - 1, pass % 3, sites[pass - 1], 1'b0);
        expected_rpl[pass - 1]++;
        resume_stream();
      end
      wait_drained(20000);
      reg_read(ADDR_SAT, value);
      if (value[7:0] != model_sat_tiles) begin
        fail($sformatf("sum saturation %0d: SAT 0x%08h, expected 0x%02h", pass, value, model_sat_tiles));
      end
      check_replay_counts($sformatf("sum saturation %0d", pass));
    end

    // the same sum cases on every tile and lane, and every alignment boundary
    uniform_sum_cases();
    boundary_cases();
    $display("saturate: %0d output blocks matched", blocks_received);
  endtask

  // TEST: RESETS
  // Raises reg_req for one access without waiting for the acknowledge.
  task automatic raw_request(input bit write, input logic [7:0] address, input logic [31:0] data);
    reg_busy = 1'b1;
    @(posedge reg_clk);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
  endtask

  task automatic raw_finish(input string what, input int limit);
    int waited;
    waited = 0;
    while (!reg_ack) begin
      @(posedge reg_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no reg_ack", what));
      end
    end
    @(posedge reg_clk);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("%s: reg_ack stays high", what));
      end
    end while (reg_ack);
    reg_busy = 1'b0;
  endtask

  // ACCESS ACROSS A CORE RESET
  // An access acknowledged before rst_n fell stays undone by the reset, and any other one is performed once on
  // the reset state. Each trial samples reg_ack as rst_n falls, which is never on a clock edge, so that the
  // sample cannot race the acknowledge.
  localparam int ACROSS_JOB = 0;
  localparam int ACROSS_INJECT_WRITE = 1;
  localparam int ACROSS_INJECT_READ = 2;
  localparam real ACROSS_FIRST_NS = 0.21;
  localparam real ACROSS_LAST_NS = 38.0;

  bit ack_watch;
  bit ack_in_reset;

  function automatic bit near_clock_edge();
    real clk_phase;
    real reg_phase;
    clk_phase = $realtime - CLK_START_NS - period_ns * $floor(($realtime - CLK_START_NS) / period_ns);
    reg_phase = $realtime - REG_CLK_START_NS - 2.5 * $floor(($realtime - REG_CLK_START_NS) / 2.5);
    return clk_phase < 0.003 || clk_phase > period_ns - 0.003
           || (clk_phase > clk_high_ns - 0.003 && clk_phase < clk_high_ns + 0.003)
           || reg_phase < 0.003 || reg_phase > 2.497;
  endfunction

  // rst_n moves off any time step that holds a clock edge, where it would race the bench's own samples.
  task automatic step_off_clock_edges();
    while (near_clock_edge()) begin
      #(0.007);
    end
  endtask

  always @(posedge reg_ack) begin
    if (ack_watch && !rst_n) begin
      ack_in_reset = 1'b1;
    end
  end

  task automatic access_across_reset(input int access, input real delay, input int low_cycles, input int index,
                                     output bit acknowledged, output string problem);
    string names [3] = '{"JOB write", "INJECT write", "INJECT read"};
    logic [31:0] job_word;
    logic [31:0] earlier;
    logic [31:0] written;
    logic [31:0] read_data;
    logic [31:0] status;
    logic [31:0] done;
    logic [31:0] value;
    longint base;
    int waited;
    string what;
    problem = "";
    job_word = run_job(250, 3, 1'b0);
    earlier = inject_word(index % 8, index % 3, 1 + index % 15, index % 2) & ~32'h1;
    written = inject_word((index + 3) % 8, (index + 1) % 3, 1 + (index + 7) % 15, 1'b0) & ~32'h1;

    if (access != ACROSS_JOB) begin
      reg_write(ADDR_INJECT, earlier);
    end

    // reg_req rises 1 ns after a reg_clk edge, as from a host register, so that the front end takes it on the
    // next edge and not in a race with this one.
    reg_busy = 1'b1;
    @(posedge reg_clk);
    #(1.0);
    reg_we = access != ACROSS_INJECT_READ;
    reg_addr = access == ACROSS_JOB ? ADDR_JOB : ADDR_INJECT;
    case (access)
      ACROSS_JOB: reg_wdata = job_word;
      ACROSS_INJECT_WRITE: reg_wdata = written;
      default: reg_wdata = 32'hFFFF_FFFF;
    endcase
    reg_req = 1'b1;
    what = $sformatf("%s with reg_req at %0.3f ns, rst_n low %0.2f ns later for %0d cycles", names[access], $realtime,
                     delay, low_cycles);

    // reset between clock edges
    #(delay);
    step_off_clock_edges();
    acknowledged = reg_ack;
    read_data = reg_rdata;
    ack_in_reset = 1'b0;
    ack_watch = 1'b1;
    rst_n = 1'b0;
    flush_bench();
    #(low_cycles * period_ns + 0.11);
    step_off_clock_edges();
    rst_n = 1'b1;
    expected_rpl_clear();

    // handshake end
    if (acknowledged) begin
      repeat (4) begin
        @(posedge reg_clk);
        if (!reg_ack) begin
          fail($sformatf("%s: reg_ack fell after rst_n while reg_req was high", what));
        end
      end
    end else begin
      waited = 0;
      while (!reg_ack) begin
        @(posedge reg_clk);
        waited++;
        if (waited > REG_TIMEOUT) begin
          fail($sformatf("%s: no reg_ack after rst_n", what));
        end
      end
      read_data = reg_rdata;
    end
    raw_finish(what, 1);
    ack_watch = 1'b0;
    if (ack_in_reset) begin
      problem = "reg_ack rose while rst_n was low, ";
    end

    // outcome
    case (access)
      ACROSS_JOB: begin
        reg_read(ADDR_STATUS, status);
        if (status == 32'h1) begin
          base = beats_taken;
          model_add_job(job_word);
          for (int i = 0; i < 12; i++) begin
            beat_queue.push_back(make_beat(random_data(0), 8'(random_range(120, 130))));
          end
          wait_beats(base + 12, 2000);
          wait_status_idle(2000);
        end
        reg_read(ADDR_JOBS_DONE, done);
        if (acknowledged ? status != 32'd0 || done != 32'd0 : status != 32'h1 || done != 32'd1) begin
          problem = {problem, $sformatf("STATUS 0x%08h, then JOBS_DONE %0d", status, done)};
        end
      end
      ACROSS_INJECT_WRITE: begin
        reg_read(ADDR_INJECT, value);
        if (value != (acknowledged ? 32'd0 : written)) begin
          problem = {problem, $sformatf("INJECT 0x%08h, written 0x%08h over 0x%08h", value, written, earlier)};
        end
      end
      default: begin
        reg_read(ADDR_INJECT, value);
        if (read_data != (acknowledged ? earlier : 32'd0) || value != 32'd0) begin
          problem = {problem, $sformatf("read 0x%08h of 0x%08h, INJECT 0x%08h after", read_data, earlier, value)};
        end
      end
    endcase
    if (problem != "" && acknowledged) begin
      problem = $sformatf("%s, reg_ack high at the fall: %s", what, problem);
    end else if (problem != "") begin
      problem = $sformatf("%s, reg_ack low at the fall: %s", what, problem);
    end
  endtask

  // The fall walks in fine steps from reg_req to well past reg_ack, once with short and once with long resets.
  // A JOB write is the one access whose second performance shows, so its short resets take the finest steps.
  // res_ready stays low and the job outputs are never compared, because the weights of a RUN job that runs
  // before any LOAD after rst_n are undefined.
  task automatic reset_across_sweep();
    string names [3] = '{"JOB write", "INJECT write", "INJECT read"};
    string problem;
    string first_problem;
    bit acknowledged;
    int wrong;
    int trials;
    int acknowledged_count;
    int low_cycles;
    int steps;
    real step_ns;
    real delay;
    real last_low;
    real first_high;
    string lengths;
    ready_mode = READY_LOW;
    wrong = 0;
    trials = 0;
    for (int access = ACROSS_JOB; access <= ACROSS_INJECT_READ; access++) begin
      for (int long_reset = 0; long_reset < 2; long_reset++) begin
        acknowledged_count = 0;
        last_low = -1.0;
        first_high = -1.0;
        step_ns = access == ACROSS_JOB && !long_reset ? 0.2 : 0.5;
        steps = int'($floor((ACROSS_LAST_NS - ACROSS_FIRST_NS) / step_ns)) + 1;
        for (int step = 0; step < steps; step++) begin
          delay = ACROSS_FIRST_NS + step_ns * step;
          low_cycles = long_reset ? 30 : (step % 3 == 2 ? 2 + (step / 3) % 5 : 1);
          access_across_reset(access, delay, low_cycles, step, acknowledged, problem);
          trials++;
          if (acknowledged) begin
            acknowledged_count++;
            if (first_high < 0.0) begin
              first_high = delay;
            end
          end else begin
            last_low = delay;
          end
          if (problem != "") begin
            $display("reset: %s", problem);
            if (wrong == 0) begin
              first_problem = problem;
            end
            wrong++;
          end
        end
        if (long_reset) begin
          lengths = "30 cycles";
        end else begin
          lengths = "1 to 6 cycles";
        end
        $display("reset: %s across rst_n of %s, reg_ack seen at the fall from %0.2f ns, not seen up to %0.2f ns",
                 names[access], lengths, first_high, last_low);
        if (acknowledged_count == 0 || acknowledged_count == steps) begin
          fail($sformatf("%s across rst_n: the sweep stays on one side of reg_ack", names[access]));
        end
      end
    end
    core_reset(4);
    ready_mode = READY_HIGH;
    if (wrong != 0) begin
      fail($sformatf("%0d of %0d accesses across rst_n went wrong, first: %s", wrong, trials, first_problem));
    end else begin
      $display("reset: %0d accesses with rst_n falling across them", trials);
    end
  endtask

  task automatic test_reset();
    logic [31:0] value;
    logic [31:0] previous_value;
    logic [31:0] done_before;
    logic [31:0] job_value;
    longint base;
    longint first_ready;
    longint released;
    bit ack_seen;
    stimulus_state = 64'h2E5E_7000_0000_000B;
    valid_state = 64'hB;
    ready_state = 64'hC;
    start_up();
    check_reset_registers("after power-up");

    // rst_n alone in mid-traffic
    base = beats_taken;
    submit_load(126, 4, 0);
    submit_run(252, 16, 1'b0, 122, 8, 0);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    wait_beats(base + LOAD_BEATS + 37, 20000);
    core_reset(12);
    ready_mode = READY_HIGH;
    wait_cycles(3);
    check_reset_registers("after rst_n in mid-traffic");

    // access across rst_n
    @(posedge clk);
    #(0.29);
    rst_n = 1'b0;
    flush_bench();
    model_add_job(load_job());
    for (int i = 0; i < LOAD_BEATS; i++) begin
      beat_queue.push_back(make_beat(random_data(0), 8'(random_range(124, 129))));
    end
    raw_request(1'b1, ADDR_JOB, load_job());
    ack_seen = 1'b0;
    repeat (40) begin
      @(posedge clk);
      ack_seen |= reg_ack;
    end
    if (ack_seen) begin
      fail("reg_ack during rst_n for an access that had not been acknowledged");
    end
    #(0.33);
    rst_n = 1'b1;
    base = beats_taken;
    released = cycle;
    first_ready = -1;
    fork
      raw_finish("access across rst_n", REG_TIMEOUT);
      begin
        while (first_ready < 0) begin
          @(posedge clk);
          if (op_ready) begin
            first_ready = cycle;
          end
          if (cycle - released > 2000) begin
            fail("op_ready never rose after rst_n with a LOAD job written");
          end
        end
      end
    join
    wait_beats(base + 1, 2000);
    if (first_accept_cycle != first_ready) begin
      fail("the first beat was not taken in the first cycle op_ready was high after rst_n");
    end
    submit_run(254, 4, 1'b0, 124, 6, 0);
    wait_drained(20000);
    expect_register(ADDR_JOBS_DONE, 32'd2, "JOBS_DONE after an access across rst_n");

    // rst_n after reg_ack
    raw_request(1'b1, ADDR_JOB, load_job());
    while (!reg_ack) begin
      @(posedge reg_clk);
    end
    core_reset(10);
    repeat (12) begin
      @(posedge reg_clk);
      if (!reg_ack) begin
        fail("reg_ack fell during rst_n while reg_req was high");
      end
    end
    raw_finish("access acknowledged before rst_n", 1);
    expect_register(ADDR_STATUS, 32'd0, "the acknowledged write was repeated after rst_n");
    expect_register(ADDR_JOB, 32'd0, "JOB after rst_n that followed an acknowledged write");

    // rst_n at every point of an access
    reset_across_sweep();

    // reg_rst_n in mid-traffic
    base = beats_taken;
    submit_load(126, 4, 0);
    submit_run(252, 20, 1'b0, 122, 8, 0);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_beats(base + LOAD_BEATS + 20, 20000);
    raw_request(1'b0, ADDR_STATUS, 32'd0);
    @(posedge reg_clk);
    #(1.1);
    previous_value = reg_rdata;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_busy = 1'b0;
    repeat (6) begin
      @(posedge reg_clk);
      if (reg_rdata != previous_value) begin
        fail("reg_rdata changed during reg_rst_n");
      end
    end

    // request during reg_rst_n
    reg_we = 1'b1;
    reg_addr = ADDR_INJECT;
    reg_wdata = inject_word(5, 1, 3, 1'b1) & ~32'h1;
    reg_req = 1'b1;
    repeat (4) @(posedge reg_clk);
    reg_req = 1'b0;
    @(posedge reg_clk);
    #(0.8);
    reg_rst_n = 1'b1;

    // access right after reg_rst_n
    reg_access(1'b0, ADDR_ID, 32'd0, value);
    if (value != ID_VALUE) begin
      fail($sformatf("first access after reg_rst_n reads ID 0x%08h", value));
    end
    expect_register(ADDR_INJECT, 32'd0, "a write requested during reg_rst_n was performed");
    wait_drained(20000);
    expect_register(ADDR_JOBS_DONE, 32'd2, "JOBS_DONE after reg_rst_n in mid-traffic");

    // reg_rst_n during a write
    reg_read(ADDR_JOB, job_value);
    for (int offset = 0; offset < 6; offset++) begin
      reg_read(ADDR_JOBS_DONE, done_before);
      reg_read(ADDR_INJECT, previous_value);
      value = inject_word(offset, offset % 3, offset + 2, 1'b0) & ~32'h1;
      raw_request(1'b1, ADDR_INJECT, value);
      #(0.7 + 1.9 * offset);
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      reg_busy = 1'b0;
      #(12.0);
      reg_rst_n = 1'b1;
      reg_read(ADDR_INJECT, value);
      if (value != previous_value && value != (inject_word(offset, offset % 3, offset + 2, 1'b0) & ~32'h1)) begin
        fail($sformatf("reg_rst_n %0d during a write: INJECT reads 0x%08h", offset, value));
      end
      expect_register(ADDR_JOB, job_value, "JOB after reg_rst_n during a write");
      expect_register(ADDR_JOBS_DONE, done_before, "JOBS_DONE after reg_rst_n during a write");
      expect_register(ADDR_STATUS, 32'd0, "STATUS after reg_rst_n during a write");

      // reg_rst_n during a job write
      raw_request(1'b1, ADDR_JOB, run_job(254, 0, 1'b0));
      #(0.7 + 1.9 * offset);
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      reg_busy = 1'b0;
      #(12.0);
      reg_rst_n = 1'b1;
      wait_status_idle(2000);
      reg_read(ADDR_JOBS_DONE, value);
      if (value != done_before && value != done_before + 1) begin
        fail($sformatf("reg_rst_n %0d during a job write: JOBS_DONE went from %0d to %0d", offset, done_before, value));
      end
      reg_read(ADDR_JOB, value);
      if (value != job_value && value != run_job(254, 0, 1'b0)) begin
        fail($sformatf("reg_rst_n %0d during a job write: JOB reads 0x%08h", offset, value));
      end
      job_value = value;
    end

    // access right after rst_n
    core_reset(6);
    raw_request(1'b1, ADDR_INJECT, 32'h0000_3112);
    raw_finish("access right after rst_n", REG_TIMEOUT);
    expect_register(ADDR_INJECT, 32'h0000_3112, "write right after rst_n");
    submit_load(126, 4, 0);
    submit_run(254, 3, 1'b0, 124, 6, 0);
    wait_drained(20000);
    $display("reset: %0d output blocks matched", blocks_received);
  endtask

  // MAIN
  int seed;
  realtime limit_ns;

  initial begin
    failed = 1'b0;
    cycle = 0;
    beats_taken = 0;
    blocked_cycles = 0;
    held_valid = 1'b0;
    reg_reset_seen = 1'b0;
    core_reset_history = 2'b00;
    first_accept_armed = 1'b0;
    first_accept_cycle = 0;
    beat_limit = UNLIMITED;
    valid_percent = 100;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    compare_to_vectors = 1'b0;
    shift_kind = 0;
    log_clear_checked = 1'b0;
    blocks_received = 0;
    record_accepts = 1'b0;
    reg_busy = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    stimulus_state = 64'h1;
    valid_state = 64'h1;
    ready_state = 64'h1;
    expected_rpl_clear();
    model_clear();
    shortest_drain = '{UNLIMITED, UNLIMITED};
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test= given");
    end

    case (test_name)
      "arith": test_arith();
      "random": test_random(seed);
      "workload": test_workload();
      "replay": test_replay();
      "fatal": test_fatal();
      "rearm": test_rearm();
      "fatal_reset": test_fatal_reset();
      "jobs": test_jobs();
      "saturate": test_saturate();
      "reset": test_reset();
      default: fail({"unknown test ", test_name});
    endcase

    if (expected_blocks.size() != 0 || vector_expected.size() != 0) begin
      fail("output blocks still outstanding at the end");
    end
    if (shortest_drain[0] != UNLIMITED || shortest_drain[1] != UNLIMITED) begin
      $display("drain: shortest %0d cycles after a RUN, %0d after a LOAD", shortest_drain[0], shortest_drain[1]);
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    limit_ns = 400000.0;
    #(limit_ns);
    fail("watchdog");
  end

endmodule
