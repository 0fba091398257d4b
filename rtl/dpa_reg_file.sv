// Register file in clk: core side of the register port handshake, write strobes and read mux.
module dpa_reg_file #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst,

  // from the front end
  input  logic         core_req,
  input  logic         held_we,
  input  logic [7:0]   held_addr,
  input  logic [31:0]  held_wdata,
  output logic         core_ack,
  output logic [31:0]  core_rdata,

  // write strobes
  output logic         job_write,
  output logic         err_write,
  output logic         inject_write,
  output logic         sat_write,
  output logic [7:0]   count_write,
  output logic [31:0]  write_data,

  // register contents
  input  logic [31:0]  job_register,
  input  logic [31:0]  inject_register,
  input  logic         status_active,
  input  logic         status_queued,
  input  logic         status_fatal,
  input  logic         status_hold,
  input  logic         status_freeze,
  input  logic [7:0]   status_rpl_req,
  input  logic [7:0]   status_tile_fatal,
  input  logic [3:0]   err_bits,
  input  logic [31:0]  err_first,
  input  logic [31:0]  err_last,
  input  logic [7:0]   sat_bits,
  input  logic [127:0] rpl_count,
  input  logic [15:0]  jobs_done
);

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_JOB       = 8'h01;
  localparam logic [7:0] ADDR_STATUS    = 8'h02;
  localparam logic [7:0] ADDR_ERR       = 8'h03;
  localparam logic [7:0] ADDR_ERR_FIRST = 8'h04;
  localparam logic [7:0] ADDR_ERR_LAST  = 8'h05;
  localparam logic [7:0] ADDR_INJECT    = 8'h06;
  localparam logic [7:0] ADDR_SAT       = 8'h07;
  localparam logic [7:0] ADDR_JOBS_DONE = 8'h10;

  // HANDSHAKE
  logic request;
  logic perform;

  // core_ack is high in reset and stays high until core_req is seen low, so
  // the core never performs on a core_req that was high across its reset; the
  // front end issues such an access again.
  dpa_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_req (
    .clk      (clk),
    .rst      (rst),
    .async_in (core_req),
    .sync_out (request)
  );

  assign perform = request & ~core_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ack <= 1'b1;
    end else if (perform) begin
      core_ack <= 1'b1;
    end else if (!request) begin
      core_ack <= 1'b0;
    end
  end

  // WRITES
  logic write;

  assign write        = perform & held_we;
  assign write_data   = held_wdata;
  assign job_write    = write & (held_addr == ADDR_JOB);
  assign err_write    = write & (held_addr == ADDR_ERR);
  assign inject_write = write & (held_addr == ADDR_INJECT);
  assign sat_write    = write & (held_addr == ADDR_SAT);

  for (genvar t = 0; t < 8; t++) begin : g_count_write
    assign count_write[t] = write & (held_addr == 8'h08 + 8'(t));
  end

  // READS
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (held_addr)
      ADDR_ID:        read_value = {16'h5244, 8'd8, 8'(LANES)};
      ADDR_JOB:       read_value = job_register;
      ADDR_STATUS:    read_value = {8'd0, status_tile_fatal, status_rpl_req, 3'd0, status_freeze,
                                    status_hold, status_fatal, status_queued, status_active};
      ADDR_ERR:       read_value = {28'd0, err_bits};
      ADDR_ERR_FIRST: read_value = err_first;
      ADDR_ERR_LAST:  read_value = err_last;
      ADDR_INJECT:    read_value = inject_register;
      ADDR_SAT:       read_value = {24'd0, sat_bits};
      ADDR_JOBS_DONE: read_value = {16'd0, jobs_done};
      default: begin
        if (held_addr[7:3] == 5'b00001) begin
          read_value = {16'd0, rpl_count[16*held_addr[2:0] +: 16]};
        end
      end
    endcase
  end

  // Read data has no reset; it is stable while core_ack is high.
  always_ff @(posedge clk) begin
    if (perform) begin
      core_rdata <= read_value;
    end
  end

endmodule
