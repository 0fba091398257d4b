// Register port front end in reg_clk: four-phase host handshake and the level handshake to the core.
module dpa_reg_front (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_rst_sync_n,     // reset synchronizer output, low from the pin's assertion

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
    DONE
  } state_t;

  state_t state;
  logic   request;
  logic   ack_seen;
  logic   acknowledge;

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

  // HANDSHAKE
  // core_req falls as soon as the core acknowledges, so the core never sees an
  // access twice, whatever reg_req or rst_n do afterwards.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      state       <= IDLE;
      core_req    <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request & ~ack_seen) begin
            state    <= ACCESS;
            core_req <= 1'b1;
          end
        end
        ACCESS: begin
          if (ack_seen) begin
            state       <= DONE;
            core_req    <= 1'b0;
            acknowledge <= 1'b1;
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
  // No reset, so a reset of either side never changes an access in flight.
  always_ff @(posedge reg_clk) begin
    if (state == IDLE && request && !ack_seen) begin
      held_we    <= reg_we;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (state == ACCESS && ack_seen) begin
      reg_rdata <= core_rdata;
    end
  end

  assign reg_ack = acknowledge & reg_rst_sync_n;

endmodule
