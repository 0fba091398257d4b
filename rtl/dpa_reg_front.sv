// Register port front end in reg_clk: four-phase host handshake and the level handshake to the core.
module dpa_reg_front (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_rst_sync_n,     // reset synchronizer output, low from the pin's assertion
  input  logic        core_live,          // rst_n through a reset synchronizer in reg_clk, low from the pin's assertion

  // host port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // towards the core
  output logic        core_req,
  output logic        held_we,
  output logic [7:0]  held_addr,
  output logic [31:0] held_wdata,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    RETRY,
    DONE
  } state_t;

  state_t     state;
  logic       request;
  logic       ack_seen;
  logic       acknowledge;
  logic       spoiled;
  logic [1:0] settle;
  logic       core_ready;
  logic       issue;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // The synchronizer leaves reset at 1, so no access starts until the core's
  // acknowledge of an access from before the reset has been seen low.
  dpa_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_ack (
    .clk      (reg_clk),
    .rst      (reg_rst),
    .async_in (core_ack),
    .sync_out (ack_seen)
  );

  // CORE RESET
  // core_live falls as rst_n falls and stays low for at least two edges. The
  // core holds core_ack high from its reset until it has seen core_req low, and
  // performs only on a core_req that rises after that. settle counts the edges
  // since core_live was last low: after three, ack_seen shows core_ack from
  // after any earlier reset, so ack_seen low means that the core is out of
  // reset and takes the next rise of core_req as a new access.
  // spoiled is set when core_live is low while an access is in flight, and the
  // front end then drops core_req, waits for the core and issues the held
  // access again, so that the core performs it once, on its reset state. The
  // core leaves reset within about four clk cycles of rst_n rising, well
  // before core_live rises, as long as reg_clk is the slower clock.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      settle  <= '0;
      spoiled <= 1'b0;
    end else begin
      settle  <= !core_live ? 2'd0 : (settle == 2'd3) ? 2'd3 : settle + 2'd1;
      spoiled <= ~core_live | (spoiled & (state == ACCESS));
    end
  end

  assign core_ready = (settle == 2'd3) & ~ack_seen;
  assign issue      = (state == IDLE) & request & core_ready;

  // HANDSHAKE
  // core_req and acknowledge each decide alone against a core reset: both
  // sample core_live directly and have a full cycle to settle before anything
  // reads them. core_req does not rise once rst_n has fallen, since the core
  // could leave a short reset before the front end sees it and take that rise
  // as a new access. reg_ack does not rise once rst_n has fallen. core_req
  // falls on the edge after acknowledge, so the core never sees an access
  // twice, whatever reg_req or rst_n do afterwards.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      state       <= IDLE;
      core_req    <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (issue) begin
            state    <= ACCESS;
            core_req <= core_live;
          end
        end
        ACCESS: begin
          if (acknowledge) begin
            state    <= DONE;
            core_req <= 1'b0;
          end else begin
            acknowledge <= ack_seen & core_live & core_req & ~spoiled;
            if (spoiled | ~core_req) begin
              state    <= RETRY;
              core_req <= 1'b0;
            end
          end
        end
        RETRY: begin
          if (core_ready) begin
            state    <= ACCESS;
            core_req <= core_live;
          end
        end
        default: begin
          if (!request) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // HELD ACCESS AND READ DATA
  // No reset, so a reset of either side never changes an access in flight. A
  // reissue sends the held access unchanged.
  always_ff @(posedge reg_clk) begin
    if (issue) begin
      held_we    <= reg_we;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // core_rdata is stable whenever ack_seen is high in ACCESS: the core writes it
  // only when it performs, and it cannot perform again before core_req has
  // fallen and risen. The last load is on the edge that sets acknowledge.
  always_ff @(posedge reg_clk) begin
    if (state == ACCESS && ack_seen && !acknowledge) begin
      reg_rdata <= core_rdata;
    end
  end

  assign reg_ack = acknowledge & reg_rst_sync_n;

endmodule
