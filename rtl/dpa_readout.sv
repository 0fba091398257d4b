// Readout registers of the lanes, drained one a cycle through the tile's FP32 converter.
module dpa_readout #(
  parameter int LANES = 3
) (
  input  logic                   clk,            // free-running, for the readout register gate
  input  logic                   tile_clk,       // behind the freeze gate
  input  logic                   rst,
  input  logic                   freeze,
  input  logic                   test_enable,
  input  logic                   load,
  input  logic [LANES-1:0][47:0] load_acc,
  input  logic [LANES-1:0]       load_sat,
  input  logic [8:0]             ref_exp,
  output logic                   pending_next,   // a result is waiting or in flight after this edge
  output logic                   rs_valid,
  output logic [1:0]             rs_lane,
  output logic [31:0]            rs_data,
  output logic                   rs_sat
);

  // Must match the converter's pipeline depth. The check at the end catches a mismatch.
  localparam int CONVERT_LATENCY = 2;

  // READOUT REGISTERS
  logic                   readout_clk;
  logic [LANES-1:0][47:0] readout_acc;
  logic [LANES-1:0]       readout_sat;

  dpa_clock_gate u_gate (
    .clk         (clk),
    .enable      (~freeze & load),
    .test_enable (test_enable),
    .gated_clk   (readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    readout_acc <= load_acc;
    readout_sat <= load_sat;
  end

  // DRAIN
  // A register read at the edge that reloads it gives the old value, so the last lane may be read then.
  logic [2:0] unread;
  logic [2:0] unread_next;
  logic [1:0] drain_lane;
  logic       reading;

  assign reading = unread != 3'd0;

  always_comb begin
    if (load) begin
      unread_next = 3'(LANES);
    end else if (reading) begin
      unread_next = unread - 3'd1;
    end else begin
      unread_next = unread;
    end
  end

  always_ff @(posedge tile_clk) begin
    if (rst) begin
      unread     <= '0;
      drain_lane <= '0;
    end else begin
      unread <= unread_next;
      if (load) begin
        drain_lane <= '0;
      end else if (reading) begin
        drain_lane <= drain_lane + 2'd1;
      end
    end
  end

  // CONVERTER
  localparam int INDEX_BITS = (LANES > 2) ? 2 : 1;

  logic [INDEX_BITS-1:0] drain_index;
  logic                  converted_valid;

  assign drain_index = drain_lane[INDEX_BITS-1:0];

  dpa_fp32_convert u_convert (
    .clk        (tile_clk),
    .rst        (rst),
    .in_valid   (reading),
    .in_acc     (readout_acc[drain_index]),
    .in_ref_exp (ref_exp),
    .in_lane    (drain_lane),
    .out_valid  (converted_valid),
    .out_fp32   (rs_data),
    .out_lane   (rs_lane)
  );

  assign rs_valid = converted_valid;

  // SATURATION FLAG BESIDE THE CONVERTER
  logic [CONVERT_LATENCY-1:0] flight;
  logic [CONVERT_LATENCY-1:0] flight_next;
  logic [CONVERT_LATENCY-1:0] sat_pipe;

  assign flight_next = {flight[CONVERT_LATENCY-2:0], reading};

  always_ff @(posedge tile_clk) begin
    if (rst) begin
      flight <= '0;
    end else begin
      flight <= flight_next;
    end
  end

  always_ff @(posedge tile_clk) begin
    sat_pipe <= {sat_pipe[CONVERT_LATENCY-2:0], readout_sat[drain_index]};
  end

  assign rs_sat       = sat_pipe[CONVERT_LATENCY-1];
  assign pending_next = (unread_next != 3'd0) | (|flight_next);

  // CHECKS
  // The checks start at the first reset, so that a random power-up state before it is not judged.
  logic checks_armed = 1'b0;

  always_ff @(posedge tile_clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge tile_clk) disable iff (rst || !checks_armed) !load || unread <= 3'd1)
    else $error("readout register overwritten before the converter read it");

  assert property (@(posedge tile_clk) disable iff (rst || !checks_armed) flight[CONVERT_LATENCY-1] == converted_valid)
    else $error("converter latency differs from CONVERT_LATENCY");

endmodule
