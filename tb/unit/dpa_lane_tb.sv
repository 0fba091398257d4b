// Unit testbench of one lane against a behavioural model, with replay by flush and restore.
module dpa_lane_tb;

  import dpa_pkg::*;

  localparam int  MAX_BEATS = 4096;
  localparam real PERIOD    = 1.0;

  localparam longint RAIL = (longint'(1) <<< 47) - 1;

  // DUT
  logic        clk;
  logic        rst;
  logic        issue_valid;
  logic [63:0] issue_act;
  logic [7:0]  issue_act_exp;
  logic        issue_act_exp_par;
  logic [63:0] issue_wgt;
  logic [7:0]  issue_wgt_exp;
  logic        issue_wgt_exp_par;
  logic        issue_first;
  logic        issue_inject;
  logic [8:0]  cfg_ref_exp;
  logic [3:0]  cfg_inj_site;
  logic        flush;
  logic        restore;
  logic [47:0] restore_acc;
  logic [1:0]  restore_acc_res;
  logic        restore_sat;
  logic        done_valid;
  logic        done_fail;
  logic [3:0]  done_kind;
  logic [47:0] done_acc;
  logic [1:0]  done_acc_res;
  logic        done_sat;

  dpa_lane dut (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (1'b0),
    .issue_valid       (issue_valid),
    .issue_act         (issue_act),
    .issue_act_exp     (issue_act_exp),
    .issue_act_exp_par (issue_act_exp_par),
    .issue_wgt         (issue_wgt),
    .issue_wgt_exp     (issue_wgt_exp),
    .issue_wgt_exp_par (issue_wgt_exp_par),
    .issue_first       (issue_first),
    .issue_inject      (issue_inject),
    .cfg_ref_exp       (cfg_ref_exp),
    .cfg_inj_site      (cfg_inj_site),
    .flush             (flush),
    .restore           (restore),
    .restore_acc       (restore_acc),
    .restore_acc_res   (restore_acc_res),
    .restore_sat       (restore_sat),
    .done_valid        (done_valid),
    .done_fail         (done_fail),
    .done_kind         (done_kind),
    .done_acc          (done_acc),
    .done_acc_res      (done_acc_res),
    .done_sat          (done_sat)
  );

  initial clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // REFERENCE MODEL
  function automatic int partial_sum(input logic [63:0] act, input logic [63:0] wgt);
    int total;
    total = 0;
    for (int element = 0; element < 8; element++) begin
      total += int'($signed(act[8*element +: 8])) * int'($signed(wgt[8*element +: 8]));
    end
    return total;
  endfunction

  // Aligned value of P for a shift s, and whether it saturated.
  function automatic longint align(input int psum, input int shift, output bit saturated);
    logic signed [127:0] wide;
    saturated = 1'b0;
    if (shift >= 0) begin
      if (psum == 0) begin
        return 0;
      end
      if (shift > 60) begin
        saturated = 1'b1;
        return (psum < 0) ? -RAIL : RAIL;
      end
      wide = 128'(signed'(psum)) <<< shift;
      if (wide > 128'(RAIL) || wide < -128'(RAIL)) begin
        saturated = 1'b1;
        return (psum < 0) ? -RAIL : RAIL;
      end
      return longint'(wide);
    end
    wide = 128'(signed'(psum)) >>> (-shift);
    return longint'(wide);
  endfunction

  function automatic longint accumulate(input longint acc, input longint aligned, output bit saturated);
    longint total;
    total     = acc + aligned;
    saturated = 1'b0;
    if (total > RAIL) begin
      saturated = 1'b1;
      return RAIL;
    end
    if (total < -RAIL) begin
      saturated = 1'b1;
      return -RAIL;
    end
    return total;
  endfunction

  function automatic int mod_of(input longint value, input int modulus);
    longint remainder;
    remainder = value % longint'(modulus);
    return int'((remainder < 0) ? remainder + longint'(modulus) : remainder);
  endfunction

  // Aligned value with the select of one shifter stage inverted, as the lane forms it.
  function automatic longint faulty_align(input int psum, input int shift, input int stage);
    int          magnitude;
    bit          saturated;
    longint      correct;
    logic [47:0] shifted;
    correct   = align(psum, shift, saturated);
    magnitude = (shift < 0) ? -shift : shift;
    magnitude = (magnitude > 63) ? 63 : magnitude;
    magnitude = magnitude ^ (1 << stage);
    if (shift >= 0) begin
      if (saturated) begin
        return correct;
      end
      shifted = 48'(longint'(psum) <<< magnitude);
      return longint'($signed(shifted));
    end
    return longint'(psum) >>> magnitude;
  endfunction

  // BEATS
  typedef struct {
    logic [63:0] act;
    logic [63:0] wgt;
    logic [7:0]  act_exp;
    logic [7:0]  wgt_exp;
    bit          first;
    bit          inject;
    int          shift;
    longint      aligned;
    bit          aligned_sat;
    longint      acc;           // accumulator after the beat
    bit          sat;
    bit          sum_at_minus_2_47;
  } beat_t;

  beat_t  beats [MAX_BEATS];
  int     beat_count;
  int     job_ref_exp;
  int     job_site;

  int     errors;
  int     checks;
  int     passed_beats;
  int     shift_seen [-25:60];
  int     injected [16];
  int     caught [16];
  int     kind_seen [16];
  int     aligned_saturations;
  int     sum_saturations;
  int     exact_rail_hits;
  int     aligned_minus_2_47;
  int     largest_sums;
  int     smallest_sums;
  int     replays;
  int     external_replays;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  function automatic logic [7:0] random_byte();
    case ($urandom_range(9))
      0:       return 8'h80;
      1:       return 8'h7F;
      2:       return 8'h00;
      3:       return 8'hFF;
      default: return 8'($urandom);
    endcase
  endfunction

  // Operands for one beat, with the partial sum at its extremes now and then.
  task automatic make_operands(output logic [63:0] act, output logic [63:0] wgt);
    int style;
    style = $urandom_range(19);
    for (int element = 0; element < 8; element++) begin
      case (style)
        0: begin
          act[8*element +: 8] = 8'h80;
          wgt[8*element +: 8] = 8'h80;
        end
        1: begin
          act[8*element +: 8] = 8'h80;
          wgt[8*element +: 8] = 8'h7F;
        end
        2: begin
          act[8*element +: 8] = 8'h7F;
          wgt[8*element +: 8] = 8'h7F;
        end
        3: begin
          act[8*element +: 8] = (element == 0) ? 8'hFF : 8'h00;
          wgt[8*element +: 8] = (element == 0) ? 8'h01 : 8'($urandom);
        end
        4: begin
          act[8*element +: 8] = 8'h00;
          wgt[8*element +: 8] = 8'($urandom);
        end
        5, 6: begin
          act[8*element +: 8] = 8'($signed(4'($urandom)));
          wgt[8*element +: 8] = 8'($signed(4'($urandom)));
        end
        default: begin
          act[8*element +: 8] = random_byte();
          wgt[8*element +: 8] = random_byte();
        end
      endcase
    end
  endtask

  // Exponents for a wanted shift under the job's reference, or free ones.
  task automatic make_exponents(input int shift, output logic [7:0] act_exp, output logic [7:0] wgt_exp);
    int low;
    int high;
    int chosen;
    low  = shift + job_ref_exp - 255;
    high = shift + job_ref_exp;
    if (low < 0) begin
      low = 0;
    end
    if (high > 255) begin
      high = 255;
    end
    if (low > high) begin
      act_exp = 8'($urandom);
      wgt_exp = 8'($urandom);
      return;
    end
    chosen  = low + $urandom_range(high - low);
    wgt_exp = 8'(chosen);
    act_exp = 8'(shift + job_ref_exp - chosen);
  endtask

  function automatic int wanted_shift();
    case ($urandom_range(9))
      0:       return $urandom_range(29, 60);
      1:       return -int'($urandom_range(18, 40));
      2:       return int'($urandom_range(0, 1022)) - 511;
      default: return int'($urandom_range(0, 85)) - 25;
    endcase
  endfunction

  // The model state runs in issue order; a replay reissues beats with their faults spent.
  function automatic void finish_beats(input int from);
    longint acc;
    bit     sat;
    bit     summed;
    acc = 0;
    sat = 1'b0;
    if (from > 0) begin
      acc = beats[from-1].acc;
      sat = beats[from-1].sat;
    end
    for (int index = from; index < beat_count; index++) begin
      beats[index].shift = int'(beats[index].act_exp) + int'(beats[index].wgt_exp) - job_ref_exp;
      beats[index].aligned = align(partial_sum(beats[index].act, beats[index].wgt), beats[index].shift, beats[index].aligned_sat);
      if (beats[index].first) begin
        acc = 0;
        sat = 1'b0;
      end
      beats[index].sum_at_minus_2_47 = (acc + beats[index].aligned) == -(RAIL + 1);
      acc = accumulate(acc, beats[index].aligned, summed);
      sat = sat | beats[index].aligned_sat | summed;
      beats[index].acc = acc;
      beats[index].sat = sat;
    end
  endfunction

  function automatic void add_beat(input logic [63:0] act, input logic [63:0] wgt, input logic [7:0] act_exp,
                                   input logic [7:0] wgt_exp, input bit first, input bit inject);
    beats[beat_count].act     = act;
    beats[beat_count].wgt     = wgt;
    beats[beat_count].act_exp = act_exp;
    beats[beat_count].wgt_exp = wgt_exp;
    beats[beat_count].first   = first;
    beats[beat_count].inject  = inject;
    beat_count++;
  endfunction

  // Expected error kind of an injected beat.
  function automatic int expected_kind(input int index);
    int     psum;
    longint correct;
    longint faulty;
    psum = partial_sum(beats[index].act, beats[index].wgt);
    case (job_site)
      int'(INJ_PRODUCT), int'(INJ_PARTIAL_SUM): return int'(ERR_TREE);
      int'(INJ_SHIFT_COPY):                     return int'(ERR_SHIFT);
      int'(INJ_SUM):                            return int'(ERR_ADD);
      int'(INJ_ACCUMULATOR):                    return int'(ERR_CLAMP);
      int'(INJ_OVERFLOW):                       return int'(ERR_OVERFLOW);
      int'(INJ_EXPONENT):                       return int'(ERR_EXP_PARITY);
      default: begin
        correct = beats[index].aligned;
        faulty  = faulty_align(psum, beats[index].shift, job_site - int'(INJ_SELECT_0));
        if (mod_of(faulty, 3) != mod_of(correct, 3)) begin
          return int'(ERR_ALIGN3);
        end
        if (mod_of(faulty, 7) != mod_of(correct, 7)) begin
          return int'(ERR_ALIGN7);
        end
        return int'(ERR_SHIFT);
      end
    endcase
  endfunction

  // ISSUE AND REPLAY
  int     next_issue;
  int     in_flight [$];
  int     verified;
  bit     spent [MAX_BEATS];
  int     flush_rate;
  int     gap_rate;

  task automatic idle_inputs();
    issue_valid       = 1'b0;
    issue_inject      = 1'b0;
    flush             = 1'b0;
    restore           = 1'b0;
  endtask

  // Flush every beat in flight and restore the state after the last verified beat.
  task automatic replay_from(input int index);
    flush           = 1'b1;
    restore         = 1'b1;
    restore_acc     = (index > 0) ? 48'(beats[index-1].acc) : 48'd0;
    restore_acc_res = (index > 0) ? 2'(mod_of(beats[index-1].acc, 3)) : 2'd0;
    restore_sat     = (index > 0) ? beats[index-1].sat : 1'b0;
    in_flight.delete();
    // A beat presented at the flush edge is dropped with the rest.
    issue_valid     = 1'($urandom_range(1));
    issue_act       = {$urandom, $urandom};
    issue_first     = 1'b0;
    issue_inject    = 1'b0;
    next_issue = index;
  endtask

  task automatic check_done();
    int index;
    int kind;
    if (!done_valid) begin
      return;
    end
    if (in_flight.size() == 0) begin
      fail("a result arrived with no beat in flight");
      return;
    end
    index = in_flight.pop_front();
    checks++;
    if (beats[index].inject && !spent[index]) begin
      spent[index] = 1'b1;
      injected[job_site]++;
      kind = expected_kind(index);
      kind_seen[done_kind]++;
      if (!done_fail) begin
        fail($sformatf("site %0d on beat %0d passed unseen", job_site, index));
      end else if (int'(done_kind) != kind) begin
        fail($sformatf("site %0d on beat %0d gave kind %0d, expected %0d (P %0d, s %0d)", job_site, index, done_kind,
                       kind, partial_sum(beats[index].act, beats[index].wgt), beats[index].shift));
      end else begin
        caught[job_site]++;
      end
      replays++;
      replay_from(index);
      return;
    end
    if (done_fail) begin
      fail($sformatf("beat %0d failed with kind %0d and no fault (P %0d, s %0d, acc %0d)", index, done_kind,
                     partial_sum(beats[index].act, beats[index].wgt), beats[index].shift, beats[index].acc));
      replay_from(index);
      return;
    end
    if (longint'($signed(done_acc)) != beats[index].acc) begin
      fail($sformatf("beat %0d accumulator %0d, expected %0d", index, $signed(done_acc), beats[index].acc));
    end
    if (int'(done_acc_res) != mod_of(beats[index].acc, 3)) begin
      fail($sformatf("beat %0d residue %0d, expected %0d", index, done_acc_res, mod_of(beats[index].acc, 3)));
    end
    if (done_sat != beats[index].sat) begin
      fail($sformatf("beat %0d saturation flag %0b, expected %0b", index, done_sat, beats[index].sat));
    end
    passed_beats++;
    verified = index + 1;
    if (beats[index].shift >= -25 && beats[index].shift <= 60) begin
      shift_seen[beats[index].shift]++;
    end
    if (beats[index].aligned_sat) begin
      aligned_saturations++;
    end
    if (beats[index].acc == RAIL || beats[index].acc == -RAIL) begin
      sum_saturations++;
    end
    if (beats[index].sum_at_minus_2_47) begin
      exact_rail_hits++;
    end
    if (beats[index].aligned_sat && beats[index].shift <= 47 &&
        longint'(partial_sum(beats[index].act, beats[index].wgt)) == -(longint'(1) <<< (47 - beats[index].shift))) begin
      aligned_minus_2_47++;
    end
    if (partial_sum(beats[index].act, beats[index].wgt) == 131072) begin
      largest_sums++;
    end
    if (partial_sum(beats[index].act, beats[index].wgt) == -130048) begin
      smallest_sums++;
    end
  endtask

  task automatic drive_beat(input int index);
    issue_valid       = 1'b1;
    issue_act         = beats[index].act;
    issue_wgt         = beats[index].wgt;
    issue_act_exp     = beats[index].act_exp;
    issue_wgt_exp     = beats[index].wgt_exp;
    issue_act_exp_par = ~^beats[index].act_exp;
    issue_wgt_exp_par = ~^beats[index].wgt_exp;
    issue_first       = beats[index].first;
    issue_inject      = beats[index].inject & ~spent[index];
    in_flight.push_back(index);
  endtask

  // Runs the job's beats to the end, then lets the pipeline drain.
  task automatic run_job(input int ref_exp, input int site);
    int timeout;
    job_ref_exp  = ref_exp;
    job_site     = site;
    cfg_ref_exp  = 9'(ref_exp);
    cfg_inj_site = 4'(site);
    finish_beats(0);
    for (int index = 0; index < beat_count; index++) begin
      spent[index] = 1'b0;
    end
    next_issue = 0;
    verified   = 0;
    in_flight.delete();
    timeout = 0;
    while (verified < beat_count) begin
      @(negedge clk);
      idle_inputs();
      check_done();
      if (flush) begin
        continue;
      end
      if (flush_rate > 0 && $urandom_range(flush_rate) == 0 && in_flight.size() > 0) begin
        external_replays++;
        replay_from(verified);
        continue;
      end
      if (next_issue < beat_count && $urandom_range(99) >= gap_rate) begin
        drive_beat(next_issue);
        next_issue++;
      end
      timeout++;
      if (timeout > 20 * beat_count + 100) begin
        fail("job did not finish");
        break;
      end
    end
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(negedge clk);
      idle_inputs();
      if (done_valid) begin
        fail("result after the job drained");
      end
    end
  endtask

  // JOBS
  task automatic random_job(input int count, input int ref_exp, input int site, input int inject_rate);
    logic [63:0] act;
    logic [63:0] wgt;
    logic [7:0]  act_exp;
    logic [7:0]  wgt_exp;
    beat_count  = 0;
    job_ref_exp = ref_exp;
    for (int index = 0; index < count; index++) begin
      make_operands(act, wgt);
      make_exponents(wanted_shift(), act_exp, wgt_exp);
      // Some blocks continue the previous one, as after a carried job; the first beat of a job starts from zero.
      add_beat(act, wgt, act_exp, wgt_exp, (index == 0) || ((index % 4 == 0) && ($urandom_range(7) != 0)),
               $urandom_range(99) < inject_rate);
    end
    run_job(ref_exp, site);
  endtask

  // Every shift from -25 to 60 over partial sums at and near the extremes.
  task automatic shift_sweep_job();
    logic [63:0] act;
    logic [63:0] wgt;
    logic [7:0]  act_exp;
    logic [7:0]  wgt_exp;
    beat_count  = 0;
    job_ref_exp = 254;
    for (int shift = -25; shift <= 60; shift++) begin
      for (int style = 0; style < 6; style++) begin
        for (int element = 0; element < 8; element++) begin
          case (style)
            0: begin
              act[8*element +: 8] = 8'h80;
              wgt[8*element +: 8] = 8'h80;
            end
            1: begin
              act[8*element +: 8] = 8'h80;
              wgt[8*element +: 8] = 8'h7F;
            end
            2: begin
              act[8*element +: 8] = (element == 0) ? 8'hFF : 8'h00;
              wgt[8*element +: 8] = (element == 0) ? 8'h01 : 8'h00;
            end
            3: begin
              act[8*element +: 8] = (element < 4) ? 8'h80 : 8'h00;
              wgt[8*element +: 8] = (element < 4) ? 8'h7F : 8'h00;
            end
            default: begin
              act[8*element +: 8] = random_byte();
              wgt[8*element +: 8] = random_byte();
            end
          endcase
        end
        make_exponents(shift, act_exp, wgt_exp);
        add_beat(act, wgt, act_exp, wgt_exp, 1'b1, 1'b0);
      end
    end
    run_job(254, 0);
  endtask

  // Saturation of the sum, the -2^47 corner and a clamp at each rail.
  task automatic saturation_job(input int site, input bit inject);
    logic [63:0] act;
    logic [63:0] wgt;
    logic [7:0]  act_exp;
    logic [7:0]  wgt_exp;
    beat_count  = 0;
    job_ref_exp = 254;
    for (int round = 0; round < 40; round++) begin
      // P = -130048 shifted by 34 lands near -2^51 and saturates at the aligner.
      act = {8{8'h80}};
      wgt = {8{8'h7F}};
      make_exponents(34, act_exp, wgt_exp);
      add_beat(act, wgt, act_exp, wgt_exp, 1'b1, 1'b0);
      // Minus one more gives exactly -2^47 before the clamp.
      act = 64'h0000_0000_0000_00FF;
      wgt = 64'h0000_0000_0000_0001;
      make_exponents(0, act_exp, wgt_exp);
      add_beat(act, wgt, act_exp, wgt_exp, 1'b0, inject && (round % 2 == 0));
      // P = -65536 at s = 31 is exactly -2^47 from the aligner, which saturates there.
      add_beat({24'h0, 8'h04, {4{8'h80}}}, {24'h0, 8'h80, {4{8'h7F}}}, 8'(31 + 254 - 127), 8'd127, 1'b1, 1'b0);
      // 2^46 fits at s = 29, 2^47 does not at s = 30, and the sum then overflows toward +2^47.
      add_beat({8{8'h80}}, {8{8'h80}}, 8'(29 + 254 - 127), 8'd127, 1'b1, 1'b0);
      add_beat({8{8'h80}}, {8{8'h80}}, 8'(29 + 254 - 127), 8'd127, 1'b0, inject && (round % 2 == 1));
      add_beat({8{8'h80}}, {8{8'h80}}, 8'(30 + 254 - 127), 8'd127, 1'b0, 1'b0);
      // A random step on the rail, then a large negative step leaves it.
      make_operands(act, wgt);
      make_exponents(wanted_shift(), act_exp, wgt_exp);
      add_beat(act, wgt, act_exp, wgt_exp, 1'b0, inject && (round % 3 == 0));
      add_beat({8{8'h80}}, {8{8'h7F}}, 8'(46 + 254 - 127), 8'd127, 1'b0, 1'b0);
    end
    run_job(254, site);
  endtask

  // Blocks that walk to each rail and stay there, with small steps both ways.
  task automatic rail_walk_job(input int site, input int inject_rate);
    logic [7:0] act_exp;
    logic [7:0] wgt_exp;
    beat_count  = 0;
    job_ref_exp = 254;
    for (int block = 0; block < 30; block++) begin
      for (int step = 0; step < 12; step++) begin
        logic [63:0] act;
        logic [63:0] wgt;
        int          shift;
        if (step < 6) begin
          act   = (block % 2 == 0) ? {8{8'h80}} : {8{8'h80}};
          wgt   = (block % 2 == 0) ? {8{8'h80}} : {8{8'h7F}};
          shift = 28 + $urandom_range(1);
        end else begin
          make_operands(act, wgt);
          shift = $urandom_range(8);
        end
        make_exponents(shift, act_exp, wgt_exp);
        add_beat(act, wgt, act_exp, wgt_exp, step == 0, $urandom_range(99) < inject_rate);
      end
    end
    run_job(254, site);
  endtask

  // MAIN
  initial begin
    int failed_sites;
    errors              = 0;
    checks              = 0;
    passed_beats        = 0;
    aligned_saturations = 0;
    sum_saturations     = 0;
    exact_rail_hits     = 0;
    aligned_minus_2_47  = 0;
    largest_sums        = 0;
    smallest_sums       = 0;
    replays             = 0;
    external_replays    = 0;
    flush_rate          = 0;
    gap_rate            = 0;
    for (int site = 0; site < 16; site++) begin
      injected[site]  = 0;
      caught[site]    = 0;
      kind_seen[site] = 0;
    end
    for (int shift = -25; shift <= 60; shift++) begin
      shift_seen[shift] = 0;
    end

    rst          = 1'b1;
    cfg_ref_exp  = 9'd254;
    cfg_inj_site = 4'd0;
    idle_inputs();
    issue_act       = '0;
    issue_wgt       = '0;
    issue_act_exp   = '0;
    issue_wgt_exp   = '0;
    issue_first     = 1'b0;
    issue_act_exp_par = 1'b1;
    issue_wgt_exp_par = 1'b1;
    restore_acc     = '0;
    restore_acc_res = '0;
    restore_sat     = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Clean work, back to back and with gaps and replays of other lanes
    shift_sweep_job();
    random_job(3000, 254, 0, 0);
    gap_rate   = 30;
    flush_rate = 40;
    random_job(2000, 254, 0, 0);
    random_job(1000, 0, 0, 0);
    random_job(1000, 511, 0, 0);
    random_job(1000, 100, 0, 0);
    saturation_job(0, 1'b0);
    rail_walk_job(0, 0);

    // Every injection site of the lane
    for (int site = 0; site <= 12; site++) begin
      gap_rate   = (site % 2 == 0) ? 0 : 30;
      flush_rate = (site % 3 == 0) ? 50 : 0;
      random_job(600, 254, site, 15);
      saturation_job(site, 1'b1);
      rail_walk_job(site, 10);
    end

    // Reset in the middle of a job, then a clean job
    gap_rate   = 0;
    flush_rate = 0;
    fork
      random_job(400, 254, 0, 0);
      begin
        repeat (150) @(negedge clk);
        rst = 1'b1;
      end
    join_any
    disable fork;
    @(negedge clk);
    idle_inputs();
    rst = 1'b1;
    @(negedge clk);
    if (done_valid) begin
      fail("result during reset");
    end
    @(negedge clk);
    rst = 1'b0;
    for (int cycle = 0; cycle < 8; cycle++) begin
      @(negedge clk);
      if (done_valid) begin
        fail("result after reset with nothing issued");
      end
    end
    random_job(400, 254, 0, 0);

    // REPORT
    for (int shift = -25; shift <= 60; shift++) begin
      if (shift_seen[shift] == 0) begin
        fail($sformatf("shift %0d never verified", shift));
      end
    end
    failed_sites = 0;
    for (int site = 0; site <= 12; site++) begin
      $display("site %2d: %4d injected, %4d caught with the expected kind", site, injected[site], caught[site]);
      if (injected[site] == 0 || caught[site] != injected[site]) begin
        failed_sites++;
      end
    end
    for (int kind = 1; kind <= 8; kind++) begin
      $display("kind %0d reported %0d times", kind, kind_seen[kind]);
    end
    $display("%0d results checked, %0d clean beats verified, %0d aligner saturations, %0d beats on a rail",
             checks, passed_beats, aligned_saturations, sum_saturations);
    $display("%0d replays after injected faults, %0d replays for other lanes", replays, external_replays);
    $display("%0d sums of exactly -2^47, %0d aligned values of exactly -2^47, P = 131072 %0d times, P = -130048 %0d times",
             exact_rail_hits, aligned_minus_2_47, largest_sums, smallest_sums);
    if (exact_rail_hits == 0 || aligned_minus_2_47 == 0 || largest_sums == 0 || smallest_sums == 0) begin
      fail("a corner case was never verified");
    end
    if (failed_sites != 0) begin
      fail($sformatf("%0d sites not caught every time", failed_sites));
    end
    $display("%0d passed, %0d failed", (errors == 0) ? 1 : 0, (errors == 0) ? 0 : 1);
    if (errors == 0) begin
      $display("LANE TEST PASS");
    end else begin
      $display("LANE TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000 * PERIOD);
    $display("LANE TEST FAIL: watchdog");
    $finish;
  end

endmodule
