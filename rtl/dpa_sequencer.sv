// Job queue, drain, beat sideband and error injection control.
module dpa_sequencer #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        rst,

  // register writes
  input  logic        job_write,
  input  logic        inject_write,
  input  logic [31:0] write_data,

  // operand stream
  input  logic        accept,
  output logic        take_next,
  output logic        sb_load,
  output logic [2:0]  sb_tile,
  output logic [1:0]  sb_lane,
  output logic [1:0]  sb_word,
  output logic        sb_first,
  output logic        sb_last,

  // array state
  input  logic        t0_valid,
  input  logic        t1_valid,
  input  logic        t1_load,
  input  logic        rpl_any,
  input  logic        freeze_global,
  input  logic [7:0]  notch_pending,
  input  logic [7:0]  notch_fatal,
  input  logic [7:0]  inject_free,        // each notch's tile has taken the armed INJECT fields
  input  logic        port_error,
  input  logic        quantizer_busy,

  // job configuration
  output logic        job_start,
  output logic        job_close,
  output logic [15:0] job_results,        // blocks read out by a RUN job
  output logic [8:0]  cfg_ref_exp,
  output logic [7:0]  inject_enable,
  output logic [3:0]  inject_site,
  output logic [1:0]  inject_lane,
  output logic        inject_persist,

  // register contents
  output logic [31:0] job_register,
  output logic [31:0] inject_register,
  output logic        status_active,
  output logic        status_queued,
  output logic        status_fatal,
  output logic        status_hold,
  output logic        status_freeze,
  output logic        overrun,
  output logic [15:0] jobs_done
);

  localparam int LOAD_BEATS = 32 * LANES;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ISSUE,
    FINISH
  } state_t;

  // ARRAY MIRRORS
  // Copies of the hold and freeze registers and of T2's valid and kind, which
  // every notch holds in the same state.
  logic hold;
  logic freeze;
  logic advance;
  logic t2_valid;
  logic t2_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold     <= 1'b0;
      freeze   <= 1'b0;
      t2_valid <= 1'b0;
      t2_load  <= 1'b0;
    end else begin
      hold   <= rpl_any;
      freeze <= freeze_global;
      if (advance) begin
        t2_valid <= t1_valid;
        t2_load  <= t1_load;
      end
    end
  end

  assign advance = ~hold & ~freeze;

  // DRAIN
  // Busy flags reach this point two edges after the beat leaves T2, so the
  // array counts as drained only after four quiet cycles. The test reads the
  // hold mirror and not rpl_any, so that the gather across the array ends in a
  // register. The edge that the mirror lags is covered by pending, because the
  // failing beat keeps its tile busy from capture to verdict and the relay
  // carries rpl_req itself after that.
  logic       pending;
  logic       tiles_fatal;
  logic       quiet;
  logic [2:0] quiet_count;
  logic       drained;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending     <= 1'b0;
      tiles_fatal <= 1'b0;
      quiet_count <= '0;
    end else begin
      pending     <= |notch_pending;
      tiles_fatal <= |notch_fatal;
      if (!quiet) begin
        quiet_count <= '0;
      end else if (!drained) begin
        quiet_count <= quiet_count + 3'd1;
      end
    end
  end

  assign quiet   = ~t0_valid & ~t1_valid & ~t2_valid & ~pending & ~quantizer_busy & ~hold;
  assign drained = quiet & (quiet_count == 3'd4);

  // FATAL STATE
  logic port_fatal;
  logic fatal;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_fatal <= 1'b0;
    end else if (port_error) begin
      port_fatal <= 1'b1;
    end
  end

  assign fatal = port_fatal | tiles_fatal;

  // JOB QUEUE
  state_t      state;
  state_t      state_next;
  logic        queued;
  logic [26:0] queued_job;              // blocks, ref_exp, carry and kind
  logic        activate;
  logic        queue_free;
  logic        active_load;
  logic        active_carry;
  logic [8:0]  active_ref_exp;
  logic [15:0] active_blocks;

  assign activate   = (state == IDLE) & queued;
  assign queue_free = ~queued | activate;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_register <= '0;
      queued       <= 1'b0;
      queued_job   <= '0;
      overrun      <= 1'b0;
    end else begin
      overrun <= job_write & ~queue_free;
      if (job_write) begin
        job_register <= {write_data[31:16], 5'd0, write_data[10:0]};
      end
      if (job_write & queue_free) begin
        queued     <= 1'b1;
        queued_job <= {write_data[31:16], write_data[10:0]};
      end else if (activate) begin
        queued <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_load    <= 1'b0;
      active_carry   <= 1'b0;
      active_ref_exp <= '0;
      active_blocks  <= '0;
    end else if (activate) begin
      active_load    <= queued_job[0];
      active_carry   <= queued_job[1];
      active_ref_exp <= queued_job[10:2];
      active_blocks  <= queued_job[26:11];
    end
  end

  // JOB STATE
  logic [17:0] job_beats;
  logic [17:0] beats_left;
  logic        last_beat;
  logic        begin_job;
  logic        end_job;
  logic        take_last;

  assign job_beats = active_load ? 18'(LOAD_BEATS) : {active_blocks, 2'b00};
  assign begin_job = (state == WAIT) & (job_beats != '0);
  assign end_job   = ((state == WAIT) & (job_beats == '0)) | ((state == FINISH) & drained);
  assign take_last = accept & last_beat;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (activate) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (begin_job) begin
          state_next = ISSUE;
        end else if (end_job) begin
          state_next = IDLE;
        end
      end
      ISSUE: begin
        if (take_last) begin
          state_next = FINISH;
        end
      end
      default: begin
        if (end_job) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // The next state is ISSUE only from WAIT at the start of a job or from ISSUE
  // before its last beat, so the drain test, which acts in FINISH alone, is kept
  // out of this term. The replay gather then reaches op_ready's register through
  // one gate instead of through the drain logic.
  logic issue_next;

  assign issue_next = ((state == WAIT) & begin_job) | ((state == ISSUE) & ~take_last);
  assign take_next  = issue_next & ~fatal & ~port_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_left <= '0;
      last_beat  <= 1'b0;
    end else if (begin_job) begin
      beats_left <= job_beats;
      last_beat  <= job_beats == 18'd1;
    end else if (accept) begin
      beats_left <= beats_left - 18'd1;
      last_beat  <= beats_left == 18'd2;
    end
  end

  // SIDEBAND
  // A LOAD beat i is word i mod 4 of lane (i div 4) mod LANES of tile
  // i div (4 LANES). A RUN beat 4b + w is word w of block b.
  logic [1:0]  word;
  logic [1:0]  lane;
  logic [2:0]  tile;
  logic [15:0] blocks_left;
  logic        first_block;
  logic        carry_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      word        <= '0;
      lane        <= '0;
      tile        <= '0;
      blocks_left <= '0;
      first_block <= 1'b0;
    end else if (begin_job) begin
      word        <= '0;
      lane        <= '0;
      tile        <= '0;
      blocks_left <= active_blocks;
      first_block <= 1'b1;
    end else if (accept) begin
      word <= word + 2'd1;
      if (word == 2'd3) begin
        first_block <= 1'b0;
        blocks_left <= blocks_left - 16'd1;
        if (lane == 2'(LANES - 1)) begin
          lane <= '0;
          tile <= tile + 3'd1;
        end else begin
          lane <= lane + 2'd1;
        end
      end
    end
  end

  assign sb_load  = active_load;
  assign sb_tile  = tile;
  assign sb_lane  = active_load ? lane : 2'd0;
  assign sb_word  = word;
  assign sb_first = ~active_load & (word == 2'd0) & ~(first_block & carry_open);
  assign sb_last  = ~active_load & (word == 2'd3) & ~((blocks_left == 16'd1) & active_carry);

  // JOB START AND END
  always_ff @(posedge clk) begin
    if (rst) begin
      job_start   <= 1'b0;
      job_close   <= 1'b0;
      job_results <= '0;
      cfg_ref_exp <= '0;
      carry_open  <= 1'b0;
      jobs_done   <= '0;
    end else begin
      job_start <= begin_job;
      job_close <= (state == FINISH) & drained;
      if (begin_job) begin
        cfg_ref_exp <= active_ref_exp;
        if (active_load | (active_blocks == 16'd0)) begin
          job_results <= '0;
        end else begin
          job_results <= active_blocks - 16'(active_carry);
        end
      end
      if (end_job) begin
        jobs_done <= jobs_done + 16'd1;
        if (~active_load & (active_blocks != 16'd0)) begin
          carry_open <= active_carry;
        end
      end
    end
  end

  // INJECTION
  // Every write leaves the tile enables low for one cycle, so the notches see
  // each arm as a new one. fired mirrors the armed notch's mark, which waits
  // for inject_free. In the cycle after a write, the mirror and the notch
  // still hold the previous arm, so a beat marked then clears no arm.
  logic       inject_arm;
  logic       inject_written;
  logic [2:0] inject_tile;
  logic       arm_next;
  logic       mirror_armed;
  logic       mirror_used;
  logic       mirror_persist;
  logic       fired;

  assign fired    = mirror_armed & inject_free[inject_tile] & (mirror_persist | ~mirror_used) & t2_valid & ~t2_load
                  & advance;
  assign arm_next = inject_write ? write_data[0] : (inject_arm & ~(fired & ~mirror_persist & ~inject_written));

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_arm     <= 1'b0;
      inject_written <= 1'b0;
      inject_persist <= 1'b0;
      inject_tile    <= '0;
      inject_lane    <= '0;
      inject_site    <= '0;
    end else begin
      inject_arm     <= arm_next;
      inject_written <= inject_write;
      if (inject_write) begin
        inject_persist <= write_data[1];
        inject_tile    <= write_data[6:4];
        inject_lane    <= write_data[9:8];
        inject_site    <= write_data[15:12];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_enable  <= '0;
      mirror_armed   <= 1'b0;
      mirror_used    <= 1'b0;
      mirror_persist <= 1'b0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        inject_enable[t] <= arm_next & ~inject_write & (inject_tile == 3'(t));
      end
      mirror_armed   <= |inject_enable;
      mirror_persist <= inject_persist;
      if (!mirror_armed) begin
        mirror_used <= 1'b0;
      end else if (inject_free[inject_tile] & t2_valid & ~t2_load & advance) begin
        mirror_used <= 1'b1;
      end
    end
  end

  assign inject_register = {16'd0, inject_site, 2'd0, inject_lane, 1'b0, inject_tile, 2'd0, inject_persist, inject_arm};

  // STATUS
  assign status_active = state != IDLE;
  assign status_queued = queued;
  assign status_fatal  = fatal;
  assign status_hold   = hold;
  assign status_freeze = freeze;

endmodule
