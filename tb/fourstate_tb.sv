// Four-state reset check: no control output of the array is unknown after reset.
module fourstate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         op_valid = 1'b0;
  logic [63:0]  op_data = '0;
  logic [7:0]   op_exp = '0;
  logic [8:0]   op_par = '1;
  logic         res_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic         op_ready;
  logic         res_valid;
  logic [255:0] res_data;
  logic [7:0]   res_exp;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [19:0]  scan_out;

  rufiji_dpa dut (.*);

  always #0.4445 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  int errors = 0;

  task automatic check_controls(input string when);
    // The reduction XOR of the controls is unknown exactly when one of them is
    if ((^{op_ready, res_valid, reg_ack, scan_out}) === 1'bx) begin
      $display("FOURSTATE FAIL %s: op_ready=%b res_valid=%b reg_ack=%b scan_out=%b", when, op_ready, res_valid, reg_ack,
               scan_out);
      errors++;
    end
  endtask

  // Register access with reg_rdata taken one reg_clk edge after reg_ack rises, where it is stable
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    @(posedge reg_clk);
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge reg_clk);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  // Every mapped register, ID to JOBS_DONE, holds a reset value, so none may read unknown.
  task automatic read_registers();
    logic [31:0] value;
    if ($test$plusargs("unknown_inject")) begin
      access(1'b1, 8'h06, 'x, value);
    end
    for (int address = 8'h00; address <= 8'h10; address++) begin
      access(1'b0, 8'(address), '0, value);
      if ((^value) === 1'bx) begin
        $display("FOURSTATE FAIL register 0x%02h reads %h after reset", 8'(address), value);
        errors++;
      end
    end
  endtask

  initial begin
    // RESET
    // +skip_reset leaves both resets high from time zero, a case that must fail. +unknown_inject writes
    // INJECT with unknown data before the reads, so that only the register check can fail.
    if ($test$plusargs("skip_reset")) begin
      rst_n     = 1'b1;
      reg_rst_n = 1'b1;
    end
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    reg_rst_n = 1'b1;

    // CONTROLS AFTER RESET
    repeat (40) begin
      @(negedge clk);
      check_controls("after reset");
    end
    fork
      read_registers();
      begin
        #5000;
        $display("FOURSTATE FAIL register reads did not complete");
        errors++;
      end
    join_any
    disable fork;
    repeat (10) begin
      @(negedge clk);
      check_controls("after the register reads");
    end
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
